include = "signoff/u3a.limits.toml"
design = "build/eco4/design.json"
patience = 3

# Both pclks are divided from clk_sw and each pclk edge falls on a clk_sw edge, so transfers
# between them are timed paths, though each pclk comes through a mux of two gated legs.
related_clocks = [["clk_sw", "pclk0"], ["clk_sw", "pclk1"]]

# ECO 4 on the routed layout of ECO 3: the close timeout by rate, in metal only. It is judged
# against the copy under build/eco4 that has ECO 1's and ECO 4's patches: its design description,
# RTL, bench and resynthesized netlist.
[files]
synth = "build/eco4/synth/u3a.v"
def = "build/eco4/flow/final/u3a.def"
gds = "build/eco4/flow/final/u3a.gds"

# modes

[[mode]]
name = "func_gen2x2"
sdc = ["constraints/func_gen2x2.sdc"]

[[mode]]
name = "func_gen2x1"
sdc = ["constraints/func_gen2x1.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# macros

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are inserted by the layout flow after synthesis"

# crossings


[[crossing]]
scheme = "reset"
from = ["rst_sw_n", "lk0_rst_n", "lk1_rst_n"]
modes = ["func_gen2x2", "func_gen2x1"]
reason = "the reset pins are asserted asynchronously and reach only the two-stage reset synchronizers of the reset generator"

[[crossing]]
scheme = "other"
from = ["rst_sw_n", "lk0_rst_n", "lk1_rst_n"]
modes = ["scan_shift"]
reason = "in test mode the synchronizers are bypassed so that rst_sw_n drives every reset directly as a timed input, and the link resets reach only their own synchronizers"

# lockup latches

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the scan bit where a chain passes from one clock tree to another"

# what ECO 4 keeps of the ECO 3 layout: every cell and fill cell in its place, so only metal
# and via layers change
[frozen]
start = "build/eco3/flow/final/u3a.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "ECO 4 is a metal-only change on ECO 3's spare cells"

# ECO 4's targets: no cell changed, the nets rerouted as the plan counts them, the two close
# timeouts, and no loss of worst setup against release 1.3
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

[[goal]]
figure = "bench_close_timeout_gen2x2"
min = 32
max = 32

[[goal]]
figure = "bench_close_timeout_gen2x1"
min = 64
max = 64

[[goal]]
figure = "setup_slack_ns"
min = 0.041381
