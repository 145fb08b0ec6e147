name,figure,value
fxc_tile,bench_latency_cycles,9
fxc_tile,bench_residual_db_drop,34.6
fxc_tile,bench_residual_db_first,24.9
fxc_tile,bench_residual_db_last,-9.7
fxc_tile,bench_symbols_per_kcycle,1000
fxc_tile,bench_update_latency_cycles,16
fxc_tile,cell_area_um2,3041.62
fxc_tile,core_area_um2,5263.38
fxc_tile,die_area_um2,5374.77
fxc_tile,excepted_endpoints,0
fxc_tile,exceptions,2
fxc_tile,hold_slack_ns,0.008642
fxc_tile,period_ns,1
fxc_tile,power_mw,12.2334
fxc_tile,setup_slack_ns,0.04106
fxc_tile,synth_cells,19249
fxc_tile,timed_endpoints,9140
fxc_tile,wire_length_um,111187
fxc_tile_lp,bench_latency_cycles,9
fxc_tile_lp,bench_residual_db_drop,34.6
fxc_tile_lp,bench_residual_db_first,24.9
fxc_tile_lp,bench_residual_db_last,-9.7
fxc_tile_lp,bench_symbols_per_kcycle,1000
fxc_tile_lp,bench_update_latency_cycles,16
fxc_tile_lp,cell_area_um2,3106.62
fxc_tile_lp,core_area_um2,5263.38
fxc_tile_lp,die_area_um2,5374.77
fxc_tile_lp,excepted_endpoints,0
fxc_tile_lp,exceptions,2
fxc_tile_lp,hold_slack_ns,0.009555
fxc_tile_lp,period_ns,1
fxc_tile_lp,power_mw,11.8214
fxc_tile_lp,setup_slack_ns,0.016428
fxc_tile_lp,synth_cells,19972
fxc_tile_lp,timed_endpoints,9140
fxc_tile_lp,wire_length_um,112806
fxc_top,bench_latency_cycles,9
fxc_top,bench_residual_db_drop,34.6
fxc_top,bench_residual_db_first,24.9
fxc_top,bench_residual_db_last,-9.7
fxc_top,bench_symbols_per_kcycle,1000
fxc_top,bench_update_latency_cycles,16
fxc_top,cell_area_um2,3472.77
fxc_top,core_area_um2,114622
fxc_top,die_area_um2,114854
fxc_top,excepted_endpoints,276
fxc_top,exceptions,15
fxc_top,hold_slack_ns,0.001871
fxc_top,max_delays_ns,15
fxc_top,period_ns,1
fxc_top,power_mw,156.961
fxc_top,setup_slack_ns,0.081967
fxc_top,synth_cells,10387
fxc_top,timed_endpoints,22468
fxc_top,wire_length_um,330652
fxc_top_eco,bench_latency_cycles,9
fxc_top_eco,bench_residual_db_drop,34.6
fxc_top_eco,bench_residual_db_first,24.9
fxc_top_eco,bench_residual_db_last,-9.7
fxc_top_eco,bench_symbols_per_kcycle,1000
fxc_top_eco,bench_update_latency_cycles,16
fxc_top_eco,cell_area_um2,3473.22
fxc_top_eco,core_area_um2,114622
fxc_top_eco,die_area_um2,114854
fxc_top_eco,excepted_endpoints,276
fxc_top_eco,exceptions,15
fxc_top_eco,hold_slack_ns,0.001871
fxc_top_eco,max_delays_ns,15
fxc_top_eco,period_ns,1
fxc_top_eco,power_mw,156.961
fxc_top_eco,setup_slack_ns,0.081967
fxc_top_eco,synth_cells,10393
fxc_top_eco,timed_endpoints,22468
fxc_top_eco,wire_length_um,330660
fxc_top_lp,bench_latency_cycles,9
fxc_top_lp,bench_residual_db_drop,34.6
fxc_top_lp,bench_residual_db_first,24.9
fxc_top_lp,bench_residual_db_last,-9.7
fxc_top_lp,bench_symbols_per_kcycle,1000
fxc_top_lp,bench_update_latency_cycles,16
fxc_top_lp,cell_area_um2,3473.22
fxc_top_lp,core_area_um2,114622
fxc_top_lp,die_area_um2,114854
fxc_top_lp,excepted_endpoints,276
fxc_top_lp,exceptions,15
fxc_top_lp,hold_slack_ns,0.001871
fxc_top_lp,max_delays_ns,15
fxc_top_lp,period_ns,1
fxc_top_lp,power_mw,151.804
fxc_top_lp,setup_slack_ns,0.020462
fxc_top_lp,synth_cells,10393
fxc_top_lp,timed_endpoints,22468
fxc_top_lp,wire_length_um,330660
