# Release 1.4 taps_saturated logic, synthesized on its own

# Register outputs in, register inputs out
# The inputs come from register outputs beside the logic, and the outputs cross up to 500 um to a
# spare flop or to flags[9], so the budget leaves 2.5 ns for that wire.
create_clock -name core_clk -period 6.667
set_input_delay -clock core_clk 0.8 [all_inputs]
set_output_delay -clock core_clk 2.5 [all_outputs]
set_load 0.02 [all_outputs]
