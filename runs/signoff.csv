name,figure,value
mfib_slice,bench_full_rate_end_ns,6384.58
mfib_slice,bench_full_rate_start_ns,2713.48
mfib_slice,bench_latency_cycles,106
mfib_slice,bench_mbist_cycles,5345
mfib_slice,bench_results_per_cycle,1
mfib_slice,cell_area_um2,2493.22
mfib_slice,core_area_um2,16043.8
mfib_slice,die_area_um2,16612.3
mfib_slice,excepted_endpoints,144
mfib_slice,exceptions,10
mfib_slice,hold_slack_ns,0.003356
mfib_slice,max_delays_ns,0.943
mfib_slice,period_ns,0.943
mfib_slice,power_mw,39.8547
mfib_slice,setup_slack_ns,0.009862
mfib_slice,synth_cells,13756
mfib_slice,timed_endpoints,34367
mfib_slice,wire_length_um,142907
