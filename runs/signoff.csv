name,figure,value
tcpa_tile,bench_cycles,1009
tcpa_tile,bench_in_beats_per_cycle,1
tcpa_tile,bench_macs_per_cycle,12
tcpa_tile,bench_out_beats_per_cycle,1
tcpa_tile,bench_window_end_ns,16136.1
tcpa_tile,bench_window_start_ns,8662.5
tcpa_tile,cell_area_um2,347704
tcpa_tile,core_area_um2,522025
tcpa_tile,die_area_um2,534421
tcpa_tile,excepted_endpoints,0
tcpa_tile,exceptions,2
tcpa_tile,hold_slack_ns,0.029058
tcpa_tile,period_ns,7.407
tcpa_tile,power_mw,9.90372
tcpa_tile,setup_slack_ns,0.059251
tcpa_tile,synth_cells,17166
tcpa_tile,timed_endpoints,11222
tcpa_tile,wire_length_um,900760
