# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# SCAN CONTROL
# The tester holds scan enable high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high in every test mode.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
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
# The strip keeps the same 70% share of the 10 ns shift period as in the functional mode, and the
# same minimum input delay.
set strip_delay [expr {0.70 * 10000}]
set strip_inputs [get_ports {lk0_in_* lk1_in_* up_in_* rsp_credit* clear rst_sync_n}]
set strip_outputs [get_ports {lk_credit rsp_valid rsp_port rsp_hit rsp_index* rsp_tag* up_done up_fail table_ready idle ev_move ev_replay}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $strip_delay $strip_inputs
set_input_delay {*}$outside -min 40 $strip_inputs
set_output_delay {*}$outside -max $strip_delay $strip_outputs
set_output_delay {*}$outside -min 0 $strip_outputs
