# Routing stage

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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Wire capacitance as the sign-off reads it
# Release 1.2 repaired here on the nominal wires, was 0.165 ns short on the scaled extraction, and
# its change stage delayed 35 register clocks to close, so the estimates below are scaled as well.
scale_wire_estimates

# Clock parasitics for the repair on global routes
# The global routes of the clock nets put the register clock arrivals up to 0.5 ns away from the
# extracted ones (0.76 ns of spread where extraction gave 0.44 ns on run A), because a clock net
# across a Gram row is estimated as if it went round the row. The repair rounds then chased setup
# misses that were not there, so they time the clock nets on their placement estimates instead.
estimate_parasitics -placement -spef_file $stage_dir/estimate.spef
set clock_names [open $stage_dir/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $clock_names [$net getName]
  }
}
close $clock_names
foreach scene {slow fast} {
  exec [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}] [file join [file dirname [info script]] spef_nets.py] --nets $stage_dir/clock_nets.txt \
    --out $stage_dir/clock_$scene.spef $stage_dir/estimate_$scene.spef >@ stdout
  file delete $stage_dir/estimate_$scene.spef
}
proc estimate_global_parasitics {stage_dir} {
  estimate_parasitics -global_routing
  foreach scene {slow fast} {
    read_spef -corner $scene $stage_dir/clock_$scene.spef
  }
}

# Global route
# Metal2 and Metal3 lose the most capacity, because crowded lower layers slow detailed routing most,
# but less than before: at 0.65 and 0.5 the global router sent local nets on detours of up to 3 mm,
# which the repair rounds then buffered.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
puts "route: global route done without overflow"

# Timing on global routes
estimate_global_parasitics $stage_dir
report_corners "route: global"
report_regfile "route: global"
write_endpoint_paths $stage_dir/global_first_paths.rpt $::env(ENDPOINT_REPORT_SLACK)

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
# About half of the nets that cross a Gram row of whole rows find no room in its 40 um gap and go
# round the row's end, so setup is repaired again on the routes and the moved cells routed again.
# Rounds follow until the setup WNS reaches ROUTE_WNS_TARGET or the rounds run out. Loads are held
# 20% under their limits, because extracted wires came out heavier than these. No cell is made
# smaller here, because paths through cells sized down for area failed in the next round on the
# rerouted nets. A round that ends worse than the one before stops the rounds, and where the
# placement tool can keep a round's design, the stage goes on from the best round.
if {[info exists ::env(ROUTE_ROUND_HOOK)] && $::env(ROUTE_ROUND_HOOK) ne ""} {
  source $::env(ROUTE_ROUND_HOOK)
}
set keeps_rounds [llength [info procs route_round_save]]
set best_round 0
set best_wns [lindex [corner_slack max slow] 0]
set last_wns $best_wns
if {$keeps_rounds} {
  route_round_save best_round
}
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  global_route -start_incremental
  repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -skip_size_down
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_size_down
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
  estimate_global_parasitics $stage_dir
  report_corners "route: repair round $round"
  set wns [lindex [corner_slack max slow] 0]
  if {$wns < $last_wns} {
    puts [format "route: repair round %d ended at %.3f ns, worse than %.3f ns before it, so the rounds stop" \
      $round $wns $last_wns]
    if {$keeps_rounds && $best_round != $round} {
      route_round_restore best_round
      estimate_global_parasitics $stage_dir
      puts [format "route: going on from round %d at %.3f ns" $best_round $best_wns]
      report_corners "route: round $best_round again"
    }
    break
  }
  set last_wns $wns
  if {$wns >= $best_wns} {
    set best_round $round
    set best_wns $wns
    if {$keeps_rounds} {
      route_round_save best_round
    }
  }
  if {$wns >= $::env(ROUTE_WNS_TARGET)} {
    break
  }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
report_regfile "route: repaired"
write_endpoint_paths $stage_dir/global_repaired_paths.rpt $::env(ENDPOINT_REPORT_SLACK)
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
read_scaled_spef $stage_dir/$::env(DESIGN_NAME).spef $stage_dir
puts "route: parasitics from the extraction, scaled as the sign-off reads them"
report_checks -path_delay max -scenes slow -group_path_count $::env(REPORT_PATH_COUNT) \
  -fields {slew capacitance fanout} -digits 3 > $stage_dir/timing.rpt
report_checks -path_delay min -scenes fast -group_path_count $::env(REPORT_PATH_COUNT) -digits 3 \
  >> $stage_dir/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
report_corners route
report_regfile route
report_design_area
puts "route: done"
