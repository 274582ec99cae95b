name,figure,value
fsync,bench_frame_cycles,22134
fsync,cell_area_um2,2.68064e+06
fsync,core_area_um2,5.22108e+06
fsync,die_area_um2,5.32067e+06
fsync,excepted_endpoints,2658
fsync,exceptions,13
fsync,hold_slack_ns,0.047591
fsync,max_delays_ns,6.666
fsync,period_ns,6.666
fsync,power_mw,130.758
fsync,setup_slack_ns,0.102577
fsync,synth_cells,164805
fsync,timed_endpoints,69174
fsync,wire_length_um,1.13146e+07
