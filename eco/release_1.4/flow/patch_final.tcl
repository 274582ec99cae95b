# Patched final views

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
puts "patched final: read $::env(PATCHED_DEF)"

# Check the placement
check_placement

# Write the database and netlist
write_db $stage_dir/$::env(DESIGN_NAME).odb
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$::env(DESIGN_NAME).v
puts "patched final: done"
