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

# Provisional chains in name order
# Registers are chained by name within each domain, which keeps each unit's registers together
# in the first global placement. The ends stay off the scan pins, which would pull them to the
# southwest corner. The place stage stitches the real chains by location.
set domains [scan_domains $block]
dict for {clock registers} $domains {
  set previous ""
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    set scan_data [$inst findITerm SCD]
    $scan_data connect [expr {$previous eq "" ? [scan_output_net $block $inst] : $previous}]
    set previous [scan_output_net $block $inst]
  }
}

# Registers by domain
dict for {clock registers} $domains {
  if {[lsearch -exact $::env(SCAN_CHAIN_CLOCKS) $clock] < 0} {
    error "scan: [llength $registers] registers clocked from '$clock', which has no chain"
  }
  set crossings 0
  foreach inst $registers {
    incr crossings [scan_crossing_end $inst]
  }
  puts "scan: [llength $registers] registers on '$clock', $crossings of them crossing endpoints"
}

# Save the stage
write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
puts "scan: done"
