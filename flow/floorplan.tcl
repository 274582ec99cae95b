# Floorplan stage

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)

# Read views and netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source [file join [file dirname [info script]] corners.tcl]
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
puts "floorplan: netlist linked, [llength [[ord::get_db_block] getInsts]] instances"

# Die, core and rows
source $stage_dir/plan.tcl
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $::env(PLACE_SITE)

# Routing tracks
foreach {layer x_pitch y_pitch} $::env(MAKE_TRACKS) {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Macros by query
set block [ord::get_db_block]
foreach row $plan_rows {
  lassign $row row_name cell orient macros
  foreach macro $macros {
    lassign $macro short x y
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $cell && [regexp "(^|\[./\])${short}(\[./\]|\$)" [$inst getName]]} {
        lappend found [$inst getName]
      }
    }
    if {[llength $found] != 1} {
      error "floorplan: $short of $cell matched [llength $found] macros"
    }
    place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient -exact
    puts "floorplan: $row_name [lindex $found 0] at $x $y $orient"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "floorplan: macro [$inst getName] is not in the plan's rows"
    }
    $inst setPlacementStatus FIRM
  }
}

# Halos around the macros
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Open the Gram gaps for wiring
foreach gap $plan_gaps {
  create_blockage -region $gap -soft
}

# Keep the band N pockets of split rows nearly empty
foreach pocket $plan_pockets {
  create_blockage -region $pocket -max_density $::env(POCKET_MAX_DENSITY)
}

# Pins
source $stage_dir/pins.tcl
puts "floorplan: [llength [$block getBTerms]] pins placed"

# Starting utilization and densities
puts [format "floorplan: starting utilization %.1f%%, cells with scan and macros in the core" $plan_utilization]
foreach {region density} $plan_density {
  puts [format "floorplan: region %s density %.1f%% at the start" $region $density]
}
foreach fence $plan_fences {
  lassign $fence name boxes cells density
  puts [format "floorplan: placement region %s, %.0f um2 of cells, density %.1f%% at the start" $name $cells $density]
}

# Save the stage
report_design_area
write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
puts "floorplan: done"
