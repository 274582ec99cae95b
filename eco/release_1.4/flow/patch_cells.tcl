# Release 1.4 added logic on release 1.3's layout

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that the start is release 1.3's final layout
write_def $stage_dir/start.def
set digest [lindex [exec sha256sum $stage_dir/start.def] 0]
file delete $stage_dir/start.def
if {$digest ne $::env(ECO_BASE_DEF_SHA256)} {
  error "patch: the start's DEF has sha256 $digest, not release 1.3's $::env(ECO_BASE_DEF_SHA256)"
}
puts "patch: start is release 1.3's final layout, DEF sha256 $digest"

# Timing before the change, on the base's extraction
read_scaled_spef $::env(PATCH_SPEF) $stage_dir
report_corners "patch: before"

# Cells before the change
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getPlacementStatus]]
}
set touched_nets [dict create]
global_route -start_incremental

# Edit procedures for the generated script
proc patch_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc patch_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "patch: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc patch_cell {name master_name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc patch_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin"
  }
  $iterm connect [patch_find_net $net_name]
}

# A moved pin leaves its old net, and both nets are routed again. Spare flops and their tie
# nets are held from repair, and are released only for the move.
proc patch_move {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] 1
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect [patch_find_net $net_name]
  $inst setDoNotTouch $held
  dict set ::touched_nets $net_name 1
  puts "patch: $inst_name $pin moved to $net_name"
}

# Apply the edits
source $::env(PATCH_CELLS_EDITS)
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "patch: [llength $added] cells added"

# Legalize the added cells alone
# Every cell of release 1.3 is locked, clock buffers, clock gates, flops, spare cells, macros and
# taps among them, so that legalization can shift none of them.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Cells of release 1.3 that legalization shifted
set shifted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] ne
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend shifted $name
  }
}
puts "patch: [llength $shifted] cells of release 1.3 shifted by legalization"
foreach name $shifted {
  puts "patch: shifted $name"
}
if {[llength $shifted] > 0} {
  error "patch: legalization shifted cells of release 1.3"
}

# Nets to route: every net of an added cell, and the nets that lost a pin
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
set names [open $stage_dir/rerouted_nets.txt w]
puts $names [join [lsort [dict keys $touched_nets]] \n]
close $names
puts "patch: [dict size $touched_nets] nets to route, $removed_wires wires removed"

# Route the touched nets
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "patch: $antennas antenna violations"

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -check_only -output_drc $stage_dir/drc_final.rpt
set report [open $stage_dir/drc_final.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "patch: detailed route done, $violations violations"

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
report_checks -through [get_nets taps_saturated_*] -path_delay max -scenes slow -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 3 > $stage_dir/added_paths.rpt
report_checks -through [get_nets taps_saturated_*] -path_delay min -scenes fast -group_path_count 10 \
  -digits 3 >> $stage_dir/added_paths.rpt
report_check_types -max_slew -max_capacitance -violators
report_corners "patch"
report_regfile "patch"
report_design_area

# Stop on what the change left
lassign [corner_slack max slow] setup_worst
lassign [corner_slack min fast] hold_worst
if {$violations > 0 || $antennas > 0 || $setup_worst < 0 || $hold_worst < 0} {
  error "patch: $violations router violations, $antennas antenna violations, setup WNS $setup_worst ns,\
    hold WNS $hold_worst ns"
}
puts "patch: done"
