include = "signoff/u3a.limits.toml"
design = "build/eco1/design.json"
patience = 3

# Both pclks are divided from clk_sw and each pclk edge falls on a clk_sw edge, so transfers
# between them are timed paths, though each pclk comes through a mux of two gated legs.
related_clocks = [["clk_sw", "pclk0"], ["clk_sw", "pclk1"]]

# ECO 1 on the routed layout of release 1.0, judged against the patched copy that make applies
# under build/eco1: its design description, RTL, bench and resynthesized netlist
[files]
synth = "build/eco1/synth/u3a.v"
def = "build/eco1/flow/final/u3a.def"
gds = "build/eco1/flow/final/u3a.gds"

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

# what the ECO keeps of the release 1.0 layout
# Placement is not kept as a whole: the netlist change removes the cells of the old read plan,
# which the check counts as moved, and the router gives four released cells of that logic another
# function and place. The goals below bound the moves instead. The clock tree keeps every cell,
# place and sink of release 1.0 but those that the change adds or removes, listed here.
[frozen]
start = "build/flow/final/u3a.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_port0.u_sw_tx.g_spare*", "u_port1.u_sw_tx.g_spare*", "u_port0.u_sw_tx.spare_*",
  "u_port1.u_sw_tx.spare_*", "u_port0.u_sw_tx.take_*", "u_port1.u_sw_tx.take_*",
  "u_port0.u_sw_tx.read_*", "u_port1.u_sw_tx.read_*", "u_port0.u_sw_tx.next_started*",
  "u_port1.u_sw_tx.next_started*", "u_port0.u_sw_tx.send_slot*", "u_port1.u_sw_tx.send_slot*",
  "u_port0.u_sw_tx.flight_*", "u_port1.u_sw_tx.flight_*", "u_port0.u_ob_aligner.beat_urgent*",
  "u_port1.u_ob_aligner.beat_urgent*", "eco1_*"]
reason = "ECO 1 adds the spare registers of sw_tx with their clock gates and copies of the transmit gates' clock buffers, adds and renames the registers of the read side and removes the rewind registers and the aligner's urgent flag; every other cell, place and sink of the clock tree stays"

# ECO 1's own targets: no cycle lost after a stall, and the size of the change
[[goal]]
figure = "bench_payload_cycles_after_hold"
max = 9

[[goal]]
figure = "bench_max_payload_cycles_after_hold"
max = 9

# the size of the change, bounded as the ECO record derives: the netlist change's cells, the
# clock cells of placement (copies of the transmit gates' buffers, feed copies and delay stages),
# its scan enable and scan chain cells, and at most 520 cells of repair; only the four released
# cells that the netlist update gives another function may change cell or place
[[goal]]
figure = "cells_added"
max = 3600

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "cells_resized"
max = 4

[[goal]]
figure = "cells_moved"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 6000
