# Scan chain procedures

# Port that clocks a register, traced back through buffers and clock gates
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# Scan flops of the design by clock domain
proc scan_domains {block} {
  set scan_masters {}
  foreach pair $::env(SCAN_FLOP_MAP) {
    lappend scan_masters [lindex [split $pair :] 1]
  }
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    dict lappend domains [scan_clock_root [$inst findITerm CLK]] $inst
  }
  return $domains
}

# Crossing endpoint, such as a synchronizer's first stage: D comes from a register of another
# clock through any logic, or from a tie cell or an asynchronous input through repeaters alone
proc scan_crossing_end {inst} {
  set own [scan_clock_root [$inst findITerm CLK]]
  set pending [list [list [[$inst findITerm D] getNet] 1]]
  set seen {}
  while {[llength $pending] > 0 && [llength $seen] < 256} {
    set pending [lassign $pending entry]
    lassign $entry net direct
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {$direct && [lsearch -exact $::env(SCAN_ASYNC_INPUTS) [$bterm getName]] >= 0} {
        return 1
      }
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set driver [$other getInst]
      set master [[$driver getMaster] getName]
      if {[string match *tie* $master]} {
        if {$direct} {
          return 1
        }
        continue
      }
      set clock [$driver findITerm CLK]
      if {$clock ne "NULL"} {
        if {[scan_clock_root $clock] ne $own} {
          return 1
        }
        continue
      }
      set repeater [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [list [$input getNet] [expr {$direct && $repeater}]]
        }
      }
    }
  }
  return 0
}

# Move crossing endpoints away from the chain's end
proc scan_fix_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![scan_crossing_end [lindex $chain $index]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "scan: every register of a chain is a crossing endpoint"
}

# Net on a register's Q, made if the output is unused
proc scan_output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Remove a repeater or tie that drives nothing, and the ties and repeaters that fed only it
proc scan_remove_dead {inst} {
  if {![regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|tielo|tiehi)$} [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set feeds {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend feeds [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $feeds {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        scan_remove_dead [$iterm getInst]
      }
    }
  }
}

# Stitch chains: scan_in[k], registers in order, scan_out[k]
proc scan_stitch {block chains} {
  set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
  set index 0
  foreach chain $chains {
    set in_net [[$block findBTerm "$::env(SCAN_IN)\[$index\]"] getNet]
    set out_term [$block findBTerm "$::env(SCAN_OUT)\[$index\]"]
    if {$in_net eq "NULL" || $out_term eq "NULL"} {
      error "scan: ports $::env(SCAN_IN)\[$index\] and $::env(SCAN_OUT)\[$index\] are needed"
    }
    set previous $in_net
    foreach inst $chain {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [scan_output_net $block $inst]
    }

    # Drive scan_out from the chain's last register
    # Whatever drove the port before, repair buffers included, is removed with the ties and
    # buffers that fed only it, and a fresh buffer takes its place.
    set out_net [$out_term getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        $iterm disconnect
        scan_remove_dead $inst
      }
    }
    set name "scan_out_buffer_$index"
    for {set copy 1} {[$block findInst $name] ne "NULL"} {incr copy} {
      set name "scan_out_buffer_${index}_$copy"
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm X] connect $out_net
    [$buffer findITerm A] connect $previous
    incr index
  }
}

# Split a domain's ordered registers into balanced chains
proc scan_split {registers count} {
  set chains {}
  set total [llength $registers]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend chains [scan_fix_end [lrange $registers $first $last]]
  }
  return $chains
}

# Registers in strips by x, each walked as a serpentine of rows
proc scan_by_location {registers count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bin [expr {30 * $dbu}]
  set located {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  set ordered {}
  for {set part 0} {$part < $count} {incr part} {
    set strip [lrange $located [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set rows [dict create]
    foreach entry $strip {
      dict lappend rows [expr {[lindex $entry 1] / $bin}] $entry
    }
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
      set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer $direction -index 0 [dict get $rows $row]] {
        lappend ordered [lindex $entry 2]
      }
      incr turn
    }
  }
  return $ordered
}

# Register nearest to a port, skipping crossing endpoints
proc scan_nearest {registers port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach inst $registers {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {($best eq "" || $distance < $best_distance) && ![scan_crossing_end $inst]} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Chains of every domain in chain-number order
# With near_ends, each chain ends on the register nearest its scan_out pin, because that last
# path is timed in functional mode against the port's budget.
proc scan_assign {domains order_proc {near_ends 0}} {
  set clocks $::env(SCAN_CHAIN_CLOCKS)
  foreach clock [dict keys $domains] {
    if {[lsearch -exact $clocks $clock] < 0} {
      error "scan: [llength [dict get $domains $clock]] registers clocked from '$clock', which has no chain"
    }
  }
  set chains [lrepeat [llength $clocks] {}]
  foreach clock [lsort -unique $clocks] {
    set numbers [lsearch -all -exact $clocks $clock]
    set registers [dict get $domains $clock]
    set ends {}
    if {$near_ends} {
      foreach number $numbers {
        set last [scan_nearest $registers "$::env(SCAN_OUT)\[$number\]"]
        lappend ends $last
        set registers [lsearch -all -inline -not -exact $registers $last]
      }
    }
    set registers [$order_proc $registers [llength $numbers]]
    foreach number $numbers chain [scan_split $registers [llength $numbers]] last $ends {
      lset chains $number [concat $chain $last]
    }
  }
  return $chains
}

# Report chains
proc scan_report {chains} {
  set index 0
  foreach chain $chains {
    set clocks {}
    set crossings 0
    foreach inst $chain {
      lappend clocks [scan_clock_root [$inst findITerm CLK]]
      incr crossings [scan_crossing_end $inst]
    }
    set end [expr {[scan_crossing_end [lindex $chain end]] ? "a crossing endpoint" : "a plain register"}]
    puts [format "scan: chain %d  %5d registers  clock %s  %d crossing endpoints, ends on %s" \
      $index [llength $chain] [join [lsort -unique $clocks] ,] $crossings $end]
    incr index
  }
}
