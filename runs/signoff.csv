name,figure,value
esu,bench_edges_per_cycle,3.9982
esu,bench_unsplit_latency_cycles,19
esu,cell_area_um2,9737.12
esu,core_area_um2,180029
esu,die_area_um2,183935
esu,excepted_endpoints,418
esu,exceptions,17
esu,hold_slack_ns,0.010563
esu,max_delays_ns,16.111
esu,period_ns,1.111
esu,power_mw,248.195
esu,setup_slack_ns,0.000489
esu,synth_cells,45410
esu,timed_endpoints,49358
esu,wire_length_um,1.17988e+06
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
