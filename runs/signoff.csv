name,figure,value
fsync,bench_frame_cycles,23502
fsync,cell_area_um2,2.77771e+06
fsync,core_area_um2,5.22108e+06
fsync,die_area_um2,5.32067e+06
fsync,excepted_endpoints,2426
fsync,exceptions,13
fsync,hold_slack_ns,0.110554
fsync,max_delays_ns,6.666
fsync,period_ns,6.666
fsync,power_mw,111.739
fsync,setup_slack_ns,0.258109
fsync,synth_cells,151549
fsync,timed_endpoints,76622
fsync,wire_length_um,1.11369e+07
