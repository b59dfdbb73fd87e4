name,figure,value
mud,bench_cycles,6570
mud,bench_cycles_per_subcarrier,24
mud,bench_full_load_end_ns,3769.8
mud,bench_full_load_start_ns,889.445
mud,bench_idle_end_ns,5828.28
mud,bench_idle_start_ns,4050.28
mud,cell_area_um2,8532.2
mud,core_area_um2,17257.1
mud,die_area_um2,19609.5
mud,excepted_endpoints,124
mud,exceptions,18
mud,hold_slack_ns,0.0031
mud,max_delays_ns,0.889
mud,period_ns,0.889
mud,power_mw,102.628
mud,setup_slack_ns,0.041151
mud,synth_cells,46743
mud,timed_endpoints,43761
mud,wire_length_um,286165
