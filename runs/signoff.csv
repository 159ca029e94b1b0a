name,figure,value
eis_lane,bench_demand_misses,5
eis_lane,bench_samples_per_kcycle,3581
eis_lane,bench_tiles_fetched,654
eis_lane,bench_window_end_ns,49460
eis_lane,bench_window_start_ns,25452
eis_lane,cell_area_um2,4645.1
eis_lane,core_area_um2,12830.9
eis_lane,die_area_um2,13080
eis_lane,excepted_endpoints,8
eis_lane,exceptions,3
eis_lane,hold_slack_ns,0.011595
eis_lane,period_ns,1
eis_lane,power_mw,35.4735
eis_lane,setup_slack_ns,0.076066
eis_lane,synth_cells,25849
eis_lane,timed_endpoints,29204
eis_lane,wire_length_um,212672
eis_lane_eco,bench_demand_misses,5
eis_lane_eco,bench_samples_per_kcycle,3581
eis_lane_eco,bench_tiles_fetched,654
eis_lane_eco,bench_window_end_ns,49460
eis_lane_eco,bench_window_start_ns,25452
eis_lane_eco,cell_area_um2,4645.1
eis_lane_eco,core_area_um2,12830.9
eis_lane_eco,die_area_um2,13080
eis_lane_eco,excepted_endpoints,8
eis_lane_eco,exceptions,3
eis_lane_eco,hold_slack_ns,0.0118
eis_lane_eco,period_ns,1
eis_lane_eco,power_mw,35.5424
eis_lane_eco,setup_slack_ns,0.070573
eis_lane_eco,synth_cells,25849
eis_lane_eco,timed_endpoints,29204
eis_lane_eco,wire_length_um,212672
grassquit_eis,bench_demand_misses,5
grassquit_eis,bench_samples_per_kcycle,3581
grassquit_eis,bench_tiles_fetched,654
grassquit_eis,bench_window_end_ns,49460
grassquit_eis,bench_window_start_ns,25452
grassquit_eis,cell_area_um2,8934.11
grassquit_eis,core_area_um2,90105.2
grassquit_eis,die_area_um2,90998.5
grassquit_eis,excepted_endpoints,1560
grassquit_eis,exceptions,12
grassquit_eis,hold_slack_ns,0.01245
grassquit_eis,max_delays_ns,11
grassquit_eis,period_ns,1
grassquit_eis,power_mw,186.846
grassquit_eis,setup_slack_ns,0.09298
grassquit_eis,synth_cells,53472
grassquit_eis,timed_endpoints,51445
grassquit_eis,wire_length_um,864471
grassquit_eis_eco,bench_demand_misses,5
grassquit_eis_eco,bench_samples_per_kcycle,3581
grassquit_eis_eco,bench_tiles_fetched,654
grassquit_eis_eco,bench_window_end_ns,49460
grassquit_eis_eco,bench_window_start_ns,25452
grassquit_eis_eco,cell_area_um2,8934.11
grassquit_eis_eco,core_area_um2,90105.2
grassquit_eis_eco,die_area_um2,90998.5
grassquit_eis_eco,excepted_endpoints,1560
grassquit_eis_eco,exceptions,12
grassquit_eis_eco,hold_slack_ns,0.012578
grassquit_eis_eco,max_delays_ns,11
grassquit_eis_eco,period_ns,1
grassquit_eis_eco,power_mw,187.447
grassquit_eis_eco,setup_slack_ns,0.088988
grassquit_eis_eco,synth_cells,53472
grassquit_eis_eco,timed_endpoints,51445
grassquit_eis_eco,wire_length_um,864471
