name,figure,value
center,bench_fwd_latency_cycles,4
center,bench_link_rate_pct,100
center,bench_reduce_latency_cycles,11
center,bench_reduce_rate_pct,100
center,bench_virus_end_ns,1227
center,bench_virus_start_ns,207
center,cell_area_um2,10744.9
center,core_area_um2,13917.5
center,die_area_um2,13917.5
center,excepted_endpoints,2494
center,exceptions,16
center,hold_slack_ns,0.0106
center,max_delays_ns,0.68
center,period_ns,0.68
center,power_mw,36.093
center,setup_slack_ns,0.017313
center,synth_cells,43108
center,timed_endpoints,73560
center,wire_length_um,508859
row,bench_fwd_latency_cycles,4
row,bench_link_rate_pct,100
row,bench_reduce_latency_cycles,11
row,bench_reduce_rate_pct,100
row,bench_virus_end_ns,1227
row,bench_virus_start_ns,207
row,cell_area_um2,581.421
row,core_area_um2,107430
row,die_area_um2,107430
row,excepted_endpoints,114
row,exceptions,8
row,hold_slack_ns,0.026978
row,max_delays_ns,0.68
row,period_ns,0.68
row,power_mw,296.555
row,setup_slack_ns,0.026026
row,synth_cells,2
row,timed_endpoints,15537
row,wire_length_um,30559
tile,bench_fwd_latency_cycles,4
tile,bench_link_rate_pct,100
tile,bench_reduce_latency_cycles,11
tile,bench_reduce_rate_pct,100
tile,bench_virus_end_ns,1227
tile,bench_virus_start_ns,207
tile,cell_area_um2,8278.66
tile,core_area_um2,10453.2
tile,die_area_um2,10453.2
tile,excepted_endpoints,16
tile,exceptions,8
tile,hold_slack_ns,0.011429
tile,max_delays_ns,0.68
tile,period_ns,0.68
tile,power_mw,31.8474
tile,setup_slack_ns,0.021124
tile,synth_cells,35161
tile,timed_endpoints,49670
tile,wire_length_um,452129
