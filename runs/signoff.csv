name,figure,value
dwu,bench_mixed_quads_per_kiloclock,1000
dwu,bench_opaque_quads_per_kiloclock,1000
dwu,bench_pass_kill_latency_clocks,6
dwu,bench_quads_per_kiloclock,1000
dwu,bench_result_wait_clocks,0
dwu,bench_round_trip_quads_per_kiloclock,1000
dwu,bench_split_quads_per_kiloclock,1000
dwu,bench_split_word_percent,13
dwu,bench_steady_end_ns,3783
dwu,bench_steady_start_ns,1736
dwu,cell_area_um2,7097.51
dwu,core_area_um2,15956.8
dwu,die_area_um2,17089.4
dwu,excepted_endpoints,760
dwu,exceptions,11
dwu,hold_slack_ns,0.007595
dwu,max_delays_ns,1
dwu,period_ns,1
dwu,power_mw,89.2019
dwu,setup_slack_ns,0.027464
dwu,synth_cells,41278
dwu,timed_endpoints,50614
dwu,wire_length_um,423041
dwu_eco,bench_mixed_quads_per_kiloclock,1000
dwu_eco,bench_opaque_quads_per_kiloclock,1000
dwu_eco,bench_pass_kill_latency_clocks,6
dwu_eco,bench_quads_per_kiloclock,1000
dwu_eco,bench_result_wait_clocks,0
dwu_eco,bench_round_trip_quads_per_kiloclock,1000
dwu_eco,bench_split_quads_per_kiloclock,1000
dwu_eco,bench_split_word_percent,13
dwu_eco,bench_steady_end_ns,3783
dwu_eco,bench_steady_start_ns,1736
dwu_eco,cell_area_um2,9112.47
dwu_eco,core_area_um2,15956.8
dwu_eco,die_area_um2,17089.4
dwu_eco,excepted_endpoints,760
dwu_eco,exceptions,11
dwu_eco,hold_slack_ns,0.010671
dwu_eco,max_delays_ns,1
dwu_eco,period_ns,1
dwu_eco,power_mw,91.1111
dwu_eco,setup_slack_ns,0.022789
dwu_eco,synth_cells,41278
dwu_eco,timed_endpoints,50614
dwu_eco,wire_length_um,472987
dwu_q256,bench_mixed_quads_per_kiloclock,1000
dwu_q256,bench_opaque_quads_per_kiloclock,1000
dwu_q256,bench_overdraw_above_bound_quads_per_kiloclock,994
dwu_q256,bench_overdraw_quads_per_kiloclock,1000
dwu_q256,bench_overdraw_round_trip_clocks,249
dwu_q256,bench_pass_kill_latency_clocks,6
dwu_q256,bench_quads_per_kiloclock,1000
dwu_q256,bench_result_wait_clocks,0
dwu_q256,bench_round_trip_quads_per_kiloclock,1000
dwu_q256,bench_split_quads_per_kiloclock,1000
dwu_q256,bench_split_word_percent,13
dwu_q256,bench_steady_end_ns,3783
dwu_q256,bench_steady_start_ns,1736
dwu_q256,cell_area_um2,10945.8
dwu_q256,core_area_um2,21852.4
dwu_q256,die_area_um2,23174.6
dwu_q256,excepted_endpoints,760
dwu_q256,exceptions,11
dwu_q256,hold_slack_ns,0.009043
dwu_q256,max_delays_ns,1
dwu_q256,period_ns,1
dwu_q256,power_mw,126.911
dwu_q256,setup_slack_ns,0.015249
dwu_q256,synth_cells,67411
dwu_q256,timed_endpoints,62935
dwu_q256,wire_length_um,654342
dwu_q256_1g2,bench_mixed_quads_per_kiloclock,1000
dwu_q256_1g2,bench_opaque_quads_per_kiloclock,1000
dwu_q256_1g2,bench_overdraw_above_bound_quads_per_kiloclock,994
dwu_q256_1g2,bench_overdraw_quads_per_kiloclock,1000
dwu_q256_1g2,bench_overdraw_round_trip_clocks,249
dwu_q256_1g2,bench_pass_kill_latency_clocks,6
dwu_q256_1g2,bench_quads_per_kiloclock,1000
dwu_q256_1g2,bench_result_wait_clocks,0
dwu_q256_1g2,bench_round_trip_quads_per_kiloclock,1000
dwu_q256_1g2,bench_split_quads_per_kiloclock,1000
dwu_q256_1g2,bench_split_word_percent,13
dwu_q256_1g2,bench_steady_end_ns,3354
dwu_q256_1g2,bench_steady_start_ns,1649
dwu_q256_1g2,cell_area_um2,12193.1
dwu_q256_1g2,core_area_um2,21852.4
dwu_q256_1g2,die_area_um2,23174.6
dwu_q256_1g2,excepted_endpoints,760
dwu_q256_1g2,exceptions,11
dwu_q256_1g2,hold_slack_ns,0.008585
dwu_q256_1g2,max_delays_ns,0.833
dwu_q256_1g2,period_ns,0.833
dwu_q256_1g2,power_mw,155.099
dwu_q256_1g2,setup_slack_ns,0.002294
dwu_q256_1g2,synth_cells,75506
dwu_q256_1g2,timed_endpoints,70456
dwu_q256_1g2,wire_length_um,643110
dwu_q256_3buf,bench_light_tile_quads_per_kiloclock,985
dwu_q256_3buf,bench_mixed_quads_per_kiloclock,1000
dwu_q256_3buf,bench_opaque_quads_per_kiloclock,1000
dwu_q256_3buf,bench_overdraw_above_bound_quads_per_kiloclock,994
dwu_q256_3buf,bench_overdraw_quads_per_kiloclock,1000
dwu_q256_3buf,bench_overdraw_round_trip_clocks,249
dwu_q256_3buf,bench_pass_kill_latency_clocks,6
dwu_q256_3buf,bench_quads_per_kiloclock,1000
dwu_q256_3buf,bench_result_wait_clocks,0
dwu_q256_3buf,bench_round_trip_quads_per_kiloclock,1000
dwu_q256_3buf,bench_split_quads_per_kiloclock,1000
dwu_q256_3buf,bench_split_word_percent,13
dwu_q256_3buf,bench_steady_end_ns,3783
dwu_q256_3buf,bench_steady_start_ns,1736
dwu_q256_3buf,cell_area_um2,11542.3
dwu_q256_3buf,core_area_um2,25302.8
dwu_q256_3buf,die_area_um2,26724.2
dwu_q256_3buf,excepted_endpoints,760
dwu_q256_3buf,exceptions,11
dwu_q256_3buf,hold_slack_ns,0.008527
dwu_q256_3buf,max_delays_ns,1
dwu_q256_3buf,period_ns,1
dwu_q256_3buf,power_mw,93.2219
dwu_q256_3buf,setup_slack_ns,0.004453
dwu_q256_3buf,synth_cells,70561
dwu_q256_3buf,timed_endpoints,65099
dwu_q256_3buf,wire_length_um,792883
dwu_q256_compact,bench_mixed_quads_per_kiloclock,984
dwu_q256_compact,bench_opaque_quads_per_kiloclock,1000
dwu_q256_compact,bench_overdraw_above_bound_quads_per_kiloclock,994
dwu_q256_compact,bench_overdraw_quads_per_kiloclock,1000
dwu_q256_compact,bench_overdraw_round_trip_clocks,249
dwu_q256_compact,bench_pass_kill_latency_clocks,6
dwu_q256_compact,bench_quads_per_kiloclock,1000
dwu_q256_compact,bench_result_wait_clocks,0
dwu_q256_compact,bench_round_trip_quads_per_kiloclock,1000
dwu_q256_compact,bench_split_quads_per_kiloclock,1000
dwu_q256_compact,bench_split_word_percent,13
dwu_q256_compact,bench_steady_end_ns,3783
dwu_q256_compact,bench_steady_start_ns,1736
dwu_q256_compact,synth_cells,65650
dwu_q256_eco,bench_mixed_quads_per_kiloclock,1000
dwu_q256_eco,bench_opaque_quads_per_kiloclock,1000
dwu_q256_eco,bench_overdraw_above_bound_quads_per_kiloclock,994
dwu_q256_eco,bench_overdraw_quads_per_kiloclock,1000
dwu_q256_eco,bench_overdraw_round_trip_clocks,249
dwu_q256_eco,bench_pass_kill_latency_clocks,6
dwu_q256_eco,bench_quads_per_kiloclock,1000
dwu_q256_eco,bench_result_wait_clocks,0
dwu_q256_eco,bench_round_trip_quads_per_kiloclock,1000
dwu_q256_eco,bench_split_quads_per_kiloclock,1000
dwu_q256_eco,bench_split_word_percent,13
dwu_q256_eco,bench_steady_end_ns,3783
dwu_q256_eco,bench_steady_start_ns,1736
dwu_q256_eco,cell_area_um2,10992.3
dwu_q256_eco,core_area_um2,21852.4
dwu_q256_eco,die_area_um2,23174.6
dwu_q256_eco,excepted_endpoints,760
dwu_q256_eco,exceptions,11
dwu_q256_eco,hold_slack_ns,0.009043
dwu_q256_eco,max_delays_ns,1
dwu_q256_eco,period_ns,1
dwu_q256_eco,power_mw,126.914
dwu_q256_eco,setup_slack_ns,0.022418
dwu_q256_eco,synth_cells,67220
dwu_q256_eco,timed_endpoints,62935
dwu_q256_eco,wire_length_um,654902
dwu_q256_lp,bench_mixed_quads_per_kiloclock,1000
dwu_q256_lp,bench_opaque_quads_per_kiloclock,1000
dwu_q256_lp,bench_overdraw_above_bound_quads_per_kiloclock,994
dwu_q256_lp,bench_overdraw_quads_per_kiloclock,1000
dwu_q256_lp,bench_overdraw_round_trip_clocks,249
dwu_q256_lp,bench_pass_kill_latency_clocks,6
dwu_q256_lp,bench_quads_per_kiloclock,1000
dwu_q256_lp,bench_result_wait_clocks,0
dwu_q256_lp,bench_round_trip_quads_per_kiloclock,1000
dwu_q256_lp,bench_split_quads_per_kiloclock,1000
dwu_q256_lp,bench_split_word_percent,13
dwu_q256_lp,bench_steady_end_ns,3783
dwu_q256_lp,bench_steady_start_ns,1736
dwu_q256_lp,cell_area_um2,10926.4
dwu_q256_lp,core_area_um2,21852.4
dwu_q256_lp,die_area_um2,23174.6
dwu_q256_lp,excepted_endpoints,760
dwu_q256_lp,exceptions,11
dwu_q256_lp,hold_slack_ns,0.00905
dwu_q256_lp,max_delays_ns,1
dwu_q256_lp,period_ns,1
dwu_q256_lp,power_mw,83.5991
dwu_q256_lp,setup_slack_ns,0.014565
dwu_q256_lp,synth_cells,67536
dwu_q256_lp,timed_endpoints,62959
dwu_q256_lp,wire_length_um,671916
