name,figure,value
mfib,bench_full_rate_end_ns,6384.58
mfib,bench_full_rate_start_ns,2713.48
mfib,bench_latency_cycles,106
mfib,bench_mbist_cycles,5345
mfib,bench_results_per_cycle,1
mfib,cell_area_um2,1634.83
mfib,core_area_um2,118805
mfib,die_area_um2,120470
mfib,excepted_endpoints,5865
mfib,exceptions,31
mfib,hold_slack_ns,0.00761
mfib,max_delays_ns,19.2283
mfib,period_ns,0.943
mfib,power_mw,248.438
mfib,setup_slack_ns,0.108001
mfib,synth_cells,5724
mfib,timed_endpoints,19644
mfib,wire_length_um,274120
mfib_slice,bench_full_rate_end_ns,6384.58
mfib_slice,bench_full_rate_start_ns,2713.48
mfib_slice,bench_latency_cycles,106
mfib_slice,bench_mbist_cycles,5345
mfib_slice,bench_results_per_cycle,1
mfib_slice,cell_area_um2,2511.42
mfib_slice,core_area_um2,16043.8
mfib_slice,die_area_um2,16612.3
mfib_slice,excepted_endpoints,144
mfib_slice,exceptions,10
mfib_slice,hold_slack_ns,0.005098
mfib_slice,max_delays_ns,0.943
mfib_slice,period_ns,0.943
mfib_slice,power_mw,39.9354
mfib_slice,setup_slack_ns,0.012098
mfib_slice,synth_cells,13756
mfib_slice,timed_endpoints,34367
mfib_slice,wire_length_um,144020
