name,figure,value
fbm_quarter,bench_first_word_cycles,12
fbm_quarter,bench_single_cycles_per_row,4
fbm_quarter,bench_spread_cycles_per_row,4
fbm_quarter,cell_area_um2,321615
fbm_quarter,core_area_um2,1.58578e+06
fbm_quarter,die_area_um2,1.58578e+06
fbm_quarter,excepted_endpoints,0
fbm_quarter,exceptions,4
fbm_quarter,hold_slack_ns,0.048452
fbm_quarter,period_ns,10
fbm_quarter,power_mw,15.069
fbm_quarter,setup_slack_ns,0.357487
fbm_quarter,synth_cells,9613
fbm_quarter,timed_endpoints,12640
fbm_quarter,wire_length_um,1.32599e+06
