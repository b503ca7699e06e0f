name,figure,value
zru_tile,bench_full_end_ns,2914.42
zru_tile,bench_full_start_ns,527.472
zru_tile,bench_idle_end_ns,1167.72
zru_tile,bench_idle_start_ns,634.92
zru_tile,bench_quarter_end_ns,1720.94
zru_tile,bench_quarter_start_ns,527.472
zru_tile,bench_sparse_tile_cycles,48
zru_tile,bench_throughput_pct,100
zru_tile,cell_area_um2,4299.95
zru_tile,core_area_um2,6817.93
zru_tile,die_area_um2,7001.23
zru_tile,excepted_endpoints,0
zru_tile,exceptions,1
zru_tile,hold_slack_ns,0.004551
zru_tile,period_ns,0.888
zru_tile,power_mw,9.77508
zru_tile,setup_slack_ns,0.01284
zru_tile,synth_cells,22591
zru_tile,timed_endpoints,25589
zru_tile,wire_length_um,166294
