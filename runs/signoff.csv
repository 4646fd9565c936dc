name,figure,value
fbm,bench_first_word_cycles,12
fbm,bench_single_cycles_per_row,4
fbm,bench_spread_cycles_per_row,4
fbm,cell_area_um2,1.08597e+06
fbm,core_area_um2,8.70747e+06
fbm,die_area_um2,8.70747e+06
fbm,excepted_endpoints,14
fbm,exceptions,9
fbm,hold_slack_ns,0.00837
fbm,max_delays_ns,10
fbm,period_ns,10
fbm,power_mw,91.4651
fbm,setup_slack_ns,0.793844
fbm,synth_cells,39931
fbm,timed_endpoints,36611
fbm,wire_length_um,4.41768e+06
fbm_eco,bench_first_word_cycles,12
fbm_eco,bench_single_cycles_per_row,4
fbm_eco,bench_spread_cycles_per_row,4
fbm_eco,cell_area_um2,1.00796e+06
fbm_eco,core_area_um2,8.70747e+06
fbm_eco,die_area_um2,8.70747e+06
fbm_eco,excepted_endpoints,14
fbm_eco,exceptions,9
fbm_eco,hold_slack_ns,0.010451
fbm_eco,max_delays_ns,10
fbm_eco,period_ns,10
fbm_eco,power_mw,90.2192
fbm_eco,setup_slack_ns,0.681467
fbm_eco,synth_cells,35864
fbm_eco,timed_endpoints,35955
fbm_eco,wire_length_um,4.01514e+06
fbm_quarter,bench_first_word_cycles,12
fbm_quarter,bench_single_cycles_per_row,4
fbm_quarter,bench_spread_cycles_per_row,4
fbm_quarter,cell_area_um2,318184
fbm_quarter,core_area_um2,1.59494e+06
fbm_quarter,die_area_um2,1.60252e+06
fbm_quarter,excepted_endpoints,0
fbm_quarter,exceptions,4
fbm_quarter,hold_slack_ns,0.052024
fbm_quarter,period_ns,10
fbm_quarter,power_mw,14.4535
fbm_quarter,setup_slack_ns,1.13133
fbm_quarter,synth_cells,9613
fbm_quarter,timed_endpoints,12640
fbm_quarter,wire_length_um,1.32318e+06
