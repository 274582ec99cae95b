# Unit synthesis for release equivalence

lassign $argv top out
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
puts "unit synthesis: $top into $out"
file mkdir $out

# Libraries, slow corner, macros last
set_thread_count 4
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
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold}

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
read_rtl -top $top {*}$sources

# Keep every instantiated clock gate
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*" *]

# Build
# No constraints are read, so the unit is built for area. The stages are the checker's hints.
synthesize -effort high -stages $out/stages
write_netlist $out/net.v
puts "unit synthesis: wrote $out/net.v"
