name,figure,value
ghaghara,bench_frame_interval_cycles,64
ghaghara,bench_latency_cycles,257
ghaghara,bench_latency_spread_cycles,0
ghaghara,bench_solver_cycles,557
ghaghara,bench_stream_end_ns,14117
ghaghara,bench_stream_start_ns,10284
ghaghara,bench_transform_points,128
ghaghara,cell_area_um2,12020.2
ghaghara,core_area_um2,25790.6
ghaghara,die_area_um2,26726
ghaghara,excepted_endpoints,332
ghaghara,exceptions,16
ghaghara,frame_interval_ratio,1
ghaghara,hold_slack_ns,0.004433
ghaghara,latency_spread_over_runs,0
ghaghara,max_delays_ns,0.8889
ghaghara,new_samples_per_cycle,1.5
ghaghara,period_ns,0.888889
ghaghara,power_mw,43.7356
ghaghara,setup_slack_ns,0.005245
ghaghara,synth_cells,76779
ghaghara,timed_endpoints,46720
ghaghara,wire_length_um,406372
