name,figure,value
mre_slice,bench_contexts,20
mre_slice,bench_copy_rate_pct,100
mre_slice,bench_cycles,1000
mre_slice,bench_dropped_node_cycles,1
mre_slice,bench_first_copy_latency,21
mre_slice,bench_start_interval,1.151
mre_slice,bench_table_read_pct,100
mre_slice,bench_window_end_ns,2393.3
mre_slice,bench_window_start_ns,1704
mre_slice,cell_area_um2,8197.59
mre_slice,core_area_um2,30289.4
mre_slice,die_area_um2,31835.5
mre_slice,excepted_endpoints,4
mre_slice,exceptions,5
mre_slice,hold_slack_ns,0.007321
mre_slice,max_delays_ns,0.69
mre_slice,period_ns,0.69
mre_slice,power_mw,47.8165
mre_slice,setup_slack_ns,0.03651
mre_slice,synth_cells,35756
mre_slice,timed_endpoints,55606
mre_slice,wire_length_um,461305
mre_top,bench_contexts,20
mre_top,bench_copy_rate_pct,100
mre_top,bench_cycles,1000
mre_top,bench_dropped_node_cycles,1
mre_top,bench_first_copy_latency,21
mre_top,bench_start_interval,1.151
mre_top,bench_table_read_pct,100
mre_top,bench_window_end_ns,2393.3
mre_top,bench_window_start_ns,1704
mre_top,cell_area_um2,5113.64
mre_top,context_cycles,23.02
mre_top,core_area_um2,194467
mre_top,die_area_um2,195479
mre_top,excepted_endpoints,348
mre_top,exceptions,10
mre_top,hold_slack_ns,0.004833
mre_top,max_delays_ns,0.69
mre_top,period_ns,0.69
mre_top,power_mw,239.25
mre_top,setup_slack_ns,0.02985
mre_top,synth_cells,21803
mre_top,timed_endpoints,37962
mre_top,wire_length_um,607184
mre_top_eco1,bench_contexts,20
mre_top_eco1,bench_copy_rate_pct,100
mre_top_eco1,bench_cycles,1000
mre_top_eco1,bench_dropped_node_cycles,1
mre_top_eco1,bench_first_copy_latency,21
mre_top_eco1,bench_start_interval,1.151
mre_top_eco1,bench_table_read_pct,100
mre_top_eco1,bench_window_end_ns,2393.3
mre_top_eco1,bench_window_start_ns,1704
mre_top_eco1,cell_area_um2,5222.03
mre_top_eco1,context_cycles,23.02
mre_top_eco1,core_area_um2,194467
mre_top_eco1,die_area_um2,195479
mre_top_eco1,excepted_endpoints,348
mre_top_eco1,exceptions,10
mre_top_eco1,hold_slack_ns,0.006152
mre_top_eco1,max_delays_ns,0.69
mre_top_eco1,period_ns,0.69
mre_top_eco1,power_mw,240.861
mre_top_eco1,setup_slack_ns,0.030217
mre_top_eco1,synth_cells,21912
mre_top_eco1,timed_endpoints,37962
mre_top_eco1,wire_length_um,610152
