name,figure,value
nyasa_aoc,bench_frame_cycles,3178
nyasa_aoc,bench_latency_cycles,114
nyasa_aoc,cell_area_um2,1.11938e+06
nyasa_aoc,core_area_um2,5.03339e+06
nyasa_aoc,die_area_um2,5.13758e+06
nyasa_aoc,excepted_endpoints,920
nyasa_aoc,exceptions,25
nyasa_aoc,hold_slack_ns,0.009937
nyasa_aoc,max_delays_ns,8.333
nyasa_aoc,period_ns,8.333
nyasa_aoc,power_mw,96.8209
nyasa_aoc,setup_slack_ns,0.03181
nyasa_aoc,synth_cells,47674
nyasa_aoc,timed_endpoints,104941
nyasa_aoc,wire_length_um,4.52519e+06
