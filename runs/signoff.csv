name,figure,value
ack_engine,bench_desc_per_kcycle,1000
ack_engine,bench_rtx_latency_cycles,12
ack_engine,bench_window_end_ns,12158
ack_engine,bench_window_start_ns,11589
ack_engine,cell_area_um2,3785.38
ack_engine,core_area_um2,78303.3
ack_engine,die_area_um2,80993.5
ack_engine,excepted_endpoints,4154
ack_engine,exceptions,17
ack_engine,hold_slack_ns,0.011272
ack_engine,max_delays_ns,13.111
ack_engine,period_ns,1.111
ack_engine,power_mw,135.193
ack_engine,setup_slack_ns,0.065889
ack_engine,synth_cells,17210
ack_engine,timed_endpoints,31799
ack_engine,wire_length_um,340476
ack_slice,bench_desc_per_kcycle,1000
ack_slice,bench_rtx_latency_cycles,12
ack_slice,bench_window_end_ns,12158
ack_slice,bench_window_start_ns,11589
ack_slice,cell_area_um2,2389.78
ack_slice,core_area_um2,6179
ack_slice,die_area_um2,6250.3
ack_slice,excepted_endpoints,0
ack_slice,exceptions,3
ack_slice,hold_slack_ns,0.01775
ack_slice,period_ns,1.111
ack_slice,power_mw,27.6581
ack_slice,setup_slack_ns,0.069248
ack_slice,synth_cells,11610
ack_slice,timed_endpoints,18495
ack_slice,wire_length_um,115786
