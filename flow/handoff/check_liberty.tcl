# Timing model read-back check

set failed 0
set design $::env(DESIGN_NAME)
set corners {slow fast}
set library(slow) $::env(HANDOFF_SLOW_LIBRARY)
set library(fast) $::env(HANDOFF_FAST_LIBRARY)

# Read both models
define_corners {*}$corners
read_liberty -corner slow $::env(HANDOFF_SLOW_LIBERTY)
read_liberty -corner fast $::env(HANDOFF_FAST_LIBERTY)

# Collect the pin bits of each model
# The reader also lists each bus by its bare name, next to its bits.
foreach corner $corners {
  set names {}
  foreach pin [get_lib_pins $library($corner)/$design/*] {
    set name [get_name $pin]
    lappend names $name
    set direction($name) [get_property $pin direction]
  }
  set pins($corner) {}
  foreach name [lsort $names] {
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend pins($corner) $name
    }
  }
  puts "handoff: $library($corner) has [llength $pins($corner)] pins"
}

# Compare the pins with each other and with the abstract
if {$pins(slow) ne $pins(fast)} {
  puts "handoff: FAIL, the two models have different pins"
  set failed 1
}
set in [open $::env(HANDOFF_PIN_LIST)]
set lef_pins [lsort [split [string trim [read $in]] "\n"]]
close $in
if {$pins(slow) ne $lef_pins} {
  puts "handoff: FAIL, the models' pins differ from the abstract's [llength $lef_pins] signal pins"
  set failed 1
}

# Write a harness around the block
set buses {}
set scalars {}
foreach name $pins(slow) {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    if {![info exists msb($base)] || $bit > $msb($base)} {
      set msb($base) $bit
    }
    set direction($base) $direction($name)
    lappend buses $base
  } else {
    lappend scalars $name
  }
}
set ports [concat $scalars [lsort -unique $buses]]
set harness [file join $::env(HANDOFF_WORK) harness.v]
set out [open $harness w]
puts $out "module harness ([join $ports {, }]);"
foreach port $ports {
  set range [expr {[info exists msb($port)] ? "\[$msb($port):0\] " : ""}]
  puts $out "  $direction($port) $range$port;"
}
set connections {}
foreach port $ports {
  lappend connections ".$port\($port\)"
}
puts $out "  $design block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $harness
link_design harness

# Time every output from both clock pins
# One clock on both pins launches every output at time zero. Clock latency inside the block is
# part of the model, so the propagated arrival at an output is its clock-to-output delay.
create_clock -name launch -period 10.0 [get_ports {core_clk sample_clk}]
set_propagated_clock [all_clocks]
set_load $::env(HANDOFF_OUTPUT_LOAD) [all_outputs]
set_output_delay 0.0 -clock launch [all_outputs]

set outputs {}
foreach name $pins(slow) {
  if {$direction($name) eq "output"} {
    lappend outputs $name
  }
}
set ratio_max $::env(HANDOFF_FAST_RATIO_MAX)
set worst_ratio 0.0
set timed 0
foreach corner $corners {
  set late($corner) 0.0
  set early($corner) 1e9
}
foreach name $outputs {
  set port [get_ports $name]
  foreach corner $corners {
    foreach delay {max min} {
      set ends [find_timing_paths -to $port -path_delay $delay -corner $corner]
      if {[llength $ends] == 0} {
        set arrival($corner,$delay) ""
      } else {
        set arrival($corner,$delay) [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
      }
    }
  }
  if {$arrival(slow,max) eq "" && $arrival(fast,max) eq ""} {
    puts "handoff: $name has no clock arc"
    continue
  }
  if {$arrival(slow,max) eq "" || $arrival(fast,max) eq ""} {
    puts "handoff: FAIL, $name has a clock arc at one corner only"
    set failed 1
    continue
  }
  incr timed
  foreach corner $corners {
    set late($corner) [expr {max($late($corner), $arrival($corner,max))}]
    set early($corner) [expr {min($early($corner), $arrival($corner,min))}]
  }
  set ratio [expr {$arrival(fast,max) / $arrival(slow,max)}]
  set worst_ratio [expr {max($worst_ratio, $ratio)}]
  if {$ratio > $ratio_max} {
    puts [format "handoff: FAIL, %s clock-to-output fast %.3f ns against slow %.3f ns" \
      $name $arrival(fast,max) $arrival(slow,max)]
    set failed 1
  }
}

# Compare the minimum period
# A model written with both corners loaded was seen to keep the slow minimum period in the fast
# model, with every arc right.
foreach corner $corners {
  with_output_to_variable report "report_check_types -min_period -verbose -digits 3 -corner $corner"
  if {[regexp -line {^\s*-([0-9.]+)\s+min period$} $report -> period($corner)]} {
    puts [format "handoff: %s minimum period %.3f ns" $corner $period($corner)]
  } else {
    puts "handoff: FAIL, no minimum period reported at the $corner corner"
    set period($corner) ""
    set failed 1
  }
}
if {$period(slow) ne "" && $period(fast) ne "" && $period(fast) > $ratio_max * $period(slow)} {
  puts [format "handoff: FAIL, fast minimum period above %.2f of the slow one" $ratio_max]
  set failed 1
}

# Report the figures
puts "handoff: $timed of [llength $outputs] outputs timed from a clock pin"
foreach corner $corners {
  puts [format "handoff: %s clock-to-output %.3f to %.3f ns" $corner $early($corner) $late($corner)]
}
puts [format "handoff: largest fast to slow ratio %.3f, limit %.2f" $worst_ratio $ratio_max]
if {$timed == 0} {
  puts "handoff: FAIL, no output is timed"
  set failed 1
}

if {$failed} {
  puts "handoff: timing model check FAIL"
  exit 1
}
puts "handoff: timing model check pass"
