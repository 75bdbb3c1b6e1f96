name,figure,value
dwu,bench_mixed_quads_per_kiloclock,990
dwu,bench_opaque_quads_per_kiloclock,1000
dwu,bench_pass_kill_latency_clocks,6
dwu,bench_quads_per_kiloclock,1000
dwu,bench_round_trip_quads_per_kiloclock,1000
dwu,bench_split_quads_per_kiloclock,1000
dwu,bench_split_word_percent,13
dwu,bench_steady_end_ns,3783
dwu,bench_steady_start_ns,1736
dwu,cell_area_um2,5892.35
dwu,core_area_um2,15956.8
dwu,die_area_um2,17089.4
dwu,excepted_endpoints,760
dwu,exceptions,11
dwu,hold_slack_ns,0.002454
dwu,max_delays_ns,1
dwu,period_ns,1
dwu,power_mw,88.3577
dwu,setup_slack_ns,0.017755
dwu,synth_cells,30791
dwu,timed_endpoints,46619
dwu,wire_length_um,348146
dwu_eco,bench_mixed_quads_per_kiloclock,990
dwu_eco,bench_opaque_quads_per_kiloclock,1000
dwu_eco,bench_pass_kill_latency_clocks,6
dwu_eco,bench_quads_per_kiloclock,1000
dwu_eco,bench_round_trip_quads_per_kiloclock,1000
dwu_eco,bench_split_quads_per_kiloclock,1000
dwu_eco,bench_split_word_percent,13
dwu_eco,bench_steady_end_ns,3783
dwu_eco,bench_steady_start_ns,1736
dwu_eco,cell_area_um2,7126.91
dwu_eco,core_area_um2,15956.8
dwu_eco,die_area_um2,17089.4
dwu_eco,excepted_endpoints,760
dwu_eco,exceptions,11
dwu_eco,hold_slack_ns,0.013053
dwu_eco,max_delays_ns,1
dwu_eco,period_ns,1
dwu_eco,power_mw,89.6693
dwu_eco,setup_slack_ns,0.014666
dwu_eco,synth_cells,30791
dwu_eco,timed_endpoints,46619
dwu_eco,wire_length_um,363431
dwu_q256,bench_mixed_quads_per_kiloclock,925
dwu_q256,bench_opaque_quads_per_kiloclock,1000
dwu_q256,bench_overdraw_above_bound_quads_per_kiloclock,994
dwu_q256,bench_overdraw_quads_per_kiloclock,1000
dwu_q256,bench_overdraw_round_trip_clocks,249
dwu_q256,bench_pass_kill_latency_clocks,6
dwu_q256,bench_quads_per_kiloclock,1000
dwu_q256,bench_round_trip_quads_per_kiloclock,1000
dwu_q256,bench_split_quads_per_kiloclock,1000
dwu_q256,bench_split_word_percent,13
dwu_q256,bench_steady_end_ns,3783
dwu_q256,bench_steady_start_ns,1736
dwu_q256,cell_area_um2,8221.78
dwu_q256,core_area_um2,21852.4
dwu_q256,die_area_um2,23174.6
dwu_q256,excepted_endpoints,760
dwu_q256,exceptions,11
dwu_q256,hold_slack_ns,0.00643
dwu_q256,max_delays_ns,1
dwu_q256,period_ns,1
dwu_q256,power_mw,125.538
dwu_q256,setup_slack_ns,0.030264
dwu_q256,synth_cells,44423
dwu_q256,timed_endpoints,56940
dwu_q256,wire_length_um,460612
dwu_q256_1g2,bench_mixed_quads_per_kiloclock,925
dwu_q256_1g2,bench_opaque_quads_per_kiloclock,1000
dwu_q256_1g2,bench_overdraw_above_bound_quads_per_kiloclock,994
dwu_q256_1g2,bench_overdraw_quads_per_kiloclock,1000
dwu_q256_1g2,bench_overdraw_round_trip_clocks,249
dwu_q256_1g2,bench_pass_kill_latency_clocks,6
dwu_q256_1g2,bench_quads_per_kiloclock,1000
dwu_q256_1g2,bench_round_trip_quads_per_kiloclock,1000
dwu_q256_1g2,bench_split_quads_per_kiloclock,1000
dwu_q256_1g2,bench_split_word_percent,13
dwu_q256_1g2,bench_steady_end_ns,3354
dwu_q256_1g2,bench_steady_start_ns,1649
dwu_q256_1g2,cell_area_um2,9188.13
dwu_q256_1g2,core_area_um2,21852.4
dwu_q256_1g2,die_area_um2,23174.6
dwu_q256_1g2,excepted_endpoints,760
dwu_q256_1g2,exceptions,11
dwu_q256_1g2,hold_slack_ns,0.00875
dwu_q256_1g2,max_delays_ns,0.833
dwu_q256_1g2,period_ns,0.833
dwu_q256_1g2,power_mw,153.169
dwu_q256_1g2,setup_slack_ns,0.0043
dwu_q256_1g2,synth_cells,48472
dwu_q256_1g2,timed_endpoints,63675
dwu_q256_1g2,wire_length_um,493522
dwu_q256_3buf,bench_light_tile_quads_per_kiloclock,985
dwu_q256_3buf,bench_mixed_quads_per_kiloclock,925
dwu_q256_3buf,bench_opaque_quads_per_kiloclock,1000
dwu_q256_3buf,bench_overdraw_above_bound_quads_per_kiloclock,994
dwu_q256_3buf,bench_overdraw_quads_per_kiloclock,1000
dwu_q256_3buf,bench_overdraw_round_trip_clocks,249
dwu_q256_3buf,bench_pass_kill_latency_clocks,6
dwu_q256_3buf,bench_quads_per_kiloclock,1000
dwu_q256_3buf,bench_round_trip_quads_per_kiloclock,1000
dwu_q256_3buf,bench_split_quads_per_kiloclock,1000
dwu_q256_3buf,bench_split_word_percent,13
dwu_q256_3buf,bench_steady_end_ns,3783
dwu_q256_3buf,bench_steady_start_ns,1736
dwu_q256_3buf,cell_area_um2,8792.32
dwu_q256_3buf,core_area_um2,25302.8
dwu_q256_3buf,die_area_um2,26724.2
dwu_q256_3buf,excepted_endpoints,760
dwu_q256_3buf,exceptions,11
dwu_q256_3buf,hold_slack_ns,0.009348
dwu_q256_3buf,max_delays_ns,1
dwu_q256_3buf,period_ns,1
dwu_q256_3buf,power_mw,91.7363
dwu_q256_3buf,setup_slack_ns,0.021701
dwu_q256_3buf,synth_cells,45710
dwu_q256_3buf,timed_endpoints,59089
dwu_q256_3buf,wire_length_um,602488
dwu_q256_compact,bench_mixed_quads_per_kiloclock,925
dwu_q256_compact,bench_opaque_quads_per_kiloclock,1000
dwu_q256_compact,bench_overdraw_above_bound_quads_per_kiloclock,994
dwu_q256_compact,bench_overdraw_quads_per_kiloclock,1000
dwu_q256_compact,bench_overdraw_round_trip_clocks,249
dwu_q256_compact,bench_pass_kill_latency_clocks,6
dwu_q256_compact,bench_quads_per_kiloclock,1000
dwu_q256_compact,bench_round_trip_quads_per_kiloclock,1000
dwu_q256_compact,bench_split_quads_per_kiloclock,1000
dwu_q256_compact,bench_split_word_percent,13
dwu_q256_compact,bench_steady_end_ns,3783
dwu_q256_compact,bench_steady_start_ns,1736
dwu_q256_compact,cell_area_um2,8351.28
dwu_q256_compact,core_area_um2,18202.8
dwu_q256_compact,die_area_um2,19411.2
dwu_q256_compact,excepted_endpoints,760
dwu_q256_compact,exceptions,11
dwu_q256_compact,hold_slack_ns,0.007104
dwu_q256_compact,max_delays_ns,1
dwu_q256_compact,period_ns,1
dwu_q256_compact,power_mw,82.4044
dwu_q256_compact,setup_slack_ns,0.025783
dwu_q256_compact,synth_cells,44312
dwu_q256_compact,timed_endpoints,56964
dwu_q256_compact,wire_length_um,439189
dwu_q256_eco,bench_mixed_quads_per_kiloclock,925
dwu_q256_eco,bench_opaque_quads_per_kiloclock,1000
dwu_q256_eco,bench_overdraw_above_bound_quads_per_kiloclock,994
dwu_q256_eco,bench_overdraw_quads_per_kiloclock,1000
dwu_q256_eco,bench_overdraw_round_trip_clocks,249
dwu_q256_eco,bench_pass_kill_latency_clocks,6
dwu_q256_eco,bench_quads_per_kiloclock,1000
dwu_q256_eco,bench_round_trip_quads_per_kiloclock,1000
dwu_q256_eco,bench_split_quads_per_kiloclock,1000
dwu_q256_eco,bench_split_word_percent,13
dwu_q256_eco,bench_steady_end_ns,3783
dwu_q256_eco,bench_steady_start_ns,1736
dwu_q256_eco,cell_area_um2,8268.65
dwu_q256_eco,core_area_um2,21852.4
dwu_q256_eco,die_area_um2,23174.6
dwu_q256_eco,excepted_endpoints,760
dwu_q256_eco,exceptions,11
dwu_q256_eco,hold_slack_ns,0.007684
dwu_q256_eco,max_delays_ns,1
dwu_q256_eco,period_ns,1
dwu_q256_eco,power_mw,125.54
dwu_q256_eco,setup_slack_ns,0.032003
dwu_q256_eco,synth_cells,42571
dwu_q256_eco,timed_endpoints,56940
dwu_q256_eco,wire_length_um,460901
dwu_q256_lp,bench_mixed_quads_per_kiloclock,925
dwu_q256_lp,bench_opaque_quads_per_kiloclock,1000
dwu_q256_lp,bench_overdraw_above_bound_quads_per_kiloclock,994
dwu_q256_lp,bench_overdraw_quads_per_kiloclock,1000
dwu_q256_lp,bench_overdraw_round_trip_clocks,249
dwu_q256_lp,bench_pass_kill_latency_clocks,6
dwu_q256_lp,bench_quads_per_kiloclock,1000
dwu_q256_lp,bench_round_trip_quads_per_kiloclock,1000
dwu_q256_lp,bench_split_quads_per_kiloclock,1000
dwu_q256_lp,bench_split_word_percent,13
dwu_q256_lp,bench_steady_end_ns,3783
dwu_q256_lp,bench_steady_start_ns,1736
dwu_q256_lp,cell_area_um2,8319.49
dwu_q256_lp,core_area_um2,21852.4
dwu_q256_lp,die_area_um2,23174.6
dwu_q256_lp,excepted_endpoints,760
dwu_q256_lp,exceptions,11
dwu_q256_lp,hold_slack_ns,0.00884
dwu_q256_lp,max_delays_ns,1
dwu_q256_lp,period_ns,1
dwu_q256_lp,power_mw,82.532
dwu_q256_lp,setup_slack_ns,0.027123
dwu_q256_lp,synth_cells,44312
dwu_q256_lp,timed_endpoints,56964
dwu_q256_lp,wire_length_um,448204
