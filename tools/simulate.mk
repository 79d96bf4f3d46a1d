# simulation: poppy
# SIMULATE and SIMULATE_NETLIST take a file list and a top module, and plusargs may follow them

SIMULATE = poppy sim -F $(1) --timescale 1ps/1ps --top $(2) --seed 1

# netlists run with zero-delay cells: the cell models' specify blocks and timing checks are off
SIMULATE_NETLIST = poppy sim -F $(1) --top $(2) --seed 1 -nospecify
