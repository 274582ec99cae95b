kind = "block"
kit = "ihp-sg13g2"
cells = 220000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.666

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "sample_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "ds_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "est_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = ["core_clk", "sample_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_frame_cycles"
max = 24960

[[goal]]
figure = "macro_area_um2"
min = 757000

# Outline at RTL freeze: 62% starting utilization, 1.25:1
[[goal]]
figure = "die_area_um2"
min = 5267000
max = 5322000
