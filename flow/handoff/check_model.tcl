# Timing model against the block at one corner

set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
set library $::env(HANDOFF_LIBRARY)
set failed 0

# Read the model into a harness
read_liberty $::env(HANDOFF_LIBERTY)
set names {}
foreach pin [get_lib_pins $library/$design/*] {
  set name [get_name $pin]
  lappend names $name
  set direction($name) [get_property $pin direction]
}
set ports {}
foreach name [lsort $names] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    if {![info exists msb($base)] || $bit > $msb($base)} {
      set msb($base) $bit
    }
    set direction($base) $direction($name)
  } elseif {[lsearch -glob $names "$name\\\[*"] < 0} {
    lappend ports $name
  }
}
set ports [concat $ports [lsort [array names msb]]]
set harness [file join $::env(HANDOFF_WORK) harness_$corner.v]
set out [open $harness w]
puts $out "module harness ([join $ports {, }]);"
foreach port $ports {
  set range [expr {[info exists msb($port)] ? "\[$msb($port):0\] " : ""}]
  puts $out "  $direction($port) $range$port;"
}
puts $out "  $design block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $harness
link_design harness

# Time the model as the block was timed
set ::probe_slew $::env(HANDOFF_PROBE_SLEW)
set ::probe_load $::env(HANDOFF_OUTPUT_LOAD)
source [file join [file dirname [info script]] port_probe.tcl]
set model [probe_ports]

# Read the block's figures
set in [open $::env(HANDOFF_PORTS)]
set block {}
foreach line [split [string trim [read $in]] "\n"] {
  if {[llength $line] != 3} {
    puts "handoff: FAIL, unread line in $::env(HANDOFF_PORTS): $line"
    set failed 1
    continue
  }
  dict set block [lindex $line 0] [lrange $line 1 2]
}
close $in

# Compare port by port
# A port that the model times and the block does not, or the reverse, is a fault of the model.
set tolerance $::env(HANDOFF_MODEL_TOLERANCE)
set table [open $::env(HANDOFF_COMPARISON) w]
puts $table "port setup_block setup_model hold_block hold_model"
set compared 0
set worst 0.0
foreach name [lsort -dictionary [dict keys $block]] {
  if {![dict exists $model $name]} {
    puts "handoff: FAIL, $name is not a pin of the model"
    set failed 1
    continue
  }
  set row [dict get $block $name]
  set model_row [dict get $model $name]
  puts $table "$name [lindex $row 0] [lindex $model_row 0] [lindex $row 1] [lindex $model_row 1]"
  foreach value $row model_value $model_row delay {setup hold} {
    if {$value eq "none" && $model_value eq "none"} {
      continue
    }
    if {$value eq "none" || $model_value eq "none"} {
      puts "handoff: FAIL, $name $delay is timed in only one of block ($value) and model ($model_value)"
      set failed 1
      continue
    }
    incr compared
    set difference [expr {abs($value - $model_value)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > $tolerance} {
      puts [format "handoff: FAIL, %s %s slack %.3f ns in the block, %.3f ns in the model" \
        $name $delay $value $model_value]
      set failed 1
    }
  }
}
close $table
foreach name [dict keys $model] {
  if {![dict exists $block $name]} {
    puts "handoff: FAIL, the model has a port $name that the block lacks"
    set failed 1
  }
}
puts [format "handoff: %s corner, %d port figures compared, largest difference %.3f ns, limit %.3f ns" \
  $corner $compared $worst $tolerance]
if {$compared == 0} {
  puts "handoff: FAIL, no port figure compared"
  set failed 1
}

if {$failed} {
  puts "handoff: $corner model check FAIL"
  exit 1
}
puts "handoff: $corner model check pass"
