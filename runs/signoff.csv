name,figure,value
mud,bench_cycles,6593
mud,bench_cycles_per_subcarrier,24
mud,bench_full_load_end_ns,3790.25
mud,bench_full_load_start_ns,909.892
mud,bench_idle_end_ns,5848.73
mud,bench_idle_start_ns,4070.73
mud,cell_area_um2,7930.92
mud,core_area_um2,13880.2
mud,die_area_um2,15998.3
mud,excepted_endpoints,124
mud,exceptions,18
mud,hold_slack_ns,0.00934
mud,max_delays_ns,1.689
mud,period_ns,0.889
mud,power_mw,75.2394
mud,setup_slack_ns,0.124218
mud,synth_cells,40143
mud,timed_endpoints,43179
mud,wire_length_um,239770
mud_1250,bench_cycles,6651
mud_1250,bench_cycles_per_subcarrier,24
mud_1250,bench_full_load_end_ns,3457.2
mud_1250,bench_full_load_start_ns,865.2
mud_1250,bench_idle_end_ns,5309.6
mud_1250,bench_idle_start_ns,3709.6
mud_1250,cell_area_um2,7930.92
mud_1250,core_area_um2,13880.2
mud_1250,die_area_um2,15998.3
mud_1250,excepted_endpoints,124
mud_1250,exceptions,18
mud_1250,hold_slack_ns,0.00934
mud_1250,max_delays_ns,0.8
mud_1250,period_ns,0.8
mud_1250,power_mw,83.5999
mud_1250,setup_slack_ns,0.035218
mud_1250,synth_cells,40143
mud_1250,timed_endpoints,43179
mud_1250,wire_length_um,239770
mud_clip,bench_cycles,6593
mud_clip,bench_cycles_per_subcarrier,24
mud_clip,bench_full_load_end_ns,3790.25
mud_clip,bench_full_load_start_ns,909.892
mud_clip,bench_idle_end_ns,5848.73
mud_clip,bench_idle_start_ns,4070.73
mud_clip,cell_area_um2,8022.63
mud_clip,core_area_um2,17257.1
mud_clip,die_area_um2,19609.5
mud_clip,excepted_endpoints,124
mud_clip,exceptions,18
mud_clip,hold_slack_ns,0.009467
mud_clip,max_delays_ns,1.689
mud_clip,period_ns,0.889
mud_clip,power_mw,96.0659
mud_clip,setup_slack_ns,0.117673
mud_clip,synth_cells,40138
mud_clip,timed_endpoints,43159
mud_clip,wire_length_um,259737
mud_clip_1250,bench_cycles,6651
mud_clip_1250,bench_cycles_per_subcarrier,24
mud_clip_1250,bench_full_load_end_ns,3457.2
mud_clip_1250,bench_full_load_start_ns,865.2
mud_clip_1250,bench_idle_end_ns,5309.6
mud_clip_1250,bench_idle_start_ns,3709.6
mud_clip_1250,cell_area_um2,8022.63
mud_clip_1250,core_area_um2,17257.1
mud_clip_1250,die_area_um2,19609.5
mud_clip_1250,excepted_endpoints,124
mud_clip_1250,exceptions,18
mud_clip_1250,hold_slack_ns,0.009467
mud_clip_1250,max_delays_ns,0.8
mud_clip_1250,period_ns,0.8
mud_clip_1250,power_mw,106.744
mud_clip_1250,setup_slack_ns,0.028673
mud_clip_1250,synth_cells,40138
mud_clip_1250,timed_endpoints,43159
mud_clip_1250,wire_length_um,259737
