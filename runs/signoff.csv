name,figure,value
quadrant,bench_events_per_cycle,2
quadrant,bench_window_end_ns,118488
quadrant,bench_window_start_ns,91768
quadrant,cell_area_um2,263886
quadrant,core_area_um2,738043
quadrant,die_area_um2,753430
quadrant,excepted_endpoints,0
quadrant,exceptions,2
quadrant,hold_slack_ns,0.088658
quadrant,period_ns,8.696
quadrant,power_mw,3.09521
quadrant,setup_slack_ns,0.73333
quadrant,synth_cells,7013
quadrant,timed_endpoints,13712
quadrant,wire_length_um,736302
spike_router,bench_events_per_cycle,2
spike_router,bench_window_end_ns,118488
spike_router,bench_window_start_ns,91768
spike_router,cell_area_um2,335450
spike_router,core_area_um2,4.42438e+06
spike_router,die_area_um2,4.46053e+06
spike_router,excepted_endpoints,2762
spike_router,exceptions,14
spike_router,hold_slack_ns,0.05895
spike_router,max_delays_ns,108.696
spike_router,period_ns,8.696
spike_router,power_mw,27.0587
spike_router,setup_slack_ns,0.724103
spike_router,synth_cells,7876
spike_router,timed_endpoints,17166
spike_router,wire_length_um,2.15084e+06
