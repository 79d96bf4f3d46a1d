# Willowherb-U3A

Willowherb-U3A (block `u3a`) is the USB3 tunnel adapter for both USB3 ports of a USB4 v2 host router. Each port checks the packets of its USB3 link layer and packs them back to back into transport payloads of up to 256 bytes for the router's transport switch, and splits the payloads it receives back into packets for the link. The block runs at 1.25 GHz on the ASAP7 PDK, with two forwarded PCLKs of 625 or 312.5 MHz, and holds about 50,000 instances and 20 SRAM macros. It is implemented flat as one level.

![routed layout](doc/figures/u3a_routed.png)

The design is **not signed off**. One layout has been routed to GDS and through the whole sign-off once (SIGNOFF FAIL, 20 checks passed and 9 failed), and a second layout mended five of the nine. What is still open stands in `signoff/pending` with its figure and in the table below. The runs are recorded in `runs/`.

## Status

Layouts are built by the flow of commit b100b70; "first layout" and "second layout" are the runs of those names in `runs/runs.rst` (RTL of commits 5483199 and c5a864b). Bench figures come from sign-off's bench check in `make ci`.

| target | limit | measured | run | met |
|---|---|---|---|---|
| payload cycles, full payload and header | at most 9 | 9 | `make ci`, commit 14e7c89 | yes |
| inbound latency, Gen 2x2 | at most 11 cycles | 8 | same | yes |
| inbound latency, Gen 2x1 | at most 15 cycles | 10 | same | yes |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29, 16 | sign-off mutants, commit d4a9278 | yes |
| coverage, lines and branches | 90% | passes | same | yes |
| setup, every mode, slow and fast corner | 0 ps | met (+65 ps first layout) | whole sign-off, first layout; slack, second layout | yes |
| hold, every mode and corner | 0 ps | -56 ps at SS, -47 ps at FF | slack, second layout | **no** |
| hold-buffer area | under 10% of cell area | 14.6% | clock stage, second layout | **no** |
| clk_sw insertion delay | at most 350 ps | 372.3 ps at SS, 228.7 ps at FF | `make check-clocks`, second layout, extracted, 5% late derate | **no** |
| skew within clk_sw | at most 80 ps | 68.2 ps at SS, 49.1 ps at FF | same | yes |
| PCLK insertion delay | at most 420 ps | 401.7 to 409.4 ps at SS | same | yes |
| skew, clk_sw to PCLK at transfer registers | at most 80 ps | 81.3 ps (pclk0) and 71.7 ps (pclk1) at SS in func_gen2x2, 80.2 and 70.6 in func_gen2x1, 31.2 and 24.2 at FF | same | **no**, by 1.3 ps |
| skew within scan_clk in scan_shift | at most 80 ps | 302.2 ps at SS, 185.1 ps at FF | same | **no** |
| shortest PCLK phase | at least 700 ps | 777.7 ps (low phase at lk0_pclk, SS, func_gen2x2) | same | yes |
| PCLK phase in the netlist rate switch | at least 800 ps | 800 ps, every word back | `make check-rate-switch`, placed netlist | yes, not yet routed |
| SLVT share | at most 25% of cells | 8.5% | `make check-cells`, placed design | yes |
| starting utilization | 54% | 54.00% (core 223.1 x 149.6 um) | `make ci-flow` | yes |
| static IR drop per rail | at most 2% | 1.65% VDD, 1.60% VSS | ir, second layout | yes |
| DRC, LVS, routing, antennas | clean | clean | whole sign-off, first layout | yes |
| reset crossings | every crossing by its scheme | fails on rst_sw_n | crossings, second layout | **no** |
| scan chains | 16, balanced, every bit through | 16 of 836, shift passes | `make check-scan`, placed netlist | yes |
| instances | about 50,000 | 37,444 synthesized; 48,666 and 20 macros placed | whole sign-off, `make ci-flow` | yes |
| equivalence of the netlist with the RTL | proved | proved | `make equiv`; sign-off equiv | yes |

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with the floorplan check, equivalence of the placed netlist, and sign-off's early check of the constraints on the placed design |
| `make synth`, `make place`, `make final gds` | synthesis, the layout through placement, and through routing to GDS |
| `make checks` | the project's own checks of clocks, cell mix, scan chains, unknown outputs and the netlist rate switch |
| `make signoff` | the layout to GDS, the whole sign-off (`signoff run signoff/u3a.toml`) and then the project's own checks on the routed layout, outside CI |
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
