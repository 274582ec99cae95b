name,figure,value
fsync,bench_frame_cycles,23502
fsync,cell_area_um2,2.87469e+06
fsync,core_area_um2,5.22108e+06
fsync,die_area_um2,5.32067e+06
fsync,excepted_endpoints,2658
fsync,exceptions,13
fsync,hold_slack_ns,0.075857
fsync,max_delays_ns,6.666
fsync,period_ns,6.666
fsync,power_mw,141.734
fsync,setup_slack_ns,0.024312
fsync,synth_cells,172185
fsync,timed_endpoints,75880
fsync,wire_length_um,1.18982e+07
