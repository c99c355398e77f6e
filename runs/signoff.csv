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
