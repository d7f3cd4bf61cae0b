name,figure,value
esu,bench_edges_per_cycle,3.9982
esu,bench_unsplit_latency_cycles,19
esu,cell_area_um2,10120.5
esu,core_area_um2,180610
esu,die_area_um2,184528
esu,excepted_endpoints,426
esu,exceptions,17
esu,hold_slack_ns,0.00313
esu,max_delays_ns,16.111
esu,period_ns,1.111
esu,power_mw,249.508
esu,setup_slack_ns,0.000541
esu,synth_cells,46175
esu,timed_endpoints,49374
esu,wire_length_um,1.19434e+06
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
esu_late,bench_edges_per_cycle,3.9982
esu_late,bench_unsplit_latency_cycles,19
esu_late,cell_area_um2,10130.7
esu_late,core_area_um2,180610
esu_late,die_area_um2,184528
esu_late,eco_cells,114
esu_late,excepted_endpoints,431
esu_late,exceptions,17
esu_late,hold_slack_ns,0.002346
esu_late,max_delays_ns,16.111
esu_late,period_ns,1.111
esu_late,power_mw,249.524
esu_late,setup_slack_ns,0.002829
esu_late,synth_cells,45819
esu_late,timed_endpoints,49398
esu_late,wire_length_um,1.1978e+06
