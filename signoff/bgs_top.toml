include = "signoff/bgs_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/bgs_top.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/bgs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgs_top_shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x21"

# ports that the locked limits leave out in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_en", "scan_mode"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains in the layout database"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan mode the reset comes straight from its port, which the tester drives in step with the shift clocks"

# power
[power]
workload = "test=workload"

# coverage exclusions
[[coverage.exclude]]
module = "bgs_lane"
text = ["default: begin"]
reason = "The line-slot state has seven named codes in three bits and each has its own arm, so after reset it never takes the eighth code that only this arm serves."

[[coverage.exclude]]
module = "bgs_prop"
text = ["default: begin"]
reason = "The propagation state has seven named codes in three bits and each has its own arm, so after reset it never takes the eighth code that only this arm serves."

[[coverage.exclude]]
module = "bgs_seq"
text = ["default: begin"]
reason = "The pass state has eleven named codes in four bits and each has its own arm, so after reset it never takes codes 11 to 15, which only this arm serves."

[[coverage.exclude]]
module = "bgs_mask"
text = ["if (bitmap_push) begin"]
reason = "The else arm repeats a refine-bitmap read that lost the shared read port to the tile scheduler. The mask writer reads the bitmap only after the last fine result of its frame. The scheduler's walk of that frame has ended before the last fine line is dispatched, and the next frame's walk starts only after this frame is done, so the two never read in one cycle."

[[coverage.exclude]]
module = "bgs_pyramid_writer"
text = ["if (offset_sum[4]) begin"]
reason = "The else arm takes a burst that ends inside a 256-byte page, which needs a level that is not a whole number of pages or a luma base that is not 256-byte aligned. Level 1 holds 512 T bytes and level 2 holds 128 T bytes with T even, and the interface specification requires 256-byte aligned luma bases, so no supported input reaches it."

[[coverage.exclude]]
module = "bgs_cache_fill"
text = ["if (entry_wb_pending[e] && entry_victim[e] == entry_line[request_entry]) begin"]
reason = "A fill waits here only when a line is allocated again while the write-back of its own eviction still waits for its B response. A frame uses each model line once, and the smallest frame that evicts (T = 8, 160 lines) makes 31 further allocations, each with a dirty victim, between a line's eviction and its next use. Write-backs are issued in allocation order, B responses of one ID return in order, and an entry with a dirty victim is freed only by its B response, so the 16-entry miss table allows at most 15 allocations after an eviction before its B arrives. Abort and flush both wait for every B. The cache unit bench replays this case."
