name,figure,value
daugava_wqs,bench_burst_cpl_per_kcycle,1000
daugava_wqs,bench_cpl_per_kcycle,1000
daugava_wqs,bench_intake_longest_wait_cycles,5
daugava_wqs,bench_lane_cpl_per_kcycle,974
daugava_wqs,bench_pool_walk_cycles,11966
daugava_wqs,bench_release_level_full,128
daugava_wqs,bench_stream_wait_cycles,32
daugava_wqs,bench_wake_latency_cycles,6
daugava_wqs,synth_cells,42253
