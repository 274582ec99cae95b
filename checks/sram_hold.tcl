# SRAM input hold margins

set layout $::env(SRAM_HOLD_DB)
set parasitics $::env(SRAM_HOLD_SPEF)
set report $::env(SRAM_HOLD_REPORT)

# Kit views of the fast corner
puts "sram hold: reading the fast corner"
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}

# Layout, constraints and extracted parasitics
foreach file [list $layout $parasitics $::env(SDC_FILE)] {
  if {![file exists $file]} {
    puts "sram hold: FAIL, no file $file"
    exit 1
  }
}
read_db $layout
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $parasitics
puts "sram hold: parasitics from $parasitics"

# Pins held by a tie cell carry no timing
proc tied {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Worst hold slack of each input group of each SRAM
set macros {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  lappend macros [get_full_name $cell]
}
set macros [lsort $macros]
if {[llength $macros] != 10} {
  puts "sram hold: FAIL, [llength $macros] SRAMs found, 10 expected"
  exit 1
}
set groups {data A_DIN* address A_ADDR* mask A_BM* control {A_MEN A_WEN A_REN}}
set output [open $report w]
puts $output [format "%-28s %10s %10s %10s %10s" instance data address mask control]
set worst 1e9
set unread 0
foreach macro $macros {
  set row [format "%-28s" $macro]
  foreach {group patterns} $groups {
    set group_worst 1e9
    set group_tied 0
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $macro/$pattern] {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
          if {[tied $pin]} {
            incr group_tied
          } else {
            incr unread
          }
          continue
        }
        set group_worst [expr {min($group_worst, $slack)}]
      }
    }
    if {$group_worst == 1e9 && $group_tied > 0} {
      append row [format " %10s" tied]
    } elseif {$group_worst == 1e9} {
      append row [format " %10s" none]
      incr unread
    } else {
      append row [format " %10.3f" $group_worst]
      set worst [expr {min($worst, $group_worst)}]
    }
  }
  puts $output $row
  puts "sram hold: $row"
}
close $output

# Verdict
if {$unread > 0} {
  puts "sram hold: FAIL, $unread pins or groups without a hold slack"
  exit 1
}
if {$worst < 0} {
  puts [format "sram hold: FAIL, worst %.3f ns" $worst]
  exit 1
}
puts [format "sram hold: pass, worst %.3f ns at the fast corner" $worst]
