name,figure,value
esu,bench_edges_per_cycle,3.9982
esu,bench_unsplit_latency_cycles,19
esu,cell_area_um2,10248
esu,core_area_um2,180610
esu,die_area_um2,184528
esu,excepted_endpoints,1654
esu,exceptions,18
esu,hold_slack_ns,0.009302
esu,max_delays_ns,16.111
esu,period_ns,1.111
esu,power_mw,249.355
esu,setup_slack_ns,0.002296
esu,synth_cells,46175
esu,timed_endpoints,49374
esu,wire_length_um,1.18362e+06
esu_lane,bench_edges_per_cycle,3.9982
esu_lane,cell_area_um2,7760.03
esu_lane,core_area_um2,19349.8
esu_lane,die_area_um2,20596.7
esu_lane,excepted_endpoints,0
esu_lane,exceptions,2
esu_lane,hold_slack_ns,0.007882
esu_lane,period_ns,1.111
esu_lane,power_mw,49.2361
esu_lane,setup_slack_ns,0.00658
esu_lane,synth_cells,43965
esu_lane,timed_endpoints,34892
esu_lane,wire_length_um,372502
