# Constraints read-back in a fresh session

set mode $::env(HANDOFF_MODE)
set failed 0

# Load the delivered netlist at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

# Read parasitics and constraints with their messages logged
set log_path $::env(HANDOFF_SDC_LOG)
log_begin $log_path
foreach corner {slow fast} {
  if {[catch {read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])} message]} {
    puts "handoff: FAIL, reading the $corner parasitics stopped: $message"
    set failed 1
  }
}
set read_failed [catch {read_sdc $::env(HANDOFF_SDC)} message]
log_end
if {$read_failed} {
  puts "handoff: FAIL, reading $::env(HANDOFF_SDC) stopped: $message"
  set failed 1
}

# Check that every net with a load has parasitics
# A driver whose net has no load gets no parasitics, and is only counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set listing 0
    if {$partial > 0} {
      puts "handoff: FAIL, $partial drivers partly without parasitics"
      set failed 1
    }
  } elseif {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
  } elseif {$listing && [string trim $line] ne ""} {
    set driver [get_pins -quiet [string trim $line]]
    if {$driver eq ""} {
      set driver [get_ports [string trim $line]]
    }
    set net [get_nets -of_objects $driver]
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$loads > 0} {
      puts "handoff: FAIL, [string trim $line] drives $loads pins without parasitics"
      set failed 1
    } else {
      incr unloaded
    }
  }
}
if {![info exists partial]} {
  puts "handoff: FAIL, no parasitic annotation report"
  set failed 1
}
puts "handoff: parasitics on every loaded net, $unloaded drivers without a load"

# Count the messages
set in [open $log_path]
set messages [split [string trim [read $in]] "\n"]
close $in
set warnings 0
foreach line $messages {
  if {[regexp {^(Warning|Error)} $line]} {
    puts "handoff: FAIL, $line"
    incr warnings
  }
}
puts "handoff: $mode constraints read with $warnings warnings or errors"
if {$warnings} {
  set failed 1
}

# Check that the header names the layout read
set in [open $::env(HANDOFF_SDC)]
set header [lrange [split [read $in] "\n"] 0 2]
close $in
set def_sha $::env(HANDOFF_DEF_SHA)
if {[lsearch -regexp $header "^# Final layout of .*, DEF SHA-256 $def_sha\$"] < 0} {
  puts "handoff: FAIL, the header does not name the final DEF $def_sha"
  set failed 1
} else {
  puts "handoff: header names the final DEF $def_sha"
}

# Compare the clocks and the slack with those of the source constraints
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "handoff: clocks [join $clocks {, }]"
if {$clocks ne {core_clk sample_clk}} {
  puts "handoff: FAIL, the clocks are not core_clk and sample_clk"
  set failed 1
}
set in [open $::env(HANDOFF_SLACK)]
set expected [split [string trim [read $in]] "\n"]
close $in
if {[llength $expected] != 4} {
  puts "handoff: FAIL, $::env(HANDOFF_SLACK) holds [llength $expected] figures, not 4"
  set failed 1
}
foreach line $expected {
  lassign $line corner delay wanted
  set slack [worst_slack -corner $corner -$delay]
  set match [expr {abs($slack - $wanted) <= 0.0005}]
  puts [format "handoff: %s %s worst slack %.3f ns, source constraints %.3f ns%s" \
    $corner $delay $slack $wanted [expr {$match ? "" : ", FAIL"}]]
  if {!$match} {
    set failed 1
  }
}

if {$failed} {
  puts "handoff: $mode constraints read-back FAIL"
  exit 1
}
puts "handoff: $mode constraints read-back pass"
