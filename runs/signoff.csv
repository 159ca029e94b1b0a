name,figure,value
eis_lane,bench_demand_misses,5
eis_lane,bench_samples_per_kcycle,3581
eis_lane,bench_tiles_fetched,654
eis_lane,bench_window_end_ns,49460
eis_lane,bench_window_start_ns,25452
eis_lane,cell_area_um2,4637.64
eis_lane,core_area_um2,12830.9
eis_lane,die_area_um2,13080
eis_lane,excepted_endpoints,8
eis_lane,exceptions,3
eis_lane,hold_slack_ns,0.012666
eis_lane,period_ns,1
eis_lane,power_mw,35.1209
eis_lane,setup_slack_ns,0.091358
eis_lane,synth_cells,25765
eis_lane,timed_endpoints,29200
eis_lane,wire_length_um,203697
eis_lane_eco,bench_demand_misses,5
eis_lane_eco,bench_samples_per_kcycle,3581
eis_lane_eco,bench_tiles_fetched,654
eis_lane_eco,bench_window_end_ns,49460
eis_lane_eco,bench_window_start_ns,25452
eis_lane_eco,cell_area_um2,4637.64
eis_lane_eco,core_area_um2,12830.9
eis_lane_eco,die_area_um2,13080
eis_lane_eco,excepted_endpoints,8
eis_lane_eco,exceptions,3
eis_lane_eco,hold_slack_ns,0.012823
eis_lane_eco,period_ns,1
eis_lane_eco,power_mw,35.1841
eis_lane_eco,setup_slack_ns,0.08801
eis_lane_eco,synth_cells,25765
eis_lane_eco,timed_endpoints,29200
eis_lane_eco,wire_length_um,203697
grassquit_eis,bench_demand_misses,5
grassquit_eis,bench_samples_per_kcycle,3581
grassquit_eis,bench_tiles_fetched,654
grassquit_eis,bench_window_end_ns,49460
grassquit_eis,bench_window_start_ns,25452
grassquit_eis,cell_area_um2,8954.98
grassquit_eis,core_area_um2,90105.2
grassquit_eis,die_area_um2,90998.5
grassquit_eis,excepted_endpoints,1560
grassquit_eis,exceptions,12
grassquit_eis,hold_slack_ns,0.012476
grassquit_eis,max_delays_ns,11
grassquit_eis,period_ns,1
grassquit_eis,power_mw,185.814
grassquit_eis,setup_slack_ns,0.081368
grassquit_eis,synth_cells,52769
grassquit_eis,timed_endpoints,51445
grassquit_eis,wire_length_um,855752
grassquit_eis_eco,bench_demand_misses,5
grassquit_eis_eco,bench_samples_per_kcycle,3581
grassquit_eis_eco,bench_tiles_fetched,654
grassquit_eis_eco,bench_window_end_ns,49460
grassquit_eis_eco,bench_window_start_ns,25452
grassquit_eis_eco,cell_area_um2,8954.98
grassquit_eis_eco,core_area_um2,90105.2
grassquit_eis_eco,die_area_um2,90998.5
grassquit_eis_eco,excepted_endpoints,1560
grassquit_eis_eco,exceptions,12
grassquit_eis_eco,hold_slack_ns,0.012681
grassquit_eis_eco,max_delays_ns,11
grassquit_eis_eco,period_ns,1
grassquit_eis_eco,power_mw,186.395
grassquit_eis_eco,setup_slack_ns,0.080603
grassquit_eis_eco,synth_cells,52769
grassquit_eis_eco,timed_endpoints,51445
grassquit_eis_eco,wire_length_um,855752
