# Parasitics of the routed block at one corner

set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)

# Extract with the kit's rules
define_process_corner -ext_model_index $::env(HANDOFF_RC_MODEL) $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF) for the $corner corner, rules model $::env(HANDOFF_RC_MODEL)"
