# SCAN PORTS
# The chains enter and leave through the top's strip like the data ports, so they take the same
# 70% share of the clock period in both modes. Scan enable and test mode also get a delay, though
# each mode holds them constant.
set scan_delay [expr {0.70 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports {scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
