name,figure,value
qpa_array,bench_add_sustained_pct,98.51
qpa_array,bench_cycles,4158
qpa_array,bench_mul_sustained_pct,98.51
qpa_array,bench_workload_end_ns,4354.62
qpa_array,bench_workload_start_ns,879.241
qpa_array,cell_area_um2,2352.61
qpa_array,core_area_um2,92581.4
qpa_array,die_area_um2,93294.3
qpa_array,excepted_endpoints,16
qpa_array,exceptions,6
qpa_array,hold_slack_ns,0.00272
qpa_array,max_delays_ns,0.833
qpa_array,period_ns,0.833
qpa_array,power_mw,227.47
qpa_array,setup_slack_ns,0.027225
qpa_array,synth_cells,10188
qpa_array,timed_endpoints,27172
qpa_array,wire_length_um,244186
qpa_tile,bench_add_sustained_pct,98.51
qpa_tile,bench_cycles,4158
qpa_tile,bench_mul_sustained_pct,98.51
qpa_tile,bench_workload_end_ns,4354.62
qpa_tile,bench_workload_start_ns,879.241
qpa_tile,cell_area_um2,3227.09
qpa_tile,core_area_um2,4614.34
qpa_tile,die_area_um2,4771.16
qpa_tile,excepted_endpoints,0
qpa_tile,exceptions,4
qpa_tile,hold_slack_ns,0.006566
qpa_tile,period_ns,0.833
qpa_tile,power_mw,10.7659
qpa_tile,setup_slack_ns,0.013226
qpa_tile,synth_cells,18349
qpa_tile,timed_endpoints,15400
qpa_tile,wire_length_um,121135
