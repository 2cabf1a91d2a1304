name,figure,value
mpa,bench_grant_rate_pct,97.98
mpa,bench_idle_latency_cycles,9
mpa,cell_area_um2,15535.3
mpa,core_area_um2,33514.9
mpa,die_area_um2,35131.8
mpa,excepted_endpoints,14830
mpa,exceptions,18
mpa,hold_slack_ns,0.00336
mpa,max_delays_ns,16.2353
mpa,multicycles,1
mpa,period_ns,1.17647
mpa,power_mw,104.009
mpa,setup_slack_ns,-0.018122
mpa,synth_cells,112280
mpa,timed_endpoints,67832
mpa,wire_length_um,1.03025e+06
