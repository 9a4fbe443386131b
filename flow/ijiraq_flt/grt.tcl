set hold_corner 1
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/checks.tcl

load_stage 5_cts
source flow/ijiraq_flt/strip_nets.tcl
set_dont_use [get_lib_cells -quiet [lsearch -all -inline -not $::env(FLOW_DONT_USE) SDF*]]
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}]
set reports $flow_out/reports

# GLOBAL ROUTE
# A route that overflows stops the stage. Its congestion report is written only then, so the one of
# an earlier run is removed first.
file delete -force $reports/5_grt_congestion.rpt $reports/5_grt_congestion_after.rpt
global_route -congestion_report_file $reports/5_grt_congestion.rpt -congestion_iterations 50

# REPAIR ON GLOBAL ROUTES
# The layout tool's own settings for this repair (a higher effort, and room for long late nets)
# stand in its hook.
source tools/hooks/grt_repair.tcl
estimate_parasitics -global_routing

# TREE ON GLOBAL ROUTES
# The tree is built on estimated wires. On its global routes the skew between the hub and the south
# strip grew to 141 ps in one draw, which then missed setup by 99 ps here; evened out on those routes
# the same draw missed by 21 ps (runs of top-route-14's draw study).
source tools/hooks/tree_repair.tcl
even_out_clock_tree
repair_design
source tools/hooks/hold_repair.tcl
repair_timing -setup -hold -hold_margin 5 {*}$hold_repair_options
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_after.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_grt_slack.rpt
report_worst_slack -min -digits 1 >> $reports/5_grt_slack.rpt
report_tns -digits 1 >> $reports/5_grt_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/5_grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_grt_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_limits.rpt
report_design_area > $reports/5_grt_area.rpt

save_stage 5_grt
