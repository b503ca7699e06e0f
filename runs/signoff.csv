name,figure,value
zru,cell_area_um2,5260.97
zru,core_area_um2,73555.1
zru,die_area_um2,74208.8
zru,hold_slack_ns,0.007378
zru,period_ns,0.888
zru,power_mw,78.8457
zru,setup_slack_ns,2.2e-05
zru_tile,bench_full_end_ns,2914.42
zru_tile,bench_full_start_ns,527.472
zru_tile,bench_idle_end_ns,1167.72
zru_tile,bench_idle_start_ns,634.92
zru_tile,bench_quarter_end_ns,1720.94
zru_tile,bench_quarter_start_ns,527.472
zru_tile,bench_sparse_tile_cycles,48
zru_tile,bench_throughput_pct,100
zru_tile,cell_area_um2,4336.95
zru_tile,core_area_um2,6817.93
zru_tile,die_area_um2,7001.23
zru_tile,excepted_endpoints,0
zru_tile,exceptions,1
zru_tile,hold_slack_ns,0.009186
zru_tile,period_ns,0.888
zru_tile,power_mw,6.95026
zru_tile,setup_slack_ns,0.03345
zru_tile,synth_cells,22499
zru_tile,timed_endpoints,25642
zru_tile,wire_length_um,169073
