include = "signoff/bgs_top.limits.toml"
design = "design.json"
patience = 3

# the layout folder, which -D flow=NAME points at another build
[vars]
flow = "flow"

[files]
synth = "build/$flow/synth/bgs_top.v"
def = "build/$flow/final.def"
gds = "build/$flow/final.gds"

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

# outputs that the AXI protocol settings hold constant
[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_awburst", "m_axi_arsize", "m_axi_awsize", "m_axi_arcache", "m_axi_awcache",
         "m_axi_arprot", "m_axi_awprot", "m_axi_wstrb"]
reason = "every burst is INCR of full 16-byte beats with every byte strobe set, and cache and protection attributes are fixed, as the interface specification states"

[[allow]]
what = "constant_output"
names = ["m_axi_arid[2]", "m_axi_arid[3]", "m_axi_awid[2]", "m_axi_awid[3]",
         "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "the IDs are the client numbers 0 to 2 and no burst is longer than 16 beats, so the upper ID and length bits are always 0"

# inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset of the APB address is ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access in its setup phase on PSEL, and its PREADY register is set at the earliest in the cycle after, the first access-phase cycle (at once while the core is in reset, otherwise after the request has crossed to the core and back); an assertion checks that PREADY is high only in an access phase"

[[allow]]
what = "unread_input"
names = ["isp_tdata[10]", "isp_tdata[11]", "isp_tdata[12]", "isp_tdata[13]", "isp_tdata[14]", "isp_tdata[15]",
         "isp_tdata[26]", "isp_tdata[27]", "isp_tdata[28]", "isp_tdata[29]", "isp_tdata[30]", "isp_tdata[31]",
         "isp_tdata[42]", "isp_tdata[43]", "isp_tdata[44]", "isp_tdata[45]", "isp_tdata[46]", "isp_tdata[47]",
         "isp_tdata[58]", "isp_tdata[59]", "isp_tdata[60]", "isp_tdata[61]", "isp_tdata[62]", "isp_tdata[63]"]
reason = "luma is 10 bits in a 16-bit lane, and the upper 6 bits of each of the four lanes are ignored"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the reset comes straight from its port, which the tester drives in step with the shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bridge.req", "u_regs.u_file.ack", "u_regs.u_file.irq_core"]
modes = ["func"]
reason = "the APB request and its acknowledge form a four-phase handshake, and the interrupt is a level; each passes a two-flop bgs_sync"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync_core.q"]
modes = ["func"]
reason = "the core's synchronized reset reaches the APB domain through a two-flop bgs_sync, so that the bridge answers PSLVERR during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.req_index", "u_regs.u_bridge.req_wdata", "u_regs.u_bridge.req_write"]
modes = ["func"]
reason = "address, data and direction are held from the launch of a request until its acknowledge, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.rdata"]
to = ["u_regs.u_bridge.prdata_q"]
modes = ["func"]
reason = "the core's read data is held from its acknowledge until the next request, and the bridge takes it only on the synchronized acknowledge"

# release 1.1's goals that the command measures; scripts/check_goals.py holds the others
[[goal]]
figure = "power_mw"
max = 152

[[goal]]
figure = "placed_cells"
max = 95000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Power on the workload run. The static drop is fed over the block's M9 supply pins, where the
# SoC grid joins the block, so no other sources are named.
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
