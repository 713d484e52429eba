name,figure,value
center,bench_fwd_latency_cycles,4
center,bench_link_rate_pct,100
center,bench_reduce_latency_cycles,11
center,bench_reduce_rate_pct,100
center,bench_virus_end_ns,1227
center,bench_virus_start_ns,207
center,cell_area_um2,12485.5
center,core_area_um2,16056.6
center,die_area_um2,16056.6
center,excepted_endpoints,2494
center,exceptions,16
center,hold_slack_ns,0.008857
center,max_delays_ns,0.68
center,period_ns,0.68
center,power_mw,42.941
center,setup_slack_ns,0.015325
center,synth_cells,48465
center,timed_endpoints,85000
center,wire_length_um,617848
row,bench_fwd_latency_cycles,4
row,bench_link_rate_pct,100
row,bench_reduce_latency_cycles,11
row,bench_reduce_rate_pct,100
row,bench_virus_end_ns,1227
row,bench_virus_start_ns,207
row,cell_area_um2,582.223
row,core_area_um2,134817
row,die_area_um2,134817
row,excepted_endpoints,114
row,exceptions,8
row,hold_slack_ns,0.024745
row,max_delays_ns,0.68
row,period_ns,0.68
row,power_mw,358.404
row,setup_slack_ns,0.010631
row,synth_cells,2
row,timed_endpoints,15537
row,wire_length_um,38129.3
tile,bench_fwd_latency_cycles,4
tile,bench_link_rate_pct,100
tile,bench_reduce_latency_cycles,11
tile,bench_reduce_rate_pct,100
tile,bench_virus_end_ns,1227
tile,bench_virus_start_ns,207
tile,cell_area_um2,10469.8
tile,core_area_um2,13146.7
tile,die_area_um2,13146.7
tile,excepted_endpoints,16
tile,exceptions,8
tile,hold_slack_ns,0.009014
tile,max_delays_ns,0.68
tile,period_ns,0.68
tile,power_mw,38.7246
tile,setup_slack_ns,0.012593
tile,synth_cells,43199
tile,timed_endpoints,63722
tile,wire_length_um,553726
