name,figure,value
qpa_array,bench_add_sustained_pct,98.51
qpa_array,bench_cycles,4158
qpa_array,bench_mul_sustained_pct,98.51
qpa_array,bench_workload_end_ns,4354.62
qpa_array,bench_workload_start_ns,879.241
qpa_array,cell_area_um2,2397.35
qpa_array,core_area_um2,92581.4
qpa_array,die_area_um2,93294.3
qpa_array,excepted_endpoints,16
qpa_array,exceptions,5
qpa_array,hold_slack_ns,0.005902
qpa_array,max_delays_ns,0.833
qpa_array,period_ns,0.833
qpa_array,power_mw,227.722
qpa_array,setup_slack_ns,0.048594
qpa_array,synth_cells,10188
qpa_array,timed_endpoints,31146
qpa_array,wire_length_um,245445
qpa_array_13,bench_add_sustained_pct,98.51
qpa_array_13,bench_cycles,4158
qpa_array_13,bench_mul_sustained_pct,98.51
qpa_array_13,bench_workload_end_ns,4354.62
qpa_array_13,bench_workload_start_ns,879.241
qpa_array_13,cell_area_um2,2384.98
qpa_array_13,core_area_um2,92581.4
qpa_array_13,die_area_um2,93294.3
qpa_array_13,excepted_endpoints,16
qpa_array_13,exceptions,5
qpa_array_13,hold_slack_ns,0.003851
qpa_array_13,max_delays_ns,0.833
qpa_array_13,period_ns,0.833
qpa_array_13,power_mw,196.298
qpa_array_13,setup_slack_ns,0.009545
qpa_array_13,synth_cells,9738
qpa_array_13,timed_endpoints,31346
qpa_array_13,wire_length_um,244480
qpa_array_14,bench_add_sustained_pct,98.51
qpa_array_14,bench_cycles,4158
qpa_array_14,bench_mul_sustained_pct,98.51
qpa_array_14,bench_workload_end_ns,4354.62
qpa_array_14,bench_workload_start_ns,879.241
qpa_array_14,cell_area_um2,2384.98
qpa_array_14,core_area_um2,92581.4
qpa_array_14,die_area_um2,93294.3
qpa_array_14,excepted_endpoints,16
qpa_array_14,exceptions,5
qpa_array_14,hold_slack_ns,0.003953
qpa_array_14,max_delays_ns,0.833
qpa_array_14,period_ns,0.833
qpa_array_14,power_mw,196.311
qpa_array_14,setup_slack_ns,0.008633
qpa_array_14,synth_cells,9754
qpa_array_14,timed_endpoints,31360
qpa_array_14,wire_length_um,246894
qpa_array_20,bench_add_sustained_pct,98.51
qpa_array_20,bench_cycles,4158
qpa_array_20,bench_mul_sustained_pct,98.51
qpa_array_20,bench_workload_end_ns,4020.05
qpa_array_20,bench_workload_start_ns,811.689
qpa_array_20,cell_area_um2,2495.37
qpa_array_20,core_area_um2,92581.4
qpa_array_20,die_area_um2,93294.3
qpa_array_20,excepted_endpoints,16
qpa_array_20,exceptions,5
qpa_array_20,hold_slack_ns,0.004639
qpa_array_20,max_delays_ns,0.769
qpa_array_20,period_ns,0.769
qpa_array_20,power_mw,210.165
qpa_array_20,setup_slack_ns,0.006137
qpa_array_20,synth_cells,9890
qpa_array_20,timed_endpoints,31480
qpa_array_20,wire_length_um,246999
qpa_array_eco,bench_add_sustained_pct,98.51
qpa_array_eco,bench_cycles,4158
qpa_array_eco,bench_mul_sustained_pct,98.51
qpa_array_eco,bench_workload_end_ns,4354.62
qpa_array_eco,bench_workload_start_ns,879.241
qpa_array_eco,cell_area_um2,2393.63
qpa_array_eco,core_area_um2,92581.4
qpa_array_eco,die_area_um2,93294.3
qpa_array_eco,excepted_endpoints,16
qpa_array_eco,exceptions,5
qpa_array_eco,hold_slack_ns,0.005696
qpa_array_eco,max_delays_ns,0.833
qpa_array_eco,period_ns,0.833
qpa_array_eco,power_mw,227.716
qpa_array_eco,setup_slack_ns,0.046891
qpa_array_eco,synth_cells,10046
qpa_array_eco,timed_endpoints,31146
qpa_array_eco,wire_length_um,244719
qpa_array_lp,bench_add_sustained_pct,98.51
qpa_array_lp,bench_cycles,4158
qpa_array_lp,bench_mul_sustained_pct,98.51
qpa_array_lp,bench_workload_end_ns,4354.62
qpa_array_lp,bench_workload_start_ns,879.241
qpa_array_lp,cell_area_um2,2395.61
qpa_array_lp,core_area_um2,92581.4
qpa_array_lp,die_area_um2,93294.3
qpa_array_lp,excepted_endpoints,16
qpa_array_lp,exceptions,5
qpa_array_lp,hold_slack_ns,0.005339
qpa_array_lp,max_delays_ns,0.833
qpa_array_lp,period_ns,0.833
qpa_array_lp,power_mw,197.145
qpa_array_lp,setup_slack_ns,0.008462
qpa_array_lp,synth_cells,9852
qpa_array_lp,timed_endpoints,31234
qpa_array_lp,wire_length_um,253005
qpa_tile,bench_add_sustained_pct,98.51
qpa_tile,bench_cycles,4158
qpa_tile,bench_mul_sustained_pct,98.51
qpa_tile,bench_workload_end_ns,4354.62
qpa_tile,bench_workload_start_ns,879.241
qpa_tile,cell_area_um2,3226.28
qpa_tile,core_area_um2,4614.34
qpa_tile,die_area_um2,4771.16
qpa_tile,excepted_endpoints,0
qpa_tile,exceptions,3
qpa_tile,hold_slack_ns,0.007876
qpa_tile,period_ns,0.833
qpa_tile,power_mw,10.7733
qpa_tile,setup_slack_ns,0.014289
qpa_tile,synth_cells,18349
qpa_tile,timed_endpoints,19097
qpa_tile,wire_length_um,121464
qpa_tile_13,bench_add_sustained_pct,98.51
qpa_tile_13,bench_cycles,4158
qpa_tile_13,bench_mul_sustained_pct,98.51
qpa_tile_13,bench_workload_end_ns,4354.62
qpa_tile_13,bench_workload_start_ns,879.241
qpa_tile_13,cell_area_um2,3187.36
qpa_tile_13,core_area_um2,4614.34
qpa_tile_13,die_area_um2,4771.16
qpa_tile_13,excepted_endpoints,0
qpa_tile_13,exceptions,3
qpa_tile_13,hold_slack_ns,0.007991
qpa_tile_13,period_ns,0.833
qpa_tile_13,power_mw,10.1626
qpa_tile_13,setup_slack_ns,0.008218
qpa_tile_13,synth_cells,18318
qpa_tile_13,timed_endpoints,19111
qpa_tile_13,wire_length_um,117660
qpa_tile_20,bench_add_sustained_pct,98.51
qpa_tile_20,bench_cycles,4158
qpa_tile_20,bench_mul_sustained_pct,98.51
qpa_tile_20,bench_workload_end_ns,4020.05
qpa_tile_20,bench_workload_start_ns,811.689
qpa_tile_20,cell_area_um2,3186.14
qpa_tile_20,core_area_um2,4614.34
qpa_tile_20,die_area_um2,4771.16
qpa_tile_20,excepted_endpoints,0
qpa_tile_20,exceptions,3
qpa_tile_20,hold_slack_ns,0.008188
qpa_tile_20,period_ns,0.769
qpa_tile_20,power_mw,11.0031
qpa_tile_20,setup_slack_ns,0.006608
qpa_tile_20,synth_cells,18399
qpa_tile_20,timed_endpoints,19116
qpa_tile_20,wire_length_um,123224
qpa_tile_lp,bench_add_sustained_pct,98.51
qpa_tile_lp,bench_cycles,4158
qpa_tile_lp,bench_mul_sustained_pct,98.51
qpa_tile_lp,bench_workload_end_ns,4354.62
qpa_tile_lp,bench_workload_start_ns,879.241
qpa_tile_lp,cell_area_um2,3226.07
qpa_tile_lp,core_area_um2,4614.34
qpa_tile_lp,die_area_um2,4771.16
qpa_tile_lp,excepted_endpoints,0
qpa_tile_lp,exceptions,3
qpa_tile_lp,hold_slack_ns,0.008476
qpa_tile_lp,period_ns,0.833
qpa_tile_lp,power_mw,10.1994
qpa_tile_lp,setup_slack_ns,0.008683
qpa_tile_lp,synth_cells,18313
qpa_tile_lp,timed_endpoints,19103
qpa_tile_lp,wire_length_um,121757
