# Block timing model at one corner

set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)

# Load this corner alone
# With a second corner loaded, the model takes the slow clock-to-output at every corner.
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}

# Read constraints and extracted wires
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef -corner $corner $::env(HANDOFF_SPEF)
puts "handoff: $corner corner loaded"

# Report the slack the model rests on
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Write the model
write_timing_model -corner $corner -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) \
  $::env(HANDOFF_LIBERTY)
puts "handoff: wrote $::env(HANDOFF_LIBERTY)"
