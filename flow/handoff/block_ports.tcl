# Port timing of the routed block at one corner

set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_spef -corner $corner $::env(HANDOFF_SPEF)

# Time the ports without and with the sign-off derate
set ::probe_slew $::env(HANDOFF_PROBE_SLEW)
set ::probe_load $::env(HANDOFF_OUTPUT_LOAD)
source [file join [file dirname [info script]] port_probe.tcl]
set underated [probe_ports]
set ocv $::env(HANDOFF_OCV)
set_timing_derate -early [expr {1.0 - $ocv}] -cell_delay
set_timing_derate -late [expr {1.0 + $ocv}] -cell_delay
set_timing_derate -early [expr {1.0 - $ocv}] -net_delay
set_timing_derate -late [expr {1.0 + $ocv}] -net_delay
set derated [probe_ports]

# Write the figures the model should hold
# The model's setup and hold arcs at the inputs were seen to carry the derate of the session that
# wrote them, and its clock-to-output arcs not, so each side is compared with its own figure.
set figures {}
set out [open $::env(HANDOFF_PORTS) w]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  puts $out "$name [join [dict get $derated $name] { }]"
  dict set figures $name 1
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $out "$name [join [dict get $underated $name] { }]"
  dict set figures $name 1
}
close $out
puts "handoff: $corner corner, [dict size $figures] ports of the block timed, wrote $::env(HANDOFF_PORTS)"
