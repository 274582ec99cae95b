# Routing stage

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Global route
# Metal2 and Metal3 lose the most capacity because crowded lower layers slow detailed routing most.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
puts "route: global route done without overflow"

# Timing on global routes
estimate_parasitics -global_routing
report_corners "route: global"
report_regfile "route: global"

# Write the first global routes
# The Gram row crossings are counted on these by checks/gram_crossings.py.
write_guides $stage_dir/global_first.guide
write_def $stage_dir/global_first.def

# Buffer the ports
# The ports are buffered here rather than before global placement. Buffered there, they moved the
# placement, and setup repair on the global routes no longer converged.
global_route -start_incremental
buffer_ports
detailed_placement
global_route -end_incremental
puts "route: ports buffered"

# Repair on global routes
# About half of the nets that cross a Gram row find no room in its 40 um gap and go round the row's
# end, up to 2.7 mm, so setup is repaired again on the routes and the moved cells routed again.
# A net moved by one round can find the gap full and go round in turn, so rounds follow until the
# setup WNS reaches ROUTE_WNS_TARGET or the rounds run out. Loads are held 20% under their limits,
# because extracted wires came out heavier than these. No cell is made smaller here: repair sized
# thousands of cells down in each round for area, and the paths through them failed in the next
# round on the rerouted nets, so the rounds did not converge.
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  global_route -start_incremental
  repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -skip_size_down
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_size_down
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_corners "route: repair round $round"
  if {[lindex [corner_slack max slow] 0] >= $::env(ROUTE_WNS_TARGET)} {
    break
  }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
report_regfile "route: repaired"
write_guides $stage_dir/global_repaired.guide
write_def $stage_dir/global_repaired.def

# Stop after global routing when asked
# The stage then writes no database, so make runs it again in full next time.
if {[info exists ::env(ROUTE_STOP_AFTER)] && $::env(ROUTE_STOP_AFTER) eq "global"} {
  puts "route: stopped after global routing, as ROUTE_STOP_AFTER asks"
  exit
}

# Stop before detailed routing on a far miss
# Global routes read setup about 0.6 ns worse than extracted wires, so the limit allows for that.
lassign [corner_slack max slow] worst
if {$worst < $::env(ROUTE_WNS_LIMIT)} {
  error [format "route: setup WNS %.3f ns on global routes, below %s ns" $worst $::env(ROUTE_WNS_LIMIT)]
}

# Repair antennas
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
set antennas [check_antennas]
puts "route: $antennas antenna violations left on global routes"

# Fill the rows
# Fill cells go in before detailed routing, and no decap cells are used, because those break the
# Metal1 spacing rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "route: rows filled"

# Detailed route
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
detailed_route -check_only -output_drc $stage_dir/drc_final.rpt
set report [open $stage_dir/drc_final.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: detailed route done, $violations violations"
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route: $antennas antenna violations"
global_connect

# Save the stage
# The database and DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/$::env(DESIGN_NAME).spef
}
report_checks -path_delay max -scenes slow -group_path_count $::env(REPORT_PATH_COUNT) \
  -fields {slew capacitance fanout} -digits 3 > $stage_dir/timing.rpt
report_checks -path_delay min -scenes fast -group_path_count $::env(REPORT_PATH_COUNT) -digits 3 \
  >> $stage_dir/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
report_corners route
report_regfile route
report_design_area
puts "route: done"
