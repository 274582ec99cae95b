# Functional mode

set core_period 6.25
set sample_period 12.5

# Hold scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] fsync.tcl]
