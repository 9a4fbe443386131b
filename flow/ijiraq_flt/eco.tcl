set hold_corner 1
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/checks.tcl

load_stage 5_route
source flow/ijiraq_flt/strip_nets.tcl
set_dont_use [get_lib_cells -quiet [lsearch -all -inline -not $::env(FLOW_DONT_USE) SDF*]]
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}]
set reports $flow_out/reports

# ECO ON THE ROUTED TOP
# The sign-off of the routed top (run top-route-7) found what the route stage's repair had left:
# 43 pins of the scan enable over the slew limit by up to 20 ps, hold misses of up to 14 ps at
# lookup inputs and one setup miss of 7 ps. The repair goes on from the routed database with margins
# on all three, since its own extraction reads them a little better than the sign-off's.
# The scan enable is held at 0 by case analysis in the flow's constraints, so repair leaves its slew
# alone, while the sign-off holds it to the limit in the shift mode. Its case is lifted for this
# repair alone.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64

set rules $platform_dir/rcx_patterns.rules
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -design_args [list -slew_margin $eco_slew_margin] -extract_args [list -ext_model_file $rules]
set violations [finish_route]
if {$violations} {
  error "eco: $violations router markers left"
}

# REPORTS
extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 1 > $reports/5_eco_slack.rpt
report_worst_slack -min -digits 1 >> $reports/5_eco_slack.rpt
report_tns -digits 1 >> $reports/5_eco_slack.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_limits.rpt

save_stage 5_eco
