name,figure,value
dwu,bench_pass_kill_latency_clocks,6
dwu,bench_quads_per_kiloclock,1000
dwu,bench_round_trip_quads_per_kiloclock,1000
dwu,bench_split_quads_per_kiloclock,1000
dwu,bench_split_word_percent,13
dwu,bench_steady_end_ns,3783
dwu,bench_steady_start_ns,1736
dwu,cell_area_um2,5248.54
dwu,core_area_um2,15956.8
dwu,die_area_um2,17089.4
dwu,excepted_endpoints,760
dwu,exceptions,11
dwu,hold_slack_ns,0.006073
dwu,max_delays_ns,1
dwu,period_ns,1
dwu,power_mw,86.2558
dwu,setup_slack_ns,0.030875
dwu,synth_cells,28154
dwu,timed_endpoints,41869
dwu,wire_length_um,295188
