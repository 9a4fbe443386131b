# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# The APB clock has no phase relation to the core clock. The groups keep
# paths (-allow_paths), so the bounds on the crossings below still hold.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks pclk]

# MODE
# Functional operation holds scan and test off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports {clk pclk}]]
set_load 4.0 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT REFERENCE
# Port delays count from the mean clock arrival at the registers, which the chip's tree gives the
# registers outside the block (the integration notes). The sign-off times each corner in a session
# of its own and takes that arrival there as a figure, so the block's derate applies to its own
# clock paths and not to the outside registers'. The layout flow loads two corners in one session,
# where one figure cannot hold for both: it sets port_reference to pin, and the ports then count
# from the register nearest the mean at each corner, which derates the outside clock as well.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference] && $::port_reference eq "pin"} {
  set core [at_mean_arrival clk]
  set apb [at_mean_arrival pclk]
  set core_arrival 0.0
  set apb_arrival 0.0
} else {
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set core [list -clock clk]
  set apb [list -clock pclk]
  set core_arrival [expr {$tree_built ? [mean_clock_arrival clk] : 0.0}]
  set apb_arrival [expr {$tree_built ? [mean_clock_arrival pclk] : 0.0}]
}

# LOOKUP PORTS
set lookup_requests [get_ports {lk*_req_valid lk*_req_key[*] lk*_req_tag[*]}]
set_input_delay {*}$core -max [expr {613 + $core_arrival}] $lookup_requests
set_input_delay {*}$core -min [expr {0 + $core_arrival}] $lookup_requests
set_output_delay {*}$core -max [expr {613 - $core_arrival}] [get_ports lk*_req_ready]
set_output_delay {*}$core -min [expr {0 - $core_arrival}] [get_ports lk*_req_ready]
set lookup_responses [get_ports {lk*_rsp_valid lk*_rsp_data[*]}]
set_output_delay {*}$core -max [expr {425 - $core_arrival}] $lookup_responses
set_output_delay {*}$core -min [expr {0 - $core_arrival}] $lookup_responses

# UPDATE PORT
set update_requests [get_ports {up_req_valid up_req_op up_req_key[*] up_req_index[*]}]
set_input_delay {*}$core -max [expr {470 + $core_arrival}] $update_requests
set_input_delay {*}$core -min [expr {0 + $core_arrival}] $update_requests
set update_outputs [get_ports {up_req_ready up_cpl_valid up_cpl_fail}]
set_output_delay {*}$core -max [expr {470 - $core_arrival}] $update_outputs
set_output_delay {*}$core -min [expr {0 - $core_arrival}] $update_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max [expr {4000 + $apb_arrival}] $apb_inputs
set_input_delay {*}$apb -min [expr {0 + $apb_arrival}] $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max [expr {4000 - $apb_arrival}] $apb_outputs
set_output_delay {*}$apb -min [expr {0 - $apb_arrival}] $apb_outputs

# RESETS
# Both resets are asserted asynchronously into the clears of their own
# synchronizers, so each gets a bound of one period of its clock there and no
# hold check. Their test-mode bypass is off in this mode.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# Every path between the clocks goes through the register handshake: the
# request, acknowledge and core-in-reset flag enter two-flop synchronizers,
# and the address, write data and read data are held until the synchronized
# side has answered. One core period bounds them all, well inside the two
# cycles that a synchronizer takes, and hold is not checked across.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
