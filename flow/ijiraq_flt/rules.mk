ijiraq_flt_TOP = ijiraq_flt
ijiraq_flt_DESIGN = design.json
ijiraq_flt_SDC = constraints/ijiraq_flt_func.sdc constraints/ijiraq_flt_scan.sdc
ijiraq_flt_WORK = flow_top
ijiraq_flt_RESETS = rst_n presetn
# The reset synchronizers keep an asynchronous clear and are scanned through a multiplexer.
ijiraq_flt_RESETS_ASYNC = 1
ijiraq_flt_THREADS = 8
ijiraq_flt_ECO = 1
ijiraq_flt_ECO_TRIM = 1
ijiraq_flt_LAYOUT_INPUTS = flow/ijiraq_flt/scan_chains.tcl flow/ijiraq_flt/strip_nets.tcl flow/ijiraq_flt/timing_report.tcl \
	flow/ijiraq_flt/strip_repeaters.tcl \
	$(SLICE_VIEWS)/flt_slice.lef $(SLICE_VIEWS)/flt_slice_SS.lib $(SLICE_VIEWS)/flt_slice_FF.lib

# SLICE VIEWS
# The top reads the slice as a hardened partition: its abstract and its
# Liberty at the slow corner, in synthesis and in every layout stage.
SLICE_VIEWS ?= $(FLOW_BUILD)/flt_slice/views

ifeq ($(LEVEL),ijiraq_flt)
LEFS += $(SLICE_VIEWS)/flt_slice.lef
LIBS += $(SLICE_VIEWS)/flt_slice_SS.lib
FAST_LIBS += $(SLICE_VIEWS)/flt_slice_FF.lib
ijiraq_flt_BLOCK_GDS = $(FLOW_BUILD)/flt_slice/6_final.gds
ijiraq_flt_BLOCK_NETLISTS = $(FLOW_BUILD)/flt_slice/6_final.v
ijiraq_flt_BLOCK_DEFS = $(FLOW_BUILD)/flt_slice/6_final.def
$(OUT)/synth.inputs: $(SLICE_VIEWS)/flt_slice_SS.lib
# Every layout stage reads the slice's views, so they are built first and their content is part
# of each stage's stamp.
$(foreach stage,1_floorplan 2_pdn 3_gpl 4_place 5_cts 5_grt 5_route 6_final,$(OUT)/$(stage).inputs): \
	$(SLICE_VIEWS)/flt_slice.lef $(SLICE_VIEWS)/flt_slice_SS.lib $(SLICE_VIEWS)/flt_slice_FF.lib
endif

# SLICE ABSTRACT
# One session a corner, so that each view keeps its own corner's delays. The
# abstract is taken from the routed slice; CI takes it from the placed one.
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_DB = $(FLOW_BUILD)/flt_slice/$(ABSTRACT_SOURCE).odb
ABSTRACT_VIEWS = $(FLOW_BUILD)/flt_slice/views
ABSTRACT_SDC = constraints/flt_slice_func.sdc
# A routed slice is timed on the open extractor's SPEF, as the sign-off and the hand-off read it.
ABSTRACT_SPEF = $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(FLOW_BUILD)/flt_slice/6_final.spef)

abstract_libs = $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MACRO_LIBS)

.PHONY: abstract
.PRECIOUS: $(ABSTRACT_VIEWS)/abstract_%.inputs
abstract: $(ABSTRACT_VIEWS)/flt_slice.lef $(ABSTRACT_VIEWS)/flt_slice_TT.lib $(ABSTRACT_VIEWS)/flt_slice_FF.lib

ifneq ($(LEVEL),flt_slice)
$(ABSTRACT_DB): FORCE
	$(MAKE) LEVEL=flt_slice $@

$(FLOW_BUILD)/flt_slice/6_final.def: $(ABSTRACT_DB) ;

# The flat timing joins the slice's parasitics to the top's.
$(FLOW_BUILD)/flt_slice/6_final.spef: FORCE
	$(MAKE) LEVEL=flt_slice $@
endif

# VIEW MARGINS
# The model leaves the slice's own paths out of the derate. Written on the sign-off's parasitics, the
# views of run top-hold-4 still read paths into a slice up to 0.8 ps (setup, SS) and 5.2 ps (hold, FF)
# more kindly than flat timing, and paths out of it up to 0.5 ps (hold, FF). Every view takes 2 ps on
# its setup checks and 6 ps on its hold checks, and the fast view takes 1 ps off its clock-to-output
# delays. With those margins alone, two paths out of u_slice0 still read 0.32 ps more kindly at setup
# (SS) in the clean make signoff of commit 558dd56, so the slow and typical views add 1 ps to their
# clock-to-output delays. Each view serves its own corner's main check; the 1 ps makes hold at SS and
# setup at FF read that much more kindly out of a slice, where both keep far more slack than that.
VIEW_SETUP_MARGIN = 2
VIEW_HOLD_MARGIN = 6
view_output_setup_SS = 1
view_output_setup_TT = 1
view_output_setup_FF = 0
view_output_hold_SS = 0
view_output_hold_TT = 0
view_output_hold_FF = 1

$(ABSTRACT_VIEWS)/abstract_%.inputs: $(ABSTRACT_DB) $(ABSTRACT_SPEF) FORCE
	$(call stamp,$(ABSTRACT_DB) $(ABSTRACT_SPEF) flow/flt_slice/abstract.tcl scripts/view_margin.py \
		flow/ijiraq_flt/rules.mk $(ABSTRACT_SDC) $(call abstract_libs,$*))

$(ABSTRACT_VIEWS)/flt_slice_%.lib: $(ABSTRACT_VIEWS)/abstract_%.inputs
	ABSTRACT_CORNER=$* ABSTRACT_DB=$(ABSTRACT_DB) ABSTRACT_SPEF=$(ABSTRACT_SPEF) ABSTRACT_VIEWS=$(ABSTRACT_VIEWS) ABSTRACT_SDC=$(ABSTRACT_SDC) \
	ABSTRACT_LIBS="$(strip $(call abstract_libs,$*))" ABSTRACT_LEF=$(if $(filter SS,$*),1,0) \
	$(call layout_command,flow/flt_slice/abstract.tcl,abstract_$*)
	python3 scripts/view_margin.py --setup $(VIEW_SETUP_MARGIN) --hold $(VIEW_HOLD_MARGIN) \
		--output-setup $(view_output_setup_$*) --output-hold $(view_output_hold_$*) $(ABSTRACT_VIEWS)/flt_slice_$*_model.lib $@

# The LEF comes from the slow corner's session.
$(ABSTRACT_VIEWS)/flt_slice.lef: $(ABSTRACT_VIEWS)/flt_slice_SS.lib

# CHANNEL CHECK
# The placed top must keep every plain channel within 12 um and every slice in
# its row's orientation; a channel widened on purpose must fail.
# The ECO revision has no placed stage of its own: its final top keeps the slices where the base put them.
ifeq ($(REVISION),eco)
CHANNEL_DEF ?= $(FLOW_BUILD)/ijiraq_flt/6_final.def
endif
CHANNEL_DEF ?= $(FLOW_BUILD)/ijiraq_flt/4_place.def
CHANNEL_LEFS = $(SLICE_VIEWS)/flt_slice.lef $(CELL_LEFS)

.PHONY: check-channels check-channels-fails
check-channels: $(CHANNEL_DEF)
	python3 scripts/check_channels.py --def $(CHANNEL_DEF) $(foreach lef,$(CHANNEL_LEFS),--lef $(lef))

CHANNEL_BAD_LOG = $(FLOW_BUILD)/$(ijiraq_flt_WORK)/channels_wide.log

check-channels-fails:
	mkdir -p $(dir $(CHANNEL_BAD_LOG))
	if python3 scripts/check_channels.py --def tests/cases/channels_wide/top.def \
		--lef tests/cases/channels_wide/slice.lef > $(CHANNEL_BAD_LOG); then \
		echo 'check_channels passed a channel of 14 um'; exit 1; fi
	grep -q 'FAIL: channel u_slice1-u_slice2' $(CHANNEL_BAD_LOG)
	@echo 'check_channels failed the wide channel, as it must'

# ECO
ijiraq_flt_CLOCKS = clk pclk
ijiraq_flt_ECO_SCRIPT = flow/ijiraq_flt/eco_status.tcl
ijiraq_flt_ECO_PREFIX = eco_status
ijiraq_flt_ECO_LIMIT = 200
# The flat timing's setup paths under 3 ps take low-threshold cells at the top (THRESHOLD SWAPS).
ijiraq_flt_VT_SWAPS = flow/ijiraq_flt/eco_vt_swaps.tcl
ijiraq_flt_VT_SWAP_MARGIN = 3.0
ijiraq_flt_VT_SWAP_SCRIPT = flow/ijiraq_flt/eco_vt.tcl
ijiraq_flt_ECO_INPUTS = flow/ijiraq_flt/vt_swaps.tcl
