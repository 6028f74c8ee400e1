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
