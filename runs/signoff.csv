name,figure,value
quadrant,bench_events_per_cycle,2
quadrant,bench_window_end_ns,118488
quadrant,bench_window_start_ns,91768
quadrant,cell_area_um2,252857
quadrant,core_area_um2,738043
quadrant,die_area_um2,753430
quadrant,excepted_endpoints,0
quadrant,exceptions,2
quadrant,hold_slack_ns,0.110108
quadrant,period_ns,8.696
quadrant,power_mw,9.13044
quadrant,setup_slack_ns,1.47889
quadrant,synth_cells,7262
quadrant,timed_endpoints,13598
quadrant,wire_length_um,654131
quadrant_eco,bench_events_per_cycle,2
quadrant_eco,bench_window_end_ns,118488
quadrant_eco,bench_window_start_ns,91768
quadrant_eco,cell_area_um2,268983
quadrant_eco,core_area_um2,738043
quadrant_eco,die_area_um2,753430
quadrant_eco,excepted_endpoints,0
quadrant_eco,exceptions,2
quadrant_eco,hold_slack_ns,0.092629
quadrant_eco,period_ns,8.696
quadrant_eco,power_mw,9.37953
quadrant_eco,setup_slack_ns,1.32431
quadrant_eco,synth_cells,7262
quadrant_eco,timed_endpoints,13598
quadrant_eco,wire_length_um,708185
spike_router,bench_events_per_cycle,2
spike_router,bench_window_end_ns,118488
spike_router,bench_window_start_ns,91768
spike_router,cell_area_um2,324177
spike_router,core_area_um2,4.42438e+06
spike_router,die_area_um2,4.46053e+06
spike_router,excepted_endpoints,2634
spike_router,exceptions,14
spike_router,hold_slack_ns,0.10264
spike_router,max_delays_ns,108.696
spike_router,period_ns,8.696
spike_router,power_mw,61.8057
spike_router,setup_slack_ns,1.29663
spike_router,synth_cells,10045
spike_router,timed_endpoints,16943
spike_router,wire_length_um,2.12151e+06
spike_router_eco,bench_events_per_cycle,2
spike_router_eco,bench_window_end_ns,118488
spike_router_eco,bench_window_start_ns,91768
spike_router_eco,cell_area_um2,343221
spike_router_eco,core_area_um2,4.42438e+06
spike_router_eco,die_area_um2,4.46053e+06
spike_router_eco,excepted_endpoints,2634
spike_router_eco,exceptions,14
spike_router_eco,hold_slack_ns,0.079596
spike_router_eco,max_delays_ns,108.696
spike_router_eco,period_ns,8.696
spike_router_eco,power_mw,64.0363
spike_router_eco,setup_slack_ns,0.54096
spike_router_eco,synth_cells,10045
spike_router_eco,timed_endpoints,16943
spike_router_eco,wire_length_um,2.22506e+06
spike_router_fix,bench_events_per_cycle,2
spike_router_fix,bench_window_end_ns,118488
spike_router_fix,bench_window_start_ns,91768
spike_router_fix,cell_area_um2,343221
spike_router_fix,core_area_um2,4.42438e+06
spike_router_fix,die_area_um2,4.46053e+06
spike_router_fix,excepted_endpoints,2634
spike_router_fix,exceptions,14
spike_router_fix,hold_slack_ns,0.079595
spike_router_fix,max_delays_ns,108.696
spike_router_fix,period_ns,8.696
spike_router_fix,power_mw,64.0391
spike_router_fix,setup_slack_ns,0.540762
spike_router_fix,synth_cells,9996
spike_router_fix,timed_endpoints,16943
spike_router_fix,wire_length_um,2.22629e+06
