name,figure,value
tarifa_sm,bench_lanes,2
tarifa_sm,bench_map_cycles,2078
tarifa_sm,bench_score_cycles,4106
tarifa_sm,bench_virus_end_ns,132475
tarifa_sm,bench_virus_start_ns,104099
tarifa_sm,cell_area_um2,957301
tarifa_sm,core_area_um2,3.34187e+06
tarifa_sm,die_area_um2,3.44363e+06
tarifa_sm,excepted_endpoints,1324
tarifa_sm,exceptions,6
tarifa_sm,hold_slack_ns,0.032628
tarifa_sm,map_cycles_at_4_lanes,1039
tarifa_sm,max_delays_ns,7.14
tarifa_sm,period_ns,7.143
tarifa_sm,power_mw,116.776
tarifa_sm,setup_slack_ns,0.080358
tarifa_sm,synth_cells,33803
tarifa_sm,timed_endpoints,38812
tarifa_sm,wire_length_um,4.76988e+06
tarifa_sm_eco,bench_lanes,2
tarifa_sm_eco,bench_map_cycles,2078
tarifa_sm_eco,bench_score_cycles,4106
tarifa_sm_eco,bench_virus_end_ns,132475
tarifa_sm_eco,bench_virus_start_ns,104099
tarifa_sm_eco,cell_area_um2,957312
tarifa_sm_eco,core_area_um2,3.34187e+06
tarifa_sm_eco,die_area_um2,3.44363e+06
tarifa_sm_eco,excepted_endpoints,1324
tarifa_sm_eco,exceptions,6
tarifa_sm_eco,hold_slack_ns,0.032837
tarifa_sm_eco,map_cycles_at_4_lanes,1039
tarifa_sm_eco,max_delays_ns,7.14
tarifa_sm_eco,period_ns,7.143
tarifa_sm_eco,power_mw,116.823
tarifa_sm_eco,setup_slack_ns,0.081855
tarifa_sm_eco,synth_cells,33803
tarifa_sm_eco,timed_endpoints,38812
tarifa_sm_eco,wire_length_um,4.76992e+06
