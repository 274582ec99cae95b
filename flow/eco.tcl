# Engineering change stage

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics as the sign-off reads them
# The kit's extraction rules hold one nominal model, and the sign-off takes its capacitance times
# 1.12 for late paths and 0.88 for early ones. Weak gates on long nets lost up to 0.45 ns to that,
# so the change is timed on the extraction scaled the same way, the slow corner late and the fast
# corner early.
set route_dir [file dirname $::env(INPUT_DB)]
read_scaled_spef $route_dir/$::env(DESIGN_NAME).spef $stage_dir
puts "eco: parasitics from the route stage's extraction, scaled as the sign-off reads them"
report_corners "eco: before"
set repair_needed 1
if {[info exists ::env(ECO_LAST_ROUND)] && $::env(ECO_LAST_ROUND) eq "1"} {
  lassign [corner_slack max slow] setup_before
  lassign [corner_slack min fast] hold_before
  if {$setup_before >= 0 && $hold_before >= 0} {
    set repair_needed 0
    puts "eco: the earlier round met setup and hold, so this round repairs nothing"
  }
}
report_check_types -max_slew -max_capacitance -violators

# Cells before the edits
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set touched_nets [dict create]
global_route -start_incremental

# Routed wire length of a net in um
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double($::dbu)}]
}

# Output pin of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Constant that a net carries from a tie cell through buffers and inverters, or nothing
proc tie_value {net} {
  set inverted 0
  while {true} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tiehi"} {
      return [expr {1 ^ $inverted}]
    }
    if {$master eq "sg13g2_tielo"} {
      return [expr {0 ^ $inverted}]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# Tie each load of a long constant net on its own
# Repair leaves nets that carry a constant alone, but sign-off still holds them to the slew limit,
# and a buffered tie net routed round a Gram row breaks it. Each load gets a tie cell beside it,
# and the buffers left without a load are removed. The spare modules' tie nets stay as they are.
set long_constants {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [wire_length $net] < $::env(ECO_LONG_WIRE)} {
    continue
  }
  if {[string match "$::env(SPARE_PREFIX)*" [$net getName]]} {
    continue
  }
  set value [tie_value $net]
  if {$value ne ""} {
    lappend long_constants [list $net $value]
  }
}
set tie_count 0
set removed_count 0
foreach entry $long_constants {
  lassign $entry net value
  set tie_master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set tie_pin [expr {$value ? "L_HI" : "L_LO"}]
  puts [format "eco: constant %d on %s, %.0f um of wire" $value [$net getName] [wire_length $net]]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set tie [odb::dbInst_create $block $tie_master eco_tie_$tie_count]
    lassign [[$load getInst] getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block eco_tie_net_$tie_count]
    $load disconnect
    $load connect $tie_net
    [$tie findITerm $tie_pin] connect $tie_net
    incr tie_count
  }

  # Remove the buffers that drive nothing now
  while {[llength [$net getITerms]] == 1} {
    set inst [[net_driver $net] getInst]
    set input [$inst findITerm A]
    odb::dbNet_destroy $net
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      odb::dbInst_destroy $inst
      incr removed_count
      break
    }
    set net [$input getNet]
    odb::dbInst_destroy $inst
    incr removed_count
    dict set touched_nets [$net getName] 1
  }
}
puts "eco: $tie_count tie cells added, $removed_count buffers removed"

# Buffer long nets that the timing holds constant
# A tie cell fixes some of the register file's read selects, so the timing propagates a constant
# through part of its read multiplexers and gives their nets no slew, and no repair sees them. The
# sign-off times their slew all the same, and read 2.71 ns against 2.507 ns on 590 um driven by a
# sg13g2_nand4_1. A logic gate on such a net longer than ECO_CONSTANT_WIRE gets a buffer beside it.
set constant_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [wire_length $net] < $::env(ECO_CONSTANT_WIRE)} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]
      || [string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
    continue
  }
  if {[get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] slew_max] > 0} {
    continue
  }
  lassign [$inst getLocation] x y
  puts [format "eco: %s drives %.0f um of a net that the timing holds constant" [$inst getName] [wire_length $net]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(ECO_CONSTANT_BUFFER) \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_constant_$constant_count -net_name eco_constant_net_$constant_count
  incr constant_count
}
puts "eco: $constant_count long constant nets buffered at their driver"
report_corners "eco: after the tie cells"

# Split the clock nets with slow register clock pins
# Such a leaf net has its registers on both sides of a Gram row, and its buffer usually stands in
# the row's gap, where the router can find no way out and takes the net round the row's end. The
# registers are split at the widest gap in height. The leaf buffer moves to the centre of the
# larger group, and the smaller group gets a new buffer at its centre, driven from the leaf
# buffer's own input net, so it sits at the same depth of the tree. Neither leaf net then crosses
# the row, and the crossing stays on the net above, which already reaches both sides. Where the
# registers form one group, the leaf buffer is made stronger instead.
set slow_clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    set net_name [get_full_name [get_nets -of_objects $pin]]
    dict lappend slow_clock_nets $net_name [get_full_name $pin]
  }
}
set split_count 0
set resized_clock_count 0
set repeater_count 0
set buffer_master [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
foreach net_name [dict keys $slow_clock_nets] {
  set net [$block findNet $net_name]
  set driver_inst [[net_driver $net] getInst]
  puts "eco: clock net $net_name, [llength [dict get $slow_clock_nets $net_name]] register clock pins over\
    $::env(ECO_CLOCK_SLEW) ns, [format %.0f [wire_length $net]] um of wire"

  # Loads by height, split at the widest gap
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $y $x $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]

  # A lone load gets a repeater beside it
  # An SRAM's clock buffer stands at its branch of the tree, which can lie on the far side of a
  # Gram row from the SRAM, and then its net goes round the row. A stronger buffer left such a pin
  # over ECO_CLOCK_SLEW.
  if {[llength $loads] == 1} {
    set iterm [lindex $loads 0 2]
    set pin_box [$iterm getBBox]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    set repeater [insert_buffer -net [get_nets $net_name] -load_pins [get_pins $pin_name] \
      -buffer_cell $::env(ECO_CLOCK_REPEATER) -location $location \
      -buffer_name eco_clock_repeater_$repeater_count -net_name eco_clock_repeater_net_$repeater_count]
    foreach new_net [$block getNets] {
      if {[string match eco_clock_repeater_net_$repeater_count* [$new_net getName]]} {
        $new_net setSigType CLOCK
        dict set touched_nets [$new_net getName] 1
      }
    }
    puts [format "eco: %s beside %s at (%.1f, %.1f)" [get_full_name $repeater] $pin_name {*}$location]
    dict set touched_nets $net_name 1
    incr repeater_count
    continue
  }

  set widest 0
  set split 0
  for {set index 1} {$index < [llength $loads]} {incr index} {
    set gap [expr {[lindex $loads $index 0] - [lindex $loads [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set split $index
    }
  }
  set input_net [[$driver_inst findITerm A] getNet]
  if {$widest < $::env(ECO_CLOCK_SPLIT_GAP) * $dbu || $input_net eq "NULL"} {
    replace_cell [get_cells [$driver_inst getName]] $::env(ECO_CLOCK_BUFFER)
    incr resized_clock_count
    dict set touched_nets $net_name 1
    continue
  }

  # Larger group first
  set groups [list [lrange $loads 0 [expr {$split - 1}]] [lrange $loads $split end]]
  if {[llength [lindex $groups 1]] > [llength [lindex $groups 0]]} {
    set groups [lreverse $groups]
  }
  set centres {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set sum_y [expr {$sum_y + [lindex $load 0]}]
      set sum_x [expr {$sum_x + [lindex $load 1]}]
    }
    lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }

  # Move the leaf buffer to the larger group
  $driver_inst setLocation {*}[lindex $centres 0]
  $driver_inst setPlacementStatus PLACED
  puts [format "eco: %s moved to (%.1f, %.1f) among %d registers" [$driver_inst getName] \
    {*}[lmap value [lindex $centres 0] {expr {$value / double($dbu)}}] [llength [lindex $groups 0]]]

  # New leaf for the smaller group
  set leaf [odb::dbInst_create $block $buffer_master eco_clock_leaf_$split_count]
  $leaf setLocation {*}[lindex $centres 1]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block eco_clock_leaf_net_$split_count]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $input_net
  [$leaf findITerm X] connect $leaf_net
  foreach load [lindex $groups 1] {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  puts [format "eco: %d of %d registers moved to %s at (%.1f, %.1f), driven from %s" \
    [llength [lindex $groups 1]] [llength $loads] [$leaf getName] \
    {*}[lmap value [lindex $centres 1] {expr {$value / double($dbu)}}] [$input_net getName]]
  dict set touched_nets $net_name 1
  dict set touched_nets [$input_net getName] 1
  incr split_count
}
puts "eco: $split_count clock nets split, $resized_clock_count leaf buffers resized, $repeater_count repeaters"
report_corners "eco: after the clock nets"

# Take back SRAM clocks that landed far ahead of their read registers
# The tree stage picks each SRAM's branch from a few steps of arrival, so two SRAM clock pins landed
# 0.32 and 0.37 ns ahead of their read registers against the 0.25 ns aim, and the earliest of them
# set the skew over all core_clk sinks at 0.503 ns. Such an SRAM's clock buffer gets one more buffer
# at its input while its offset is above ECO_SRAM_OFFSET_MAX. A smaller clock buffer would delay it
# too, but it left the SRAM's clock pin over ECO_CLOCK_SLEW on the longer wires. The buffer is taken
# out again when it leaves the read registers less than ECO_SETUP_MARGIN of setup.
set sram_delay_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [sram_clock_offset $inst] macro mean
  set offset [expr {$mean - $macro}]
  if {$offset <= $::env(ECO_SRAM_OFFSET_MAX)} {
    continue
  }
  set buffer [[net_driver [[$inst findITerm A_CLK] getNet]] getInst]
  set input [$buffer findITerm A]
  set input_net [$input getNet]
  lassign [$buffer getLocation] x y
  set delay [insert_buffer -buffer_cell $::env(ECO_SRAM_DELAY_BUFFER) \
    -load_pins [get_pins "[$buffer getName]/A"] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_sram_delay_$sram_delay_count -net_name eco_sram_delay_net_$sram_delay_count]
  set delay [$block findInst [get_full_name $delay]]
  set read_slack [tcl::mathfunc::min {*}[lmap pin [sram_capture_pins $inst] \
    {get_property [get_pins "[get_full_name [get_cells -of_objects $pin]]/D"] slack_max}]]
  lassign [sram_clock_offset $inst] macro mean
  if {$read_slack < $::env(ECO_SETUP_MARGIN)} {
    set delay_net [[$delay findITerm X] getNet]
    $input disconnect
    $input connect $input_net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    puts [format "eco: %s clock left at offset %.3f ns, a buffer at its input left %.3f ns of read setup" \
      [$inst getName] $offset $read_slack]
    continue
  }
  puts [format "eco: %s clock buffer %s delayed by %s, offset %.3f ns before and %.3f ns after, read setup %.3f ns" \
    [$inst getName] [$buffer getName] [$delay getName] $offset [expr {$mean - $macro}] $read_slack]
  dict set touched_nets [$input_net getName] 1
  incr sram_delay_count
}
puts "eco: $sram_delay_count SRAM clocks delayed"
report_sram_clock_offsets eco

# Repair only what the earlier round left
# A later round whose input already meets setup and hold changes nothing, because its own
# changes, routed again, were seen to cost more than they gained.
if {$repair_needed} {
  # Slew and load repair
  # Only the nets over their limits less the margins are touched.
  repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
  report_corners "eco: after design repair"

  # Setup repair by cell sizes and buffers
  # Only the nets of resized cells and of new buffers need new wires. No cell is made smaller,
  # because a gate sized down on the route stage's wires set the worst slack once its net was routed
  # again. The placement tool's own settings for how much area the repair may spend come from its
  # hook, where it has one.
  if {[info exists ::env(PNR_REPAIR_HOOK)] && $::env(PNR_REPAIR_HOOK) ne ""} {
    source $::env(PNR_REPAIR_HOOK)
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES) \
    -skip_size_down
  report_corners "eco: after setup repair"

  # Delay the clock of registers that are still short of setup
  # Sizing comes first, so that a clock moves only where the cells could not close the path. The
  # register file's read registers came out this way, with their clock 0.3 to 0.4 ns earlier than
  # that of the control registers that start their read paths.
  delay_register_clocks eco $::env(ECO_SETUP_MARGIN)
  report_corners "eco: after the clock delays"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES) \
    -skip_size_down
  report_corners "eco: after the second setup repair"
}

# Hold repair where it fell short
lassign [corner_slack min fast] hold_fast
lassign [corner_slack min slow] hold_slow
if {min($hold_fast, $hold_slow) < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  report_corners "eco: after hold repair"
}

# Remove buffers and inverters that drive nothing
# Repair in the earlier stages leaves a few of them with no load on their output. Spare cells
# drive nothing on purpose and stay.
set idle_count 0
set idle_found 1
while {$idle_found} {
  set idle_found 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} {
      continue
    }
    if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      set output [$inst findITerm X]
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    puts "eco: removing $master_name [$inst getName], its output drives nothing"
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL"} {
      dict set touched_nets [$input_net getName] 1
    }
    incr idle_count
    incr removed_count
    set idle_found 1
  }
}
puts "eco: $idle_count buffers and inverters without a load removed"

# Legalize the new, resized and moved cells alone
# Every cell that the edits left alone is locked, so that only these cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved
set changed_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} {
      continue
    }
    incr changed_count
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set removed_wires 0
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed_wires
  }
}
set added_count [expr {[llength [$block getInsts]] - [dict size $before] + $removed_count}]
puts "eco: $added_count cells added, $removed_count removed, $changed_count resized or moved,\
  [dict size $touched_nets] nets touched, $removed_wires wires removed"

# Route the touched nets
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -check_only -output_drc $stage_dir/drc_final.rpt
set report [open $stage_dir/drc_final.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco: detailed route done, $violations violations"

# Save the stage
# The database and DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$::env(DESIGN_NAME).v

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
read_scaled_spef $stage_dir/$::env(DESIGN_NAME).spef $stage_dir
report_checks -path_delay max -scenes slow -group_path_count $::env(REPORT_PATH_COUNT) \
  -fields {slew capacitance fanout} -digits 3 > $stage_dir/timing.rpt
report_checks -path_delay min -scenes fast -group_path_count $::env(REPORT_PATH_COUNT) -digits 3 \
  >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -violators
set slow_pins 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    incr slow_pins
  }
}
puts "eco: $slow_pins register clock pins over $::env(ECO_CLOCK_SLEW) ns"
report_corners eco
report_regfile eco
report_design_area

# Stop on what the change left
# The result rests on how the router takes the touched nets past the Gram rows, so the stage fails
# rather than hand on a layout that still misses.
# A round that is not the last hands its layout and extraction on to the next.
lassign [corner_slack max slow] setup_worst
lassign [corner_slack min fast] hold_worst
set last_round [expr {![info exists ::env(ECO_LAST_ROUND)] || $::env(ECO_LAST_ROUND) eq "1"}]
if {$slow_pins > 0 || $violations > 0 || $antennas > 0 || $setup_worst < 0 || $hold_worst < 0} {
  set message "$slow_pins slow register clock pins, $violations router violations, $antennas antenna\
    violations, setup WNS $setup_worst ns, hold WNS $hold_worst ns"
  if {$last_round} {
    error "eco: $message"
  }
  puts "eco: handed to the next round with $message"
}
puts "eco: done"
