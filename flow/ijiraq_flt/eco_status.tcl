set hold_corner 1
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/eco.tcl

load_base
source flow/ijiraq_flt/strip_nets.tcl
set_dont_use [get_lib_cells -quiet [lsearch -all -inline -not $::env(FLOW_DONT_USE) SDF*]]
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}]
set reports $flow_out/reports
set rules $platform_dir/rcx_patterns.rules

# FILL OFF
# The base was signed off with its fillers, which must make room for the new cells. The final stage
# lays them again.
remove_fillers
set edge_bands [block_slice_edges M7 0.4]
global_route -start_incremental

# INSERT-FAIL STATUS
lassign [apply_patch $flow_out/eco_patch.tcl] added registers
save_stage eco_1_patch

# PLACEMENT BESIDE THE CORE REGISTERS
place_new_cells $added
foreach inst $added {
  set name [$inst getName]
  if {[dict exists $registers $name]} {
    join_clock_leaf $inst [dict get $registers $name]
    join_scan_chain $inst [dict get $registers $name]
  }
}
check_supplies
save_stage eco_2_place

# REPAIR ON THE PLACEMENT
# The scan enable is held at 0 by case analysis, so its case is lifted for the repair of limits, as
# in the base's ECO stage: the new flops are loads of its tree.
set held [hold_base $added]
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
source tools/hooks/eco/repair.tcl
repair_timing -setup -hold -setup_margin 10 -hold_margin 8 {*}$eco_repair_options
legalize_new_cells
save_stage eco_3_repair

# INCREMENTAL ROUTE
clear_touched_wires
global_route -end_incremental -congestion_report_file $reports/eco_grt_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter 64

# REPAIR ON EXTRACTED WIRES
# The margins are those of the base's ECO stage, which cover the difference between this extraction
# and the sign-off's (run top-route-8).
source tools/hooks/routed_repair.tcl
source tools/hooks/extraction.tcl
set violations [repair_on_routes $rules 4 10.0 8.0 10]
if {$violations} {
  error "eco: $violations router markers left"
}
release_base $held
unblock_slice_edges $edge_bands

# REPORTS
extract_for_timer $rules
report_worst_slack -max -digits 1 > $reports/eco_slack.rpt
report_worst_slack -min -digits 1 >> $reports/eco_slack.rpt
report_tns -digits 1 >> $reports/eco_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_limits.rpt

save_stage 5_eco
