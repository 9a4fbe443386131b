LEVEL ?= flt_slice
THREADS ?= 4

FLOW_BUILD = build
OUT = $(FLOW_BUILD)/$(LEVEL)

# REVISIONS
# REVISION=eco builds the ECO revision under build/eco from a patched copy of the sources (see ECO
# REVISION at the end).
REVISION ?= base
ECO_BUILD = build/eco

ifeq ($(REVISION),eco)
FLOW_BUILD = $(ECO_BUILD)
endif

comma := ,
space := $(subst ,, )

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# Cells in RVT and LVT at the slow corner; SLVT stays out, which keeps it far under its cap of 25%.
VT_FLAVOURS = RVT LVT
CELL_LIBS = $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
LIBS = $(CELL_LIBS) $(MACRO_LIBS)

# The fast corner, for hold repair from the clock tree on. The macros have one view only.
FAST_LIBS = $(subst _SS_,_FF_,$(CELL_LIBS)) $(MACRO_LIBS)

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
MACRO_LEFS = $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_128x64.lef
LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The platform's congestion bar on the smallest cells, scan flops (swapped in after the
# floorplan), the larger clock gates, the flop without a scan twin, falling-edge flops and latches.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
	DFFHQx4* DFFLQ* DHLx* DLLx*

# LEVELS
# Each level's rules.mk sets LEVEL_TOP, LEVEL_DESIGN, LEVEL_SDC, LEVEL_WORK and may add to
# LEVEL_DONT_USE and LEVEL_RESETS.
-include flow/*/rules.mk

TOP = $($(LEVEL)_TOP)
DESIGN = $($(LEVEL)_DESIGN)
RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
SDC = $($(LEVEL)_SDC)
FLOW_WORK = $($(LEVEL)_WORK)
WORK = $(FLOW_BUILD)/$(FLOW_WORK)
CONFIG = flow/$(LEVEL)/config.tcl

export FLOW_TOP = $(TOP)
export FLOW_OUT = $(OUT)
export FLOW_RTL = $(RTL)
export FLOW_SDC = $(SDC)
# Each level pins its layout thread count in its rules.mk, so that its runs repeat exactly
# whatever THREADS the other tools get.
export FLOW_THREADS = $(or $($(LEVEL)_THREADS),$(THREADS))
export FLOW_LIBS = $(LIBS)
export FLOW_FAST_LIBS = $(FAST_LIBS)
export FLOW_LEFS = $(LEFS)
export FLOW_DONT_USE = $(DONT_USE) $($(LEVEL)_DONT_USE)
export FLOW_RESETS = $($(LEVEL)_RESETS)
export FLOW_GATE_MIN_BITS = $(GATE_MIN_BITS)
export FLOW_SYNTH_EFFORT = $(SYNTH_EFFORT)
export FLOW_CONFIG = $(CONFIG)
export FLOW_PLATFORM_DIR = $(PLATFORM_DIR)

include tools/flow.mk

# CONTENT STAMPS
# A stage's .inputs file holds the hashes of everything that the stage reads and the settings
# that it gets. It is rewritten only when that content changes, so a stage reruns on a change of
# content and never on a date alone.
define stamp
	@mkdir -p $(@D) $(OUT)/logs $(OUT)/reports
	@sha256sum $(1) > $@.new
	@printf '%s\n' $(foreach var,$(sort $(filter FLOW_%,$(.VARIABLES))),'$(var)=$($(var))') >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

LAYOUT_HOOKS = $(sort $(wildcard tools/hooks/*.tcl))
LAYOUT_COMMON = flow/common/setup.tcl flow/common/scan.tcl flow/common/checks.tcl $(CONFIG) $(SDC) $(LAYOUT_HOOKS) \
	$($(LEVEL)_LAYOUT_INPUTS)

.PHONY: synth floorplan pdn gpl place cts grt route eco final gds equiv check-floorplan check-floorplan-fails sim early picture \
	floorplan-picture ci-flow ci signoff model clean-level FORCE
FORCE:

# SYNTHESIS
synth: $(OUT)/synth.v

$(OUT)/synth.inputs: FORCE
	$(call stamp,$(RTL) $(SDC) $(DESIGN) tools/synth.tcl tools/flow.mk $(LIBS))

$(OUT)/synth.v: $(OUT)/synth.inputs
	rm -rf $@ $(OUT)/stages $(OUT)/hints
	$(synth_command)

# LAYOUT STAGES
# Each stage starts from the database that the one before it saved.
floorplan: $(OUT)/1_floorplan.odb
pdn: $(OUT)/2_pdn.odb
gpl: $(OUT)/3_gpl.odb
place: $(OUT)/4_place.odb

# Clock tree, global route with repair, detailed route with repair on extracted wires, then fill,
# extraction and the hand-off netlist and parasitics.
cts: $(OUT)/5_cts.odb
grt: $(OUT)/5_grt.odb
route: $(OUT)/5_route.odb
final: $(OUT)/6_final.odb

# The ECO revision never runs these stages: its routed database comes from the base one by script
# (ECO LAYOUT at the end).
ifneq ($(REVISION),eco)
$(OUT)/1_floorplan.inputs: $(OUT)/synth.v FORCE
	$(call stamp,$(OUT)/synth.v $(LAYOUT_COMMON) flow/$(LEVEL)/floorplan.tcl)

$(OUT)/2_pdn.inputs: $(OUT)/1_floorplan.odb FORCE
	$(call stamp,$(OUT)/1_floorplan.odb $(LAYOUT_COMMON) flow/$(LEVEL)/pdn.tcl)

$(OUT)/3_gpl.inputs: $(OUT)/2_pdn.odb FORCE
	$(call stamp,$(OUT)/2_pdn.odb $(LAYOUT_COMMON) flow/$(LEVEL)/gpl.tcl)

$(OUT)/4_place.inputs: $(OUT)/3_gpl.odb FORCE
	$(call stamp,$(OUT)/3_gpl.odb $(LAYOUT_COMMON) flow/$(LEVEL)/place.tcl)

$(OUT)/1_floorplan.odb: $(OUT)/1_floorplan.inputs
	rm -f $@
	$(call layout_command,flow/$(LEVEL)/floorplan.tcl,1_floorplan)

$(OUT)/2_pdn.odb: $(OUT)/2_pdn.inputs
	rm -f $@
	$(call layout_command,flow/$(LEVEL)/pdn.tcl,2_pdn)

$(OUT)/3_gpl.odb: $(OUT)/3_gpl.inputs
	rm -f $@
	$(call layout_command,flow/$(LEVEL)/gpl.tcl,3_gpl)

$(OUT)/4_place.odb: $(OUT)/4_place.inputs
	rm -f $@
	$(call layout_command,flow/$(LEVEL)/place.tcl,4_place)

$(OUT)/5_cts.inputs: $(OUT)/4_place.odb FORCE
	$(call stamp,$(OUT)/4_place.odb $(LAYOUT_COMMON) flow/$(LEVEL)/cts.tcl flow/common/scan_order.tcl)

$(OUT)/5_grt.inputs: $(OUT)/5_cts.odb FORCE
	$(call stamp,$(OUT)/5_cts.odb $(LAYOUT_COMMON) flow/$(LEVEL)/grt.tcl)

$(OUT)/5_route.inputs: $(OUT)/5_grt.odb FORCE
	$(call stamp,$(OUT)/5_grt.odb $(LAYOUT_COMMON) flow/$(LEVEL)/route.tcl)
endif

# A level may take a scripted ECO on its routed database ($(LEVEL)_ECO = 1) in three sessions:
# flow/LEVEL/eco.tcl repairs 5_route with both corners on the layout tool's extraction and saves
# 5_eco_repair, then eco_setup.tcl at SS (two rounds, each on the SPEF of the one before) and
# eco_hold.tcl at FF each time one corner on the open extractor's parasitics and save 5_eco_setup,
# 5_eco_setup2 and 5_eco, which the final stage reads.
ROUTED = $(OUT)/$(if $($(LEVEL)_ECO),5_eco,5_route).odb
eco: $(OUT)/5_eco.odb

ifneq ($(REVISION),eco)
$(OUT)/5_eco_repair.inputs: $(OUT)/5_route.odb FORCE
	$(call stamp,$(OUT)/5_route.odb $(LAYOUT_COMMON) flow/$(LEVEL)/eco.tcl)

$(OUT)/5_eco_repair.odb: $(OUT)/5_eco_repair.inputs
	rm -f $@
	$(call layout_command,flow/$(LEVEL)/eco.tcl,5_eco_repair)

$(OUT)/5_eco_setup.inputs: $(OUT)/5_eco_repair.odb $(OUT)/5_eco_repair.spef FORCE
	$(call stamp,$(OUT)/5_eco_repair.odb $(OUT)/5_eco_repair.spef $(LAYOUT_COMMON) flow/$(LEVEL)/eco_setup.tcl)

$(OUT)/5_eco_setup.odb: $(OUT)/5_eco_setup.inputs
	rm -f $@
	ECO_FROM=5_eco_repair ECO_STAGE=5_eco_setup $(call layout_command,flow/$(LEVEL)/eco_setup.tcl,5_eco_setup)

$(OUT)/5_eco_setup2.inputs: $(OUT)/5_eco_setup.odb $(OUT)/5_eco_setup.spef FORCE
	$(call stamp,$(OUT)/5_eco_setup.odb $(OUT)/5_eco_setup.spef $(LAYOUT_COMMON) flow/$(LEVEL)/eco_setup.tcl)

$(OUT)/5_eco_setup2.odb: $(OUT)/5_eco_setup2.inputs
	rm -f $@
	ECO_FROM=5_eco_setup ECO_STAGE=5_eco_setup2 $(call layout_command,flow/$(LEVEL)/eco_setup.tcl,5_eco_setup2)

# A level with $(LEVEL)_ECO_TRIM = 1 resizes cells in place between the setup and the hold sessions, at
# SS on the second setup round's parasitics (flow/LEVEL/eco_trim.tcl), and saves 5_eco_trim, which
# the hold session then reads.
HOLD_FROM = $(if $($(LEVEL)_ECO_TRIM),5_eco_trim,5_eco_setup2)

$(OUT)/5_eco_trim.inputs: $(OUT)/5_eco_setup2.odb $(OUT)/5_eco_setup2.spef FORCE
	$(call stamp,$(OUT)/5_eco_setup2.odb $(OUT)/5_eco_setup2.spef $(LAYOUT_COMMON) flow/$(LEVEL)/eco_trim.tcl)

$(OUT)/5_eco_trim.odb: $(OUT)/5_eco_trim.inputs
	rm -f $@
	$(call layout_command,flow/$(LEVEL)/eco_trim.tcl,5_eco_trim)

$(OUT)/5_eco.inputs: $(OUT)/$(HOLD_FROM).odb $(OUT)/$(HOLD_FROM).spef FORCE
	$(call stamp,$(OUT)/$(HOLD_FROM).odb $(OUT)/$(HOLD_FROM).spef $(LAYOUT_COMMON) flow/$(LEVEL)/eco_hold.tcl)

$(OUT)/5_eco.odb: $(OUT)/5_eco.inputs
	rm -f $@
	ECO_FROM=$(HOLD_FROM) $(call layout_command,flow/$(LEVEL)/eco_hold.tcl,5_eco)
endif

# PARASITICS
# The open extractor's reading of a routed stage's DEF, as the sign-off extracts it. The layout
# tool's own extraction read internal paths of the top 13 ps better than the sign-off at SS (run
# top-route-13), so this one times the ECO stages, the flat timing and the hand-off.
EXTRACT_COMMAND = FLOW_LIBS="$(LIBS)" FLOW_LEFS="$(LEFS)" $(OPENROAD) scripts/extract_spef.tcl

$(OUT)/%.spef.inputs: $(OUT)/%.odb FORCE
	$(call stamp,$(OUT)/$*.def scripts/extract_spef.tcl $(LEFS) $(LIBS) $(PLATFORM_DIR)/setRC.tcl \
		$(PLATFORM_DIR)/rcx_patterns.rules)

# The date line is blanked, so that the same layout gives the same file and the stages after it
# do not run again.
$(OUT)/%.spef: $(OUT)/%.spef.inputs
	EXTRACT_DEF=$(OUT)/$*.def EXTRACT_SPEF=$@.raw $(EXTRACT_COMMAND) > $(OUT)/logs/$*_extract.log 2>&1 || \
		{ tail -n 5 $(OUT)/logs/$*_extract.log; exit 1; }
	sed 's/^\*DATE .*/*DATE ""/' $@.raw > $@
	rm $@.raw

# Stamps and SPEF files reached through the pattern rules are kept. As intermediate files make deleted
# the stamps at the end of each call, so that every later call extracted the ECO stages again.
.PRECIOUS: $(OUT)/%.spef.inputs $(OUT)/%.spef

$(OUT)/6_final.inputs: $(ROUTED) FORCE
	$(call stamp,$(ROUTED) $(LAYOUT_COMMON) flow/$(LEVEL)/final.tcl)

ifneq ($(REVISION),eco)
$(OUT)/5_cts.odb: $(OUT)/5_cts.inputs
	rm -f $@
	$(call layout_command,flow/$(LEVEL)/cts.tcl,5_cts)

$(OUT)/5_grt.odb: $(OUT)/5_grt.inputs
	rm -f $@
	$(call layout_command,flow/$(LEVEL)/grt.tcl,5_grt)

$(OUT)/5_route.odb: $(OUT)/5_route.inputs
	rm -f $@
	$(call layout_command,flow/$(LEVEL)/route.tcl,5_route)
endif

$(OUT)/6_final.odb: $(OUT)/6_final.inputs
	rm -f $@
	$(call layout_command,flow/$(LEVEL)/final.tcl,6_final)

# GDS
# The routed DEF streamed with the cells' layouts; a hardened block brings its own GDS. The
# memories have no layout of their own in the kit.
PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_BLOCKS = $($(LEVEL)_BLOCK_GDS)

gds: $(OUT)/6_final.gds

$(OUT)/gds.inputs: $(OUT)/6_final.odb FORCE
	$(call stamp,$(OUT)/6_final.def $(GDS_BLOCKS) scripts/gds_merge.py)

$(OUT)/6_final.gds: $(OUT)/gds.inputs
	$(PYTHON) scripts/gds_merge.py --def $(OUT)/6_final.def --tech $(GDS_TECH) --lef $(LEFS) \
		--cells $(GDS_CELLS) $(if $(GDS_BLOCKS),--block $(GDS_BLOCKS)) --allow-empty 'fake.*' \
		--out $@ > $(OUT)/logs/gds.log 2>&1 || { tail -n 5 $(OUT)/logs/gds.log; exit 1; }

$(OUT)/%.def: $(OUT)/%.odb ;
$(OUT)/6_final.v: $(OUT)/6_final.odb ;

# EQUIVALENCE
# The netlist after global placement and scan stitching is proved against the RTL.
equiv: $(OUT)/equiv.pass

$(OUT)/equiv.inputs: $(OUT)/3_gpl.odb $(OUT)/synth.v FORCE
	$(call stamp,$(OUT)/3_gpl.odb $(OUT)/synth.v $(RTL) tools/flow.mk tools/equiv_job.yaml tools/equiv_netlist.tcl)

$(OUT)/equiv.pass: $(OUT)/equiv.inputs
	rm -rf $(EQUIV_DIR) $@
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(OUT)/hints $(EQUIV_DIR)/in/hints
	$(equiv_reference_command)
	$(call equiv_netlist_command,$(OUT)/3_gpl.odb)
	$(equiv_job_command)
	$(equiv_command)
	cp $(EQUIV_DIR)/proof.log $@

# FLOORPLAN CHECK
# The check holds a placed DEF and the level's settings to the floorplan and scan targets.
CHECK_DEF ?= $(OUT)/3_gpl.def
CHECK_COMMAND = openroad -threads $(THREADS) -exit -no_init -no_splash scripts/check_floorplan.tcl

# A passing report is printed without the reader's messages.
check-floorplan: $(CHECK_DEF)
	FLOW_CHECK_DEF=$(CHECK_DEF) $(CHECK_COMMAND) > $(OUT)/reports/check_floorplan.rpt 2>&1; \
	status=$$?; if [ $$status -eq 0 ]; then grep -v '^\[INFO' $(OUT)/reports/check_floorplan.rpt; \
	else cat $(OUT)/reports/check_floorplan.rpt; fi; exit $$status

# FLOORPLAN CHECK FAILS
# Each bad input must fail the check of its own target with a FAIL line that names the fault. A case
# writes either a placed DEF ($*.def) or the level's settings with one value changed ($*.tcl), and
# the check reads the unchanged file for the other. The cases run side by side.
FLOORPLAN_BAD = $(WORK)/bad_floorplan
FLOORPLAN_CASES = wide_core util_target cell_in_halo bank_halo turn_bank pin_west pin_edge \
	max_routing_layer pin_layer flop_off_chain scan_chains scan_max_length short_chains
BAD_DEF_CASE = python3 tests/cases/$*.py $(CHECK_DEF) $(FLOORPLAN_BAD)/$*.def
BAD_SETTINGS_CASE = python3 tests/cases/config_set.py $(CONFIG) $(FLOORPLAN_BAD)/$*.tcl

check-floorplan-fails: $(CHECK_DEF)
	rm -rf $(FLOORPLAN_BAD)
	mkdir -p $(FLOORPLAN_BAD)
	@$(MAKE) -s --no-print-directory -j $(THREADS) --output-sync=target \
		$(foreach case,$(FLOORPLAN_CASES),$(FLOORPLAN_BAD)/$(case).fails)
	@echo 'check_floorplan failed each of its $(words $(FLOORPLAN_CASES)) bad inputs, as it must'

$(FLOORPLAN_BAD)/%.fails: $(CHECK_DEF)
	$(BAD_INPUT) > $(FLOORPLAN_BAD)/$*.case.log
	def=$(FLOORPLAN_BAD)/$*.def; test -f $$def || def=$(CHECK_DEF); \
	config=$(FLOORPLAN_BAD)/$*.tcl; test -f $$config || config=$(CONFIG); \
	if FLOW_CHECK_DEF=$$def FLOW_CONFIG=$$config $(CHECK_COMMAND) > $(FLOORPLAN_BAD)/$*.log 2>&1; then \
		echo 'check_floorplan passed $*'; exit 1; fi
	grep -m 1 '^FAIL $(BAD_FAIL)' $(FLOORPLAN_BAD)/$*.log > $@ || \
		{ echo 'check_floorplan failed $* without FAIL $(BAD_FAIL)'; rm -f $@; exit 1; }
	echo "$*: $$(cut -c 1-160 $@)"

# Utilization: a core a fifth wider than placed, and a floorplan sized for 40%.
$(FLOORPLAN_BAD)/wide_core.fails: BAD_INPUT = $(BAD_DEF_CASE)
$(FLOORPLAN_BAD)/wide_core.fails: BAD_FAIL = utilization: .*placed at
$(FLOORPLAN_BAD)/util_target.fails: BAD_INPUT = $(BAD_SETTINGS_CASE) util_target=0.40
$(FLOORPLAN_BAD)/util_target.fails: BAD_FAIL = utilization: .*util_target sizes the core for 40%

# Keep-outs: a cell in the channel-side halo of bank 0, and a 1 um halo.
$(FLOORPLAN_BAD)/cell_in_halo.fails: BAD_INPUT = $(BAD_DEF_CASE) $(LEF_DIR)/fakeram_256x128.lef
$(FLOORPLAN_BAD)/cell_in_halo.fails: BAD_FAIL = halos: .*in the east halo of u_bank0.u_ram
$(FLOORPLAN_BAD)/bank_halo.fails: BAD_INPUT = $(BAD_SETTINGS_CASE) bank_halo=1.0
$(FLOORPLAN_BAD)/bank_halo.fails: BAD_FAIL = halos: .*bank_halo is 1.0 um

# Macro orientation: bank 0 turned so that its pins face the core's west edge.
$(FLOORPLAN_BAD)/turn_bank.fails: BAD_INPUT = $(BAD_DEF_CASE)
$(FLOORPLAN_BAD)/turn_bank.fails: BAD_FAIL = orientation: .*u_bank0.u_ram is R0, not MY

# Pin sides: a lookup port on the west edge, and the pin edge set to the west.
$(FLOORPLAN_BAD)/pin_west.fails: BAD_INPUT = $(BAD_DEF_CASE)
$(FLOORPLAN_BAD)/pin_west.fails: BAD_FAIL = pins: .*lk0_in_valid is off the top edge
$(FLOORPLAN_BAD)/pin_edge.fails: BAD_INPUT = $(BAD_SETTINGS_CASE) pin_edge=left
$(FLOORPLAN_BAD)/pin_edge.fails: BAD_FAIL = pins: .*pin_edge is left

# Routing layers: signals and pins up to M7.
$(FLOORPLAN_BAD)/max_routing_layer.fails: BAD_INPUT = $(BAD_SETTINGS_CASE) max_routing_layer=M7
$(FLOORPLAN_BAD)/max_routing_layer.fails: BAD_FAIL = layers: .*max_routing_layer is M7
$(FLOORPLAN_BAD)/pin_layer.fails: BAD_INPUT = $(BAD_SETTINGS_CASE) pin_layer=M7
$(FLOORPLAN_BAD)/pin_layer.fails: BAD_FAIL = layers: .*pin_layer is M7

# Scan: a flop taken off its chain, seven chains, chains of 800 allowed, and chains of 300 asked for.
$(FLOORPLAN_BAD)/flop_off_chain.fails: BAD_INPUT = $(BAD_DEF_CASE)
$(FLOORPLAN_BAD)/flop_off_chain.fails: BAD_FAIL = scan: .*1 flops are on no chain
$(FLOORPLAN_BAD)/scan_chains.fails: BAD_INPUT = $(BAD_SETTINGS_CASE) scan_chains=7
$(FLOORPLAN_BAD)/scan_chains.fails: BAD_FAIL = scan: .*scan_chains is 7
$(FLOORPLAN_BAD)/scan_max_length.fails: BAD_INPUT = $(BAD_SETTINGS_CASE) scan_max_length=800
$(FLOORPLAN_BAD)/scan_max_length.fails: BAD_FAIL = scan: .*scan_max_length is 800
$(FLOORPLAN_BAD)/short_chains.fails: BAD_INPUT = $(BAD_SETTINGS_CASE) scan_max_length=300
$(FLOORPLAN_BAD)/short_chains.fails: BAD_FAIL = scan: .*chain 0 holds [0-9]* flops, over 300

# OWN CHECKS
# Targets that the sign-off command does not judge, on the final layout of the level. Each has a
# bad input that it must refuse.
FINAL_DEF = $(OUT)/6_final.def
CHECK_LEF_ARGS = $(foreach lef,$(LEFS),--lef $(lef))
OPENROAD = openroad -threads $(THREADS) -exit -no_init -no_splash
CHECK_BAD = $(WORK)/bad_case

.PHONY: check-vt check-vt-fails check-utilization check-utilization-fails check-clock check-clock-fails \
	cell-account cell-account-fails

# CELL ACCOUNT
# Every placed cell of the level by class, and the hold buffers by where their paths end. A cell that
# no rule sorts fails the account.
cell-account: $(FINAL_DEF)
	python3 scripts/cell_account.py --def $(FINAL_DEF) $(CHECK_LEF_ARGS) --netlist $(OUT)/6_final.v \
		--out $(OUT)/reports/cell_account.rst > $(OUT)/reports/cell_account.rpt; \
		status=$$?; cat $(OUT)/reports/cell_account.rpt; exit $$status

cell-account-fails: $(FINAL_DEF)
	mkdir -p $(CHECK_BAD)
	python3 tests/cases/cell_account_bad.py $(FINAL_DEF) $(CHECK_BAD)/unsorted_cell.def
	if python3 scripts/cell_account.py --def $(CHECK_BAD)/unsorted_cell.def $(CHECK_LEF_ARGS) \
		> $(CHECK_BAD)/account.log; then \
		echo 'cell_account sorted a cell that no rule names'; exit 1; fi
	grep -q '^FAIL: cell mystery_cell_1 ' $(CHECK_BAD)/account.log
	@echo 'cell_account failed the unsorted cell, as it must'

# A report is written first and shown after, so that the target keeps the script's exit status.
check-vt: $(FINAL_DEF)
	python3 scripts/check_vt.py --def $(FINAL_DEF) > $(OUT)/reports/check_vt.rpt; \
		status=$$?; cat $(OUT)/reports/check_vt.rpt; exit $$status

check-vt-fails: $(FINAL_DEF)
	mkdir -p $(CHECK_BAD)
	python3 tests/cases/slvt_heavy.py $(FINAL_DEF) $(CHECK_BAD)/slvt_heavy.def
	if python3 scripts/check_vt.py --def $(CHECK_BAD)/slvt_heavy.def > $(CHECK_BAD)/vt.log; then \
		echo 'check_vt passed a third of the cells in SLVT'; exit 1; fi
	grep -q 'FAIL: SLVT is 33' $(CHECK_BAD)/vt.log
	@echo 'check_vt failed the SLVT-heavy layout, as it must'

check-utilization: $(FINAL_DEF)
	python3 scripts/check_utilization.py --def $(FINAL_DEF) $(CHECK_LEF_ARGS) --config $(CONFIG) \
		> $(OUT)/reports/check_utilization.rpt; \
		status=$$?; cat $(OUT)/reports/check_utilization.rpt; exit $$status

check-utilization-fails: $(FINAL_DEF)
	mkdir -p $(CHECK_BAD)
	python3 tests/cases/macros_removed.py $(FINAL_DEF) $(CHECK_BAD)/macros_removed.def
	if python3 scripts/check_utilization.py --def $(CHECK_BAD)/macros_removed.def $(CHECK_LEF_ARGS) \
		--config $(CONFIG) > $(CHECK_BAD)/utilization.log; then \
		echo 'check_utilization passed a core without its memories'; exit 1; fi
	grep -q 'FAIL: utilization' $(CHECK_BAD)/utilization.log
	@echo 'check_utilization failed the core without memories, as it must'

# Insertion delay and skew of the core clock at SS on the extracted final layout. The limit is the
# specification's clock skew budget.
CLOCK_MAX_SKEW ?= 60
clock_check = FLOW_LIBS="$(LIBS)" FLOW_LEFS="$(LEFS)" CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_LEVEL=$(LEVEL) \
	CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_REPORT=$(3) $(OPENROAD) scripts/clock_report.tcl

check-clock: $(FINAL_DEF) $(OUT)/6_final.spef
	$(call clock_check,$(FINAL_DEF),$(OUT)/6_final.spef,$(OUT)/reports/check_clock.rpt) > $(OUT)/logs/check_clock.log 2>&1; \
		status=$$?; cat $(OUT)/reports/check_clock.rpt; exit $$status

# The placed layout has no tree, so its registers lie far apart.
check-clock-fails: $(OUT)/4_place.def
	mkdir -p $(CHECK_BAD)
	if $(call clock_check,$(OUT)/4_place.def,,$(CHECK_BAD)/clock.rpt) > $(CHECK_BAD)/clock.log 2>&1; then \
		echo 'clock_report passed a layout without a clock tree'; exit 1; fi
	grep -q 'FAIL: skew' $(CHECK_BAD)/clock.rpt
	@echo 'clock_report failed the layout without a tree, as it must'

# SCAN SHIFT
# Every chain of the final netlist shifts a pattern through, with the slices' own netlist inside
# the top.
SCAN_NETLISTS = $(OUT)/6_final.v $($(LEVEL)_BLOCK_NETLISTS)

# The tester holds the resets inactive through the shift, since the reset synchronizers' flops
# have an asynchronous clear and are on the chains.
SCAN_HOLDS = $(foreach port,$($(LEVEL)_RESETS),--hold $(port)=1)

.PHONY: scan-shift scan-shift-fails
scan-shift: $(OUT)/6_final.odb
	python3 scripts/scan_shift.py --work $(OUT)/scan_shift --jobs $(THREADS) $(SCAN_HOLDS) $(SCAN_NETLISTS) \
		> $(OUT)/reports/scan_shift.rpt 2>&1; status=$$?; tail -n 12 $(OUT)/reports/scan_shift.rpt; exit $$status

# A netlist whose first scan flop has its scan enable tied low must fail.
scan-shift-fails: $(OUT)/6_final.odb
	mkdir -p $(CHECK_BAD)
	python3 tests/cases/scan_enable_low.py $(OUT)/6_final.v $(CHECK_BAD)/scan_enable_low.v
	if python3 scripts/scan_shift.py --work $(CHECK_BAD)/scan_shift --jobs $(THREADS) $(SCAN_HOLDS) \
		$(CHECK_BAD)/scan_enable_low.v $($(LEVEL)_BLOCK_NETLISTS) > $(CHECK_BAD)/scan_shift.log 2>&1; then \
		echo 'scan_shift passed a flop that does not shift'; exit 1; fi
	grep -q '^FAIL' $(CHECK_BAD)/scan_shift.log
	@echo 'scan_shift failed the flop that does not shift, as it must'
ifneq ($($(LEVEL)_RESETS_ASYNC),)
	python3 tests/cases/scan_mux_enable_low.py $(OUT)/6_final.v $(CHECK_BAD)/scan_mux_enable_low.v
	if python3 scripts/scan_shift.py --work $(CHECK_BAD)/scan_mux_shift --jobs $(THREADS) $(SCAN_HOLDS) \
		$(CHECK_BAD)/scan_mux_enable_low.v $($(LEVEL)_BLOCK_NETLISTS) > $(CHECK_BAD)/scan_mux_shift.log 2>&1; then \
		echo 'scan_shift passed a scan multiplexer without its enable'; exit 1; fi
	grep -q '^FAIL chain .*: broken after' $(CHECK_BAD)/scan_mux_shift.log
	@echo 'scan_shift failed the scan multiplexer without its enable, as it must'
endif

# FLAT TIMING
# The top's and the slice's final netlists linked as one design, in both modes: setup and hold at
# SS, hold at FF. One corner a session. The parasitics are one SPEF joined from the top's and the
# slice's extraction, with every net that crosses a slice pin made one network.
FLAT_OUT = $(FLOW_BUILD)/flat_timing
FLAT_SPEF = $(FLAT_OUT)/ijiraq_flt_flat.spef
FLAT_SLICES = u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
flat_libs_SS = $(CELL_LIBS) $(MACRO_LIBS)
flat_libs_FF = $(subst _SS_,_FF_,$(CELL_LIBS)) $(MACRO_LIBS)
flat_checks_SS = setup hold
flat_checks_FF = hold
# The slice reads no test_mode (it has no reset synchronizer to bypass), so its port has no wire and
# the open extractor writes no net for it.
flat_join = python3 scripts/flat_spef.py --top $(FLOW_BUILD)/ijiraq_flt/6_final.spef --block $(1) \
	--instances $(FLAT_SLICES) --unread test_mode --out $(2)
flat_setup = FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" FLOW_LIBS="$(flat_libs_$(2))" FLAT_MODE=$(1) \
	FLAT_CORNER=$(2) FLAT_PARASITICS=spef FLAT_CLOCKS=propagated \
	FLAT_TOP_NETLIST=$(FLOW_BUILD)/ijiraq_flt/6_final.v FLAT_SLICE_NETLIST=$(FLOW_BUILD)/flt_slice/6_final.v
flat_run = $(call flat_setup,$(1),$(2)) FLAT_CHECKS="$(flat_checks_$(2))" FLAT_SPEF=$(FLAT_SPEF) \
	FLAT_REPORTS=$(FLAT_OUT) $(OPENROAD) scripts/flat_timing.tcl > $(FLAT_OUT)/flat_$(1)_$(2).log 2>&1

$(FLAT_SPEF): $(FLOW_BUILD)/ijiraq_flt/6_final.spef $(FLOW_BUILD)/flt_slice/6_final.spef scripts/flat_spef.py
	mkdir -p $(FLAT_OUT)
	$(call flat_join,$(FLOW_BUILD)/flt_slice/6_final.spef,$@) > $(FLAT_OUT)/flat_spef.log 2>&1; \
		status=$$?; cat $(FLAT_OUT)/flat_spef.log; exit $$status

.PHONY: flat-timing flat-run flat-timing-fails
flat-timing: $(FLOW_BUILD)/ijiraq_flt/6_final.odb $(FLOW_BUILD)/flt_slice/6_final.odb $(FLAT_SPEF)
	status=0; \
	for run in func:SS func:FF shift:SS shift:FF; do \
		mode=$${run%:*}; corner=$${run#*:}; \
		$(MAKE) -s flat-run FLAT_RUN_MODE=$$mode FLAT_RUN_CORNER=$$corner || status=1; \
		tail -n 4 $(FLAT_OUT)/flat_$${mode}_$$corner.log; \
	done; exit $$status

flat-run:
	$(call flat_run,$(FLAT_RUN_MODE),$(FLAT_RUN_CORNER))

# A slice SPEF without the net on scan_out[0], or with its capacitance in other units, must fail the
# join, and a joined SPEF without one net that crosses into u_slice0 must fail the annotation check.
FLAT_BAD = $(FLAT_OUT)/bad_case
flat-timing-fails: $(FLOW_BUILD)/ijiraq_flt/6_final.odb $(FLOW_BUILD)/flt_slice/6_final.odb $(FLAT_SPEF)
	mkdir -p $(FLAT_BAD)
	python3 tests/cases/spef_net_removed.py --port 'scan_out[0]' $(FLOW_BUILD)/flt_slice/6_final.spef \
		$(FLAT_BAD)/port_net_removed.spef
	if $(call flat_join,$(FLAT_BAD)/port_net_removed.spef,$(FLAT_BAD)/joined.spef) > $(FLAT_BAD)/join.log 2>&1; then \
		echo 'flat_spef joined a slice without the net on scan_out[0]'; exit 1; fi
	grep -qF "FAIL: $(FLAT_BAD)/port_net_removed.spef: 1 ports have no net, among them ['scan_out[0]']" \
		$(FLAT_BAD)/join.log
	sed 's/^\*C_UNIT .*/*C_UNIT 1 FF/' $(FLOW_BUILD)/flt_slice/6_final.spef > $(FLAT_BAD)/femtofarad.spef
	if $(call flat_join,$(FLAT_BAD)/femtofarad.spef,$(FLAT_BAD)/joined.spef) > $(FLAT_BAD)/units.log 2>&1; then \
		echo 'flat_spef joined SPEFs in different units'; exit 1; fi
	grep -q '^FAIL: \*C_UNIT is' $(FLAT_BAD)/units.log
	python3 tests/cases/spef_net_removed.py --crossing u_slice0 $(FLAT_SPEF) $(FLAT_BAD)/crossing_net_removed.spef
	if $(call flat_setup,func,SS) FLAT_CHECKS= FLAT_SPEF=$(FLAT_BAD)/crossing_net_removed.spef \
		FLAT_REPORTS=$(FLAT_BAD) $(OPENROAD) scripts/flat_timing.tcl > $(FLAT_BAD)/flat_timing.log 2>&1; then \
		echo 'flat_timing passed a net without parasitics'; exit 1; fi
	grep -q '^FAIL: 1 drivers have loads but no parasitics' $(FLAT_BAD)/flat_timing.log
	@echo 'flat_spef and flat_timing failed the missing net and the wrong units, as they must'

# BOUNDARY TIMING
# The worst path through every pin of u_slice0 and u_slice3, at the top with the slice's views and in the
# flat netlists, setup at SS and hold at FF, and a table of the two. BOUNDARY_VIEWS may name another set
# of slice views.
BOUNDARY_OUT = $(FLOW_BUILD)/boundary_timing
BOUNDARY_VIEWS ?= $(FLOW_BUILD)/flt_slice/views
# The four sessions run side by side, one thread each.
BOUNDARY_OPENROAD = openroad -threads 1 -exit -no_init -no_splash
boundary_checks_SS = setup
boundary_checks_FF = hold
boundary_setup = FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" FLOW_LIBS="$(flat_libs_$(2))" \
	BOUNDARY_TIMING=$(1) BOUNDARY_CORNER=$(2) BOUNDARY_CHECKS=$(boundary_checks_$(2)) \
	BOUNDARY_INSTANCES="u_slice0 u_slice3" BOUNDARY_REPORTS=$(BOUNDARY_OUT) \
	BOUNDARY_TOP_NETLIST=$(FLOW_BUILD)/ijiraq_flt/6_final.v
boundary_view = $(call boundary_setup,view,$(1)) BOUNDARY_VIEW_LEF=$(BOUNDARY_VIEWS)/flt_slice.lef \
	BOUNDARY_VIEW_LIB=$(BOUNDARY_VIEWS)/flt_slice_$(1).lib BOUNDARY_SPEF=$(FLOW_BUILD)/ijiraq_flt/6_final.spef \
	$(BOUNDARY_OPENROAD) scripts/boundary_timing.tcl > $(BOUNDARY_OUT)/boundary_view_$(1).log 2>&1
boundary_flat = $(call boundary_setup,flat,$(1)) BOUNDARY_SLICE_NETLIST=$(FLOW_BUILD)/flt_slice/6_final.v \
	BOUNDARY_SPEF=$(FLAT_SPEF) $(BOUNDARY_OPENROAD) scripts/boundary_timing.tcl > $(BOUNDARY_OUT)/boundary_flat_$(1).log 2>&1
boundary_table = python3 scripts/boundary_table.py --out $(2) \
	--setup $(BOUNDARY_OUT)/boundary_view_SS_setup.rpt $(1) \
	--hold $(BOUNDARY_OUT)/boundary_view_FF_hold.rpt $(BOUNDARY_OUT)/boundary_flat_FF_hold.rpt

.PHONY: boundary-timing boundary-timing-fails
boundary-timing: $(FLOW_BUILD)/ijiraq_flt/6_final.odb $(FLOW_BUILD)/ijiraq_flt/6_final.spef $(FLAT_SPEF)
	mkdir -p $(BOUNDARY_OUT)
	rm -f $(BOUNDARY_OUT)/*.rpt
	$(call boundary_view,SS) & $(call boundary_flat,SS) & $(call boundary_view,FF) & $(call boundary_flat,FF) & wait
	$(call boundary_table,$(BOUNDARY_OUT)/boundary_flat_SS_setup.rpt,$(BOUNDARY_OUT)/boundary_table.rst)

# A flat report cut short, and one without the line of u_slice3/lk0_in_key[61], must fail the table.
BOUNDARY_BAD = $(BOUNDARY_OUT)/bad_case
boundary-timing-fails:
	mkdir -p $(BOUNDARY_BAD)
	python3 tests/cases/boundary_report_cut.py --cut $(BOUNDARY_OUT)/boundary_flat_SS_setup.rpt $(BOUNDARY_BAD)/cut.rpt
	if $(call boundary_table,$(BOUNDARY_BAD)/cut.rpt,$(BOUNDARY_BAD)/table.rst) > $(BOUNDARY_BAD)/cut.log; then \
		echo 'boundary_table passed a report cut short'; exit 1; fi
	grep -q '^FAIL: .*no end line' $(BOUNDARY_BAD)/cut.log
	python3 tests/cases/boundary_report_cut.py --drop 'u_slice3/lk0_in_key[61]' \
		$(BOUNDARY_OUT)/boundary_flat_SS_setup.rpt $(BOUNDARY_BAD)/dropped.rpt
	if $(call boundary_table,$(BOUNDARY_BAD)/dropped.rpt,$(BOUNDARY_BAD)/table.rst) > $(BOUNDARY_BAD)/dropped.log; then \
		echo 'boundary_table passed a pin missing from the flat run'; exit 1; fi
	grep -q '^FAIL: 1 pins are in' $(BOUNDARY_BAD)/dropped.log
	@echo 'boundary_table failed the report cut short and the missing pin, as it must'

# SIMULATION
# Every run of the level's bench, on the RTL with the macros' models; a run passes on exit status
# 0 with BENCH PASS as its last line.
design_field = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' $(DESIGN) $(1))
BENCH_TOP = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(DESIGN))
# The project's own runs also bind the bench's monitors into the RTL, which the sign-off's runs leave
# out because they keep to the ports.
BENCH_MONITORS = tb/tb_step_monitor.sv tb/tb_slice_events.sv tb/tb_monitor_binds.sv
SIM_FILES = $(RTL) $(wildcard macros/*.sv) tb/models/icg_model.sv $(call design_field,files) $(BENCH_MONITORS)

sim:
	mkdir -p $(OUT)/sim
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN) | \
	while read -r plusargs; do \
		log=$(OUT)/sim/$$(echo "$$plusargs" | tr -c 'A-Za-z0-9\n' '_').log; \
		$(call sim_command,$$plusargs) > $$log 2>&1 || { echo "FAIL $$plusargs, see $$log"; exit 1; }; \
		test "$$(tail -n 1 $$log)" = "BENCH PASS" || { echo "FAIL $$plusargs, see $$log"; exit 1; }; \
		echo "PASS $$plusargs"; \
	done

# BENCH BAD CASES
# One run of the bench on a copy of the RTL with a deliberate bug from tests/cases/NAME.patch. The
# run must not pass and must print the expected message, and with $(4) set it must also exit nonzero.
BENCH_BAD = $(CHECK_BAD)/bench
bench_bad_files = $(patsubst rtl/%,$(BENCH_BAD)/$(1)/rtl/%,$(SIM_FILES))

define bench_bad_run
	rm -rf $(BENCH_BAD)/$(1)
	mkdir -p $(BENCH_BAD)/$(1)
	cp -r rtl $(BENCH_BAD)/$(1)/rtl
	patch -s -d $(BENCH_BAD)/$(1) -p1 < tests/cases/$(1).patch
	$(call sim_command,+test=$(2)) > $(BENCH_BAD)/$(1)/$(2).log 2>&1; status=$$?; \
	if [ "$$(tail -n 1 $(BENCH_BAD)/$(1)/$(2).log)" = "BENCH PASS" ]; then \
		echo 'the $(2) run passed $(1)'; exit 1; fi; \
	if [ -n "$(4)" ] && [ $$status -eq 0 ]; then echo 'the $(2) run on $(1) exited with 0'; exit 1; fi; \
	grep -q -e '$(3)' $(BENCH_BAD)/$(1)/$(2).log || { echo 'the $(2) run on $(1) lacks: $(3)'; exit 1; }
	@echo 'the $(2) run failed $(1), as it must'
endef

.PHONY: bench-step-fails bench-replays-fails

# An engine that waits one more cycle in every displacement step must fail the workload run on the
# step monitor's assertion.
bench-step-fails: SIM_FILES := $(call bench_bad_files,engine_slow_step)
bench-step-fails:
	$(call bench_bad_run,engine_slow_step,workload,displacement step of 4 cycles from the bitmap read,exit)

# REPLAYS without the events of slice 0 must fail the chain run, in which slice 0 replays lookups and
# REPLAYS stays within its bounds, on the count of the slices' replay events.
bench-replays-fails: SIM_FILES := $(call bench_bad_files,replays_slice0_dropped)
bench-replays-fails:
	$(call bench_bad_run,replays_slice0_dropped,chain,REPLAYS reads [0-9]*. the slices signalled [0-9]* replays)

# SCAN PORTS
# Until scan insertion every scan output of the RTL is 0. A short bench of the top checks all of them
# through both resets, in functional operation and in shift, and must fail the scan outputs tied high.
SCAN_PORT_FILES = $(RTL) $(wildcard macros/*.sv) tb/models/icg_model.sv tests/tb_scan_ports.sv
SCAN_PORT_BAD = $(BENCH_BAD)/scan_out_high

.PHONY: scan-ports scan-ports-fails
scan-ports: BENCH_TOP = tb_scan_ports
scan-ports: SIM_FILES = $(SCAN_PORT_FILES)
scan-ports:
	mkdir -p $(OUT)/sim
	$(call sim_command,) > $(OUT)/sim/scan_ports.log 2>&1; status=$$?; tail -n 2 $(OUT)/sim/scan_ports.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(OUT)/sim/scan_ports.log)" != "BENCH PASS" ]; then \
		echo 'FAIL scan ports, see $(OUT)/sim/scan_ports.log'; exit 1; fi

scan-ports-fails: BENCH_TOP = tb_scan_ports
scan-ports-fails: SIM_FILES = $(patsubst rtl/%,$(SCAN_PORT_BAD)/rtl/%,$(SCAN_PORT_FILES))
scan-ports-fails:
	rm -rf $(SCAN_PORT_BAD)
	mkdir -p $(SCAN_PORT_BAD)
	cp -r rtl $(SCAN_PORT_BAD)/rtl
	patch -s -d $(SCAN_PORT_BAD) -p1 < tests/cases/scan_out_high.patch
	$(call sim_command,) > $(SCAN_PORT_BAD)/scan_ports.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ "$$(tail -n 1 $(SCAN_PORT_BAD)/scan_ports.log)" = "BENCH PASS" ]; then \
		echo 'the scan port bench passed the scan outputs tied high'; exit 1; fi
	grep -q 'scan_out is [0-9a-f]*ffffffffffffffff at .*, not 0' $(SCAN_PORT_BAD)/scan_ports.log || \
		{ echo 'the scan port bench failed the scan outputs tied high without naming them'; exit 1; }
	@echo 'the scan port bench failed the scan outputs tied high, as it must'

# EARLY SIGN-OFF
early: $(OUT)/3_gpl.def
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(OUT)/3_gpl.def

# PICTURE
PICTURE_DEF ?= $(OUT)/4_place.def
picture: $(PICTURE_DEF)
	FLOW_PICTURE_DEF=$(PICTURE_DEF) FLOW_PICTURE=$(OUT)/reports/$(LEVEL).png QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -exit -no_splash scripts/layout_picture.tcl > $(OUT)/logs/picture.log 2>&1

# The routed level without its wires, each hardened block drawn with the macros of its own DEF.
FLOORPLAN_PICTURE = $(OUT)/reports/$(LEVEL)_floorplan.png
floorplan-picture: $(FLOORPLAN_PICTURE)

$(FLOORPLAN_PICTURE): $(OUT)/6_final.def $($(LEVEL)_BLOCK_DEFS) scripts/floorplan_picture.py
	@mkdir -p $(@D) $(OUT)/logs
	$(PYTHON) scripts/floorplan_picture.py --def $(OUT)/6_final.def $(if $($(LEVEL)_BLOCK_DEFS),--block $($(LEVEL)_BLOCK_DEFS)) \
		--lef $(LEFS) --out $@ > $(OUT)/logs/floorplan_picture.log 2>&1 || { tail -n 5 $(OUT)/logs/floorplan_picture.log; exit 1; }

# CI
ci-flow:
	$(MAKE) LEVEL=flt_slice gpl equiv check-floorplan check-floorplan-fails

# Sources, bench, coverage and mutants at both levels, the scan port bench, the slice through global
# placement with its proof and its floorplan check, then the early sign-off of each level: the slice
# on its placed DEF and the top on its synthesized netlist with the slice views taken from the placed
# slice, since CI places only the slice.
CI_OUT = $(FLOW_BUILD)/ci
CI_FUNCTION = lock,design,bench,coverage,mutants

ci:
	mkdir -p $(CI_OUT)
	signoff run signoff/flt_slice.toml -j $(THREADS) --only $(CI_FUNCTION) --out $(CI_OUT)/flt_slice
	signoff run signoff/ijiraq_flt.toml -j $(THREADS) --only $(CI_FUNCTION) --out $(CI_OUT)/ijiraq_flt
	$(MAKE) LEVEL=ijiraq_flt sim bench-step-fails bench-replays-fails scan-ports scan-ports-fails
	$(MAKE) REVISION=eco LEVEL=ijiraq_flt sim
	$(MAKE) eco-proof
	$(MAKE) ci-flow
	signoff run signoff/flt_slice.toml -j $(THREADS) --early $(FLOW_BUILD)/flt_slice/3_gpl.def --out $(CI_OUT)/flt_slice.early
	$(MAKE) LEVEL=ijiraq_flt ABSTRACT_SOURCE=4_place abstract synth
	signoff run signoff/ijiraq_flt.toml -j $(THREADS) --early $(FLOW_BUILD)/ijiraq_flt/synth.v --out $(CI_OUT)/ijiraq_flt.early

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, the slice first, then the
# project's own checks. Every step runs, and the target fails if any of them failed.
SIGNOFF_OUT = $(FLOW_BUILD)/signoff
SLICE_CHECKS = check-vt check-vt-fails check-utilization check-utilization-fails check-clock check-clock-fails \
	scan-shift scan-shift-fails cell-account cell-account-fails
TOP_CHECKS = check-vt check-clock check-channels check-channels-fails scan-shift flat-timing flat-timing-fails \
	cell-account boundary-timing boundary-timing-fails
# RELEASE=1 runs every sign-off with the release bars, under which nothing may be open.
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release)

# The base revision first, then the ECO revision on its databases (ECO SIGN-OFF).
signoff:
	status=0; \
	$(MAKE) LEVEL=flt_slice gds || status=1; \
	signoff run signoff/flt_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) LEVEL=ijiraq_flt abstract gds || status=1; \
	signoff run signoff/ijiraq_flt.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SLICE_CHECKS); do $(MAKE) LEVEL=flt_slice $$check || status=1; done; \
	for check in $(TOP_CHECKS); do $(MAKE) LEVEL=ijiraq_flt $$check || status=1; done; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# HAND-OFF
# Both levels of each revision in build/handoff/REVISION/LEVEL, with a manifest of every file: the
# base revision from build/LEVEL and the ECO revision from build/eco/LEVEL. The parasitics are each
# level's 6_final.spef; the constraints and the top's own views are written from the routed DEF in
# OpenROAD, one mode and one corner a session, as the sign-off reads them. Stamps and logs go to build/handoff/REVISION/work.
# HANDOFF_REBUILD=0 takes the databases as they stand, and HANDOFF_RUN_REVISION_LEVEL names the run
# of each database in the manifest.
HANDOFF_REVISIONS ?= base eco
HANDOFF_REBUILD ?= 1
HANDOFF_OUT = $(FLOW_BUILD)/handoff
HANDOFF_SIGNOFF ?= $(FLOW_BUILD)/signoff
HANDOFF_LEVELS = flt_slice ijiraq_flt
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
handoff_database_base = $(FLOW_BUILD)
handoff_database_eco = $(ECO_BUILD)

.PHONY: handoff handoff-files handoff-check handoff-databases-base handoff-databases-eco

handoff:
	@for revision in $(HANDOFF_REVISIONS); do \
		if [ "$(HANDOFF_REBUILD)" = 1 ]; then $(MAKE) handoff-databases-$$revision || exit 1; fi; \
		$(MAKE) handoff-check HANDOFF_REVISION=$$revision && $(MAKE) handoff-files HANDOFF_REVISION=$$revision || exit 1; \
	done
ifeq ($(filter eco,$(HANDOFF_REVISIONS)),)
	@echo 'handoff: the ECO revision is left out, as HANDOFF_REVISIONS=$(HANDOFF_REVISIONS) asks for the base revision alone'
endif

# Each revision's databases are brought up to date first, the slice before the top.
handoff-databases-base:
	$(MAKE) LEVEL=flt_slice gds $(FLOW_BUILD)/flt_slice/6_final.spef
	$(MAKE) LEVEL=ijiraq_flt abstract gds $(FLOW_BUILD)/ijiraq_flt/6_final.spef

# The files that the views are written from, in the folder of revision $(1).
handoff_needs = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(handoff_database_$(1))/$(level)/,6_final.def 6_final.v 6_final.gds \
	6_final.spef)) \
	$(addprefix $(handoff_database_$(1))/flt_slice/views/,flt_slice.lef $(foreach corner,$(HANDOFF_CORNERS),flt_slice_$(corner).lib))

handoff-databases-eco:
	$(MAKE) REVISION=eco LEVEL=flt_slice gds $(ECO_BUILD)/flt_slice/6_final.spef && \
	$(MAKE) REVISION=eco LEVEL=ijiraq_flt abstract gds $(ECO_BUILD)/ijiraq_flt/6_final.spef && \
	$(MAKE) $(call handoff_needs,eco) || { \
		echo 'handoff: the ECO revision needs its databases in $(handoff_database_eco), which could not be made'; exit 1; }

# OpenSTA honours the condition on a clock gate's arc from CLK to GCLK, so with scan enable held at
# 1 in shift no edge passes the gate, and its registers drop out of the mean clock arrival. The
# sessions read run-time copies of the sequential libraries without that condition, as the
# sign-off reads them.
HANDOFF_LIBERTY = $(HANDOFF_OUT)/liberty
handoff_cell_libs = $(foreach lib,$(call abstract_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
handoff_gate_libs = $(sort $(foreach corner,$(HANDOFF_CORNERS),$(filter $(HANDOFF_LIBERTY)/%,$(call handoff_cell_libs,$(corner)))))

$(HANDOFF_LIBERTY)/%.lib: $(LIB_DIR)/%.lib Makefile
	mkdir -p $(@D)
	awk '/^ *pin \(/ { gate = /GCLK/ } gate && /^ *timing \(\)/ { arc = 1 } /^ *internal_power \(\)/ { arc = 0 } \
		!(gate && arc && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/)' $< > $@

ifneq ($(HANDOFF_REVISION),)
HANDOFF_DIR = $(HANDOFF_OUT)/$(HANDOFF_REVISION)
HANDOFF_WORK = $(HANDOFF_DIR)/work
handoff_database = $(handoff_database_$(HANDOFF_REVISION))/$(1)
handoff_views = $(call handoff_database,flt_slice)/views

# The top reads the slice of its own revision by the slice's abstract and timing views.
handoff_lefs_flt_slice = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
handoff_lefs_ijiraq_flt = $(handoff_lefs_flt_slice) $(handoff_views)/flt_slice.lef
handoff_libs_flt_slice = $(call handoff_cell_libs,$(1))
handoff_libs_ijiraq_flt = $(call handoff_cell_libs,$(1)) $(handoff_views)/flt_slice_$(1).lib
# The ECO revision reads the constraints of its patched copy (ECO REVISION).
handoff_constraints_base = constraints
handoff_constraints_eco = $(ECO_BUILD)/tree/constraints
handoff_sdc = $(addprefix $(handoff_constraints_$(HANDOFF_REVISION))/,$(1)_$(2).sdc $(1)_scan.sdc)


# Copies, as database file and hand-off name. The slice's abstract and timing views are the ones
# that the top was built and signed off with.
handoff_copies_flt_slice = 6_final.gds:flt_slice.gds 6_final.v:flt_slice.v views/flt_slice.lef:flt_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),views/flt_slice_$(corner).lib:flt_slice_$(corner).lib)
handoff_copies_ijiraq_flt = 6_final.gds:ijiraq_flt.gds 6_final.v:ijiraq_flt.v
handoff_from = $(firstword $(subst :, ,$(1)))
handoff_to = $(lastword $(subst :, ,$(1)))

# $(1) level, $(2) mode, $(3) corner, $(4) the cell name of a timing model or empty, $(5) output
handoff_timing = HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) HANDOFF_MODEL=$(4) HANDOFF_OUT=$(5) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
	HANDOFF_LIBS="$(strip $(call handoff_libs_$(1),$(3)))" HANDOFF_LEFS="$(strip $(handoff_lefs_$(1)))" \
	HANDOFF_DEF=$(call handoff_database,$(1))/6_final.def HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
	HANDOFF_SDC="$(call handoff_sdc,$(1),$(2))" $(if $(and $(4),$(filter SS,$(3))),HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef) \
	$(OPENROAD) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/$(1)/$(notdir $(5)).log 2>&1 || \
	{ tail -n 5 $(HANDOFF_WORK)/$(1)/$(notdir $(5)).log; exit 1; }

define handoff_copy
$(HANDOFF_DIR)/$(1)/$(call handoff_to,$(2)): $(HANDOFF_WORK)/$(1)/copies.inputs
	mkdir -p $$(@D)
	cp $(call handoff_database,$(1))/$(call handoff_from,$(2)) $$@
endef

# Stamps of each level's copies, extraction and timing sessions.
handoff_copy_inputs = $(foreach pair,$(handoff_copies_$(1)),$(call handoff_database,$(1))/$(call handoff_from,$(pair)))
handoff_parasitic_inputs = $(call handoff_database,$(1))/6_final.spef
handoff_timing_inputs = $(call handoff_database,$(1))/6_final.def $(HANDOFF_DIR)/$(1)/$(1)_SS.spef $(handoff_lefs_$(1)) \
	$(sort $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_$(1),$(corner)))) \
	$(sort $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))) /opt/signoff/sdc.tcl scripts/handoff_timing.tcl

# ASAP7 has one set of extraction rules, so the three corners' SPEF files are one extraction: the
# level's 6_final.spef, which the open extractor writes as the sign-off extracts it (PARASITICS).
define handoff_level
$(HANDOFF_WORK)/$(1)/copies.inputs: FORCE
	$$(call stamp,$$(call handoff_copy_inputs,$(1)))

$(HANDOFF_WORK)/$(1)/parasitics.inputs: FORCE
	$$(call stamp,$$(call handoff_parasitic_inputs,$(1)))

$(HANDOFF_DIR)/$(1)/$(1)_SS.spef: $(HANDOFF_WORK)/$(1)/parasitics.inputs
	mkdir -p $$(@D)
	cp $(call handoff_database,$(1))/6_final.spef $$@

$(HANDOFF_DIR)/$(1)/$(1)_TT.spef $(HANDOFF_DIR)/$(1)/$(1)_FF.spef: $(HANDOFF_DIR)/$(1)/$(1)_SS.spef
	cp $$< $$@

$(HANDOFF_WORK)/$(1)/timing.inputs: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
	$(handoff_gate_libs) FORCE
	$$(call stamp,$$(call handoff_timing_inputs,$(1)))
endef

define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/$(1)/timing.inputs
	$$(call handoff_timing,$(1),$(2),$(3),,$$@)
endef

# The top's own timing model, one corner a session. The abstract comes from the slow corner's.
define handoff_model_rule
$(HANDOFF_DIR)/ijiraq_flt/ijiraq_flt_$(1).lib: $(HANDOFF_WORK)/ijiraq_flt/timing.inputs
	$$(call handoff_timing,ijiraq_flt,func,$(1),ijiraq_flt,$$@)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))) \
	$(foreach pair,$(handoff_copies_$(level)),$(eval $(call handoff_copy,$(level),$(pair)))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(corner))))
$(HANDOFF_DIR)/ijiraq_flt/ijiraq_flt.lef: $(HANDOFF_DIR)/ijiraq_flt/ijiraq_flt_SS.lib ;

# MANIFEST
# Each file with what it was made from. The manifest is rewritten only when its content changes.
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/, \
	$(foreach pair,$(handoff_copies_$(level)),$(call handoff_to,$(pair))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner).sdc)))) \
	$(addprefix $(HANDOFF_DIR)/ijiraq_flt/,$(foreach corner,$(HANDOFF_CORNERS),ijiraq_flt_$(corner).lib) ijiraq_flt.lef)

handoff_sources = $(foreach level,$(HANDOFF_LEVELS), \
	$(foreach pair,$(handoff_copies_$(level)), \
		--file $(level)/$(call handoff_to,$(pair)) '$(call handoff_database,$(level))/$(call handoff_from,$(pair))') \
	$(foreach corner,$(HANDOFF_CORNERS), \
		--file $(level)/$(level)_$(corner).spef '$(call handoff_database,$(level))/6_final.spef, extraction of its 6_final.def') \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		--file $(level)/$(level)_$(mode)_$(corner).sdc '$(call handoff_sdc,$(level),$(mode)) at $(corner)'))) \
	$(foreach corner,$(HANDOFF_CORNERS), \
		--file ijiraq_flt/ijiraq_flt_$(corner).lib 'timing model of $(call handoff_database,ijiraq_flt)/6_final.def at $(corner)') \
	--file ijiraq_flt/ijiraq_flt.lef 'abstract of $(call handoff_database,ijiraq_flt)/6_final.def'

handoff-files: $(HANDOFF_DIR)/MANIFEST.txt

handoff-check:
	@missing='$(strip $(foreach file,$(call handoff_needs,$(HANDOFF_REVISION)),$(if $(wildcard $(file)),,$(file))))'; \
	if [ -n "$$missing" ]; then echo "handoff: the $(HANDOFF_REVISION) revision lacks $$missing"; exit 1; fi

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) FORCE
	python3 scripts/handoff_manifest.py --revision $(HANDOFF_REVISION) --folder $(HANDOFF_DIR) \
		--rebuilt $(if $(filter 1,$(HANDOFF_REBUILD)),yes,no) --signoff $(HANDOFF_SIGNOFF) \
		$(foreach level,$(HANDOFF_LEVELS),--level $(level) $(call handoff_database,$(level)) \
			'$(or $(HANDOFF_RUN_$(HANDOFF_REVISION)_$(level)),not named)') \
		$(handoff_sources) --out $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
	@cat $@
endif

# ECO ROOM
# Setup at SS and hold at SS and FF, in both modes, of the paths that the two ECOs change: in the
# slice those from the fence's inputs (the move registers, the engine's bank select and free bucket,
# the heads of both queues), at the top those from the status sources and the register writes, and
# those into the read data.
ECO_ROOM_GROUPS_flt_slice = fence_move from u_engine.move_active* u_engine.move_src* u_engine.move_dst*; \
	fence_banks from u_engine.bank_sel* u_engine.last_free*; input_head from u_in_queue.in*; \
	replay_head from u_replay_queue.head_data*
ECO_ROOM_GROUPS_ijiraq_flt = status_sources from u_update_path.done_seen* u_update_path.fail_seen* u_update_path.held_op*; \
	register_write from u_apb_slave.apb_word* u_apb_slave.apb_write* u_apb_slave.apb_wdata*; \
	register_read to u_core_regs.core_rdata*
# The sequential libraries are the copies without the clock gates' condition (HAND-OFF), so that the
# gated registers are timed in shift too.
eco_room_libs_SS = $(call handoff_cell_libs,SS) $(filter %/flt_slice_SS.lib,$(LIBS))
eco_room_libs_FF = $(call handoff_cell_libs,FF) $(filter %/flt_slice_FF.lib,$(FAST_LIBS))
eco_room_run = FLOW_LIBS="$(eco_room_libs_$(2))" FLOW_LEFS="$(LEFS)" ROOM_DEF=$(OUT)/6_final.def \
	ROOM_SPEF=$(OUT)/6_final.spef ROOM_SDC="constraints/$(LEVEL)_$(1).sdc constraints/$(LEVEL)_scan.sdc" \
	ROOM_MODE=$(1) ROOM_CORNER=$(2) ROOM_CHECK=$(3) ROOM_GROUPS="$(ECO_ROOM_GROUPS_$(LEVEL))" \
	ROOM_REPORT=$(OUT)/reports/eco_room.rpt $(OPENROAD) scripts/eco_room.tcl >> $(OUT)/logs/eco_room.log 2>&1

.PHONY: eco-room
eco-room: $(OUT)/6_final.odb $(OUT)/6_final.spef $(filter $(HANDOFF_LIBERTY)/%,$(call handoff_cell_libs,SS) $(call handoff_cell_libs,FF))
	rm -f $(OUT)/reports/eco_room.rpt $(OUT)/logs/eco_room.log
	status=0; \
	for run in func:SS:setup func:SS:hold func:FF:hold shift:SS:setup shift:SS:hold shift:FF:hold; do \
		mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; check=$${rest#*:}; \
		$(MAKE) -s eco-room-run ROOM_RUN="$$mode $$corner $$check" || status=1; \
	done; cat $(OUT)/reports/eco_room.rpt; exit $$status

eco-room-run:
	$(call eco_room_run,$(word 1,$(ROOM_RUN)),$(word 2,$(ROOM_RUN)),$(word 3,$(ROOM_RUN)))

# MODEL CHECKING
# Both Murphi models at their scaled size, with the broken-rule variants that must fail; outside CI.
model:
	model/murphi/run.sh all

clean-level:
	rm -rf $(OUT) $(WORK)

# ECO REVISION
# The frozen sources stay as they are, so that make rebuilds the base database. The ECO revision
# is a copy of them under build/eco/tree with every patch of eco/ applied in name order, without
# fuzz. The copy is remade only when a source or a patch changes. The C4 case is then written again
# by the copy's own generator, so that its records carry the fence counts of the ECO bench whether or
# not tests/cases holds the base tree's version.
ECO_TREE = $(ECO_BUILD)/tree
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = rtl tb macros constraints designs design.json tests model doc
ECO_SOURCE_FILES = $(shell find $(ECO_SOURCES) -type f | sort)

.PHONY: eco-tree
eco-tree: $(ECO_TREE).mk

$(ECO_TREE).inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_FILES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_TREE).mk: $(ECO_TREE).inputs
	rm -rf $(ECO_TREE) $@
	mkdir -p $(ECO_TREE)
	cp -r --parents $(ECO_SOURCES) $(ECO_TREE)
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO_TREE) -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 $(ECO_TREE)/model/gen_cases.py --out $(ECO_TREE)/tests/cases
	python3 $(ECO_TREE)/model/gen_eco_cases.py --out $(ECO_TREE)/tests/cases
	echo '# ECO revision copy made from $(ECO_TREE).inputs' > $@

# ECO PROOFS
# The narrower fence of the copy against its rule in bucket arithmetic, which the base fence must
# fail, and the k-induction proof on the frozen engine that bank_sel and last_free hold the bank
# bits of the move in flight, whose false variant must fail.
.PHONY: eco-proof
eco-proof: $(ECO_TREE).mk
	ECO_TREE=$(CURDIR)/$(ECO_TREE) PROOF_BUILD=$(CURDIR)/$(ECO_BUILD)/proof eco/proof/run.sh

# REVISION=eco includes the copy's marker, so make remakes the copy before it reads the design
# files there. Synthesis, the proof and the layout stages then read the copy's RTL and constraints.
ifeq ($(REVISION),eco)
include $(ECO_TREE).mk

DESIGN = $(ECO_TREE)/$($(LEVEL)_DESIGN)
RTL := $(if $(wildcard $(DESIGN)),$(addprefix $(ECO_TREE)/, \
	$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))))
SDC = $(addprefix $(ECO_TREE)/,$($(LEVEL)_SDC))

# The bench reads its data files below the folder that it runs in, so it runs inside the copy.
SIM_FILES = $(patsubst $(ECO_TREE)/%,%,$(RTL) $(wildcard $(ECO_TREE)/macros/*.sv)) tb/models/icg_model.sv \
	$(call design_field,files) $(BENCH_MONITORS)
$(eval sim_in_copy = $(value sim_command))
sim_command = (cd $(ECO_TREE) && $(call sim_in_copy,$(1)))
endif

# ECO LAYOUT
# The ECO revision's routed database is the base revision's final one with the changed cones of the
# patched RTL copied in by script. scripts/eco_patch.py compares the base database's netlist with the
# patched synthesis and writes the patch (cells swept, cells added, pins moved), and the level's ECO
# script applies it, places the new cells, joins new flops to clock leaves and chains, and routes the
# touched nets. It saves the routed database under the name that the final stage reads, so fill,
# extraction, the hand-off files, the views and the GDS come from the same rules as in the base.
ifeq ($(REVISION),eco)
BASE_OUT = build/$(LEVEL)
export FLOW_ECO_BASE = $(BASE_OUT)
ECO_SCRIPT = $($(LEVEL)_ECO_SCRIPT)
ECO_PATCH = $(OUT)/eco_patch.tcl

# The patch is compared with scan_en held at 0, as the sign-off's proof holds it, and without the scan
# outputs, which only the layout drives. Holding test_mode as well let the patch take the reset before
# its test bypass, which the sign-off's proof refused (FAIL_STATUS, ECO top).
FLOW_ECO_PATCH_OPTIONS = $(foreach clock,$($(LEVEL)_CLOCKS),--clock $(clock)) --hold scan_en=0 \
	--ignore "scan_out*" --prefix $($(LEVEL)_ECO_PREFIX)

.PHONY: eco-design eco-patch eco-route
eco-patch: $(ECO_PATCH)
eco-route: $(ROUTED)

# The sign-off command reads the design file's paths from the project's root, so the ECO revision's
# design file points into the patched copy.
ECO_DESIGN = $(ECO_BUILD)/$($(LEVEL)_DESIGN)
eco-design: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_TREE).mk scripts/eco_design.py
	python3 scripts/eco_design.py --tree $(ECO_TREE) $($(LEVEL)_DESIGN) $@

$(OUT)/eco_patch.inputs: $(OUT)/synth.v FORCE
	$(call stamp,$(OUT)/synth.v $(BASE_OUT)/6_final.v scripts/eco_patch.py $(LIBS))

$(ECO_PATCH): $(OUT)/eco_patch.inputs
	rm -f $@
	python3 scripts/eco_patch.py --base $(BASE_OUT)/6_final.v --new $(OUT)/synth.v --lib "$(LIBS)" \
		$(FLOW_ECO_PATCH_OPTIONS) --out $@ > $(OUT)/logs/eco_patch.log 2>&1; \
		status=$$?; tail -n 12 $(OUT)/logs/eco_patch.log | cut -c1-300; exit $$status

$(ROUTED:.odb=.inputs): $(ECO_PATCH) $(LAYOUT_COMMON) FORCE
	$(call stamp,$(ECO_PATCH) $(BASE_OUT)/6_final.odb $(LAYOUT_COMMON) flow/common/eco.tcl tools/hooks/eco/repair.tcl \
		$(ECO_SCRIPT) $(if $(VT_SWAPS),$($(LEVEL)_VT_SWAP_SCRIPT) $($(LEVEL)_ECO_INPUTS) $(VT_SWAPS)))

# THRESHOLD SWAPS
# A level's ECO stage may swap base cells to their low-threshold twins in place, in a session after its
# ECO script ($(LEVEL)_VT_SWAP_SCRIPT), from a list that
# scripts/flat_vt_swaps.tcl writes from the flat timing of the ECO revision built without it
# (make REVISION=eco LEVEL=ijiraq_flt VT_SWAPS= vt-swaps, which writes $(OUT)/vt_swaps.tcl to be
# committed as the level's list). VT_SWAPS= builds the ECO revision without the list.
VT_SWAPS ?= $($(LEVEL)_VT_SWAPS)
VT_SWAP_MARGIN ?= $($(LEVEL)_VT_SWAP_MARGIN)

.PHONY: vt-swaps
vt-swaps: $(FLOW_BUILD)/ijiraq_flt/6_final.odb $(FLOW_BUILD)/flt_slice/6_final.odb $(FLAT_SPEF)
	mkdir -p $(FLAT_OUT)/vt_swaps
	$(call flat_setup,func,SS) FLAT_SPEF=$(FLAT_SPEF) FLAT_REPORTS=$(FLAT_OUT)/vt_swaps \
		SWAP_MARGIN=$(VT_SWAP_MARGIN) SWAP_OUT=$(OUT)/vt_swaps.tcl $(OPENROAD) scripts/flat_vt_swaps.tcl \
		> $(FLAT_OUT)/vt_swaps/vt_swaps.log 2>&1; status=$$?; tail -n 3 $(FLAT_OUT)/vt_swaps/vt_swaps.log; exit $$status

# A list that names a missing cell, or a cell under another master, must stop the swaps.
.PHONY: vt-swaps-fails
vt-swaps-fails:
	mkdir -p $(CHECK_BAD)
	SWAP_DB=$(BASE_OUT)/6_final.odb SWAP_LIST=$(VT_SWAPS) SWAP_BAD=$(CHECK_BAD) \
		$(call layout_command,flow/ijiraq_flt/vt_swaps_fails.tcl,vt_swaps_fails) || \
		{ tail -n 5 $(OUT)/logs/vt_swaps_fails.log; exit 1; }
	grep '^vt_swaps refused' $(OUT)/logs/vt_swaps_fails.log

$(ROUTED): $(ROUTED:.odb=.inputs)
	rm -f $@
	$(call layout_command,$(ECO_SCRIPT),eco)
	$(if $(VT_SWAPS),FLOW_VT_SWAPS=$(VT_SWAPS) $(call layout_command,$($(LEVEL)_VT_SWAP_SCRIPT),eco_vt_swaps) || \
		{ rm -f $@; tail -n 5 $(OUT)/logs/eco_vt_swaps.log; exit 1; })

# CELL COUNT
# Cells added, removed and moved between the base and the ECO revision's final layout. Fill is laid
# anew after the ECO and is counted apart; taps count like other cells.
.PHONY: eco-cells eco-cells-fails
ECO_LIMIT = $($(LEVEL)_ECO_LIMIT)
ECO_OVER_LIMIT = $(shell expr $(ECO_LIMIT) + 1)

eco-cells: $(OUT)/6_final.odb
	python3 scripts/eco_cells.py --base $(BASE_OUT)/6_final.def --eco $(OUT)/6_final.def --limit $(ECO_LIMIT) \
		> $(OUT)/reports/eco_cells.rpt; status=$$?; cat $(OUT)/reports/eco_cells.rpt; exit $$status

# The base layout with one cell over the limit moved by a site must fail.
eco-cells-fails:
	mkdir -p $(CHECK_BAD)
	python3 tests/cases/cells_moved.py --count $(ECO_OVER_LIMIT) $(BASE_OUT)/6_final.def $(CHECK_BAD)/cells_moved.def
	if python3 scripts/eco_cells.py --base $(BASE_OUT)/6_final.def --eco $(CHECK_BAD)/cells_moved.def \
		--limit $(ECO_LIMIT) > $(CHECK_BAD)/eco_cells.log; then \
		echo 'eco_cells passed a layout with $(ECO_OVER_LIMIT) cells moved'; exit 1; fi
	grep -q 'FAIL: $(ECO_OVER_LIMIT) cells added or moved, over the limit of $(ECO_LIMIT)' $(CHECK_BAD)/eco_cells.log
	@echo 'eco_cells failed the layout with $(ECO_OVER_LIMIT) cells moved, as it must'

# FROZEN EXCEPTIONS
# The [frozen] exceptions of the level's ECO configuration are written from the base and ECO layouts
# by frozen-except, and frozen-except-check fails where the configuration no longer matches them.
.PHONY: frozen-except frozen-except-check frozen-except-fails
FROZEN_CONFIG = signoff/$(LEVEL)_eco.toml
frozen_except = python3 scripts/frozen_except.py --base $(BASE_OUT)/6_final.def --eco $(OUT)/6_final.def

frozen-except: $(OUT)/6_final.odb
	$(frozen_except) --config $(FROZEN_CONFIG)

frozen-except-check: $(OUT)/6_final.odb
	$(frozen_except) --config $(FROZEN_CONFIG) --check

# A configuration with its last exception taken out must fail the check.
frozen-except-fails: $(OUT)/6_final.odb
	mkdir -p $(CHECK_BAD)
	python3 tests/cases/except_removed.py $(FROZEN_CONFIG) $(CHECK_BAD)/except_removed.toml
	if $(frozen_except) --config $(CHECK_BAD)/except_removed.toml --check > $(CHECK_BAD)/frozen_except.log; then \
		echo 'frozen_except passed a configuration without one exception'; exit 1; fi
	grep -q '^FAIL: the exceptions of ' $(CHECK_BAD)/frozen_except.log
	@echo 'frozen_except failed the configuration without one exception, as it must'
endif

# ECO SIGN-OFF
# Both levels of the ECO revision from the base databases to GDS, the sign-off command on each, the
# slice first, then the project's own checks on the ECO layouts. The base revision must be built first,
# as rule signoff does. The channel check reads the ECO revision's final top, whose slices
# keep the base placement.
ECO_SLICE_CHECKS = eco-cells-fails frozen-except-check frozen-except-fails check-vt check-utilization check-clock \
	scan-shift cell-account
ECO_TOP_CHECKS = eco-cells-fails frozen-except-check vt-swaps-fails check-vt check-clock check-channels scan-shift \
	flat-timing cell-account

.PHONY: signoff-eco
signoff-eco:
	status=0; \
	$(MAKE) REVISION=eco LEVEL=flt_slice gds eco-design eco-cells || status=1; \
	signoff run signoff/flt_slice_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) REVISION=eco LEVEL=ijiraq_flt abstract gds eco-design eco-cells || status=1; \
	signoff run signoff/ijiraq_flt_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO_SLICE_CHECKS); do $(MAKE) REVISION=eco LEVEL=flt_slice $$check || status=1; done; \
	for check in $(ECO_TOP_CHECKS); do $(MAKE) REVISION=eco LEVEL=ijiraq_flt $$check || status=1; done; \
	exit $$status
