include = "signoff/fsync.limits.toml"
design = "design.json"

[files]
synth = "build/synth/fsync.v"
def = "build/flow/final/fsync.def"
gds = "build/flow/final/fsync.gds"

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
scheme = "other"
from = ["core_rst_n", "sample_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer in shift, and the pins stay released while the chains shift"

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
