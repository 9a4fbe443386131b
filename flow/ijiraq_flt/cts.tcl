set hold_corner 1
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/scan_order.tcl

load_stage 4_place
source flow/ijiraq_flt/strip_nets.tcl
set_dont_use [get_lib_cells -quiet [lsearch -all -inline -not $::env(FLOW_DONT_USE) SDF*]]
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}]

# TREES
# One tree from the clk port to the hub, the strip registers and the clk pin of every slice, and
# one from pclk to the register bank's APB side. The slices' timing views carry their own
# insertion delay, which the tree builder counts at their clk pins, so each slice is clocked
# early by that much and its registers line up with the top's. The trees are routed on M6 and M7,
# whose resistance is about 60% of M5's over the 800 um of the die, and are estimated there.
set_wire_rc -clock -layers {M6 M7}
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
source tools/hooks/tree_skew.tcl
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers {*}$tree_skew_options

# REPAIR BEHIND THE TREE
# The SDC is read again so that the port delays count from the tree's mean arrival.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ORDER
# The core chains are cut again along the clk tree and the APB chain along the pclk tree.
set core_chains {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  if {$chain != $apb_chain} {
    lappend core_chains $chain
  }
}
order_chains_by_tree clk $core_chains
order_chains_by_tree pclk [list $apb_chain]
estimate_parasitics -placement
source tools/hooks/hold_repair.tcl
repair_timing -setup -hold -hold_margin 5 {*}$hold_repair_options
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $flow_out/reports
report_clock_skew > $reports/5_cts_skew.rpt
report_worst_slack -max -digits 1 > $reports/5_cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/5_cts_slack.rpt
report_tns -digits 1 >> $reports/5_cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_cts_hold_paths.rpt
report_design_area > $reports/5_cts_area.rpt

save_stage 5_cts
