# Synthesis script for gatesyn

lassign $argv top out sdc form
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
puts "synthesis: $top ($form) from [llength $sources] files into $out"
file mkdir $out

# Libraries, slow corner, macros last
set_thread_count 8
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach ram $rams {
  read_liberty $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach ram $rams {
  read_lef $kit/sg13g2_sram/lef/$ram.lef
}

# Cells left to later stages
# Scan flops are swapped in by the scan stage, delay cells are for hold repair, and three-state
# drivers and bus holders have no use in this design.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold}

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n sample_rst_n}

# Hierarchy
# The register file keeps its own module and ports. The units form only groups the rest by
# module for the cell report, and writes no netlist for the flow.
set_keep_hierarchy -in_place regfile
if {$form eq "units"} {
  set_keep_hierarchy -all -across
}

# Sources and constraints
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates
# Every gate that clock_gate instantiates stays, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*" *]

# Margin beyond the layout's derate
# Synthesis aims 5% past the sign-off late derate, to leave room for what placement loses.
set_timing_derate -late 1.10 -cell_delay

# Share of the period to aim at
# At the full period gatesyn built every path to the period (estimate: "of which the aim leaves
# 0.000 unused"), and the first layout at 6.25 ns missed by up to 0.57 ns on the global routes,
# mostly the clock tree's on-chip variation below the trunk and wire. Aiming at 94% keeps 0.375 ns.
set_layout_estimate -figures {aim 0.94}

# Build
# The flow's netlist is mapped at the highest effort, which searches the sized cells longest. On
# the gated RTL it gave 21,873 um2 less area than high effort, and high 36,006 um2 less than the
# default on the release 1.1 RTL, for about three and four times the time. The count by unit
# only groups cells and stays at high effort.
if {$form eq "units"} {
  synthesize -effort high
} else {
  synthesize -effort max -stages $out/stages
}
report_results > $out/results.rpt
report_results

# Cells by unit
# Each cell counts for its top-level instance and for the instance below that.
if {$form eq "units"} {
  foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /]
    set units [list [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]]
    if {[llength $path] > 2} {
      lappend units [join [lrange $path 0 1] /]
    }
    foreach unit $units {
      foreach figure {cells buffers registers area} {
        if {![info exists count($unit,$figure)]} {
          set count($unit,$figure) 0
        }
      }
      incr count($unit,cells)
      if {[get_property $cell is_buffer]} {
        incr count($unit,buffers)
      }
      if {[string match sg13g2_df* [get_property $cell ref_name]]} {
        incr count($unit,registers)
      }
      set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
      set seen($unit) 1
    }
  }
  set report [open $out/units.rpt w]
  puts $report [format "%-40s %8s %8s %10s %12s" unit cells buffers registers area_um2]
  foreach unit [lsort -dictionary [array names seen]] {
    puts $report [format "%-40s %8d %8d %10d %12.1f" $unit $count($unit,cells) $count($unit,buffers) \
      $count($unit,registers) $count($unit,area)]
  }
  close $report
  puts "synthesis: cells by unit in $out/units.rpt"
  exit 0
}

# Reports
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
report_check_types > $out/electrical.rpt
report_self_check > $out/self_check.rpt

# Netlist and reference for equivalence
write_netlist $out/$top.v
write_register_record $out/registers.tsv
file mkdir $out/reference
write_reference -findings $out/reference/$top.found $out/reference/$top.v
puts "synthesis: wrote $out/$top.v"
