name,figure,value
fxc_tile,bench_latency_cycles,9
fxc_tile,bench_residual_db_drop,34.7
fxc_tile,bench_residual_db_first,24.9
fxc_tile,bench_residual_db_last,-9.8
fxc_tile,bench_symbols_per_kcycle,1000
fxc_tile,bench_update_latency_cycles,16
fxc_tile,cell_area_um2,2595.43
fxc_tile,core_area_um2,4516.3
fxc_tile,die_area_um2,4619.53
fxc_tile,excepted_endpoints,0
fxc_tile,exceptions,2
fxc_tile,hold_slack_ns,0.008362
fxc_tile,period_ns,1
fxc_tile,power_mw,9.7289
fxc_tile,setup_slack_ns,0.018165
fxc_tile,synth_cells,16788
fxc_tile,timed_endpoints,7772
fxc_tile,wire_length_um,89933.8
fxc_top,bench_latency_cycles,9
fxc_top,bench_residual_db_drop,34.7
fxc_top,bench_residual_db_first,24.9
fxc_top,bench_residual_db_last,-9.8
fxc_top,bench_symbols_per_kcycle,1000
fxc_top,bench_update_latency_cycles,16
fxc_top,cell_area_um2,3552.58
fxc_top,core_area_um2,114622
fxc_top,die_area_um2,114854
fxc_top,excepted_endpoints,276
fxc_top,exceptions,15
fxc_top,hold_slack_ns,0.007925
fxc_top,max_delays_ns,15
fxc_top,period_ns,1
fxc_top,power_mw,127.83
fxc_top,setup_slack_ns,0.016563
fxc_top,synth_cells,10685
fxc_top,timed_endpoints,22468
fxc_top,wire_length_um,377213
