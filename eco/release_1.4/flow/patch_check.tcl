# Metal-only patch check

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PATCH_DEF)
set block [ord::get_db_block]
puts "patch check: read $::env(PATCH_DEF)"

# Check the rules over the whole layout
detailed_route -check_only -output_drc $stage_dir/drc_patched.rpt
set report [open $stage_dir/drc_patched.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "patch check: $violations routing violations in the patched layout"

# Check the changed nets' antennas and wires
set source [open $::env(PATCH_NETS)]
set antennas 0
set unrouted 0
set nets 0
while {[gets $source line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] kind name
  if {$kind eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch check: no net $name in $::env(PATCH_DEF)"
  }
  incr nets
  if {$kind eq "unloaded"} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "patch check: $name has no wire"
    incr unrouted
  }
  incr antennas [check_antennas -net $name]
}
close $source
puts "patch check: $antennas antenna violations and $unrouted nets without wire among $nets changed nets"

# Check the wiring for opens
if {[info exists ::env(PATCH_CHECK_HOOK)] && $::env(PATCH_CHECK_HOOK) ne ""} {
  source $::env(PATCH_CHECK_HOOK)
}
set opens 0
if {[llength [info procs patch_wiring_faults]]} {
  set opens [patch_wiring_faults]
  puts "patch check: $opens wiring faults"
} else {
  puts "patch check: wiring faults not checked, no PATCH_CHECK_HOOK"
  set opens 1
}
# Time the patched layout on its own extraction
# Nothing can be repaired after a metal-only patch, so the check fails on any negative slack that is
# not the listed miss below.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
read_scaled_spef $stage_dir/$::env(DESIGN_NAME).spef $stage_dir
puts "patch check: parasitics from the patched layout's extraction, scaled as the sign-off reads them"
report_corners "patch check"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
# A setup miss at the slow corner passes only as the listed miss: the row patch-setup of
# PATCH_PENDING gives its WNS, and the check holds the layout to it within PATCH_SETUP_TOLERANCE.
set listed ""
if {[info exists ::env(PATCH_PENDING)] && [file exists $::env(PATCH_PENDING)]} {
  set pending [open $::env(PATCH_PENDING)]
  while {[gets $pending line] >= 0} {
    if {[regexp {^patch-setup\s.*\(WNS (-[0-9.]+) ns\)} $line -> figure]} {
      set listed $figure
    }
  }
  close $pending
}
set late 0
foreach {delay scene} {max slow max fast min slow min fast} {
  lassign [corner_slack $delay $scene] worst
  if {$worst >= 0} {
    continue
  }
  if {$delay eq "max" && $scene eq "slow" && $listed ne ""
      && abs($worst - $listed) <= $::env(PATCH_SETUP_TOLERANCE)} {
    puts [format "patch check: setup slow corner WNS %.3f ns is the listed miss patch-setup (%.3f ns)" $worst $listed]
    continue
  }
  if {$delay eq "max" && $scene eq "slow" && $listed ne ""} {
    puts [format "patch check: setup slow corner WNS %.3f ns differs from the listed miss patch-setup (%.3f ns)" $worst $listed]
  }
  incr late
}
set source [open $::env(PATCH_NETS)]
while {[gets $source line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] kind name
  if {$kind in {"" unloaded}} {
    continue
  }
  set slacks {}
  foreach {delay scene} {max slow min fast} {
    set path [find_timing_paths -through [sta::find_net $name] -path_delay $delay -scenes $scene -group_path_count 1]
    if {$path eq ""} {
      lappend slacks none
    } else {
      lappend slacks [format "%.3f ns" [get_property $path slack]]
    }
  }
  puts "patch check: $kind net $name, setup slack [lindex $slacks 0] at the slow corner, hold slack [lindex $slacks 1] at the fast corner"
}
close $source

if {$violations > 0 || $antennas > 0 || $unrouted > 0 || $opens > 0 || $late > 0} {
  error "patch check: FAIL"
}
puts "patch check: pass"
