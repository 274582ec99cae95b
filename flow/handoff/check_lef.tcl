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

# Check pin layers
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_pins {}
set supply_pins {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  set type [$term getSigType]
  if {$type in {POWER GROUND}} {
    lappend supply_pins "$name $type"
    if {$layers ne "TopMetal1"} {
      puts "handoff: FAIL, supply pin $name on [join $layers {, }], not TopMetal1 alone"
      set failed 1
    }
  } else {
    lappend signal_pins $name
    if {[llength $layers] == 0} {
      puts "handoff: FAIL, signal pin $name has no shape"
      set failed 1
    }
    foreach layer $layers {
      if {$layer ni $signal_layers} {
        puts "handoff: FAIL, signal pin $name on $layer"
        set failed 1
      }
    }
  }
}
puts "handoff: [llength $signal_pins] signal pins, supply pins: [join $supply_pins {, }]"
foreach net {VDD VSS} {
  if {[lsearch -glob $supply_pins "$net *"] < 0} {
    puts "handoff: FAIL, no supply pin $net"
    set failed 1
  }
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

# List the signal pins for the Liberty check
set out [open $::env(HANDOFF_PIN_LIST) w]
puts $out [join [lsort $signal_pins] "\n"]
close $out

if {$failed} {
  puts "handoff: abstract check FAIL"
  exit 1
}
puts "handoff: abstract check pass"
