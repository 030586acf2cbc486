name,figure,value
kirkbean_corr,bench_burst_cycles,137
kirkbean_corr,bench_cycles,44671
kirkbean_corr,bench_switch_cycles,10
kirkbean_corr,cell_area_um2,10028.4
kirkbean_corr,core_area_um2,34096.6
kirkbean_corr,die_area_um2,35047
kirkbean_corr,excepted_endpoints,4016
kirkbean_corr,exceptions,13
kirkbean_corr,hold_slack_ns,0.000285
kirkbean_corr,max_delays_ns,0.9775
kirkbean_corr,period_ns,0.9775
kirkbean_corr,power_mw,39.993
kirkbean_corr,setup_slack_ns,0.006854
kirkbean_corr,synth_cells,63535
kirkbean_corr,timed_endpoints,51967
kirkbean_corr,wire_length_um,577361
