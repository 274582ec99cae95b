# Synthesis of release 1.4's added logic for gatesyn

lassign $argv top out sdc source
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "synthesis: $top from $source into $out"
file mkdir $out

# Library and technology, slow corner
set_thread_count 4
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells left out, as in the block's synthesis
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold}

# Build
read_rtl -top $top $source
read_sdc $sdc
synthesize -effort max
report_results > $out/results.rpt
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 4 > $out/paths.rpt
write_netlist -flat -noattr $out/$top.v
puts "synthesis: wrote $out/$top.v"
