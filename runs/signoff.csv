name,figure,value
ats_arrival,bench_credit_to_release_cycles,7
ats_arrival,bench_cycles,31085
ats_arrival,bench_new_head_wait_cycles,138
ats_arrival,bench_stall_successor_gap_cycles,6
ats_arrival,bench_successor_latency_cycles,6
ats_arrival,bench_throughput_pct,100
ats_arrival,bench_workload_end_ns,16805.5
ats_arrival,bench_workload_start_ns,15125.5
ats_arrival,cell_area_um2,6298.57
ats_arrival,core_area_um2,14292.7
ats_arrival,die_area_um2,14865.1
ats_arrival,excepted_endpoints,0
ats_arrival,exceptions,2
ats_arrival,hold_slack_ns,0.008971
ats_arrival,period_ns,0.84
ats_arrival,power_mw,66.5854
ats_arrival,setup_slack_ns,0.005271
ats_arrival,synth_cells,26818
ats_arrival,timed_endpoints,40034
ats_arrival,wire_length_um,276577
ats_slice,bench_credit_to_release_cycles,7
ats_slice,bench_cycles,31085
ats_slice,bench_new_head_wait_cycles,138
ats_slice,bench_stall_successor_gap_cycles,6
ats_slice,bench_successor_latency_cycles,6
ats_slice,bench_throughput_pct,100
ats_slice,bench_workload_end_ns,16805.5
ats_slice,bench_workload_start_ns,15125.5
ats_slice,cell_area_um2,13084.4
ats_slice,core_area_um2,24637.2
ats_slice,die_area_um2,25334.6
ats_slice,excepted_endpoints,0
ats_slice,exceptions,2
ats_slice,hold_slack_ns,0.003013
ats_slice,period_ns,0.84
ats_slice,power_mw,196.572
ats_slice,setup_slack_ns,0.007306
ats_slice,synth_cells,56003
ats_slice,timed_endpoints,77964
ats_slice,wire_length_um,680897
