name,figure,value
quadrant,bench_events_per_cycle,2
quadrant,bench_window_end_ns,118368
quadrant,bench_window_start_ns,91648
quadrant,cell_area_um2,243930
quadrant,core_area_um2,738043
quadrant,die_area_um2,753430
quadrant,excepted_endpoints,0
quadrant,exceptions,2
quadrant,hold_slack_ns,0.054453
quadrant,period_ns,8.696
quadrant,power_mw,8.41752
quadrant,setup_slack_ns,1.45948
quadrant,synth_cells,7262
quadrant,timed_endpoints,13530
quadrant,wire_length_um,638193
quadrant_eco,bench_events_per_cycle,2
quadrant_eco,bench_window_end_ns,118368
quadrant_eco,bench_window_start_ns,91648
quadrant_eco,cell_area_um2,262152
quadrant_eco,core_area_um2,738043
quadrant_eco,die_area_um2,753430
quadrant_eco,excepted_endpoints,0
quadrant_eco,exceptions,2
quadrant_eco,hold_slack_ns,0.053993
quadrant_eco,period_ns,8.696
quadrant_eco,power_mw,8.66006
quadrant_eco,setup_slack_ns,1.34687
quadrant_eco,synth_cells,7262
quadrant_eco,timed_endpoints,13530
quadrant_eco,wire_length_um,666491
spike_router,bench_events_per_cycle,2
spike_router,bench_window_end_ns,118368
spike_router,bench_window_start_ns,91648
spike_router,cell_area_um2,312645
spike_router,core_area_um2,4.42438e+06
spike_router,die_area_um2,4.46053e+06
spike_router,excepted_endpoints,2630
spike_router,exceptions,14
spike_router,hold_slack_ns,0.057762
spike_router,max_delays_ns,108.696
spike_router,period_ns,8.696
spike_router,power_mw,58.619
spike_router,setup_slack_ns,1.26596
spike_router,synth_cells,10045
spike_router,timed_endpoints,16853
spike_router,wire_length_um,2.07336e+06
spike_router_eco,bench_events_per_cycle,2
spike_router_eco,bench_window_end_ns,118368
spike_router_eco,bench_window_start_ns,91648
spike_router_eco,cell_area_um2,336985
spike_router_eco,core_area_um2,4.42438e+06
spike_router_eco,die_area_um2,4.46053e+06
spike_router_eco,excepted_endpoints,2630
spike_router_eco,exceptions,14
spike_router_eco,hold_slack_ns,0.025572
spike_router_eco,max_delays_ns,108.696
spike_router_eco,period_ns,8.696
spike_router_eco,power_mw,60.4896
spike_router_eco,setup_slack_ns,0.880492
spike_router_eco,synth_cells,10045
spike_router_eco,timed_endpoints,16853
spike_router_eco,wire_length_um,2.12366e+06
