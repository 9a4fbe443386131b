# STRIP NETS
# The lookup requests, responses and credits cross up to 700 um of strip in
# one cycle, which only the lower resistance of M4 and M6 allows with
# repeaters. The clear and the table status cross in one cycle too and join
# them, and so does the update bus: its hop from the strip register to the
# far slices is up to 500 um, and on M2 and M3 it missed setup by 156 ps
# (run top-route-2). The completions, events and scan stay on M2 and M3.
set fast_pins [get_pins {u_slice*/lk0_in_* u_slice*/lk1_in_* u_slice*/lk_credit u_slice*/rsp_*
  u_slice*/clear u_slice*/table_ready u_slice*/idle u_slice*/up_in_*}]
set slow_pins [get_pins {u_slice*/up_done u_slice*/up_fail u_slice*/ev_* u_slice*/scan_in* u_slice*/scan_out*}]
set_net_routing -layers $strip_fast_layers [get_nets -of_objects $fast_pins]
set_net_routing -layers $strip_slow_layers [get_nets -of_objects $slow_pins]

