name,figure,value
fetlar_pfu,bench_candidate_lines_per_kcycle,4000
fetlar_pfu,bench_cycles,11862
fetlar_pfu,bench_hammered_bank_fill_lines_per_kcycle,158
fetlar_pfu,bench_lookup_interval_hundredths_of_cycle,393
fetlar_pfu,bench_max_hit_latency_cycles,7
fetlar_pfu,cell_area_um2,17796
fetlar_pfu,core_area_um2,47046.9
fetlar_pfu,die_area_um2,49053.3
fetlar_pfu,excepted_endpoints,704
fetlar_pfu,exceptions,22
fetlar_pfu,hold_slack_ns,0.002811
fetlar_pfu,max_delays_ns,0.87
fetlar_pfu,period_ns,0.87
fetlar_pfu,power_mw,49.1902
fetlar_pfu,setup_slack_ns,0.03104
fetlar_pfu,synth_cells,104788
fetlar_pfu,timed_endpoints,81148
fetlar_pfu,wire_length_um,1.48689e+06
