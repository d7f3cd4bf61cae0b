name,figure,value
esu,bench_edges_per_cycle,3.9983
esu,bench_unsplit_latency_cycles,19
esu,cell_area_um2,10449.2
esu,core_area_um2,171954
esu,die_area_um2,175777
esu,excepted_endpoints,419
esu,exceptions,17
esu,hold_slack_ns,0.008089
esu,max_delays_ns,16
esu,period_ns,1
esu,power_mw,226.115
esu,setup_slack_ns,0.002068
esu,synth_cells,45955
esu,timed_endpoints,49390
esu,wire_length_um,1.17386e+06
esu_lane,bench_edges_per_cycle,3.9983
esu_lane,bench_unsplit_latency_cycles,19
esu_lane,cell_area_um2,7736.44
esu_lane,core_area_um2,18261.6
esu_lane,die_area_um2,19473.5
esu_lane,excepted_endpoints,0
esu_lane,exceptions,2
esu_lane,hold_slack_ns,0.011304
esu_lane,period_ns,1
esu_lane,power_mw,42.0108
esu_lane,setup_slack_ns,0.035693
esu_lane,synth_cells,40707
esu_lane,timed_endpoints,35036
esu_lane,wire_length_um,366336
esu_late,bench_edges_per_cycle,3.9983
esu_late,bench_unsplit_latency_cycles,19
esu_late,cell_area_um2,10458.5
esu_late,core_area_um2,171954
esu_late,die_area_um2,175777
esu_late,eco_cells,86
esu_late,excepted_endpoints,424
esu_late,exceptions,17
esu_late,hold_slack_ns,0.008106
esu_late,max_delays_ns,16
esu_late,period_ns,1
esu_late,power_mw,226.13
esu_late,setup_slack_ns,0.002457
esu_late,synth_cells,46137
esu_late,timed_endpoints,49414
esu_late,wire_length_um,1.17719e+06
