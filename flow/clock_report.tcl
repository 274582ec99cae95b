# Clock arrival at every sink

# Late rising arrival at each clock pin of a clock's registers and SRAMs, in ns from the port
proc clock_sink_arrivals {clock} {
  set sinks [dict create]
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    dict set sinks [get_full_name $pin] $pin
  }

  # Add the SRAM clock pins, which the register query may leave out
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] && [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }

  set arrivals {}
  dict for {name pin} $sinks {
    lappend arrivals [list $name [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

# Insertion delay and skew over every sink of a clock
proc report_clock_sinks {stage clock} {
  set arrivals [lsort -real -index 1 [clock_sink_arrivals $clock]]
  if {[llength $arrivals] == 0} {
    error "$stage: no sinks found on $clock"
  }
  lassign [lindex $arrivals 0] first_pin first
  lassign [lindex $arrivals end] last_pin last
  set macro_count 0
  set macro_first ""
  set macro_last ""
  foreach entry $arrivals {
    lassign $entry name arrival
    if {[string match */A_CLK $name]} {
      incr macro_count
      if {$macro_first eq "" || $arrival < $macro_first} {
        set macro_first $arrival
      }
      if {$macro_last eq "" || $arrival > $macro_last} {
        set macro_last $arrival
      }
    }
  }
  puts [format "%s: %s %d sinks, late arrival %.3f to %.3f ns, spread %.3f ns" $stage $clock \
    [llength $arrivals] $first $last [expr {$last - $first}]]
  puts "$stage: $clock earliest $first_pin, latest $last_pin"
  if {$macro_count > 0} {
    puts [format "%s: %s %d SRAM clock pins from %.3f to %.3f ns" $stage $clock $macro_count $macro_first $macro_last]
  }
  return [list $first $last [llength $arrivals]]
}

# SRAM clock offsets
# Each SRAM's clock pin and the registers that capture its read data, with the offset between the
# pin's arrival and the registers' mean arrival (positive when the SRAM is clocked earlier)
proc sram_capture_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend pins [get_pins "[[$load getInst] getName]/CLK"]
      }
    }
  }
  return $pins
}

proc sram_clock_offset {inst} {
  set macro [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]
  set arrivals {}
  foreach pin [sram_capture_pins $inst] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "no read data registers found on [$inst getName]"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $macro $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

proc report_sram_clock_offsets {stage} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [sram_clock_offset $inst] macro mean first last count
    puts [format "%s: SRAM %s clock %.3f ns, %d read registers %.3f to %.3f ns, offset %.3f ns" \
      $stage [$inst getName] $macro $count $first $last [expr {$mean - $macro}]]
  }
}
