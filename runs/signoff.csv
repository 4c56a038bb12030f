name,figure,value
mfib,bench_full_rate_end_ns,6384.58
mfib,bench_full_rate_start_ns,2713.48
mfib,bench_latency_cycles,106
mfib,bench_mbist_cycles,5345
mfib,bench_results_per_cycle,1
mfib,cell_area_um2,1583.72
mfib,core_area_um2,118805
mfib,die_area_um2,120470
mfib,excepted_endpoints,4390
mfib,exceptions,33
mfib,hold_slack_ns,-0.026712
mfib,max_delays_ns,16.6404
mfib,period_ns,0.943
mfib,power_mw,247.507
mfib,setup_slack_ns,-0.421105
mfib,synth_cells,5714
mfib,timed_endpoints,19564
mfib,wire_length_um,242068
mfib_slice,all_levels_cells,13165
mfib_slice,bench_full_rate_end_ns,6384.58
mfib_slice,bench_full_rate_start_ns,2713.48
mfib_slice,bench_latency_cycles,106
mfib_slice,bench_max_full_rate_end_ns,6384.58
mfib_slice,bench_max_full_rate_start_ns,2713.48
mfib_slice,bench_max_latency_cycles,106
mfib_slice,bench_max_mbist_cycles,5387
mfib_slice,bench_max_results_per_cycle,1
mfib_slice,bench_mbist_cycles,5345
mfib_slice,bench_min_full_rate_end_ns,6384.58
mfib_slice,bench_min_full_rate_start_ns,2713.48
mfib_slice,bench_min_latency_cycles,106
mfib_slice,bench_min_mbist_cycles,5345
mfib_slice,bench_min_results_per_cycle,1
mfib_slice,bench_results_per_cycle,1
mfib_slice,branches_percent,100
mfib_slice,cell_area_um2,2507.15
mfib_slice,clock_arrival_clk_capture_FF_ns,0.120778
mfib_slice,clock_arrival_clk_capture_SS_ns,0.208998
mfib_slice,clock_arrival_clk_capture_TT_ns,0.152433
mfib_slice,clock_arrival_clk_func_FF_ns,0.120778
mfib_slice,clock_arrival_clk_func_SS_ns,0.208998
mfib_slice,clock_arrival_clk_func_TT_ns,0.152433
mfib_slice,clock_arrival_clk_mbist_FF_ns,0.120778
mfib_slice,clock_arrival_clk_mbist_SS_ns,0.208998
mfib_slice,clock_arrival_clk_mbist_TT_ns,0.152433
mfib_slice,clock_arrival_clk_shift_FF_ns,0.120778
mfib_slice,clock_arrival_clk_shift_SS_ns,0.208998
mfib_slice,clock_arrival_clk_shift_TT_ns,0.152433
mfib_slice,clock_latency_ns,0.208998
mfib_slice,clock_power_mw,4.37479
mfib_slice,clock_skew_ns,0.053815
mfib_slice,clock_slew_ps,19.156
mfib_slice,combinational_power_mw,2.66237
mfib_slice,control_mutants_percent,85
mfib_slice,core_area_um2,16043.8
mfib_slice,core_height_um,162
mfib_slice,core_width_um,99.036
mfib_slice,crossings,54
mfib_slice,die_area_um2,16612.3
mfib_slice,die_height_um,164.16
mfib_slice,die_width_um,101.196
mfib_slice,drc_stock_markers,18821
mfib_slice,drc_violations,0
mfib_slice,excepted_endpoints,144
mfib_slice,exceptions,10
mfib_slice,hold_slack_capture_FF_ns,0.006255
mfib_slice,hold_slack_capture_SS_ns,0.027949
mfib_slice,hold_slack_capture_TT_ns,0.015389
mfib_slice,hold_slack_func_FF_ns,0.006255
mfib_slice,hold_slack_func_SS_ns,0.027949
mfib_slice,hold_slack_func_TT_ns,0.015389
mfib_slice,hold_slack_mbist_FF_ns,0.006255
mfib_slice,hold_slack_mbist_SS_ns,0.027949
mfib_slice,hold_slack_mbist_TT_ns,0.015389
mfib_slice,hold_slack_ns,0.006255
mfib_slice,hold_slack_shift_FF_ns,0.006255
mfib_slice,hold_slack_shift_SS_ns,0.01515
mfib_slice,hold_slack_shift_TT_ns,0.010208
mfib_slice,internal_power_mw,34.6319
mfib_slice,ir_drop_mv,1.989
mfib_slice,ir_drop_pct,0.284143
mfib_slice,leakage_power_mw,1.1886
mfib_slice,lines_percent,100
mfib_slice,logic_cells,13165
mfib_slice,macro_area_um2,6320.16
mfib_slice,macro_power_mw,26.9337
mfib_slice,max_delays_ns,0.943
mfib_slice,mutants_percent,93.3333
mfib_slice,pad_power_mw,0
mfib_slice,period_clk_ns,0.943
mfib_slice,period_ns,0.943
mfib_slice,placed_cells,16927
mfib_slice,port_skew_ns,0.0397488
mfib_slice,power_mw,39.9194
mfib_slice,registers,3420
mfib_slice,router_violations,0
mfib_slice,rtl_simulation_s,5.062
mfib_slice,sequential_power_mw,5.94848
mfib_slice,setup_slack_capture_FF_ns,0.090958
mfib_slice,setup_slack_capture_SS_ns,0.007729
mfib_slice,setup_slack_capture_TT_ns,0.07121
mfib_slice,setup_slack_func_FF_ns,0.090958
mfib_slice,setup_slack_func_SS_ns,0.007729
mfib_slice,setup_slack_func_TT_ns,0.07121
mfib_slice,setup_slack_mbist_FF_ns,0.090958
mfib_slice,setup_slack_mbist_SS_ns,0.007729
mfib_slice,setup_slack_mbist_TT_ns,0.07121
mfib_slice,setup_slack_ns,0.007729
mfib_slice,setup_slack_shift_FF_ns,0.616274
mfib_slice,setup_slack_shift_SS_ns,0.332741
mfib_slice,setup_slack_shift_TT_ns,0.51574
mfib_slice,switching_power_mw,4.09885
mfib_slice,synth_cells,13756
mfib_slice,timed_endpoints,34367
mfib_slice,utilisation_pct,55.6226
mfib_slice,vias,157046
mfib_slice,wire_capacitance_FF_pf,24.4731
mfib_slice,wire_capacitance_SS_pf,24.4731
mfib_slice,wire_capacitance_TT_pf,24.4731
mfib_slice,wire_length_M1_um,0
mfib_slice,wire_length_M2_um,16348.5
mfib_slice,wire_length_M3_um,56260
mfib_slice,wire_length_M4_um,16071
mfib_slice,wire_length_M5_um,40234.1
mfib_slice,wire_length_M6_um,14921.9
mfib_slice,wire_length_M7_um,0
mfib_slice,wire_length_M8_um,0
mfib_slice,wire_length_M9_um,0
mfib_slice,wire_length_Pad_um,0
mfib_slice,wire_length_um,143836
mfib_slice,workload_energy_nj,263.207
mfib_slice,workload_ns,6593.46
