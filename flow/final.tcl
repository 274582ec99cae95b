# Final stage

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

# Check the routed layout
check_placement
set antennas [check_antennas]
if {$antennas > 0} {
  puts "final: $antennas antenna violations"
}

# Write the views
write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$::env(DESIGN_NAME).v

# Register file on the engineering change's parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner slow [file dirname $::env(INPUT_DB)]/$::env(DESIGN_NAME).spef
report_regfile final
puts "final: done"
