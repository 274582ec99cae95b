# Self-contained constraints of one mode

set mode $::env(HANDOFF_MODE)
set source_dir $::env(HANDOFF_CONSTRAINTS_DIR)
set helper $::env(HANDOFF_SDC_HELPER)

# Name the layout
set def_sha $::env(HANDOFF_DEF_SHA)
if {![regexp {^[0-9a-f]{12}$} $def_sha]} {
  puts "handoff: FAIL, no SHA-256 of the final DEF: '$def_sha'"
  exit 1
}
set run "an unnamed run"
if {$def_sha eq $::env(HANDOFF_RUN_DEF)} {
  set run $::env(HANDOFF_RUN)
}
puts "handoff: final layout of $run, DEF SHA-256 $def_sha"

# Load the routed block at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
}
puts "handoff: $mode, block loaded at both corners"

# Read the mode as the sign-off does
set ::clock_tree_built 1
read_sdc [file join $source_dir $mode.sdc]

# Choose the reference pins
# The helper picks the register nearest the mean clock arrival at every loaded corner. Its choice
# is written into the constraints as a plain pin, so they read without the helper.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    puts "handoff: FAIL, no reference pin for $name: $words"
    exit 1
  }
  set reference($name) [get_full_name [lindex $words 3]]
  puts "handoff: $name reference pin $reference($name)"
  foreach corner {slow fast} {
    puts [format "handoff: %s mean arrival at the registers, %s corner, %.3f ns" \
      $name $corner [mean_clock_arrival $name $corner]]
  }
}

# Record the slack for the read-back
set out [open $::env(HANDOFF_SLACK) w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set slack [worst_slack -corner $corner -$delay]
    puts $out [format "%s %s %.4f" $corner $delay $slack]
    puts [format "handoff: %s %s worst slack %.3f ns" $corner $delay $slack]
  }
}
close $out

# Read a constraints file
proc read_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

# Inline the shared file and resolve the helper
set inline_pattern {source \[file join \[file dirname \[info script\]\] (\S+)\]}
set lines {}
foreach line [split [string trimright [read_text [file join $source_dir $mode.sdc]]] "\n"] {
  if {[regexp "^$inline_pattern\$" $line -> shared]} {
    lappend lines {*}[split [string trimright [read_text [file join $source_dir $shared]]] "\n"]
  } else {
    lappend lines $line
  }
}

set kept {}
set in_tree_test 0
foreach line $lines {
  if {[regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$} $line]} {
    set in_tree_test 1
    continue
  }
  if {$in_tree_test && $line eq "\}"} {
    set in_tree_test 0
    continue
  }
  if {$in_tree_test} {
    set line [string trimleft $line]
  }
  if {[string trim $line] eq "source $helper"} {
    # Drop the comment that explains the helper, keep its label
    while {[llength $kept] > 1 && [string match "#*" [lindex $kept end]] &&
           [string match "#*" [lindex $kept end-1]]} {
      set kept [lrange $kept 0 end-1]
    }
    lappend kept "# Each reference pin is the register nearest the mean clock arrival of this layout at the slow"
    lappend kept "# and fast corners."
    continue
  }
  while {[regexp {\[at_mean_arrival (\w+)\]} $line -> name]} {
    if {![info exists reference($name)]} {
      puts "handoff: FAIL, no reference pin for $name"
      exit 1
    }
    set line [string map [list "\[at_mean_arrival $name\]" \
      "\[list -clock $name -reference_pin \[get_pins {$reference($name)}\]\]"] $line]
  }
  lappend kept $line
}

# Check that nothing of the helper is left
set text [join $kept "\n"]
foreach word [list at_mean_arrival clock_tree_built "info script" $helper] {
  if {[string first $word $text] >= 0} {
    puts "handoff: FAIL, the $mode constraints still hold '$word'"
    exit 1
  }
}
if {[regexp -line {^\s*source\s} $text]} {
  puts "handoff: FAIL, the $mode constraints still source a file"
  exit 1
}

# Write the mode
set out [open $::env(HANDOFF_SDC) w]
puts $out "# Constraints of $::env(DESIGN_NAME), mode $mode"
puts $out "# Final layout of $run, DEF SHA-256 $def_sha"
puts $out "# Netlist SHA-256 $::env(HANDOFF_NETLIST_SHA)"
puts $out ""
puts $out $text
close $out
puts "handoff: wrote $::env(HANDOFF_SDC)"
