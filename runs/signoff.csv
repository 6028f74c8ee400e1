name,figure,value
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
