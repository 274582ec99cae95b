name,figure,value
fsync,bench_frame_cycles,23502
fsync,cell_area_um2,2.90936e+06
fsync,core_area_um2,5.22108e+06
fsync,die_area_um2,5.32067e+06
fsync,excepted_endpoints,2658
fsync,exceptions,13
fsync,hold_slack_ns,0.076093
fsync,max_delays_ns,6.666
fsync,period_ns,6.666
fsync,power_mw,143.938
fsync,setup_slack_ns,0.234013
fsync,synth_cells,172185
fsync,timed_endpoints,75880
fsync,wire_length_um,1.13725e+07
