name,figure,value
nobeoka_eq,bench_cycles,5040
nobeoka_eq,bench_latency_cycles,8
nobeoka_eq,bench_symbols_per_cycle,8
nobeoka_eq,cell_area_um2,7397.56
nobeoka_eq,core_area_um2,21384.9
nobeoka_eq,die_area_um2,22748.4
nobeoka_eq,excepted_endpoints,174
nobeoka_eq,exceptions,12
nobeoka_eq,hold_slack_ns,0.00259
nobeoka_eq,max_delays_ns,0.9035
nobeoka_eq,period_ns,0.9035
nobeoka_eq,power_mw,54.2437
nobeoka_eq,setup_slack_ns,0.003128
nobeoka_eq,synth_cells,53707
nobeoka_eq,timed_endpoints,17936
nobeoka_eq,wire_length_um,413576
nobeoka_eq_power,bench_cycles,5040
nobeoka_eq_power,bench_latency_cycles,8
nobeoka_eq_power,bench_symbols_per_cycle,8
nobeoka_eq_power,cell_area_um2,7403.72
nobeoka_eq_power,core_area_um2,21384.9
nobeoka_eq_power,die_area_um2,22748.4
nobeoka_eq_power,excepted_endpoints,174
nobeoka_eq_power,exceptions,12
nobeoka_eq_power,hold_slack_ns,0.004308
nobeoka_eq_power,max_delays_ns,0.9035
nobeoka_eq_power,period_ns,0.9035
nobeoka_eq_power,power_mw,39.3351
nobeoka_eq_power,setup_slack_ns,0.001221
nobeoka_eq_power,synth_cells,52630
nobeoka_eq_power,timed_endpoints,17946
nobeoka_eq_power,wire_length_um,413654
