# Core clock insertion delay and skew

# Specification limits, ns
set insertion_limit 3.0
set skew_limit 0.6

set corner $::env(CLOCK_TREE_CORNER)
set report_dir $::env(CLOCK_TREE_REPORTS)
if {$corner eq "slow"} {
  set libraries $::env(SLOW_LIB_FILES)
} elseif {$corner eq "fast"} {
  set libraries $::env(FAST_LIB_FILES)
} else {
  puts "clock tree: FAIL, unknown corner '$corner'"
  exit 1
}

# Kit views of one corner
puts "clock tree: reading the $corner corner"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}

# Layout and constraints
if {![file exists $::env(CLOCK_TREE_DEF)]} {
  puts "clock tree: FAIL, no database $::env(CLOCK_TREE_DEF)"
  exit 1
}
puts "clock tree: reading $::env(CLOCK_TREE_DEF)"
read_def $::env(CLOCK_TREE_DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Insertion delay is judged without the on-chip variation derates of the constraints
unset_timing_derate

# Extracted parasitics where given, else estimates from placement
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
  puts "clock tree: parasitics from $::env(CLOCK_TREE_SPEF)"
} else {
  foreach {layer resistance capacitance} $::env(LAYER_RC) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layers $::env(SIGNAL_WIRE_RC_LAYERS)
  set_wire_rc -clock -layers $::env(CLOCK_WIRE_RC_LAYERS)
  estimate_parasitics -placement
  puts "clock tree: parasitics estimated from placement"
}

# Register clock pins and SRAM clock pins on core_clk
set sinks {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*"]
foreach macro $macros {
  set pin [get_pins -of_objects $macro -filter "name == A_CLK"]
  dict set sinks [get_full_name $pin] $pin
}
set sink_count [dict size $sinks]
puts "clock tree: $sink_count core_clk sinks, [llength $macros] of them SRAM clock pins"
if {$sink_count < 1000 || [llength $macros] != 10} {
  puts "clock tree: FAIL, too few sinks or not ten SRAMs"
  exit 1
}

# Late and early arrival of the rising edge at each sink
set source [sta::get_port_pin [get_ports core_clk]]
set origin [get_property $source arrival_max_rise]
set late {}
set early {}
set missing 0
dict for {name pin} $sinks {
  set late_arrival [get_property $pin arrival_max_rise]
  set early_arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $late_arrival] || ![string is double -strict $early_arrival]
      || abs($late_arrival) > 1e6 || abs($early_arrival) > 1e6} {
    incr missing
    continue
  }
  lappend late [list [expr {$late_arrival - $origin}] $name]
  lappend early [list [expr {$early_arrival - $origin}] $name]
}
if {$missing > 0} {
  puts "clock tree: FAIL, $missing sinks have no core_clk arrival"
  exit 1
}
set late [lsort -real -index 0 -decreasing $late]
set early [lsort -real -index 0 $early]
set latest [lindex $late 0]
set earliest [lindex $early 0]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]

# Report the extremes
file mkdir $report_dir
set report [open [file join $report_dir $corner.rpt] w]
puts $report "core_clk at the $corner corner, $sink_count sinks"
puts $report "insertion delay [format %.3f $insertion] ns, skew [format %.3f $skew] ns"
puts $report "\nlatest sinks, late arrival"
foreach entry [lrange $late 0 9] {
  puts $report [format "%8.3f  %s" {*}$entry]
}
puts $report "\nearliest sinks, early arrival"
foreach entry [lrange $early 0 9] {
  puts $report [format "%8.3f  %s" {*}$entry]
}
close $report

# Verdict
set verdict pass
if {$insertion > $insertion_limit || $skew > $skew_limit} {
  set verdict FAIL
}
puts [format "clock tree: %s corner %s, insertion delay %.3f ns (limit %.1f) at %s, skew %.3f ns (limit %.1f)" \
  $corner $verdict $insertion $insertion_limit [lindex $latest 1] $skew $skew_limit]
puts [format "clock tree: earliest sink %.3f ns at %s" {*}$earliest]
if {$verdict ne "pass"} {
  exit 1
}
