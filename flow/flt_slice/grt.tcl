set hold_corner 1
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/checks.tcl

load_stage 5_cts
set reports $flow_out/reports

# GLOBAL ROUTE
# An overflow stops the stage: detailed routing starts only from a clean global route.
global_route -congestion_report_file $reports/5_grt_congestion.rpt -congestion_iterations 50

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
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
