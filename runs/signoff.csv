name,figure,value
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
