# Placement stage

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source $::env(FLOW_DIR)/floorplan/plan.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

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

# Restitch chains by location
set chains [scan_assign [scan_domains $block] scan_by_location]
scan_stitch $block $chains
scan_report $chains

# Buffer and resize
# The SDC holds scan_en at 0 by case analysis, so its net is buffered only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
puts "place: design repair done"

# Repair setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
puts "place: timing repair done"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: legal"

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

# Slack and total negative slack of one corner
proc corner_slack {delay scene args} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total [llength $paths]]
}

lassign [corner_slack max slow] worst total
puts [format "place: setup slow corner WNS %.3f ns TNS %.3f ns" $worst $total]
lassign [corner_slack min fast] worst total
puts [format "place: hold fast corner WNS %.3f ns TNS %.3f ns" $worst $total]
lassign [corner_slack min slow] worst total
puts [format "place: hold slow corner WNS %.3f ns TNS %.3f ns" $worst $total]

# Register file read paths
set read_registers [get_pins "$::env(REGFILE_INSTANCE)/rd_*/D"]
lassign [corner_slack max slow -to $read_registers] worst total count
puts [format "place: register file read paths to %d endpoints, slow corner WNS %.3f ns TNS %.3f ns" \
  [llength $read_registers] $worst $total]
report_checks -path_delay max -scenes slow -to $read_registers -format end -group_path_count 3 -digits 3

# Area and utilization
report_design_area
set total_area 0.0
set regfile_area 0.0
set region_cells [dict create N 0.0 C 0.0 S 0.0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $area}]
  if {[string first "$::env(REGFILE_INSTANCE)/" [$inst getName]] == 0} {
    set regfile_area [expr {$regfile_area + $area}]
  }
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
puts [format "place: register file %.0f um2 of %.0f um2 cells, %.1f%% (limit %s%%)" \
  $regfile_area $total_area [expr {100 * $regfile_area / $total_area}] $::env(REGFILE_MAX_AREA_PCT)]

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

# Congestion estimate
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
puts "place: done"
