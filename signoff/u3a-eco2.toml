include = "signoff/u3a.limits.toml"
design = "build/eco1/design.json"
patience = 3

# Both pclks are divided from clk_sw and each pclk edge falls on a clk_sw edge, so transfers
# between them are timed paths, though each pclk comes through a mux of two gated legs.
related_clocks = [["clk_sw", "pclk0"], ["clk_sw", "pclk1"]]

# ECO 2 on the routed layout of ECO 1. It changes no RTL, so it is judged against ECO 1's patched
# copy under build/eco1: its design description, RTL, bench and resynthesized netlist.
[files]
synth = "build/eco1/synth/u3a.v"
def = "build/eco2/flow/final/u3a.def"
gds = "build/eco2/flow/final/u3a.gds"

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

# what ECO 2 keeps of the ECO 1 layout
# ECO 2 takes out hold cells and gives cells another flavour in the same footprint. Every other
# cell keeps its place, and no clock cell, clock net or register changes.
[frozen]
start = "build/eco1/flow/final/u3a.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["hold*"]
reason = "ECO 2 takes out the hold cells that no hold check needs; every other cell keeps its place"

# ECO 2's targets: the block's worst setup no lower than release 1.2's, and power, leakage and
# cell area below it (leakage by 10%)
[[goal]]
figure = "setup_slack_ns"
min = 0.032846

[[goal]]
figure = "cell_area_um2"
max = 8996.25

[[goal]]
figure = "power_mw"
max = 151.668

[[goal]]
figure = "leakage_power_mw"
max = 2.4077

# the size of the change, as the plan lists it: its hold cells out, its threshold swaps, no cell
# added or moved, and at most two nets changed for each cell out (its output net goes and its
# input net is routed again)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 4515

[[goal]]
figure = "cells_resized"
max = 1436

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9030
