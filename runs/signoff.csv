name,figure,value
ats_arrival,bench_credit_to_release_cycles,7
ats_arrival,bench_cycles,27259
ats_arrival,bench_first_withhold_delay_cycles,17
ats_arrival,bench_new_head_wait_cycles,138
ats_arrival,bench_stall_successor_gap_cycles,6
ats_arrival,bench_successor_latency_cycles,6
ats_arrival,bench_throughput_pct,100
ats_arrival,bench_workload_end_ns,12605.5
ats_arrival,bench_workload_start_ns,10925.5
ats_arrival,cell_area_um2,6345.89
ats_arrival,core_area_um2,14292.7
ats_arrival,die_area_um2,14865.1
ats_arrival,excepted_endpoints,0
ats_arrival,exceptions,2
ats_arrival,hold_slack_ns,0.005815
ats_arrival,period_ns,0.84
ats_arrival,power_mw,68.4957
ats_arrival,setup_slack_ns,0.019194
ats_arrival,synth_cells,27742
ats_arrival,timed_endpoints,39898
ats_arrival,wire_length_um,304357
ats_arrival_1250,bench_credit_to_release_cycles,7
ats_arrival_1250,bench_cycles,27259
ats_arrival_1250,bench_first_withhold_delay_cycles,17
ats_arrival_1250,bench_new_head_wait_cycles,138
ats_arrival_1250,bench_stall_successor_gap_cycles,6
ats_arrival_1250,bench_successor_latency_cycles,6
ats_arrival_1250,bench_throughput_pct,100
ats_arrival_1250,bench_workload_end_ns,12005.2
ats_arrival_1250,bench_workload_start_ns,10405.2
ats_arrival_1250,cell_area_um2,6345.89
ats_arrival_1250,core_area_um2,14292.7
ats_arrival_1250,die_area_um2,14865.1
ats_arrival_1250,excepted_endpoints,0
ats_arrival_1250,exceptions,2
ats_arrival_1250,hold_slack_ns,0.005815
ats_arrival_1250,period_ns,0.8
ats_arrival_1250,power_mw,71.864
ats_arrival_1250,setup_slack_ns,0.007194
ats_arrival_1250,synth_cells,27742
ats_arrival_1250,timed_endpoints,39898
ats_arrival_1250,wire_length_um,304357
ats_slice,bench_credit_to_release_cycles,7
ats_slice,bench_cycles,27259
ats_slice,bench_first_withhold_delay_cycles,17
ats_slice,bench_new_head_wait_cycles,138
ats_slice,bench_stall_successor_gap_cycles,6
ats_slice,bench_successor_latency_cycles,6
ats_slice,bench_throughput_pct,100
ats_slice,bench_workload_end_ns,12605.5
ats_slice,bench_workload_start_ns,10925.5
ats_slice,cell_area_um2,13388
ats_slice,core_area_um2,24637.2
ats_slice,die_area_um2,25334.6
ats_slice,excepted_endpoints,0
ats_slice,exceptions,2
ats_slice,hold_slack_ns,0.00472
ats_slice,period_ns,0.84
ats_slice,power_mw,196.857
ats_slice,setup_slack_ns,0.015014
ats_slice,synth_cells,56069
ats_slice,timed_endpoints,78092
ats_slice,wire_length_um,674971
ats_slice_1250,bench_credit_to_release_cycles,7
ats_slice_1250,bench_cycles,27259
ats_slice_1250,bench_first_withhold_delay_cycles,17
ats_slice_1250,bench_new_head_wait_cycles,138
ats_slice_1250,bench_stall_successor_gap_cycles,6
ats_slice_1250,bench_successor_latency_cycles,6
ats_slice_1250,bench_throughput_pct,100
ats_slice_1250,bench_workload_end_ns,12005.2
ats_slice_1250,bench_workload_start_ns,10405.2
ats_slice_1250,cell_area_um2,13388
ats_slice_1250,core_area_um2,24637.2
ats_slice_1250,die_area_um2,25334.6
ats_slice_1250,excepted_endpoints,0
ats_slice_1250,exceptions,2
ats_slice_1250,hold_slack_ns,0.00472
ats_slice_1250,period_ns,0.8
ats_slice_1250,power_mw,206.563
ats_slice_1250,setup_slack_ns,0.003014
ats_slice_1250,synth_cells,56069
ats_slice_1250,timed_endpoints,78092
ats_slice_1250,wire_length_um,674971
ats_slice_eco1,bench_credit_to_release_cycles,7
ats_slice_eco1,bench_cycles,27243
ats_slice_eco1,bench_first_withhold_delay_cycles,17
ats_slice_eco1,bench_new_head_wait_cycles,138
ats_slice_eco1,bench_stall_successor_gap_cycles,6
ats_slice_eco1,bench_successor_latency_cycles,6
ats_slice_eco1,bench_throughput_pct,100
ats_slice_eco1,bench_workload_end_ns,12605.5
ats_slice_eco1,bench_workload_start_ns,10925.5
ats_slice_eco1,cell_area_um2,13388
ats_slice_eco1,core_area_um2,24637.2
ats_slice_eco1,die_area_um2,25334.6
ats_slice_eco1,excepted_endpoints,0
ats_slice_eco1,exceptions,2
ats_slice_eco1,hold_slack_ns,0.004395
ats_slice_eco1,period_ns,0.84
ats_slice_eco1,power_mw,196.858
ats_slice_eco1,setup_slack_ns,0.014996
ats_slice_eco1,synth_cells,56089
ats_slice_eco1,timed_endpoints,78092
ats_slice_eco1,wire_length_um,675049
ats_slice_eco2,bench_credit_to_release_cycles,7
ats_slice_eco2,bench_cycles,27243
ats_slice_eco2,bench_first_withhold_delay_cycles,17
ats_slice_eco2,bench_new_head_wait_cycles,138
ats_slice_eco2,bench_stall_successor_gap_cycles,6
ats_slice_eco2,bench_successor_latency_cycles,6
ats_slice_eco2,bench_throughput_pct,100
ats_slice_eco2,bench_workload_end_ns,12605.5
ats_slice_eco2,bench_workload_start_ns,10925.5
ats_slice_eco2,cell_area_um2,13388
ats_slice_eco2,core_area_um2,24637.2
ats_slice_eco2,die_area_um2,25334.6
ats_slice_eco2,excepted_endpoints,0
ats_slice_eco2,exceptions,2
ats_slice_eco2,hold_slack_ns,0.004414
ats_slice_eco2,period_ns,0.84
ats_slice_eco2,power_mw,196.858
ats_slice_eco2,setup_slack_ns,0.013462
ats_slice_eco2,synth_cells,56487
ats_slice_eco2,timed_endpoints,78094
ats_slice_eco2,wire_length_um,675528
ats_top,bench_credit_to_release_cycles,7
ats_top,bench_cycles,27259
ats_top,bench_first_withhold_delay_cycles,17
ats_top,bench_new_head_wait_cycles,138
ats_top,bench_stall_successor_gap_cycles,6
ats_top,bench_successor_latency_cycles,6
ats_top,bench_throughput_pct,100
ats_top,bench_workload_end_ns,12605.5
ats_top,bench_workload_start_ns,10925.5
ats_top,cell_area_um2,1912.79
ats_top,core_area_um2,146552
ats_top,die_area_um2,150391
ats_top,die_aspect_ratio,2.96595
ats_top,excepted_endpoints,8
ats_top,exceptions,8
ats_top,hold_slack_ns,0.00578
ats_top,max_delays_ns,12.52
ats_top,period_ns,0.84
ats_top,power_mw,863.74
ats_top,setup_slack_ns,0.041806
ats_top,synth_cells,5224
ats_top,timed_endpoints,11340
ats_top,wire_length_um,291663
ats_top_1250,bench_credit_to_release_cycles,7
ats_top_1250,bench_cycles,27259
ats_top_1250,bench_first_withhold_delay_cycles,17
ats_top_1250,bench_new_head_wait_cycles,138
ats_top_1250,bench_stall_successor_gap_cycles,6
ats_top_1250,bench_successor_latency_cycles,6
ats_top_1250,bench_throughput_pct,100
ats_top_1250,bench_workload_end_ns,12005.2
ats_top_1250,bench_workload_start_ns,10405.2
ats_top_1250,cell_area_um2,1912.79
ats_top_1250,core_area_um2,146552
ats_top_1250,die_area_um2,150391
ats_top_1250,die_aspect_ratio,2.96595
ats_top_1250,excepted_endpoints,8
ats_top_1250,exceptions,8
ats_top_1250,hold_slack_ns,0.00578
ats_top_1250,max_delays_ns,12.4
ats_top_1250,period_ns,0.8
ats_top_1250,power_mw,906.323
ats_top_1250,setup_slack_ns,0.023806
ats_top_1250,synth_cells,5224
ats_top_1250,timed_endpoints,11340
ats_top_1250,wire_length_um,291663
ats_top_eco,bench_credit_to_release_cycles,7
ats_top_eco,bench_cycles,27243
ats_top_eco,bench_first_withhold_delay_cycles,17
ats_top_eco,bench_new_head_wait_cycles,138
ats_top_eco,bench_stall_successor_gap_cycles,6
ats_top_eco,bench_successor_latency_cycles,6
ats_top_eco,bench_throughput_pct,100
ats_top_eco,bench_workload_end_ns,12605.5
ats_top_eco,bench_workload_start_ns,10925.5
ats_top_eco,cell_area_um2,1912.79
ats_top_eco,core_area_um2,146552
ats_top_eco,die_area_um2,150391
ats_top_eco,die_aspect_ratio,2.96595
ats_top_eco,excepted_endpoints,8
ats_top_eco,exceptions,8
ats_top_eco,hold_slack_ns,0.00578
ats_top_eco,max_delays_ns,12.52
ats_top_eco,period_ns,0.84
ats_top_eco,power_mw,863.747
ats_top_eco,setup_slack_ns,0.041806
ats_top_eco,synth_cells,5224
ats_top_eco,timed_endpoints,11348
ats_top_eco,wire_length_um,291663
