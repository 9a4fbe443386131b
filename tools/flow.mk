# VERSIONS
# Part of every stage's content stamp, so a new tool version reruns the stages.
export FLOW_TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# SYNTHESIS
SYNTH_EFFORT ?= medium
GATE_MIN_BITS ?= 4

synth_command = gatesyn --run-record $(OUT)/logs/synth.run.json tools/synth.tcl > $(OUT)/logs/synth.log 2>&1

# LAYOUT
# $(1) is the stage script, $(2) the log's name.
layout_command = laypnr -exit $(1) > $(OUT)/logs/$(2).log 2>&1

# EQUIVALENCE
# The proof runs in the real folder behind the build link, with its inputs one folder below, and
# the scan outputs come off both designs because only the netlist drives them.
EQUIV_BUDGET_S ?= 1800
EQUIV_DIR = $(abspath $(shell readlink -f $(FLOW_BUILD)))/$(FLOW_WORK)/equiv

equiv_reference_command = gatesyn ref --top $(TOP) $(foreach lib,$(LIBS),--lib $(lib)) \
	--remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings --threads $(THREADS) \
	-o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/reference.log 2>&1

equiv_netlist_command = FLOW_EQUIV_DB=$(1) FLOW_EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	laypnr -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1

equiv_job_command = sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(LIBS)))|g' \
	-e 's|@THREADS@|$(THREADS)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|g' \
	tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml

equiv_command = cd $(EQUIV_DIR) && eqcheck --config job.yaml > proof.log 2>&1

# SIMULATION
# Four-state simulation of the level's bench; $(1) is one entry of the bench's plusargs.
sim_command = poppy sim --threads $(THREADS) --build-threads $(THREADS) --top $(BENCH_TOP) --seed 1 \
	$(SIM_FILES) $(1)
