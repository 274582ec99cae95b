# Abstract read-back check

read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set failed 0

# Find the block
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $::env(DESIGN_NAME)]
  if {$found ne "NULL" && $found ne ""} {
    set master $found
  }
}
if {$master eq ""} {
  puts "handoff: FAIL, $::env(HANDOFF_LEF) holds no macro $::env(DESIGN_NAME)"
  exit 1
}
set dbu [[ord::get_db] getDbuPerMicron]
puts "handoff: macro [$master getName], class [$master getType],\
  [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um"
if {[$master getType] ne "BLOCK"} {
  puts "handoff: FAIL, class is not BLOCK"
  set failed 1
}

# Check pin layers and sides
# Each signal pin must lie on the edge that its pattern names, and the clock pin near the
# southwest corner.
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set sides $::env(HANDOFF_PIN_SIDES)
set signal_pins {}
set supply_pins {}
set table {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set layers {}
  set edges {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      set x1 [expr {[$box xMin] / double($dbu)}]
      set y1 [expr {[$box yMin] / double($dbu)}]
      set x2 [expr {[$box xMax] / double($dbu)}]
      set y2 [expr {[$box yMax] / double($dbu)}]
      if {$x1 <= 0.0} { lappend edges west }
      if {$x2 >= $width} { lappend edges east }
      if {$y1 <= 0.0} { lappend edges south }
      if {$y2 >= $height} { lappend edges north }
      set centre($name) [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
  }
  set layers [lsort -unique $layers]
  set edges [lsort -unique $edges]
  set type [$term getSigType]
  if {$type in {POWER GROUND}} {
    lappend supply_pins "$name $type"
    if {$layers ne "TopMetal1"} {
      puts "handoff: FAIL, supply pin $name on [join $layers {, }], not TopMetal1 alone"
      set failed 1
    }
    continue
  }
  lappend signal_pins $name
  if {[llength $layers] == 0} {
    puts "handoff: FAIL, signal pin $name has no shape"
    set failed 1
    continue
  }
  foreach layer $layers {
    if {$layer ni $signal_layers} {
      puts "handoff: FAIL, signal pin $name on $layer"
      set failed 1
    }
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    puts "handoff: FAIL, signal pin $name matches no side pattern"
    set failed 1
  } elseif {$edges ne $wanted} {
    puts "handoff: FAIL, signal pin $name lies on [expr {[llength $edges] ? [join $edges {, }] : {no edge}}], not $wanted"
    set failed 1
  }
  lappend table [list $name [join $edges ,] [join $layers ,] {*}$centre($name)]
}
puts "handoff: [llength $signal_pins] signal pins, supply pins: [join $supply_pins {, }]"
foreach net {VDD VSS} {
  if {[lsearch -glob $supply_pins "$net *"] < 0} {
    puts "handoff: FAIL, no supply pin $net"
    set failed 1
  }
}

# Check the clock entry
set clock $::env(HANDOFF_CORNER_CLOCK)
set reach $::env(HANDOFF_CORNER_REACH)
if {![info exists centre($clock)]} {
  puts "handoff: FAIL, no pin $clock"
  set failed 1
} else {
  lassign $centre($clock) x y
  puts [format "handoff: %s at (%.2f %.2f) um, %.2f um from the southwest corner" $clock $x $y [expr {hypot($x, $y)}]]
  if {hypot($x, $y) > $reach} {
    puts "handoff: FAIL, $clock is more than $reach um from the southwest corner"
    set failed 1
  }
}

# Check that nothing lies on TopMetal2
set top_shapes 0
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    incr top_shapes
  }
}
puts "handoff: $top_shapes shapes on TopMetal2"
if {$top_shapes} {
  puts "handoff: FAIL, the abstract uses TopMetal2, which is the chip's"
  set failed 1
}

# Check obstruction layers
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
puts "handoff: obstructions on [join $blocked {, }]"
if {$blocked ne [lsort $signal_layers]} {
  puts "handoff: FAIL, obstructions are not exactly on [join $signal_layers {, }]"
  set failed 1
}

# List the signal pins for the Liberty check and the pin table
set out [open $::env(HANDOFF_PIN_LIST) w]
puts $out [join [lsort $signal_pins] "\n"]
close $out
set out [open $::env(HANDOFF_PIN_TABLE) w]
puts $out "pin side layer x_um y_um"
foreach row [lsort -dictionary -index 0 $table] {
  puts $out [format "%s %s %s %.2f %.2f" {*}$row]
}
close $out

if {$failed} {
  puts "handoff: abstract check FAIL"
  exit 1
}
puts "handoff: abstract check pass"
