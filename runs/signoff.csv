name,figure,value
bct,bench_frame_cycles,3599
bct,bench_shift_latency_cycles,3660
bct,cell_area_um2,1973.52
bct,core_area_um2,125885
bct,die_area_um2,125885
bct,excepted_endpoints,362
bct,exceptions,16
bct,hold_slack_ns,0.011809
bct,max_delays_ns,0.7
bct,period_ns,0.7407
bct,power_mw,317.118
bct,setup_slack_ns,0.03618
bct,synth_cells,7421
bct,timed_endpoints,15096
bct,wire_length_um,234775
bct-eco,bench_frame_cycles,3599
bct-eco,bench_shift_latency_cycles,3660
bct-eco,cell_area_um2,1973.52
bct-eco,core_area_um2,125885
bct-eco,die_area_um2,125885
bct-eco,excepted_endpoints,362
bct-eco,exceptions,16
bct-eco,hold_slack_ns,0.011809
bct-eco,max_delays_ns,0.7
bct-eco,period_ns,0.7407
bct-eco,power_mw,317.121
bct-eco,setup_slack_ns,0.03618
bct-eco,synth_cells,7421
bct-eco,timed_endpoints,15096
bct-eco,wire_length_um,234775
bct-metal,bench_frame_cycles,3599
bct-metal,bench_shift_latency_cycles,3660
bct-metal,cell_area_um2,1973.52
bct-metal,core_area_um2,125885
bct-metal,die_area_um2,125885
bct-metal,excepted_endpoints,362
bct-metal,exceptions,16
bct-metal,hold_slack_ns,0.011809
bct-metal,max_delays_ns,0.7
bct-metal,period_ns,0.7407
bct-metal,power_mw,317.12
bct-metal,setup_slack_ns,0.035242
bct-metal,synth_cells,9185
bct-metal,timed_endpoints,15098
bct-metal,wire_length_um,235125
bct_fit,bench_frame_cycles,3599
bct_fit,bench_shift_latency_cycles,3660
bct_fit,cell_area_um2,1416.42
bct_fit,core_area_um2,1910.83
bct_fit,die_area_um2,1910.83
bct_fit,excepted_endpoints,4
bct_fit,exceptions,4
bct_fit,hold_slack_ns,0.005982
bct_fit,period_ns,0.7407
bct_fit,power_mw,0.821418
bct_fit,setup_slack_ns,0.001467
bct_fit,synth_cells,6232
bct_fit,timed_endpoints,9876
bct_fit,wire_length_um,32552.6
bct_tile,bench_frame_cycles,3599
bct_tile,bench_shift_latency_cycles,3660
bct_tile,cell_area_um2,9143.98
bct_tile,core_area_um2,16829
bct_tile,die_area_um2,16829
bct_tile,excepted_endpoints,16
bct_tile,exceptions,4
bct_tile,hold_slack_ns,0.004804
bct_tile,period_ns,0.7407
bct_tile,power_mw,78.1827
bct_tile,setup_slack_ns,0.002965
bct_tile,synth_cells,51351
bct_tile,timed_endpoints,41558
bct_tile,wire_length_um,345501
bct_tile-eco,bench_frame_cycles,3599
bct_tile-eco,bench_shift_latency_cycles,3660
bct_tile-eco,cell_area_um2,9157.83
bct_tile-eco,cells_changed,317
bct_tile-eco,core_area_um2,16829
bct_tile-eco,die_area_um2,16829
bct_tile-eco,excepted_endpoints,16
bct_tile-eco,exceptions,4
bct_tile-eco,hold_slack_ns,0.004899
bct_tile-eco,period_ns,0.7407
bct_tile-eco,power_mw,78.2523
bct_tile-eco,setup_slack_ns,0.001018
bct_tile-eco,synth_cells,51463
bct_tile-eco,timed_endpoints,41590
bct_tile-eco,wire_length_um,352840
