# STRIP NETS
# The lookup requests, responses and credits cross up to 700 um of strip in
# one cycle, which only the lower resistance of M4 and M6 allows with
# repeaters. The clear and the table status cross in one cycle too and join
# them. The update bus, which takes a register in each strip, and the
# completions, events and scan stay on M2 and M3. With the update bus on M4
# to M6 as well, detailed routing left 112,361 markers on those layers and
# their vias all along the strips and gave up (run top-route-3).
set fast_pins [get_pins {u_slice*/lk0_in_* u_slice*/lk1_in_* u_slice*/lk_credit u_slice*/rsp_*
  u_slice*/clear u_slice*/table_ready u_slice*/idle}]
set slow_pins [get_pins {u_slice*/up_in_* u_slice*/up_done u_slice*/up_fail u_slice*/ev_* u_slice*/scan_in* u_slice*/scan_out*}]
source tools/hooks/net_layers.tcl
keep_nets_on_layers $strip_fast_layers [get_nets -of_objects $fast_pins]
keep_nets_on_layers $strip_slow_layers [get_nets -of_objects $slow_pins]

