include = "signoff/bgs_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/bgs_top.v"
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
