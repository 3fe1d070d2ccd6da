name,figure,value
rrc,bench_cycles,12819
rrc,bench_flits_per_kcycle,499.95
rrc,bench_idle_end_ns,6703
rrc,bench_idle_start_ns,703
rrc,bench_workload_end_ns,11223
rrc,bench_workload_start_ns,703
rrc,bench_workload_window_cycles,10519
rrc,cell_area_um2,14365.4
rrc,core_area_um2,36625.1
rrc,die_area_um2,37507.1
rrc,excepted_endpoints,1462
rrc,exceptions,35
rrc,hold_slack_ns,0.01293
rrc,max_delays_ns,1.4
rrc,period_ns,1
rrc,power_mw,42.9612
rrc,setup_slack_ns,0.082086
rrc,synth_cells,66835
rrc,timed_endpoints,74192
rrc,wire_length_um,644939
