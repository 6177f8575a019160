name,figure,value
ack_engine,bench_desc_per_kcycle,1000
ack_engine,bench_rtx_latency_cycles,12
ack_engine,bench_window_end_ns,12158
ack_engine,bench_window_start_ns,11589
ack_engine,cell_area_um2,3436.16
ack_engine,core_area_um2,78303.3
ack_engine,die_area_um2,80993.5
ack_engine,excepted_endpoints,5190
ack_engine,exceptions,16
ack_engine,hold_slack_ns,0.010231
ack_engine,max_delays_ns,13.111
ack_engine,period_ns,1.111
ack_engine,power_mw,134.411
ack_engine,setup_slack_ns,0.088649
ack_engine,synth_cells,16878
ack_engine,timed_endpoints,31720
ack_engine,wire_length_um,344656
ack_engine_eco,bench_desc_per_kcycle,1000
ack_engine_eco,bench_rtx_latency_cycles,12
ack_engine_eco,bench_window_end_ns,12158
ack_engine_eco,bench_window_start_ns,11589
ack_engine_eco,cell_area_um2,3487.48
ack_engine_eco,core_area_um2,78303.3
ack_engine_eco,die_area_um2,80993.5
ack_engine_eco,excepted_endpoints,5190
ack_engine_eco,exceptions,16
ack_engine_eco,hold_slack_ns,0.010964
ack_engine_eco,max_delays_ns,13.111
ack_engine_eco,period_ns,1.111
ack_engine_eco,power_mw,134.779
ack_engine_eco,setup_slack_ns,0.086885
ack_engine_eco,synth_cells,16991
ack_engine_eco,timed_endpoints,31720
ack_engine_eco,wire_length_um,364260
ack_slice,bench_desc_per_kcycle,1000
ack_slice,bench_rtx_latency_cycles,12
ack_slice,bench_window_end_ns,12158
ack_slice,bench_window_start_ns,11589
ack_slice,cell_area_um2,2323.95
ack_slice,core_area_um2,6179
ack_slice,die_area_um2,6250.3
ack_slice,excepted_endpoints,0
ack_slice,exceptions,3
ack_slice,hold_slack_ns,0.018427
ack_slice,period_ns,1.111
ack_slice,power_mw,27.5743
ack_slice,setup_slack_ns,0.065543
ack_slice,synth_cells,11487
ack_slice,timed_endpoints,18495
ack_slice,wire_length_um,114455
ack_slice_eco,bench_desc_per_kcycle,1000
ack_slice_eco,bench_rtx_latency_cycles,12
ack_slice_eco,bench_window_end_ns,12158
ack_slice_eco,bench_window_start_ns,11589
ack_slice_eco,cell_area_um2,2328.92
ack_slice_eco,core_area_um2,6179
ack_slice_eco,die_area_um2,6250.3
ack_slice_eco,excepted_endpoints,0
ack_slice_eco,exceptions,3
ack_slice_eco,hold_slack_ns,0.01831
ack_slice_eco,period_ns,1.111
ack_slice_eco,power_mw,27.5803
ack_slice_eco,setup_slack_ns,0.065543
ack_slice_eco,synth_cells,11552
ack_slice_eco,timed_endpoints,18495
ack_slice_eco,wire_length_um,115040
