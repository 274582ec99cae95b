# Scan shift mode

set core_period 50.0
set sample_period 50.0

# Shift through the chains with the clock gates open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold both resets released while the chains shift, as the test procedure does. Through the
# test_mode bypass a reset pin would otherwise reach in_ready and every register as data.
set_case_analysis 1 [get_ports {core_rst_n sample_rst_n}]

source [file join [file dirname [info script]] fsync.tcl]
