# Clocks, ports and crossings of fsync

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
set_clock_uncertainty -setup 0.375 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sample_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads, in the library's pF
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk sample_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
# The sign-off helper names the register nearest the mean arrival as reference pin once the tree
# is built, and gives the plain clock before it.
source /opt/signoff/sdc.tcl

# Input stream, west edge
set outside [at_mean_arrival sample_clk]
set stream_inputs [get_ports {in_data[*] in_type[*] in_valid}]
set_input_delay {*}$outside -max 5.0 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 5.0 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# Detector streams, east edge
set outside [at_mean_arrival core_clk]
set detector_inputs [get_ports {ds_ready est_ready}]
set detector_outputs [get_ports {ds_data[*] ds_frame ds_valid est_data[*] est_last est_valid}]
set_input_delay {*}$outside -max 3.0 $detector_inputs
set_input_delay {*}$outside -min 0.0 $detector_inputs
set_output_delay {*}$outside -max 3.0 $detector_outputs
set_output_delay {*}$outside -min 0.0 $detector_outputs

# Scan chains 0 to 6 and the scan enable on core_clk
set scan_budget [expr {0.2 * $core_period}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

# Scan chain 7 on sample_clk
set outside [at_mean_arrival sample_clk]
set scan_budget [expr {0.2 * $sample_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# Crossings and asynchronous inputs
# Every path between the two clocks, and from the reset pins, is bounded to one functional core
# period in both modes. That is no longer than either source period, so no Gray pointer changes
# twice while a synchronizer samples it.
set crossing_bound 6.25

# Reset pins
# The resets are asynchronous. They clear the reset synchronizers and the FIFO pointers, and reach
# every register through the test_mode bypass in shift. Hold is not checked because each
# synchronizer retimes the release, and the pins stay released while the chains shift.
set resets [get_ports {core_rst_n sample_rst_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from $resets
set_false_path -hold -from $resets

# Synchronizer first stages
# The FIFO's Gray pointers and its discard flag are sampled by sync_cell in the other domain. The
# clocks are unrelated, so a hold check between them means nothing.
set first_stages [get_pins -hierarchical *capture_stage*/D]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks sample_clk] -to $first_stages
set_false_path -hold -from [get_clocks sample_clk] -to $first_stages
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# FIFO words
# A word is written at least three core cycles before the synchronized write pointer lets the
# core side read it, and it holds until the read pointer has passed it.
set fifo_words [get_cells -hierarchical *entries*.word*]
set_max_delay -ignore_clock_latency $crossing_bound -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
