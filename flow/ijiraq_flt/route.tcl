set hold_corner 1
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/checks.tcl

load_stage 5_grt
source flow/ijiraq_flt/strip_nets.tcl
set_dont_use [get_lib_cells -quiet [lsearch -all -inline -not $::env(FLOW_DONT_USE) SDF*]]
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}]
set reports $flow_out/reports

# DETAILED ROUTE
# The layout tool's own setting for this route (its effort) stands in its hook.
source tools/hooks/route_effort.tcl
global_route -congestion_iterations 50
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter 64

# REPAIR ON EXTRACTED WIRES
# Each round repairs, routes the changes and extracts again, and a round that loses is undone.
set rules $platform_dir/rcx_patterns.rules
source tools/hooks/routed_repair.tcl
source tools/hooks/extraction.tcl
set violations [repair_on_routes $rules 3 "" 3]
puts "route: $violations markers after the last repair"

# REPORTS
extract_for_timer $rules
report_worst_slack -max -digits 1 > $reports/5_route_slack.rpt
report_worst_slack -min -digits 1 >> $reports/5_route_slack.rpt
report_tns -digits 1 >> $reports/5_route_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/5_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_route_hold_paths.rpt

save_stage 5_route
