name,figure,value
mud,bench_cycles,6593
mud,bench_cycles_per_subcarrier,24
mud,bench_full_load_end_ns,3790.25
mud,bench_full_load_start_ns,909.892
mud,bench_idle_end_ns,5848.73
mud,bench_idle_start_ns,4070.73
mud,cell_area_um2,7713.96
mud,core_area_um2,17257.1
mud,die_area_um2,19609.5
mud,excepted_endpoints,124
mud,exceptions,18
mud,hold_slack_ns,0.007728
mud,max_delays_ns,0.889
mud,period_ns,0.889
mud,power_mw,94.9627
mud,setup_slack_ns,0.033145
mud,synth_cells,39266
mud,timed_endpoints,43147
mud,wire_length_um,258357
mud_eco,bench_cycles,6593
mud_eco,bench_cycles_per_subcarrier,24
mud_eco,bench_full_load_end_ns,3790.25
mud_eco,bench_full_load_start_ns,909.892
mud_eco,bench_idle_end_ns,5848.73
mud_eco,bench_idle_start_ns,4070.73
mud_eco,cell_area_um2,7714.34
mud_eco,core_area_um2,17257.1
mud_eco,die_area_um2,19609.5
mud_eco,excepted_endpoints,124
mud_eco,exceptions,18
mud_eco,hold_slack_ns,0.007728
mud_eco,max_delays_ns,0.889
mud_eco,period_ns,0.889
mud_eco,power_mw,94.9637
mud_eco,setup_slack_ns,0.033145
mud_eco,synth_cells,38992
mud_eco,timed_endpoints,43147
mud_eco,wire_length_um,258375
