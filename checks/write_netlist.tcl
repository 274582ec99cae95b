# Gate netlist from a placed DEF

puts "netlist: reading LEFs"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

puts "netlist: reading $::env(NETLIST_DEF)"
read_def $::env(NETLIST_DEF)

puts "netlist: writing $::env(NETLIST_OUT)"
write_verilog $::env(NETLIST_OUT)
puts "netlist: done"
