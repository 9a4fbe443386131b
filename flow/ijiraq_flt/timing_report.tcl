# PLACED TIMING
# SS with 5% derates and 30 ps setup uncertainty from the functional
# constraints, wires estimated from the placement, ideal clocks.
set reports $flow_out/reports
set dispatch_pins [get_pins {u_slice*/lk0_in_* u_slice*/lk1_in_*}]
set response_pins [get_pins {u_slice*/rsp_valid u_slice*/rsp_port u_slice*/rsp_hit u_slice*/rsp_index* u_slice*/rsp_tag*}]
set fields {slew cap input_pins fanout}

report_worst_slack -max -digits 1 > $reports/4_place_slack.rpt
report_tns -digits 1 >> $reports/4_place_slack.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $reports/4_place_slack.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields $fields -digits 1 > $reports/4_place_paths.rpt

report_checks -path_delay max -to $dispatch_pins -group_path_count 5 -fields $fields -digits 1 \
  > $reports/4_place_dispatch.rpt
report_checks -path_delay max -through $response_pins -group_path_count 5 -fields $fields -digits 1 \
  > $reports/4_place_response.rpt
set data_inputs [delete_from_list [all_inputs] [get_ports {clk pclk rst_n presetn}]]
report_checks -path_delay max -from $data_inputs -group_path_count 5 -fields $fields -digits 1 \
  > $reports/4_place_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -fields $fields -digits 1 \
  > $reports/4_place_outputs.rpt

report_net_routing -violators > $reports/4_place_net_routing.rpt
report_design_area > $reports/4_place_area.rpt
report_cell_usage > $reports/4_place_cells.rpt
