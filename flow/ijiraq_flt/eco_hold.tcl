set hold_corner 0
set clock_tree_built 1
set port_reference figure
set ::env(FLOW_LIBS) $::env(FLOW_FAST_LIBS)
source flow/common/setup.tcl
source flow/common/checks.tcl

# SESSION AT FF
# Hold at the fast corner alone, on the open extractor's parasitics of the trim session's result.
read_db $flow_out/$::env(ECO_FROM).odb
read_spef $flow_out/$::env(ECO_FROM).spef
read_constraints
set_propagated_clock [all_clocks]
set_layers
source flow/ijiraq_flt/strip_nets.tcl
set_dont_use [get_lib_cells -quiet [lsearch -all -inline -not $::env(FLOW_DONT_USE) SDF*]]
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}]
set reports $flow_out/reports
report_worst_slack -min -digits 1 > $reports/5_eco_hold_before.rpt

# HOLD
# Buffers go in only where hold misses its margin, and only at the ends that miss it (the layout
# tool's hook): with the ends that meet it narrowly padded as well, four ends under the margin took
# 6,914 buffers in run top-hold-3. The session has no slow corner, so each insertion is small and
# the sign-off's setup check at SS decides on it.
set hold_margin 4.0
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  source tools/hooks/hold_repair.tcl
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter 64 -output_drc $reports/5_eco_hold_drc.rpt
}

# REPORTS
report_worst_slack -min -digits 1 > $reports/5_eco_hold_slack.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_eco_hold_paths.rpt

save_stage 5_eco
