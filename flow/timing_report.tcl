# Timing report procedures

# Worst and total negative slack of one corner
proc corner_slack {delay scene args} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total [llength $paths]]
}

# Setup and hold at both corners
proc report_corners {stage} {
  foreach {delay scene kind} {max slow setup max fast setup min slow hold min fast hold} {
    lassign [corner_slack $delay $scene] worst total
    puts [format "%s: %s %s corner WNS %.3f ns TNS %.3f ns" $stage $kind $scene $worst $total]
  }
}

# Register file area and worst read slack
proc report_regfile {stage} {
  set block [ord::get_db_block]
  set total 0
  set regfile 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    incr total $area
    if {[string first "$::env(REGFILE_INSTANCE)/" [$inst getName]] == 0} {
      incr regfile $area
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set total [expr {double($total) / $dbu / $dbu}]
  set regfile [expr {double($regfile) / $dbu / $dbu}]
  set read_registers [get_pins "$::env(REGFILE_INSTANCE)/rd_*/D"]
  lassign [corner_slack max slow -to $read_registers] worst
  puts [format "%s: register file area %.0f um2 of %.0f um2 cells (%.1f%%), worst read slack %.3f ns at %d endpoints" \
    $stage $regfile $total [expr {100 * $regfile / $total}] $worst [llength $read_registers]]
}
