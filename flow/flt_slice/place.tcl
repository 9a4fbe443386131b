source flow/common/setup.tcl
source flow/common/checks.tcl

load_stage 3_gpl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# TIMING AT PLACEMENT
# SS, 5% derate on cells and nets, 10% on the macros and 30 ps setup uncertainty, all from the
# functional constraints, on wires estimated from the placement with ideal clocks.
estimate_parasitics -placement
set reports $flow_out/reports
report_worst_slack -max -digits 1 > $reports/4_place_slack.rpt
report_tns -digits 1 >> $reports/4_place_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/4_place_paths.rpt
report_failing_paths -format tsv -file $reports/4_place_failing.tsv
report_design_area > $reports/4_place_area.rpt
report_cell_usage > $reports/4_place_cells.rpt

save_stage 4_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $flow_out/4_place.v
