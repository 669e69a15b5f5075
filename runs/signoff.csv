name,figure,value
daugava_wqs,bench_burst_cpl_per_kcycle,1000
daugava_wqs,bench_cpl_per_kcycle,1000
daugava_wqs,bench_intake_longest_wait_cycles,5
daugava_wqs,bench_lane_cpl_per_kcycle,974
daugava_wqs,bench_pool_walk_cycles,11966
daugava_wqs,bench_release_level_full,128
daugava_wqs,bench_stream_wait_cycles,32
daugava_wqs,bench_wake_latency_cycles,6
daugava_wqs,cell_area_um2,7581.92
daugava_wqs,core_area_um2,29519.3
daugava_wqs,die_area_um2,31023.5
daugava_wqs,excepted_endpoints,21592
daugava_wqs,exceptions,24
daugava_wqs,hold_slack_ns,0.00312
daugava_wqs,max_delays_ns,13.676
daugava_wqs,multicycles,7
daugava_wqs,period_ns,1.176
daugava_wqs,power_mw,69.7638
daugava_wqs,setup_slack_ns,0.010384
daugava_wqs,synth_cells,43361
daugava_wqs,timed_endpoints,61962
daugava_wqs,wire_length_um,504623
daugava_wqs-gate_enable,bench_burst_cpl_per_kcycle,1000
daugava_wqs-gate_enable,bench_cpl_per_kcycle,1000
daugava_wqs-gate_enable,bench_intake_longest_wait_cycles,5
daugava_wqs-gate_enable,bench_lane_cpl_per_kcycle,974
daugava_wqs-gate_enable,bench_pool_walk_cycles,11966
daugava_wqs-gate_enable,bench_release_level_full,128
daugava_wqs-gate_enable,bench_stream_wait_cycles,32
daugava_wqs-gate_enable,bench_wake_latency_cycles,6
daugava_wqs-gate_enable,cell_area_um2,7543.08
daugava_wqs-gate_enable,core_area_um2,29519.3
daugava_wqs-gate_enable,die_area_um2,31023.5
daugava_wqs-gate_enable,excepted_endpoints,4004
daugava_wqs-gate_enable,exceptions,23
daugava_wqs-gate_enable,hold_slack_ns,0.002857
daugava_wqs-gate_enable,max_delays_ns,3.676
daugava_wqs-gate_enable,multicycles,7
daugava_wqs-gate_enable,period_ns,1.176
daugava_wqs-gate_enable,power_mw,69.4698
daugava_wqs-gate_enable,setup_slack_ns,0.002398
daugava_wqs-gate_enable,synth_cells,42593
daugava_wqs-gate_enable,timed_endpoints,53026
daugava_wqs-gate_enable,wire_length_um,482458
daugava_wqs_950,bench_burst_cpl_per_kcycle,1000
daugava_wqs_950,bench_cpl_per_kcycle,1000
daugava_wqs_950,bench_intake_longest_wait_cycles,5
daugava_wqs_950,bench_lane_cpl_per_kcycle,974
daugava_wqs_950,bench_pool_walk_cycles,11966
daugava_wqs_950,bench_release_level_full,128
daugava_wqs_950,bench_stream_wait_cycles,32
daugava_wqs_950,bench_wake_latency_cycles,6
daugava_wqs_950,cell_area_um2,7581.92
daugava_wqs_950,core_area_um2,29519.3
daugava_wqs_950,die_area_um2,31023.5
daugava_wqs_950,excepted_endpoints,21592
daugava_wqs_950,exceptions,24
daugava_wqs_950,hold_slack_ns,0.00312
daugava_wqs_950,max_delays_ns,13.552
daugava_wqs_950,multicycles,7
daugava_wqs_950,period_ns,1.052
daugava_wqs_950,power_mw,75.0298
daugava_wqs_950,setup_slack_ns,-0.113616
daugava_wqs_950,synth_cells,43361
daugava_wqs_950,timed_endpoints,61962
daugava_wqs_950,wire_length_um,504623
