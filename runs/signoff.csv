name,figure,value
flt_slice,bench_lookup_latency_cycles,9
flt_slice,bench_lookups_per_kcycle,2000
flt_slice,bench_move_step_cycles,2
flt_slice,cell_area_um2,2536.72
flt_slice,core_area_um2,30990.1
flt_slice,die_area_um2,32141.3
flt_slice,excepted_endpoints,0
flt_slice,exceptions,4
flt_slice,hold_slack_ns,0.003615
flt_slice,period_ns,0.943
flt_slice,power_mw,67.9273
flt_slice,setup_slack_ns,0.022602
flt_slice,synth_cells,11431
flt_slice,timed_endpoints,19094
flt_slice,wire_length_um,270463
flt_slice_eco,bench_lookup_latency_cycles,9
flt_slice_eco,bench_lookups_per_kcycle,2000
flt_slice_eco,bench_move_step_cycles,2
flt_slice_eco,cell_area_um2,2543.15
flt_slice_eco,core_area_um2,30990.1
flt_slice_eco,die_area_um2,32141.3
flt_slice_eco,eco_cells,112
flt_slice_eco,excepted_endpoints,0
flt_slice_eco,exceptions,4
flt_slice_eco,hold_slack_ns,0.003688
flt_slice_eco,period_ns,0.943
flt_slice_eco,power_mw,67.9265
flt_slice_eco,setup_slack_ns,0.022474
flt_slice_eco,synth_cells,11501
flt_slice_eco,timed_endpoints,19094
flt_slice_eco,wire_length_um,271396
ijiraq_flt,bench_lookup_latency_cycles,9
ijiraq_flt,bench_lookups_per_kcycle,2000
ijiraq_flt,bench_move_step_cycles,2
ijiraq_flt,cell_area_um2,6720.72
ijiraq_flt,core_area_um2,366678
ijiraq_flt,die_area_um2,370790
ijiraq_flt,excepted_endpoints,2060
ijiraq_flt,exceptions,22
ijiraq_flt,hold_slack_ns,0.006201
ijiraq_flt,max_delays_ns,10.943
ijiraq_flt,period_ns,0.943
ijiraq_flt,power_mw,557.076
ijiraq_flt,setup_slack_ns,0.009392
ijiraq_flt,synth_cells,14885
ijiraq_flt,timed_endpoints,35100
ijiraq_flt,wire_length_um,1.49286e+06
ijiraq_flt_eco,bench_lookup_latency_cycles,9
ijiraq_flt_eco,bench_lookups_per_kcycle,2000
ijiraq_flt_eco,bench_move_step_cycles,2
ijiraq_flt_eco,cell_area_um2,6731.72
ijiraq_flt_eco,core_area_um2,366678
ijiraq_flt_eco,die_area_um2,370790
ijiraq_flt_eco,eco_cells,121
ijiraq_flt_eco,excepted_endpoints,2124
ijiraq_flt_eco,exceptions,22
ijiraq_flt_eco,hold_slack_ns,0.006201
ijiraq_flt_eco,max_delays_ns,10.943
ijiraq_flt_eco,period_ns,0.943
ijiraq_flt_eco,power_mw,557.059
ijiraq_flt_eco,setup_slack_ns,0.009178
ijiraq_flt_eco,synth_cells,15130
ijiraq_flt_eco,timed_endpoints,35132
ijiraq_flt_eco,wire_length_um,1.50004e+06
