name,figure,value
zru,bench_full_end_ns,2917.97
zru,bench_full_start_ns,531.024
zru,bench_idle_end_ns,1171.27
zru,bench_idle_start_ns,638.472
zru,bench_quarter_end_ns,1724.5
zru,bench_quarter_start_ns,531.024
zru,bench_sparse_tile_cycles,48
zru,bench_throughput_pct,100
zru,cell_area_um2,5152.41
zru,core_area_um2,73555.1
zru,die_area_um2,74208.8
zru,excepted_endpoints,10307
zru,exceptions,16
zru,hold_slack_ns,0.005024
zru,max_delays_ns,5.888
zru,period_ns,0.888
zru,power_mw,82.9788
zru,setup_slack_ns,0.073378
zru,synth_cells,17588
zru,timed_endpoints,51297
zru,wire_length_um,656034
zru_tile,bench_full_end_ns,2917.97
zru_tile,bench_full_start_ns,531.024
zru_tile,bench_idle_end_ns,1171.27
zru_tile,bench_idle_start_ns,638.472
zru_tile,bench_quarter_end_ns,1724.5
zru_tile,bench_quarter_start_ns,531.024
zru_tile,bench_sparse_tile_cycles,48
zru_tile,bench_throughput_pct,100
zru_tile,cell_area_um2,4554.17
zru_tile,core_area_um2,6817.93
zru_tile,die_area_um2,7001.23
zru_tile,excepted_endpoints,2
zru_tile,exceptions,3
zru_tile,hold_slack_ns,0.009526
zru_tile,multicycles,3
zru_tile,period_ns,0.888
zru_tile,power_mw,7.1868
zru_tile,setup_slack_ns,0.027073
zru_tile,synth_cells,23331
zru_tile,timed_endpoints,25697
zru_tile,wire_length_um,217010
