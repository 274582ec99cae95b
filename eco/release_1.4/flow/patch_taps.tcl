# Slack and load of nets to be tapped by a patch

set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Parasitics as the sign-off reads them
read_scaled_spef $::env(PATCH_SPEF) $stage_dir
puts "patch taps: parasitics from $::env(PATCH_SPEF), scaled as the sign-off reads them"

# Read the nets
set names {}
set source [open $::env(PATCH_TAP_NETS)]
while {[gets $source line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line ne ""} {
    lappend names $line
  }
}
close $source
if {[llength $names] == 0} {
  error "patch taps: $::env(PATCH_TAP_NETS) names no net"
}

# Report each net
# Slack is the worst of the paths through the net. The limits are read with their values from the
# check report at the slow corner, where slew and load are worst.
set top_level [[[$block getTech] findLayer [lindex [split $::env(PATCH_ROUTING_LAYERS) -] 1]] getRoutingLevel]
set missing 0
puts [format "%-44s %8s %8s %8s %8s  %-11s %-15s %-11s %s" net "setup sl" "setup fa" "hold sl" "hold fa" \
  fanout "load (pF)" "slew (ns)" "top layer"]
foreach name $names {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    puts "patch taps: no net $name"
    incr missing
    continue
  }
  set net [sta::find_net $name]
  set slacks {}
  foreach {delay scene} {max slow max fast min slow min fast} {
    set path [find_timing_paths -through $net -path_delay $delay -scenes $scene -group_path_count 1]
    if {$path eq ""} {
      lappend slacks none
    } else {
      lappend slacks [format "%.3f" [get_property $path slack]]
    }
  }

  report_check_types -max_slew -max_capacitance -max_fanout -net $net -verbose -scenes slow -digits 3 \
    > $stage_dir/checks.txt
  set report [open $stage_dir/checks.txt]
  set text [read $report]
  close $report
  set fanout "-"
  set load "-"
  set slew "-"
  if {[regexp {max fanout\s+(\S+)\s+fanout\s+(\S+)} $text -> limit value]} {
    set fanout "$value of $limit"
  }
  if {[regexp {max capacitance\s+(\S+)\s+capacitance\s+(\S+)} $text -> limit value]} {
    set load "$value of $limit"
  }
  if {[regexp {max slew\s+(\S+)\s+slew\s+(\S+)} $text -> limit value]} {
    set slew "$value of $limit"
  }

  set level 0
  set top none
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $level} {
        set level [$layer getRoutingLevel]
        set top [$layer getName]
      }
    }
  }
  if {$level > $top_level} {
    set top "$top, held"
  }
  puts [format "%-44s %8s %8s %8s %8s  %-11s %-15s %-11s %s" $name {*}$slacks $fanout $load $slew $top]
}
file delete $stage_dir/checks.txt
if {$missing > 0} {
  error "patch taps: $missing nets not found"
}
puts "patch taps: done"
