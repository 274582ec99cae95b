# Block abstract

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
puts "handoff: [$block getName], [llength [$block getBTerms]] pins, die [[$block getDieArea] dx] x [[$block getDieArea] dy] dbu"

# Write the abstract
# Every signal layer is blocked over the whole outline, because the chip must not route through the
# block below TopMetal2.
set raw_lef $::env(HANDOFF_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw_lef

# Drop the TopMetal1 obstruction
# TopMetal1 holds only the supply straps, which are pins. An obstruction on the same layer would
# cover them, and some readers then find no access to the supply.
set in [open $raw_lef]
set lines [split [read $in] "\n"]
close $in
set kept {}
set in_obstruction 0
set skip 0
set dropped 0
foreach line $lines {
  set word [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$word eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $word eq "END"} {
    set in_obstruction 0
    set skip 0
  } elseif {$in_obstruction && $word eq "LAYER"} {
    set skip [regexp {^\s*LAYER\s+TopMetal1\s*;} $line]
    incr dropped $skip
  }
  if {!$skip} {
    lappend kept $line
  }
}
set out [open $::env(HANDOFF_LEF) w]
puts -nonewline $out [join $kept "\n"]
close $out
file delete $raw_lef
puts "handoff: $dropped TopMetal1 obstruction left out"
puts "handoff: wrote $::env(HANDOFF_LEF)"
