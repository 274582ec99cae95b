# Metal-only patch route

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# Read the routed layout from its DEF
# The session starts from the DEF, because reading the routed database failed in earlier trials.
read_def $::env(PATCH_BASE_DEF)
set block [ord::get_db_block]
set spare_prefix $::env(SPARE_PREFIX)
set scan_pins $::env(PATCH_SCAN_PINS)
puts "patch: read $::env(PATCH_BASE_DEF)"

# Pin and net classes
proc is_spare {inst} {
  return [string match "$::spare_prefix*" [$inst getName]]
}

proc is_clock_pin {iterm} {
  set lib_pin [get_lib_pins -quiet "*/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"]
  return [expr {$lib_pin ne "" && [get_property [lindex $lib_pin 0] is_clock]}]
}

proc is_tie_cell {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets on the scan enable tree, traced from its port through buffers and inverters
set scan_enable_nets [dict create]
set port [$block findBTerm $::env(SCAN_ENABLE)]
if {$port eq "NULL"} {
  error "patch: no port $::env(SCAN_ENABLE)"
}
set front [list [$port getNet]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    if {[dict exists $scan_enable_nets [$net getName]]} {
      continue
    }
    dict set scan_enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs 0
      set output NULL
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        } elseif {[$other isOutputSignal]} {
          set output $other
        }
      }
      if {$inputs == 1 && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
  }
  set front $next
}
puts "patch: [dict size $scan_enable_nets] nets on the $::env(SCAN_ENABLE) tree"

# Reason that a net may not be edited, or an empty string
proc net_refusal {net} {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return "supply net $name"
  }
  if {[$net getSigType] eq "CLOCK"} {
    return "clock net $name"
  }
  if {[dict exists $::scan_enable_nets $name]} {
    return "scan enable net $name"
  }
  set scan_loads 0
  set other_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[is_clock_pin $iterm]} {
      return "clock net $name, on [[$iterm getInst] getName] $pin"
    }
    if {$pin in $::scan_pins} {
      incr scan_loads
    } else {
      incr other_loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $::env(SCAN_OUT)} {
      incr scan_loads
    } else {
      incr other_loads
    }
  }
  set driver [net_driver $net]
  set spare_driver [expr {$driver ne "NULL" && [is_spare [$driver getInst]]}]
  if {$scan_loads > 0 && $other_loads == 0 && !$spare_driver} {
    return "scan chain net $name"
  }
  if {$driver ne "NULL" && !$spare_driver && [is_tie_cell [$driver getInst]]} {
    return "tie net $name of a cell that is not a spare"
  }
  return ""
}

# Read the edits
# A line is one of: net NAME, disconnect INST PIN, connect INST PIN NET, reroute NET. Names are
# written as in the DEF, and # starts a comment.
set arity {net 2 disconnect 3 connect 4 reroute 2}
set edits {}
set refusals {}
set source [open $::env(PATCH_EDITS)]
set number 0
while {[gets $source line] >= 0} {
  incr number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set verb [lindex $words 0]
  if {![dict exists $arity $verb]} {
    lappend refusals "line $number: '$verb' is no edit of wiring, and no cell may be added, removed, moved or resized"
  } elseif {[llength $words] != [dict get $arity $verb]} {
    lappend refusals "line $number: '$line' has [llength $words] words, not [dict get $arity $verb]"
  } else {
    lappend edits [list $number {*}$words]
  }
}
close $source
puts "patch: [llength $edits] edits in $::env(PATCH_EDITS)"

# Reason that a pin may not be edited, or an empty string
proc pin_refusal {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[$iterm getSigType] in {POWER GROUND}} {
    return "supply pin [$inst getName] $pin"
  }
  if {[is_clock_pin $iterm]} {
    return "clock pin [$inst getName] $pin"
  }
  if {$pin in $::scan_pins} {
    return "scan pin [$inst getName] $pin"
  }
  if {![is_spare $inst] && ![$iterm isInputSignal]} {
    return "[$inst getName] $pin is no input, and only inputs of cells that are not spares may move"
  }
  return ""
}

# Apply the edits in order, each checked against the wiring that the edits before it left
set instance_count [llength [$block getInsts]]
set changed [dict create]
set created [dict create]
set reroute_only [dict create]
set touched [dict create]
foreach edit $edits {
  set number [lindex $edit 0]
  set verb [lindex $edit 1]
  if {$verb eq "net"} {
    set name [lindex $edit 2]
    if {[$block findNet $name] ne "NULL"} {
      lappend refusals "line $number: net $name exists already"
      continue
    }
    set net [odb::dbNet_create $block $name]
    dict set created $name 1
    dict set changed $name $net
    continue
  }
  if {$verb eq "reroute"} {
    set name [lindex $edit 2]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend refusals "line $number: no net $name"
      continue
    }
    set reason [net_refusal $net]
    if {$reason ne ""} {
      lappend refusals "line $number: $reason"
      continue
    }
    if {![dict exists $changed $name]} {
      dict set reroute_only $name 1
    }
    dict set changed $name $net
    continue
  }
  lassign [lrange $edit 2 end] inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    lappend refusals "line $number: no instance $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend refusals "line $number: $inst_name has no pin $pin"
    continue
  }
  set reason [pin_refusal $iterm]
  if {$reason ne ""} {
    lappend refusals "line $number: $reason"
    continue
  }
  set old_net [$iterm getNet]
  if {$verb eq "disconnect"} {
    if {$old_net eq "NULL"} {
      lappend refusals "line $number: $inst_name $pin is not connected"
      continue
    }
    set reason [net_refusal $old_net]
    if {$reason eq "" && [$iterm isOutputSignal]} {
      foreach load [$old_net getITerms] {
        if {[[$load getMTerm] getName] in $scan_pins} {
          set reason "[$old_net getName] links a scan chain"
        }
      }
    }
    if {$reason ne ""} {
      lappend refusals "line $number: $reason"
      continue
    }
    dict set changed [$old_net getName] $old_net
    dict unset reroute_only [$old_net getName]
    $iterm disconnect
  } else {
    if {$old_net ne "NULL"} {
      lappend refusals "line $number: $inst_name $pin is on [$old_net getName]; disconnect it first"
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend refusals "line $number: no net $net_name"
      continue
    }
    if {![dict exists $created $net_name]} {
      set reason [net_refusal $net]
      if {$reason ne ""} {
        lappend refusals "line $number: $reason"
        continue
      }
    }
    dict set changed $net_name $net
    dict unset reroute_only $net_name
    $iterm connect $net
  }
  dict set touched $iterm $number
}

# Check the wiring that the edits leave
dict for {iterm number} $touched {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set pin "[$inst getName] [[$iterm getMTerm] getName]"
  if {$net eq "NULL"} {
    if {[$iterm isInputSignal]} {
      lappend refusals "line $number: input $pin is left open"
    }
    continue
  }
  if {![is_spare $inst]} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_spare [$driver getInst]]} {
      lappend refusals "line $number: $pin may move only to a net driven by a spare cell"
    }
  }
}
set unloaded {}
dict for {name net} $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    lappend refusals "net $name has $drivers drivers"
  } elseif {$loads > 0 && $drivers == 0} {
    lappend refusals "net $name has loads and no driver"
  } elseif {$loads == 0 && $drivers == 0} {
    lappend refusals "net $name connects nothing"
  } elseif {$loads == 0} {
    lappend unloaded $name
  }
}

# Route the tie nets of every module that the patch uses anew
# Held in place, a module's tie wires over its own cells shut a rewired pin off from the router.
set modules [dict create]
foreach iterm [dict keys $touched] {
  set inst [$iterm getInst]
  if {[is_spare $inst] && [regexp {^(.*)_[^_]+$} [$inst getName] -> module]} {
    dict set modules ${module}_ 1
  }
}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set inst [$driver getInst]
  if {[is_spare $inst] && [is_tie_cell $inst]} {
    foreach module [dict keys $modules] {
      if {[string first $module [$inst getName]] == 0} {
        dict set changed [$net getName] $net
        dict set reroute_only [$net getName] 1
      }
    }
  }
}

# Route the nets anew that cover a rewired pin
# A spare pin that the base left open may lie under another net's Metal1 or Metal2, which then
# shuts it off from the router. Such a net is routed anew when it may be edited and stays within
# the patch's layers; otherwise it is named, and the router reports the pin.
set pin_boxes {}
foreach iterm [dict keys $touched] {
  if {[$iterm getNet] ne "NULL"} {
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign [split $::env(PATCH_ROUTING_LAYERS) -] bottom_layer top_layer
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set covers 0
  set level 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set low [[$via getBottomLayer] getRoutingLevel]
      set level [expr {max($level, [[$via getTopLayer] getRoutingLevel])}]
    } else {
      set low [[$shape getTechLayer] getRoutingLevel]
      set level [expr {max($level, $low)}]
    }
    if {$low > 2 || $covers} {
      continue
    }
    set box [$shape getBox]
    foreach pin_box $pin_boxes {
      lassign $pin_box x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set covers 1
      }
    }
  }
  if {!$covers} {
    continue
  }
  set reason [net_refusal $net]
  if {$reason eq "" && $level > $top_level} {
    set reason "[$net getName] has wire above $top_layer"
  }
  if {$reason ne ""} {
    puts "patch: warning, a rewired pin lies under $reason, which stays as it is"
    continue
  }
  dict set changed [$net getName] $net
  dict set reroute_only [$net getName] 1
}

# Stop on any refused edit
if {[llength $refusals] > 0} {
  set report [open $stage_dir/refused.txt w]
  foreach refusal $refusals {
    puts "patch: refused, $refusal"
    puts $report $refusal
  }
  close $report
  error "patch: [llength $refusals] faults in the edits, nothing routed"
}
puts "patch: edits applied, [dict size $changed] nets changed, [dict size $created] of them new"

# Layers that the patch may not touch
proc top_layer_of {wire} {
  set top ""
  set level 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $level} {
      set level [$layer getRoutingLevel]
      set top [$layer getName]
    }
  }
  return [list $level $top]
}

# Take the wires off the changed nets
# A changed net is routed anew as a whole. Where its old wire reached above the patch's top layer,
# that layer's mask changes too, so the net is named here.
set list_file [open $stage_dir/changed_nets.txt w]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lassign [top_layer_of $wire] level top
    if {$level > $top_level} {
      puts "patch: warning, $name had wire on $top, whose mask the patch changes"
    }
    odb::dbWire_destroy $wire
  }
  set kind changed
  if {[dict exists $created $name]} {
    set kind new
  } elseif {$name in $unloaded} {
    set kind unloaded
  } elseif {[dict exists $reroute_only $name]} {
    set kind rerouted
  }
  puts $list_file "$kind $name"
  puts "patch: $kind net $name, [llength [$net getITerms]] pins"
}
close $list_file
foreach name $unloaded {
  puts "patch: $name drives nothing now; its wire is removed and its driver stays in place"
}

# Hold every other net as special wiring
# The router loads ordinary wires as movable, so every net that the patch does not change is made
# special, with each shape of its wire copied exactly into a special wire of its own.
proc held_digest {net} {
  set digest 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set digest [expr {($digest * 31 + [$box xMin] + 3 * [$box yMin] + 7 * [$box xMax] + 11 * [$box yMax]) % 2147483647}]
    }
  }
  return $digest
}

set held {}
set held_shapes 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net [held_digest $net]
}
puts "patch: [expr {[llength $held] / 2}] nets held as special wiring, $held_shapes shapes"

# Route the changed nets
# The changed nets are dont_touch, so that the router cures no antenna on them with a new cell;
# the antenna check below judges them instead.
dict for {name net} $changed {
  $net setDoNotTouch 1
}
set_routing_layers -signal $::env(PATCH_ROUTING_LAYERS)
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $stage_dir/drc.rpt -verbose 1
if {[llength [$block getInsts]] != $instance_count} {
  error "patch: the router changed the cell count from $instance_count to [llength [$block getInsts]]"
}

# Check the patch nets
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
set report [open $stage_dir/drc_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antennas 0
dict for {name net} $changed {
  incr antennas [check_antennas -net $name]
}
set unrouted 0
dict for {name net} $changed {
  if {$name ni $unloaded && [$net getWire] eq "NULL"} {
    puts "patch: $name has no wire"
    incr unrouted
  }
}
puts "patch: $violations routing violations, $antennas antenna violations on the changed nets, $unrouted changed nets without wire"

# Check that the held wiring stayed in place
set moved 0
foreach {net digest} $held {
  if {[held_digest $net] != $digest} {
    puts "patch: held wiring of [$net getName] moved"
    incr moved
  }
}
if {$moved > 0} {
  error "patch: the router moved the wiring of $moved held nets"
}
puts "patch: held wiring of [expr {[llength $held] / 2}] nets unchanged by the router"

# Write the routed patch
# The held nets go back to ordinary nets without wire first, because their patches of odd width
# cannot be written as special wires. Only the changed nets are taken from this DEF.
foreach {net digest} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $stage_dir/routed.def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$::env(DESIGN_NAME).v
if {$violations > 0 || $antennas > 0 || $unrouted > 0} {
  error "patch: the routed patch has faults"
}
puts "patch: done"
