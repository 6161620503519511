name,figure,value
tcpa_tile,bench_cycles,1009
tcpa_tile,bench_in_beats_per_cycle,1
tcpa_tile,bench_macs_per_cycle,12
tcpa_tile,bench_out_beats_per_cycle,1
tcpa_tile,bench_window_end_ns,16180.6
tcpa_tile,bench_window_start_ns,8706.9
tcpa_tile,cell_area_um2,347715
tcpa_tile,core_area_um2,522025
tcpa_tile,die_area_um2,534421
tcpa_tile,excepted_endpoints,0
tcpa_tile,exceptions,4
tcpa_tile,hold_slack_ns,0.029058
tcpa_tile,period_ns,7.407
tcpa_tile,power_mw,9.88715
tcpa_tile,setup_slack_ns,0.059026
tcpa_tile,synth_cells,17166
tcpa_tile,timed_endpoints,16532
tcpa_tile,wire_length_um,900790
tcpa_top,bench_cycles,1009
tcpa_top,bench_in_beats_per_cycle,1
tcpa_top,bench_macs_per_cycle,12
tcpa_top,bench_out_beats_per_cycle,1
tcpa_top,bench_window_end_ns,16180.6
tcpa_top,bench_window_start_ns,8706.9
tcpa_top,cell_area_um2,405437
tcpa_top,core_area_um2,5.68892e+06
tcpa_top,die_area_um2,5.77334e+06
tcpa_top,excepted_endpoints,4366
tcpa_top,exceptions,18
tcpa_top,hold_slack_ns,0.07078
tcpa_top,max_delays_ns,7
tcpa_top,multicycles,3
tcpa_top,period_ns,7.407
tcpa_top,power_mw,103.884
tcpa_top,setup_slack_ns,0.439575
tcpa_top,synth_cells,18299
tcpa_top,timed_endpoints,23038
tcpa_top,wire_length_um,1.94929e+06
tcpa_top_eco,bench_cycles,1009
tcpa_top_eco,bench_in_beats_per_cycle,1
tcpa_top_eco,bench_macs_per_cycle,12
tcpa_top_eco,bench_out_beats_per_cycle,1
tcpa_top_eco,bench_window_end_ns,16180.6
tcpa_top_eco,bench_window_start_ns,8706.9
tcpa_top_eco,cell_area_um2,415969
tcpa_top_eco,core_area_um2,5.68892e+06
tcpa_top_eco,die_area_um2,5.77334e+06
tcpa_top_eco,excepted_endpoints,4368
tcpa_top_eco,exceptions,18
tcpa_top_eco,hold_slack_ns,0.054098
tcpa_top_eco,max_delays_ns,7
tcpa_top_eco,multicycles,3
tcpa_top_eco,period_ns,7.407
tcpa_top_eco,power_mw,103.956
tcpa_top_eco,setup_slack_ns,0.395163
tcpa_top_eco,synth_cells,18323
tcpa_top_eco,timed_endpoints,22972
tcpa_top_eco,wire_length_um,2.13529e+06
