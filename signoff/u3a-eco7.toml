include = "signoff/u3a.limits.toml"
design = "build/eco7/design.json"
patience = 3

# Both pclks are divided from clk_sw and each pclk edge falls on a clk_sw edge, so transfers
# between them are timed paths, though each pclk comes through a mux of two gated legs.
related_clocks = [["clk_sw", "pclk0"], ["clk_sw", "pclk1"]]

# ECO 7 on the routed layout of ECO 6, metal only on spare cells: the outbound aligner takes the
# chunk that follows a close without a wait of the room rule. It is judged against the copy under
# build/eco7 that has the patches of ECO 1, ECO 4, ECO 5, ECO 6 and ECO 7: its design description,
# RTL, bench and resynthesized netlist.
[files]
synth = "build/eco7/synth/u3a.v"
def = "build/eco7/flow/final/u3a.def"
gds = "build/eco7/flow/final/u3a.gds"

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
reason = "the reset pins are asserted asynchronously and reach only the two-stage reset synchronizers of the reset generator; the synchronizers' asynchronously asserted outputs clear registers, form the pclk domain resets and gate output pins, and every register that takes a reset as data takes a copy asserted at a clk_sw edge"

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

# what ECO 7 keeps of the ECO 6 layout: every cell and fill cell in its place, so only metal and
# via layers change
[frozen]
start = "build/eco6/flow/final/u3a.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "ECO 7 is a metal-only change on ECO 3's spare cells"

# ECO 7's targets: no cell changed; the nets rerouted within twice the connect stage's count of
# 22; the overrun case reached on both ports; the two close timeouts unchanged (the payload
# rate is a limit of the included file); no loss of worst setup against release 1.3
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
max = 44

[[goal]]
figure = "bench_overrun_waits_port0"
min = 1

[[goal]]
figure = "bench_overrun_waits_port1"
min = 1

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
