# Scan shift mode

set core_period 50.0
set sample_period 50.0

# Shift through the chains with the clock gates open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] fsync.tcl]
