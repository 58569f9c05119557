name,figure,value
ghaghara,bench_frame_interval_cycles,64
ghaghara,bench_latency_cycles,257
ghaghara,bench_latency_spread_cycles,0
ghaghara,bench_solver_cycles,557
ghaghara,bench_stream_end_ns,14117
ghaghara,bench_stream_start_ns,10284
ghaghara,bench_transform_points,128
ghaghara,cell_area_um2,12068.4
ghaghara,core_area_um2,25790.6
ghaghara,die_area_um2,26726
ghaghara,excepted_endpoints,332
ghaghara,exceptions,16
ghaghara,frame_interval_ratio,1
ghaghara,hold_slack_ns,0.008538
ghaghara,latency_spread_over_runs,0
ghaghara,max_delays_ns,0.8889
ghaghara,new_samples_per_cycle,1.5
ghaghara,period_ns,0.888889
ghaghara,power_mw,43.826
ghaghara,setup_slack_ns,0.00559
ghaghara,synth_cells,77069
ghaghara,timed_endpoints,46694
ghaghara,wire_length_um,406877
ghaghara_eco1,bench_frame_interval_cycles,64
ghaghara_eco1,bench_latency_cycles,257
ghaghara_eco1,bench_latency_spread_cycles,0
ghaghara_eco1,bench_solver_cycles,557
ghaghara_eco1,bench_stream_end_ns,14117
ghaghara_eco1,bench_stream_start_ns,10284
ghaghara_eco1,bench_transform_points,128
ghaghara_eco1,cell_area_um2,12087.6
ghaghara_eco1,core_area_um2,25790.6
ghaghara_eco1,die_area_um2,26726
ghaghara_eco1,excepted_endpoints,332
ghaghara_eco1,exceptions,16
ghaghara_eco1,frame_interval_ratio,1
ghaghara_eco1,hold_slack_ns,0.009637
ghaghara_eco1,latency_spread_over_runs,0
ghaghara_eco1,max_delays_ns,0.8889
ghaghara_eco1,new_samples_per_cycle,1.5
ghaghara_eco1,period_ns,0.888889
ghaghara_eco1,power_mw,43.8156
ghaghara_eco1,setup_slack_ns,0.007013
ghaghara_eco1,synth_cells,77462
ghaghara_eco1,timed_endpoints,46694
ghaghara_eco1,wire_length_um,409971
