# Willowherb-U3A

Willowherb-U3A (block `u3a`) is the USB3 tunnel adapter for both USB3 ports of a USB4 v2 host router. Each port checks the packets of its USB3 link layer and packs them back to back into transport payloads of up to 256 bytes for the router's transport switch, and splits the payloads it receives back into packets for the link. The block runs at 1.25 GHz on the ASAP7 PDK, with two forwarded PCLKs of 625 or 312.5 MHz, and holds about 50,000 instances and 20 SRAM macros. It is implemented flat as one level.

![placed layout](doc/figures/u3a_placed.png)

The design is **not signed off**. The table gives each target of the specification against the latest measured figure, with the run and commit it comes from; misses stand in `signoff/pending`.

## Status

| target | limit | measured | run | commit |
|---|---|---|---|---|
| payload cycles (full payload and header) | at most 9 | 9 | `signoff run --only lock,design,bench` | b344742 |
| inbound latency, Gen 2x2 | at most 11 cycles | 8 | same | b344742 |
| inbound latency, Gen 2x1 | at most 15 cycles | 10 | same | b344742 |
| setup, slow corner, both functional modes | WNS at least 0 | +21.6 ps at placement (ideal clocks) | `make ci-flow` | bdd512a |
| starting utilization | 54% | 54.00% | `make ci-flow` | bdd512a |
| SLVT share | at most 25% of cells | 7.3% at placement | `make ci-flow` | bdd512a |
| instances | about 50,000 | 48,666 cells and 20 macros at placement | `make ci-flow` | bdd512a |
| equivalence, placed netlist against RTL | proved | proved | `make equiv` | bdd512a |

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with the floorplan check, equivalence of the placed netlist, and sign-off's early check of the constraints on the placed design |
| `make synth`, `make place` | synthesis, and the layout through detailed placement |
| `make model` | the Murphi models of the credit flow (outside CI) |
| `tb/run.sh verilator` | the top-level testbench, every run |

The project needs the sign-off command `signoff`, OpenROAD, Verilator, KLayout and Python 3, and the four tools named in `tools/README.rst`, which also says which tool runs each step. `build/` is meant to be a link to a folder outside the checkout.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model, unit benches, Murphi models |
| `constraints/` | one SDC per mode: `func_gen2x2`, `func_gen2x1`, `scan_shift` |
| `flow/`, `tools/`, `Makefile` | the layout scripts by stage, the tool layer |
| `signoff/` | sign-off configuration, the specification's locked limits, the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |
| `tests/cases/` | directed cases written by the project |
