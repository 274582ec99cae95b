# Power grid stage

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: rails and TopMetal1 supply pins
# Metal5 straps over the cell rows left the rails beside them without vias to TopMetal1 (PDN-0178),
# because the via stacks cannot pass a Metal5 strap of the other net. Metal5 is used over the SRAMs only.
define_pdn_grid -name core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
  -offset $::env(PDN_TM1_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 across the upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo $::env(PDN_MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_M5_WIDTH) -pitch $::env(PDN_MACRO_M5_PITCH) \
  -offset [expr {$::env(PDN_MACRO_M5_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the stage
write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
puts "pdn: done"
