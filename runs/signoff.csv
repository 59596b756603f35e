name,figure,value
nyasa_aoc,bench_frame_cycles,3178
nyasa_aoc,bench_latency_cycles,114
nyasa_aoc,cell_area_um2,1.08701e+06
nyasa_aoc,core_area_um2,5.03339e+06
nyasa_aoc,die_area_um2,5.13758e+06
nyasa_aoc,excepted_endpoints,39040
nyasa_aoc,exceptions,28
nyasa_aoc,hold_slack_ns,0.048414
nyasa_aoc,max_delays_ns,20.333
nyasa_aoc,period_ns,8.333
nyasa_aoc,power_mw,89.4791
nyasa_aoc,setup_slack_ns,0.090338
nyasa_aoc,synth_cells,47376
nyasa_aoc,timed_endpoints,118593
nyasa_aoc,wire_length_um,4.59939e+06
nyasa_aoc_test_hold,bench_frame_cycles,3178
nyasa_aoc_test_hold,bench_latency_cycles,114
nyasa_aoc_test_hold,cell_area_um2,1.11968e+06
nyasa_aoc_test_hold,core_area_um2,5.03339e+06
nyasa_aoc_test_hold,die_area_um2,5.13758e+06
nyasa_aoc_test_hold,excepted_endpoints,38664
nyasa_aoc_test_hold,exceptions,28
nyasa_aoc_test_hold,hold_slack_ns,0.030036
nyasa_aoc_test_hold,max_delays_ns,20.333
nyasa_aoc_test_hold,period_ns,8.333
nyasa_aoc_test_hold,power_mw,115.815
nyasa_aoc_test_hold,setup_slack_ns,0.11419
nyasa_aoc_test_hold,synth_cells,47739
nyasa_aoc_test_hold,timed_endpoints,118223
nyasa_aoc_test_hold,wire_length_um,4.51906e+06
