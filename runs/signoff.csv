name,figure,value
rrc,bench_cycles,12819
rrc,bench_flits_per_kcycle,499.95
rrc,bench_idle_end_ns,6703
rrc,bench_idle_start_ns,703
rrc,bench_workload_end_ns,11223
rrc,bench_workload_start_ns,703
rrc,bench_workload_window_cycles,10519
rrc,cell_area_um2,14463.4
rrc,core_area_um2,36625.1
rrc,die_area_um2,37507.1
rrc,excepted_endpoints,1462
rrc,exceptions,35
rrc,hold_slack_ns,0.014538
rrc,max_delays_ns,1.4
rrc,period_ns,1
rrc,power_mw,44.893
rrc,setup_slack_ns,0.03879
rrc,synth_cells,68624
rrc,timed_endpoints,76644
rrc,wire_length_um,679026
rrc_eco,bench_cycles,12819
rrc_eco,bench_flits_per_kcycle,499.95
rrc_eco,bench_idle_end_ns,6703
rrc_eco,bench_idle_start_ns,703
rrc_eco,bench_workload_end_ns,11223
rrc_eco,bench_workload_start_ns,703
rrc_eco,bench_workload_window_cycles,10519
rrc_eco,cell_area_um2,14463.4
rrc_eco,core_area_um2,36625.1
rrc_eco,die_area_um2,37507.1
rrc_eco,eco_cells_changed,0
rrc_eco,eco_nets_rerouted,5
rrc_eco,excepted_endpoints,1462
rrc_eco,exceptions,35
rrc_eco,hold_slack_ns,0.014538
rrc_eco,max_delays_ns,1.4
rrc_eco,period_ns,1
rrc_eco,power_mw,44.893
rrc_eco,setup_slack_ns,0.038781
rrc_eco,synth_cells,68287
rrc_eco,timed_endpoints,76644
rrc_eco,wire_length_um,679113
