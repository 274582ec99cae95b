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
