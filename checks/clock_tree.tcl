# Core clock insertion delay and skew

# Specification limits, ns
set insertion_limit 3.0
set skew_limit 0.6

# Tighter skew target on extracted wires, printed but not judged
set extracted_skew_target 0.50

set corner $::env(CLOCK_TREE_CORNER)
set stage $::env(CLOCK_TREE_STAGE)
set layout $::env(CLOCK_TREE_DB)
set parasitics [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : ""}]
set report_dir $::env(CLOCK_TREE_REPORTS)
if {$corner eq "slow"} {
  set libraries $::env(SLOW_LIB_FILES)
} elseif {$corner eq "fast"} {
  set libraries $::env(FAST_LIB_FILES)
} else {
  puts "clock tree: FAIL, unknown corner '$corner'"
  exit 1
}

# Stages on placement estimates, and stages that must have an extraction
if {$stage in {place cts}} {
  set extracted 0
  if {$parasitics ne ""} {
    puts "clock tree: FAIL, the $stage stage is not routed, so it has no extraction to read ($parasitics)"
    exit 1
  }
} elseif {$stage in {route eco eco_2 final}} {
  set extracted 1
  if {$parasitics eq ""} {
    puts "clock tree: FAIL, the $stage stage is routed and no extraction was given"
    exit 1
  }
  if {![file exists $parasitics]} {
    puts "clock tree: FAIL, no extraction $parasitics for the $stage stage"
    exit 1
  }
} else {
  puts "clock tree: FAIL, unknown stage '$stage' (place, cts, route, eco, eco_2 or final)"
  exit 1
}

# Liberty of one corner
puts "clock tree: reading the $corner corner"
foreach library $libraries {
  read_liberty $library
}

# Layout and constraints
if {![file exists $layout]} {
  puts "clock tree: FAIL, no database $layout"
  exit 1
}
puts "clock tree: reading the $stage stage, $layout"
read_db $layout
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Insertion delay is judged without the on-chip variation derates of the constraints
unset_timing_derate

# Read the extraction, or estimate the wires from placement
if {$extracted} {
  read_spef $parasitics
  set parasitics_note "extracted parasitics from $parasitics"
} else {
  foreach {layer resistance capacitance} $::env(LAYER_RC) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layers $::env(SIGNAL_WIRE_RC_LAYERS)
  set_wire_rc -clock -layers $::env(CLOCK_WIRE_RC_LAYERS)
  estimate_parasitics -placement
  set parasitics_note "parasitics estimated from placement"
}
puts "clock tree: $parasitics_note"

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

# Require parasitics on every clock net
# A net that the extraction does not match is timed without its wire and looks fast.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "clock tree: FAIL, the parasitic annotation report gives no driver counts"
  exit 1
}
set clock_drivers {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    puts "clock tree: FAIL, no pin or port $name, named in the parasitic annotation report"
    exit 1
  }
  if {[llength [get_property $driver clocks]] > 0} {
    lappend clock_drivers $name
  }
}
puts "clock tree: $unannotated drivers without parasitics and $partial with them in part,\
  [llength $clock_drivers] of them on a clock net"
if {[llength $clock_drivers] > 0} {
  puts "clock tree: FAIL, clock nets without parasitics, driven by [join [lrange $clock_drivers 0 4] {, }]"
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
puts $report "core_clk at the $corner corner, $stage stage, $sink_count sinks"
puts $report $parasitics_note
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
set wires [expr {$extracted ? "extracted" : "estimated"}]
puts [format "clock tree: %s corner %s, insertion delay %.3f ns (limit %.1f) at %s, skew %.3f ns (limit %.1f), %s wires" \
  $corner $verdict $insertion $insertion_limit [lindex $latest 1] $skew $skew_limit $wires]
puts [format "clock tree: earliest sink %.3f ns at %s" {*}$earliest]

# Compare with the tighter target
if {$extracted} {
  set skew_note [expr {$skew <= $extracted_skew_target ? "meets" : "misses"}]
  set insertion_note [expr {$insertion <= $insertion_limit ? "meets" : "misses"}]
  puts [format "clock tree: %s corner, for information, skew %.3f ns %s the %.2f ns target on extracted wires by %.3f ns, insertion delay %.3f ns %s %.1f ns" \
    $corner $skew $skew_note $extracted_skew_target [expr {abs($extracted_skew_target - $skew)}] \
    $insertion $insertion_note $insertion_limit]
}
if {$verdict ne "pass"} {
  exit 1
}
