name,figure,value
eis_lane,bench_demand_misses,5
eis_lane,bench_samples_per_kcycle,3598
eis_lane,bench_tiles_fetched,654
eis_lane,bench_window_end_ns,49349
eis_lane,bench_window_start_ns,25447
eis_lane,cell_area_um2,4855.66
eis_lane,core_area_um2,12830.9
eis_lane,die_area_um2,13080
eis_lane,excepted_endpoints,8
eis_lane,exceptions,3
eis_lane,hold_slack_ns,0.012103
eis_lane,period_ns,1
eis_lane,power_mw,45.6619
eis_lane,setup_slack_ns,0.044733
eis_lane,synth_cells,25740
eis_lane,timed_endpoints,29184
eis_lane,wire_length_um,257574
