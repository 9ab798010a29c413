name,figure,value
diffa_cae,bench_frame_end_ns,2739
diffa_cae,bench_frame_start_ns,418
diffa_cae,bench_pixels_per_kcycle,1000
diffa_cae,cell_area_um2,6712.14
diffa_cae,core_area_um2,29082.7
diffa_cae,die_area_um2,30590.9
diffa_cae,excepted_endpoints,2502
diffa_cae,exceptions,16
diffa_cae,hold_slack_ns,0.00546
diffa_cae,logic_power_mw,10.5476
diffa_cae,max_delays_ns,3.5
diffa_cae,period_ns,1
diffa_cae,power_mw,77.1987
diffa_cae,setup_slack_ns,0.004752
diffa_cae,synth_cells,37929
diffa_cae,timed_endpoints,28890
diffa_cae,wire_length_um,262199
diffa_cae_1100,bench_frame_end_ns,2529
diffa_cae_1100,bench_frame_start_ns,418
diffa_cae_1100,bench_pixels_per_kcycle,1000
diffa_cae_1100,cell_area_um2,6943.14
diffa_cae_1100,core_area_um2,29082.7
diffa_cae_1100,die_area_um2,30590.9
diffa_cae_1100,excepted_endpoints,2502
diffa_cae_1100,exceptions,16
diffa_cae_1100,hold_slack_ns,0.010864
diffa_cae_1100,logic_power_mw,11.9806
diffa_cae_1100,max_delays_ns,3.409
diffa_cae_1100,period_ns,0.909
diffa_cae_1100,power_mw,85.1715
diffa_cae_1100,setup_slack_ns,0.006513
diffa_cae_1100,synth_cells,39007
diffa_cae_1100,timed_endpoints,30260
diffa_cae_1100,wire_length_um,267014
diffa_cae_eco,bench_frame_end_ns,2739
diffa_cae_eco,bench_frame_start_ns,418
diffa_cae_eco,bench_pixels_per_kcycle,1000
diffa_cae_eco,cell_area_um2,6713.93
diffa_cae_eco,core_area_um2,29082.7
diffa_cae_eco,die_area_um2,30590.9
diffa_cae_eco,excepted_endpoints,2502
diffa_cae_eco,exceptions,16
diffa_cae_eco,hold_slack_ns,0.013306
diffa_cae_eco,logic_power_mw,10.6669
diffa_cae_eco,max_delays_ns,3.5
diffa_cae_eco,period_ns,1
diffa_cae_eco,power_mw,77.3282
diffa_cae_eco,setup_slack_ns,0.015611
diffa_cae_eco,synth_cells,37971
diffa_cae_eco,timed_endpoints,28892
diffa_cae_eco,wire_length_um,261260
diffa_cae_1100_eco,bench_frame_end_ns,2529
diffa_cae_1100_eco,bench_frame_start_ns,418
diffa_cae_1100_eco,bench_pixels_per_kcycle,1000
diffa_cae_1100_eco,cell_area_um2,6936.19
diffa_cae_1100_eco,core_area_um2,29082.7
diffa_cae_1100_eco,die_area_um2,30590.9
diffa_cae_1100_eco,excepted_endpoints,2502
diffa_cae_1100_eco,exceptions,16
diffa_cae_1100_eco,hold_slack_ns,0.008865
diffa_cae_1100_eco,logic_power_mw,12.0826
diffa_cae_1100_eco,max_delays_ns,3.409
diffa_cae_1100_eco,period_ns,0.909
diffa_cae_1100_eco,power_mw,85.2713
diffa_cae_1100_eco,setup_slack_ns,0.004538
diffa_cae_1100_eco,synth_cells,38935
diffa_cae_1100_eco,timed_endpoints,30264
diffa_cae_1100_eco,wire_length_um,264930
