name,figure,value
esu_lane,bench_edges_per_cycle,3.9982
esu_lane,cell_area_um2,7843.87
esu_lane,core_area_um2,19240
esu_lane,die_area_um2,20482.9
esu_lane,excepted_endpoints,0
esu_lane,exceptions,2
esu_lane,hold_slack_ns,0.006959
esu_lane,period_ns,1.111
esu_lane,power_mw,49.2226
esu_lane,setup_slack_ns,0.010552
esu_lane,synth_cells,43965
esu_lane,timed_endpoints,34892
esu_lane,wire_length_um,374925
