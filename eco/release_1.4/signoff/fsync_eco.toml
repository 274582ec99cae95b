include = ["signoff/fsync_eco.limits.toml", "signoff/fsync.power.toml"]
design = "build/eco/design.json"

# The block is large enough that the whole run needs more than the tools' default time
patience = 2

# Patched layout
# The netlist is the patched RTL's synthesis, and the layout is release 1.3's final layout with the
# patch applied by make eco-final.
[files]
synth = "build/eco/synth/fsync.v"
def = "build/eco/flow/final/fsync.def"
gds = "build/eco/flow/final/fsync.gds"

# All-layer change on release 1.3
# The start is the copy of release 1.3's final DEF that the patch stage checked against that
# release's digest. The change adds its logic beside the registers that it reads and routes the
# nets of the added cells and of the pins that they tap again, on Metal1 to Metal5. Every cell of
# release 1.3 stays in its place, clock buffers, clock gates, flops, spare cells, macros and taps
# among them. TopMetal1 and its vias carry the power grid and TopMetal2 is the chip's, so their
# masks stay as they are.
[frozen]
start = "build/eco/flow/base/fsync.def"
keep = ["placement", "clock_tree", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The added logic is 87 cells and 4 buffers, and nothing of release 1.3 is removed, moved or resized
[[goal]]
figure = "cells_added"
max = 91

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Targets of release 1.4
# Setup and hold keep margins of 0.10 ns and 0.05 ns, the clock tree the insertion limit and
# release 1.3's skew target, and power stays within 1% of release 1.3's 111.739 mW on the workload.
[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "clock_latency_ns"
max = 3.0

[[goal]]
figure = "clock_skew_ns"
max = 0.50

[[goal]]
figure = "power_change_pct"
value = "100 * (power_mw / 111.739 - 1)"
min = -1.0
max = 1.0

# The power grid's TopMetal1 vias use the kit's viaTop1Array rule, which only the kit's own
# technology LEF has
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Leave out the extra rule decks, as a release does above 10,000 cells
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sample_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass through a reset_sync into each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.u_in_fifo.write_gray", "u_frontend.u_in_fifo.read_gray"]
reason = "FIFO pointers in Gray code, each sampled by a two-flop sync_cell in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.u_in_fifo.discarding"]
to = ["u_frontend.u_in_fifo.u_discard_sync.capture_stage"]
reason = "the core side's discard flag, a flop of its own, sampled by a two-flop sync_cell in the sample domain"

[[crossing]]
scheme = "qualified"
from = ["u_frontend.u_in_fifo.entries[*].word"]
reason = "FIFO words, read through the core side's read pointer, which reaches a word only after the synchronized write pointer shows it written"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps in scan flops and stitches the chains after synthesis"

# Coverage exclusions
[[coverage.exclude]]
module = "mac_lane"
text = ["assign next_q = (sum_q[ACCUMULATOR_BITS]"]
reason = "the imaginary part of a conjugate product of 16-bit values stays below 2^31 - 2^15 in size, so the 256 products of a correlation never leave 40 bits, and every other sum has 16 products at most"

[[coverage.exclude]]
module = "regfile"
text = ["if (bypass_hit[2])"]
reason = "write port 2 writes only r entries, in the load and in the sweep, and the update unit reads r only in the four cycles before the sweep, so no read meets a port 2 write"

[[coverage.exclude]]
module = "sequencer"
text = ["(hyp_count > 4'd12)"]
reason = "the decoder commits a hypothesis table only with 1 to 12 entries"

[[coverage.exclude]]
module = "sequencer"
text = ["if (!result_busy)"]
reason = "an estimate starts only while the packer is idle, and only REPORT starts the packer, so the packer is idle whenever REPORT is reached"

[[coverage.exclude]]
module = "sequencer"
text = ["default: state <= IDLE;"]
reason = "no input leads to an unused state code"

[[coverage.exclude]]
module = "sequencer"
text = ["else if (tail_cycles != 6'h3F)"]
reason = "the counter serves only the tail assertion, which fails at 40 cycles, before the counter could stop at 63"

[[coverage.exclude]]
module = "update_unit"
text = ["(scalar_rounded > 35'h1FFFF)"]
reason = "the largest reciprocal is 65,532 and the largest quotient rounds 65,535 x 131,071 / 2^16 to 131,069, so the 17-bit limit is never reached"

[[coverage.exclude]]
module = "update_unit"
text = ["quotient_shift > 8'sd63"]
reason = "every divisor is below 2^45 (16 terms of p.Gp up to 2^40, or the 263 squared 18-bit terms of the Gauss-Newton step's remaining energy E' up to 2^35 each), so the quotient shift is at most 15 + 44 = 59"
