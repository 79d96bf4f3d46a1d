# Willowherb-U3A: the specification's limits for the level u3a

kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 instances, as a ceiling

[limits]
ir_drop_pct = 2.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_64x28 = 1.0 }

# clocks: named entries come first, since the first match binds

[[timing.clock]]
name = ["clk_div2"]
modes = ["func_gen2x2", "func_gen2x1"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func_gen2x2", "func_gen2x1"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["pclk*"]
modes = ["func_gen2x2"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["pclk*"]
modes = ["func_gen2x1"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_sw"]
modes = ["func_gen2x2", "func_gen2x1"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["func_gen2x2", "func_gen2x1"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

# west link ports, against the forwarded PCLK at its pin

[[timing.port]]
name = ["lk0_*", "lk1_*"]
modes = ["func_gen2x2"]
input_ns = [0.0, 0.72]
output_ns = [-0.06, 0.72]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["lk0_*", "lk1_*"]
modes = ["func_gen2x1"]
input_ns = [0.0, 1.44]
output_ns = [-0.06, 1.44]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# east switch ports, against the mean clk_sw arrival

[[timing.port]]
name = ["sw0_*", "sw1_*"]
modes = ["func_gen2x2", "func_gen2x1"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# test pins and every other port

[[timing.port]]
name = "*"
modes = ["func_gen2x2", "func_gen2x1"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# bench figures

[[goal]]
figure = "bench_payload_cycles"
max = 9

[[goal]]
figure = "bench_inbound_latency_gen2x2"
max = 11

[[goal]]
figure = "bench_inbound_latency_gen2x1"
max = 15

# outline at RTL freeze: die 227.610 x 153.900 um from 54% starting
# utilization of the frozen netlist, 1.5 to 1

[[goal]]
figure = "die_area_um2"
min = 35029
max = 35030
