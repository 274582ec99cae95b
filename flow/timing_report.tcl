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

# Read an extraction scaled as the sign-off reads it
# The kit's extraction rules hold one nominal model, and the sign-off takes its capacitance times
# ECO_LATE_CAP_SCALE for late paths and ECO_EARLY_CAP_SCALE for early ones.
set ::spef_scale [file join [file dirname [info script]] spef_scale.py]
proc read_scaled_spef {spef stage_dir} {
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  foreach {corner factor} [list slow $::env(ECO_LATE_CAP_SCALE) fast $::env(ECO_EARLY_CAP_SCALE)] {
    exec $python $::spef_scale --factor $factor --out $stage_dir/scaled_$corner.spef $spef >@ stdout
    read_spef -corner $corner $stage_dir/scaled_$corner.spef
    file delete $stage_dir/scaled_$corner.spef
  }
}

# Scale the wire capacitance of the estimates in the same way
proc scale_wire_estimates {} {
  foreach {corner factor} [list slow $::env(ECO_LATE_CAP_SCALE) fast $::env(ECO_EARLY_CAP_SCALE)] {
    foreach {layer resistance capacitance} $::env(LAYER_RC) {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $factor}]
    }
    set_wire_rc -corner $corner -signal -layers $::env(SIGNAL_WIRE_RC_LAYERS)
    set_wire_rc -corner $corner -clock -layers $::env(CLOCK_WIRE_RC_LAYERS)
  }
}

# Delay the clock of registers short of setup
# Where a register has less than slack_limit of setup slack, but the paths from it have
# ECO_SKEW_AFTER to spare and its own hold has ECO_SKEW_HOLD, its clock pin moves behind a buffer on
# its leaf net. A clock pin that already sits behind such a buffer, or arrives more than
# ECO_SKEW_SPREAD after the earliest core_clk sink, keeps its clock, so that the skew over all sinks
# stays within the specification's 0.6 ns. Each delayed register is listed in the log.
proc delay_register_clocks {stage slack_limit} {
  set earliest 1e9
  foreach pin [concat [all_registers -clock core_clk -edge_triggered -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "name == A_CLK"]] {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  set skew_latest [expr {$earliest + $::env(ECO_SKEW_SPREAD)}]
  puts [format "%s: clock pins arriving after %.3f ns keep their clock" $stage $skew_latest]
  set skew_loads [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack_limit] {
    set data_pin [get_property $path endpoint]
    set inst [get_cells -of_objects $data_pin]
    set clock_pin [get_pins -quiet -of_objects $inst -filter "name == CLK"]
    if {$clock_pin eq ""} {
      continue
    }
    set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
    if {[string match *_skew_net_* $clock_net] || [get_property $clock_pin arrival_max_rise] > $skew_latest} {
      continue
    }
    set after [find_timing_paths -path_delay max -scenes slow -from $clock_pin -group_path_count 1]
    set hold [find_timing_paths -path_delay min -scenes fast -to $data_pin -group_path_count 1]
    if {$after eq "" || $hold eq ""} {
      continue
    }
    if {[get_property $after slack] < $::env(ECO_SKEW_AFTER) || [get_property $hold slack] < $::env(ECO_SKEW_HOLD)} {
      continue
    }
    dict lappend skew_loads $clock_net [get_full_name $clock_pin]
  }
  set leaf_count 0
  set register_count 0
  dict for {leaf pins} $skew_loads {
    insert_buffer -buffer_cell $::env(ECO_SKEW_BUFFER) -load_pins [get_pins $pins] \
      -buffer_name ${stage}_skew_$leaf_count -net_name ${stage}_skew_net_$leaf_count
    puts "$stage: clock of [llength $pins] registers on $leaf delayed by one buffer"
    foreach pin $pins {
      puts "$stage: delayed clock $pin"
    }
    incr leaf_count
    incr register_count [llength $pins]
  }
  puts "$stage: $register_count register clocks delayed on $leaf_count clock leaves"
  return $register_count
}

# Paths of every setup endpoint below a slack
# One path to each endpoint at the slow corner, in full, so that flow/endpoint_classes.py can sort
# the endpoints by class with their launch and capture clock arrivals.
proc write_endpoint_paths {file slack_limit} {
  report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_limit -digits 3 > $file
  puts "endpoint paths below $slack_limit ns written to $file"
}
