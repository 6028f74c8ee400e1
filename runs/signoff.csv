name,figure,value
bct,bench_frame_cycles,3599
bct,bench_shift_latency_cycles,3660
bct,cell_area_um2,1965.98
bct,core_area_um2,125885
bct,die_area_um2,125885
bct,excepted_endpoints,362
bct,exceptions,16
bct,hold_slack_ns,0.009272
bct,max_delays_ns,0.7
bct,period_ns,0.7407
bct,power_mw,353.499
bct,setup_slack_ns,0.031079
bct,synth_cells,7316
bct,timed_endpoints,15060
bct,wire_length_um,234655
bct-eco,bench_frame_cycles,3599
bct-eco,bench_shift_latency_cycles,3660
bct-eco,cell_area_um2,1965.98
bct-eco,core_area_um2,125885
bct-eco,die_area_um2,125885
bct-eco,excepted_endpoints,362
bct-eco,exceptions,16
bct-eco,hold_slack_ns,0.009272
bct-eco,max_delays_ns,0.7
bct-eco,period_ns,0.7407
bct-eco,power_mw,353.502
bct-eco,setup_slack_ns,0.031079
bct-eco,synth_cells,7316
bct-eco,timed_endpoints,15060
bct-eco,wire_length_um,234655
bct_fit,bench_frame_cycles,3599
bct_fit,bench_shift_latency_cycles,3660
bct_fit,cell_area_um2,1378.16
bct_fit,core_area_um2,1910.83
bct_fit,die_area_um2,1910.83
bct_fit,excepted_endpoints,4
bct_fit,exceptions,4
bct_fit,hold_slack_ns,0.005143
bct_fit,period_ns,0.7407
bct_fit,power_mw,0.868971
bct_fit,setup_slack_ns,0.010819
bct_fit,synth_cells,6232
bct_fit,timed_endpoints,9862
bct_fit,wire_length_um,32478.4
bct_tile,bench_frame_cycles,3599
bct_tile,bench_shift_latency_cycles,3660
bct_tile,cell_area_um2,8884.64
bct_tile,core_area_um2,16829
bct_tile,die_area_um2,16829
bct_tile,excepted_endpoints,16
bct_tile,exceptions,4
bct_tile,hold_slack_ns,0.0006
bct_tile,period_ns,0.7407
bct_tile,power_mw,87.3133
bct_tile,setup_slack_ns,0.00489
bct_tile,synth_cells,49863
bct_tile,timed_endpoints,41150
bct_tile,wire_length_um,341572
bct_tile-eco,bench_frame_cycles,3599
bct_tile-eco,bench_shift_latency_cycles,3660
bct_tile-eco,cell_area_um2,8898.66
bct_tile-eco,cells_changed,328
bct_tile-eco,core_area_um2,16829
bct_tile-eco,die_area_um2,16829
bct_tile-eco,excepted_endpoints,16
bct_tile-eco,exceptions,4
bct_tile-eco,hold_slack_ns,0.00141
bct_tile-eco,period_ns,0.7407
bct_tile-eco,power_mw,87.3765
bct_tile-eco,setup_slack_ns,0.003486
bct_tile-eco,synth_cells,49734
bct_tile-eco,timed_endpoints,41182
bct_tile-eco,wire_length_um,349019
