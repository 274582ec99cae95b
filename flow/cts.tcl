# Clock tree stage

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

# Repair settings of the placement tool
# At the tool's default price the repairs of placement, tree and global routes stopped while 51%
# of the rows were free and 1,998 endpoints missed the 0.10 ns margin (RSZ-9933).
if {[info exists ::env(PNR_REPAIR_HOOK)] && $::env(PNR_REPAIR_HOOK) ne ""} {
  source $::env(PNR_REPAIR_HOOK)
}
source [file join [file dirname [info script]] clock_report.tcl]
source $::env(FLOW_DIR)/floorplan/plan.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk waypoints
# With split macro rows the trunk runs east along band S and then north up the middle of the core,
# clear of the Gram macros at the west edge; with whole rows it runs north along the west edge and
# then east to the centre of band C.
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
lassign [dict get $plan_regions C] band_x1 band_y1 band_x2 band_y2
set centre_x [expr {($band_x1 + $band_x2) / 2.0}]
set centre_y [expr {($band_y1 + $band_y2) / 2.0}]
set step $::env(CTS_TRUNK_BUFFER_DISTANCE)
if {$::env(MACRO_ARRANGEMENT) eq "split"} {
  lassign [lindex $plan_rows 2] - gram_cell - gram_macros
  lassign [lindex $plan_rows 3] - history_cell - history_macros
  set history_top [expr {[lindex $history_macros 0 2] + \
    double([[[ord::get_db] findMaster $history_cell] getHeight]) / $dbu}]
  set band_s_y [expr {($history_top + [lindex $gram_macros 0 2]) / 2.0}]
  set path [list [list $pin_x $pin_y] [list $pin_x $band_s_y] [list $centre_x $band_s_y] [list $centre_x $centre_y]]
} else {
  set corner_x [expr {max($pin_x, $band_x1 + 10.0)}]
  set path [list [list $pin_x $pin_y] [list $corner_x $centre_y] [list $centre_x $centre_y]]
}
set waypoints {}
set travelled 0.0
set next [expr {$step / 2.0}]
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  while {$next < $travelled + $length} {
    set share [expr {($next - $travelled) / $length}]
    lappend waypoints [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
    set next [expr {$next + $step}]
  }
  set travelled [expr {$travelled + $length}]
}
if {[llength $waypoints] > 0 && $travelled - ($next - $step) < $step / 2.0} {
  set waypoints [lrange $waypoints 0 end-1]
}
lappend waypoints [list $centre_x $centre_y]

# Buffer the trunk
# Each buffer is put after the net's driver, so it takes over every load of the clock and the last
# one drives the whole core_clk tree from the centre of band C.
set net [get_nets -of_objects [get_ports core_clk]]
set trunk {}
set index 0
foreach point $waypoints {
  set buffer [insert_buffer -net $net -buffer_cell $::env(CTS_TRUNK_BUFFER) -location $point \
    -buffer_name clock_trunk_$index -net_name clock_trunk_net_$index]
  lappend trunk $buffer
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  puts [format "cts: trunk buffer %d at %.1f %.1f um" $index {*}$point]
  incr index
}
set_dont_touch $trunk
puts "cts: trunk of [llength $trunk] buffers"

# Build the trees below the trunk
# The trunk buffers are kept as placed, and the builder balances the tap net with the nets behind
# the clock gates. Listing the nets with -clk_nets instead gave each gated branch a tree of its own
# from its gate, and the latest register was clocked 2.1 ns after the earliest SRAM. The Liberty
# fanout limit of 8 binds clock nets too, so no cluster takes more than 8 sinks. The skew limit of
# 0.15 ns gave a shallower tree than 0.3 ns, and setup repair no longer moved clock pins; at 0.1 ns
# the builder padded every branch and added 0.3 ns of insertion delay.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
  -apply_ndr none
puts "cts: clock trees built"

# Hold the spare flops from here on
# The tree builder needed them free, and from now on no repair may resize or remove them.
set_dont_touch [get_cells "$::env(SPARE_PREFIX)*_flop*"]

# Check that the trunk stands
set net [get_nets -of_objects [get_ports core_clk]]
foreach buffer $trunk {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1 || [get_full_name [get_cells -of_objects $loads]] ne [get_full_name $buffer]} {
    error "cts: trunk broken at [get_full_name $buffer], [get_full_name $net] drives [llength $loads] pins"
  }
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
puts "cts: trunk kept, [get_full_name $net] drives [llength [get_pins -of_objects $net -filter {direction == input}]] pins"

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Time with the tree
# The port budgets count from the mean clock arrival, so the constraints are read again now that
# the tree gives it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_sinks cts core_clk
report_corners cts
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3

# Take each SRAM's clock early
# The read takes all but about 0.5 ns of the period, so each SRAM's clock pin is driven, through a
# buffer of its own, from the branch of the tree that lands nearest SRAM_CLOCK_OFFSET ahead of the
# mean arrival at its read registers. The buffer stands beside the branch's driver and drives the
# wire to the SRAM, because that wire on the branch itself made the branch's other registers up to
# 0.17 ns later. The SRAM's address, data and enables have most of a cycle to spare and give that
# up. The trunk is never tapped, and a branch left with no load is removed.
proc clock_branch_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && ![string match clock_trunk_net_* [$net getName]]} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend chain [list $net $driver]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

proc tap_driver_name {net} {
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      return "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  return ""
}

proc remove_unloaded_branch {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [string match clock_trunk_* [$inst getName]]} {
      return
    }
    set parent [$input getNet]
    puts "cts: [$inst getName] drives nothing now and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $parent
  }
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set sram_index 0
set sram_branches [dict create]
foreach inst $srams {
  set clock_pin [$inst findITerm A_CLK]
  lassign [sram_clock_offset $inst] macro mean
  set target [expr {$mean - $::env(SRAM_CLOCK_OFFSET)}]
  set tap ""
  set chain [clock_branch_chain $clock_pin]
  set branch_names [lmap entry [lrange $chain 1 end] {[lindex $entry 0] getName}]
  foreach entry [lrange $chain 1 end] {
    lassign $entry net driver
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [get_property $driver_pin arrival_max_rise]
    if {$arrival + $::env(SRAM_CLOCK_BUFFER_DELAY) <= $target} {
      set tap $net
      set tap_box [[$driver getInst] getBBox]
      break
    }
  }
  if {$tap eq ""} {
    error "cts: no branch of the tree reaches [$inst getName] by $target ns"
  }
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $tap
  remove_unloaded_branch $old_net
  set location [list [expr {([$tap_box xMin] + [$tap_box xMax]) / 2.0 / $dbu}] \
    [expr {([$tap_box yMin] + [$tap_box yMax]) / 2.0 / $dbu}]]
  set buffer [insert_buffer -net [get_nets [$tap getName]] -load_pins [get_pins "[$inst getName]/A_CLK"] \
    -buffer_cell $::env(SRAM_CLOCK_BUFFER) -location $location -buffer_name sram_clock_$sram_index \
    -net_name sram_clock_net_$sram_index]
  foreach net [$block getNets] {
    if {[string match sram_clock_net_$sram_index* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "cts: [$inst getName] clocked from [$tap getName] through [get_full_name $buffer]"
  dict set sram_branches [$inst getName] [list [get_full_name $buffer] $branch_names]
  incr sram_index
}
detailed_placement
estimate_parasitics -placement

# Move each SRAM's buffer to the branch nearest the offset
# The branches lie about 0.15 ns apart, so the buffer's own delay, now measured, picks the branch
# whose arrival lands closest to SRAM_CLOCK_OFFSET ahead of the read registers.
foreach inst $srams {
  lassign [dict get $sram_branches [$inst getName]] buffer_name branch_names
  lassign [sram_clock_offset $inst] macro mean
  set buffer [$block findInst $buffer_name]
  set buffer_input [$buffer findITerm A]
  set tap [$buffer_input getNet]
  set buffer_delay [expr {$macro - [get_property [get_pins "[tap_driver_name $tap]"] arrival_max_rise]}]
  set best $tap
  set best_error [expr {abs($mean - $macro - $::env(SRAM_CLOCK_OFFSET))}]
  foreach name $branch_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [tap_driver_name $net] eq ""} {
      continue
    }
    set arrival [expr {[get_property [get_pins [tap_driver_name $net]] arrival_max_rise] + $buffer_delay}]
    set error [expr {abs($mean - $arrival - $::env(SRAM_CLOCK_OFFSET))}]
    if {$error < $best_error - 0.02} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne $tap} {
    $buffer_input disconnect
    $buffer_input connect $best
    puts "cts: [$inst getName] moved to [$best getName]"
  }
}
estimate_parasitics -placement
report_sram_clock_offsets cts
report_clock_sinks cts core_clk

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
puts "cts: setup repair done"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "cts: hold repair done"

# Repair hold on the scan paths
# The functional constraints hold scan_en at 0, which leaves the chain paths from Q to SCD untimed.
# They are timed for hold with the enable free, at the functional clocks' skew.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
puts "cts: scan hold repair done"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
puts "cts: legal"

# Save the stage
write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def

# Timing
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count $::env(REPORT_PATH_COUNT) \
  -fields {slew capacitance fanout} -digits 3 > $stage_dir/timing.rpt
report_checks -path_delay min -scenes fast -group_path_count $::env(REPORT_PATH_COUNT) -digits 3 \
  >> $stage_dir/timing.rpt
report_corners cts
report_regfile cts
report_clock_sinks cts core_clk
report_clock_sinks cts sample_clk
report_sram_clock_offsets cts
report_design_area
puts "cts: done"
