# Placement stage

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

# Repair settings of the placement tool
# At the tool's default price the repairs of placement, tree and global routes stopped while 51%
# of the rows were free and 1,998 endpoints missed the 0.10 ns margin (RSZ-9933).
if {[info exists ::env(PNR_REPAIR_HOOK)] && $::env(PNR_REPAIR_HOOK) ne ""} {
  source $::env(PNR_REPAIR_HOOK)
}
source [file join [file dirname [info script]] spares.tcl]
source $::env(FLOW_DIR)/floorplan/plan.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Registers at the SRAM outputs
# Each A_DOUT register goes into the first two rows in front of its pin, held there through global
# placement, because the slow-corner read leaves under 1 ns for the wire and the setup.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set dbu [$block getDbUnitsPerMicron]
set pinned {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set facing_south [expr {[$macro getOrient] eq "R0"}]
  set edge [expr {$facing_south ? [$box yMin] - $halo_y * $dbu : [$box yMax] + $halo_y * $dbu}]

  # Two rows in front of the pins
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
      continue
    }
    if {$facing_south && [$row_box yMax] <= $edge || !$facing_south && [$row_box yMin] >= $edge} {
      lappend rows [list [expr {abs([$row_box yMin] - $edge)}] $row]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 1]
  if {[llength $rows] != 2} {
    error "place: no rows in front of [$macro getName]"
  }

  # Registers in pin order
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set pin_box [$iterm getBBox]
        lappend registers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$load getInst]]
      }
    }
  }

  # Fill both rows from the west, each register as near its pin as the row allows
  set next_free [list [$box xMin] [$box xMin]]
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set lane [expr {[lindex $next_free 1] < [lindex $next_free 0] ? 1 : 0}]
    set row [lindex $rows $lane 1]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {max($pin_x - $width / 2, [lindex $next_free $lane])}]
    set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset next_free $lane [expr {$x + $width}]
    lappend pinned [$inst getName]
  }
}
puts "place: [llength $pinned] SRAM output registers placed at their pins"

# Placement regions
# The scan stage made the registers anew, so the regions take their cells here, not at the floorplan.
set groups [dict create]
foreach fence $plan_fences {
  lassign $fence name boxes
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  dict set groups $name [odb::dbGroup_create $region $name]
}
set members [open $::env(FLOW_DIR)/floorplan/fences.txt]
set fenced [dict create]
set gone 0
while {[gets $members line] >= 0} {
  set split [string first " " $line]
  set name [string range $line 0 [expr {$split - 1}]]
  set inst [$block findInst [string range $line [expr {$split + 1}] end]]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  [dict get $groups $name] addInst $inst
  dict lappend fenced $name [$inst getName]
}
close $members
puts "place: [llength [concat {*}[dict values $fenced]]] cells in [dict size $groups] placement regions,\
  $gone of the plan's cells no longer in the netlist"

# Count region members outside their boxes
proc report_fences {block fenced boxes_of stage} {
  set dbu [$block getDbUnitsPerMicron]
  dict for {name names} $fenced {
    set outside 0
    set count 0
    foreach inst_name $names {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      incr count
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set inside 0
      foreach bounds [lindex [lsearch -inline -index 0 $boxes_of $name] 1] {
        lassign $bounds x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set inside 1
        }
      }
      incr outside [expr {!$inside}]
    }
    puts "place: $stage, placement region $name, $count cells, $outside outside its boxes"
  }
}

# Global placement
set placement_options [list -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options
puts "place: global placement done"
report_fences $block $fenced $plan_fences "global placement"

# Release the regions
# Legalization keeps every cell without a region out of a region's rows, and the regions cover
# nearly all rows, so the buffers of the repairs below would find no site. The cells keep the
# places that global placement gave them, and the report at the end counts those that moved out.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Free the SRAM output registers
foreach name $pinned {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Give each tie load its own tie cell
# One tie-high cell drove hundreds of pins through a buffer tree that crossed both Gram rows, and
# took tracks in their gaps from the signal buses. The spare modules come after this, so that
# their ties stay as the module has them.
repair_tie_fanout -separation $::env(TIE_SEPARATION) sg13g2_tiehi/L_HI
repair_tie_fanout -separation $::env(TIE_SEPARATION) sg13g2_tielo/L_LO

# Spare-cell modules on their grid
# They go in before the chains are stitched, so that their flops join the core_clk chains.
spare_insert $block $plan_spares $plan_spare_cells

# Restitch chains by location
set chains [scan_assign [scan_domains $block] scan_by_location 1]
scan_stitch $block $chains
scan_report $chains

# Buffer and resize
# The SDC holds scan_en at 0 by case analysis, so its net is buffered only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $::env(MAX_WIRE_LENGTH)
puts "place: design repair done"

# Repair setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
puts "place: timing repair done"

# Legalize
detailed_placement
optimize_mirroring

# Repair setup again on legal places
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
puts "place: legal"

# Scan enable tree
set level [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
set depth 0
set repeaters 0
set widest 0
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
        incr repeaters
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr depth
}
puts "place: scan enable tree of $repeaters repeaters, $depth levels, at most $widest loads a net"

# Save the stage
write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def

# Timing
estimate_parasitics -placement
set report $stage_dir/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count $::env(REPORT_PATH_COUNT) \
  -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count $::env(REPORT_PATH_COUNT) -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3 \
  > $stage_dir/endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3

lassign [corner_slack max slow] worst total
puts [format "place: setup slow corner WNS %.3f ns TNS %.3f ns" $worst $total]
lassign [corner_slack min fast] worst total
puts [format "place: hold fast corner WNS %.3f ns TNS %.3f ns" $worst $total]
lassign [corner_slack min slow] worst total
puts [format "place: hold slow corner WNS %.3f ns TNS %.3f ns" $worst $total]

# Failing endpoints by unit
set margin [expr {-$::env(PLACE_WNS_LIMIT_PCT) / 100.0 * [get_property [get_clocks core_clk] period]}]
set units [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
  set end [get_full_name [get_property $path endpoint]]
  set unit [join [lrange [split $end ./] 0 1] .]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0 [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] $end]
  }
  dict set units $unit [lreplace [dict get $units $unit] 0 1 \
    [expr {[lindex [dict get $units $unit] 0] + 1}] \
    [expr {[lindex [dict get $units $unit] 1] + ([get_property $path slack] < $margin)}]]
}
set failing [open $stage_dir/failing.rpt w]
puts $failing [format "%-32s %8s %10s %9s  %s" unit endpoints "beyond" "worst ns" "worst path"]
dict for {unit entry} $units {
  lassign $entry count beyond worst start end
  set line [format "%-32s %8d %10d %9.3f  %s -> %s" $unit $count $beyond $worst $start $end]
  puts $failing $line
  puts "place: failing $line"
}
close $failing

# Register file
report_checks -path_delay max -scenes slow -to [get_pins "$::env(REGFILE_INSTANCE)/rd_*/D"] -format end \
  -group_path_count 3 -digits 3
report_regfile place

# Area and utilization
report_design_area
set region_cells [dict create N 0.0 C 0.0 S 0.0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach {region bounds} $plan_regions {
    lassign $bounds x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      dict set region_cells $region [expr {[dict get $region_cells $region] + $area}]
    }
  }
}
# Density by region, over the row area inside it
foreach {region bounds} $plan_regions {
  lassign $bounds x1 y1 x2 y2
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap_x [expr {min([$box xMax] / double($dbu), $x2) - max([$box xMin] / double($dbu), $x1)}]
    set overlap_y [expr {min([$box yMax] / double($dbu), $y2) - max([$box yMin] / double($dbu), $y1)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set row_area [expr {$row_area + $overlap_x * $overlap_y}]
    }
  }
  puts [format "place: region %s cells %.0f um2 rows %.0f um2 density %.1f%%" $region \
    [dict get $region_cells $region] $row_area [expr {100 * [dict get $region_cells $region] / $row_area}]]
}

# Region members after the repairs
report_fences $block $fenced $plan_fences legal

# Congestion estimate
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
puts "place: done"
