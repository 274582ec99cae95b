# Port probe constraints

# Time every data port against both clocks
# The same constraints go on the block and on its model, so that each figure compares like with
# like. The clocks are unrelated, so a port is timed only against the registers of its own clock.
create_clock -name core_clk -period 6.25 [get_ports core_clk]
create_clock -name sample_clk -period 12.5 [get_ports sample_clk]
set_clock_groups -asynchronous -group core_clk -group sample_clk
set_propagated_clock [all_clocks]

# Hold the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Leave out reset removal, as the functional constraints do
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n}]

# Drive and load the ports alike
set probe_inputs [all_inputs -no_clocks]
set_input_transition $::probe_slew [all_inputs]
set_load $::probe_load [all_outputs]
foreach clock {core_clk sample_clk} {
  set_input_delay 0.0 -clock $clock -add_delay $probe_inputs
  set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}

# Worst setup and hold slack at each data port
proc probe_ports {} {
  set figures {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set row {}
    foreach delay {max min} {
      set ends [find_timing_paths $side $port -path_delay $delay]
      lappend row [expr {[llength $ends] ? [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]] : "none"}]
    }
    dict set figures $name $row
  }
  return $figures
}
