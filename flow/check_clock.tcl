# Clock tree check

set_thread_count $::env(NUM_CORES)
read_db $::env(CHECK_DB)
source [file join [file dirname [info script]] clock_report.tcl]

# Load one corner alone
# With both corners in one session the late arrivals would mix the two libraries.
set corner $::env(CHECK_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
foreach {layer resistance capacitance} $::env(LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -layers $::env(SIGNAL_WIRE_RC_LAYERS)
set_wire_rc -clock -layers $::env(CLOCK_WIRE_RC_LAYERS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Insertion delay and skew over every core_clk sink
lassign [report_clock_sinks "clock $corner" core_clk] first last count
set failures 0
if {$last > $::env(CLOCK_INSERTION_MAX)} {
  puts [format "clock %s: FAIL insertion delay %.3f ns above %s ns" $corner $last $::env(CLOCK_INSERTION_MAX)]
  incr failures
}
if {$last - $first > $::env(CLOCK_SKEW_MAX)} {
  puts [format "clock %s: FAIL skew %.3f ns above %s ns" $corner [expr {$last - $first}] $::env(CLOCK_SKEW_MAX)]
  incr failures
}
if {$failures} {
  exit 1
}
puts [format "clock %s: pass, insertion delay at most %s ns and skew at most %s ns over %d sinks" $corner \
  $::env(CLOCK_INSERTION_MAX) $::env(CLOCK_SKEW_MAX) $count]
