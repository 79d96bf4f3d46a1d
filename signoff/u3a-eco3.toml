include = "signoff/u3a.limits.toml"
design = "build/eco1/design.json"
patience = 3

# Both pclks are divided from clk_sw and each pclk edge falls on a clk_sw edge, so transfers
# between them are timed paths, though each pclk comes through a mux of two gated legs.
related_clocks = [["clk_sw", "pclk0"], ["clk_sw", "pclk1"]]

# ECO 3 on the routed layout of ECO 2. It changes no RTL, so it is judged against ECO 1's patched
# copy under build/eco1: its design description, RTL, bench and resynthesized netlist.
[files]
synth = "build/eco1/synth/u3a.v"
def = "build/eco3/flow/final/u3a.def"
gds = "build/eco3/flow/final/u3a.gds"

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

# what ECO 3 keeps of the ECO 2 layout
# ECO 3 adds spare cells and their tie cells in free sites. Every start cell keeps its place, and
# the clock tree keeps its cells and places; each spare flip-flop is a new sink of a clk_sw leaf.
[frozen]
start = "build/eco2/flow/final/u3a.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*"]
reason = "the spare flip-flops take the clock of the nearest clk_sw register, so that a metal-only fix can use them without a new clock wire; they are the only new sinks"

# ECO 3's targets: the change as the plan counts it and no loss of worst setup against release 1.3.
# The plan adds 1,118 spares and 164 tie cells and routes 218 nets (164 tie nets, 52 clock leaves
# that gain a spare flip-flop and the two nets of the ready input's bypass); the router may move at
# most one neighbour's wires for each.
[[goal]]
figure = "setup_slack_ns"
min = 0.041381

[[goal]]
figure = "cells_added"
max = 1282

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
max = 436
