# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# SCAN CONTROL
# Scan enable and test mode are tied low by the chip in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode only bypasses reset logic for scan, and is low in functional operation.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# Every input is driven by a strip repeater of the top, and every output drives a short stub to one.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The bank and bitmap macros have a typical view only, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# STRIP INTERFACE
# Every data port of the slice is one hop of the top's strip: a top register at the hub or the
# strip end, up to about 700 um of repeated M4/M6 wire, and the slice pin. The strip keeps 70% of
# the period (660 ps) for clock-to-output, the repeated run and the top's tree skew, and the slice
# keeps 283 ps, which leaves about 240 ps from pin to flop or flop to pin after setup and
# uncertainty. The delays count from the mean clock arrival at the slice's registers.
set strip_delay [expr {0.70 * 943}]
set strip_inputs [get_ports {lk0_in_* lk1_in_* up_in_* rsp_credit* clear rst_sync_n}]
set strip_outputs [get_ports {lk_credit rsp_valid rsp_port rsp_hit rsp_index* rsp_tag* up_done up_fail table_ready idle ev_move ev_replay}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $strip_delay $strip_inputs
# The nearest hop delivered its data at least 81 ps after that mean at FF, in release 1.0's top on
# global routes. Half of it is the hop's minimum input delay, so the slice pads no strip input for
# hold, and the top's timing through the slice's views holds every hop to it.
set strip_min_delay 40
set_input_delay {*}$outside -min $strip_min_delay $strip_inputs
set_output_delay {*}$outside -max $strip_delay $strip_outputs
set_output_delay {*}$outside -min 0 $strip_outputs
