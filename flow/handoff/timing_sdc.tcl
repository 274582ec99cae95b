# Constraints for the timing models

set source_dir [lindex $argv 0]
set out_dir [lindex $argv 1]
file mkdir $out_dir

# Copy each file without its driving cells
# A driving cell on a clock pin is counted into every arc of the model. The models are written
# without any, so the chip's own drivers count in their place.
set dropped 0
foreach path [lsort [glob -directory $source_dir *.sdc *.tcl]] {
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in

  set kept {}
  set statement {}
  foreach line $lines {
    lappend statement $line
    if {[string index $line end] eq "\\"} {
      continue
    }
    if {[regexp {^\s*set_driving_cell\s} [lindex $statement 0]]} {
      incr dropped
    } else {
      lappend kept {*}$statement
    }
    set statement {}
  }
  lappend kept {*}$statement

  set out_path [file join $out_dir [file tail $path]]
  set out [open $out_path w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  puts "handoff: wrote $out_path"
}
puts "handoff: $dropped set_driving_cell statements left out"

# Check that no driving cell is left
set failed 0
foreach path [glob -directory $out_dir *.sdc *.tcl] {
  set in [open $path]
  set text [read $in]
  close $in
  if {[string first set_driving_cell $text] >= 0} {
    puts "handoff: $path still sets a driving cell"
    set failed 1
  }
}
exit $failed
