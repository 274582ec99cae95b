# Scan stage

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Swap registers for scan registers
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set swapped 0
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  set scan_master [$db findMaster $scan]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain} {
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
}
puts "scan: $swapped registers swapped"

# Registers left without scan
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"
      && [$inst findITerm SCD] eq "NULL"} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}
puts "scan: [llength $unscanned] registers without scan"
foreach entry [lrange $unscanned 0 19] {
  puts "scan:   $entry"
}

# First chains in name order
proc scan_by_name {registers count} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
}
set chains [scan_assign [scan_domains $block] scan_by_name]
scan_stitch $block $chains
scan_report $chains

# Save the stage
write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
puts "scan: done"
