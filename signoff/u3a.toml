include = "signoff/u3a.limits.toml"
design = "design.json"
patience = 3

# Both pclks are divided from clk_sw and each pclk edge falls on a clk_sw edge, so transfers
# between them are timed paths, though each pclk comes through a mux of two gated legs.
related_clocks = [["clk_sw", "pclk0"], ["clk_sw", "pclk1"]]

# the layout stage that is judged: final, or eco after a repair of the routed design
[vars]
layout = "final"

[files]
synth = "build/synth/u3a.v"
def = "build/flow/$layout/u3a.def"
gds = "build/flow/$layout/u3a.gds"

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
