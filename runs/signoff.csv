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
