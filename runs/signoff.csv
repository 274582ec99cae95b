name,figure,value
fsync,bench_frame_cycles,23511
fsync,cell_area_um2,2.89195e+06
fsync,core_area_um2,5.47621e+06
fsync,die_area_um2,5.57819e+06
fsync,excepted_endpoints,2478
fsync,exceptions,13
fsync,hold_slack_ns,0.074166
fsync,max_delays_ns,6.25
fsync,period_ns,6.25
fsync,power_mw,119.92
fsync,setup_slack_ns,0.25425
fsync,synth_cells,156798
fsync,timed_endpoints,82754
fsync,wire_length_um,1.15396e+07
fsync_eco,bench_frame_cycles,23502
fsync_eco,cell_area_um2,2.77867e+06
fsync_eco,core_area_um2,5.22108e+06
fsync_eco,die_area_um2,5.32067e+06
fsync_eco,excepted_endpoints,2426
fsync_eco,exceptions,13
fsync_eco,hold_slack_ns,0.110661
fsync_eco,max_delays_ns,6.666
fsync_eco,period_ns,6.666
fsync_eco,power_change_pct,0.0152321
fsync_eco,power_mw,111.756
fsync_eco,setup_slack_ns,0.202137
fsync_eco,synth_cells,151418
fsync_eco,timed_endpoints,76626
fsync_eco,wire_length_um,1.11455e+07
