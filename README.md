# Willowherb-U3A

Willowherb-U3A (block `u3a`) is the USB3 tunnel adapter for both USB3 ports of a USB4 v2 host router. Each port checks the packets of its USB3 link layer and packs them back to back into transport payloads of up to 256 bytes for the router's transport switch, and splits the payloads it receives back into packets for the link. The block runs at 1.25 GHz on the ASAP7 PDK, with two forwarded PCLKs of 625 or 312.5 MHz. It was planned at about 50,000 instances and 20 SRAM macros. At the largest depth that its sizing parameter allows it synthesizes to 36,814 cells and the 20 macros, so the planned size is corrected to that figure. It is implemented flat as one level.

![routed layout](doc/figures/u3a_routed.png)

**Release 1.0** is commit faf0345. From a clean checkout of it with an empty `build/`, `make release` rebuilt the layout from the RTL, and sign-off with the release bars gave `SIGNOFF PASS u3a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` in all three modes at the slow, typical and fast corners, with the die-area goal of the fixed outline. The project's own checks of the routed layout passed, and `make handoff` wrote the views for chip integration, which `make check-abstract` and `make check-views` passed (`runs/release.rst`). The pending list is empty. Later commits change only records and documents.

## RTL freeze and outline

The RTL is frozen at commit 581b757. The outline that 54% starting utilization gives from its synthesized area, a die of 227.610 x 153.900 um (core 223.290 x 149.580 um, 1.5 to 1), is derived in the specification's Floorplan section and is now fixed in the flow's settings. Its die area is a goal of the specification's limits, and the floorplan check fails when a netlist moves the starting utilization out of 54% plus or minus half a point. From here an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Planned size

The plan estimated about 50,000 instances. The merge-buffer depth that sizes the design is at the top of its range (6), and the frozen RTL synthesizes to 36,814 cells and 20 SRAM macros, so that is the corrected planned size. The routed layout has 48,821 cells and 6,703 taps. The cells that layout adds are not counted toward the planned size.

| routed instances, by kind | count |
|---|---|
| synthesized logic | 23,108 |
| synthesized registers (13,376 as scan flip-flops, 14 in the reset generator and dividers) | 13,390 |
| scan lockup latches | 7 |
| clock tree buffers, SRAM clock feeds and clock inverters | 690 |
| hold and delay cells | 6,733 |
| port buffers | 1,226 |
| repair buffers and tie cells | 3,667 |
| taps | 6,703 |
| SRAM macros | 20 |

Repair removed or merged 332 of the synthesized cells. The split comes from `make check-cells` on the routed layout.

## Status

Every figure below comes from the release run, `make release` at commit faf0345 (`runs/release.rst`, `runs/signoff.csv`): sign-off's own figures from its report, the project's from `make checks CHECK_STAGE=final` with sign-off's extracted parasitics and 5% late derate. The layout is the fifth layout of `runs/runs.rst`, rebuilt with an identical DEF.

| target | limit | measured | run | met |
|---|---|---|---|---|
| payload cycles, full payload and header | at most 9 | 9 | sign-off bench | yes |
| first payload after a long `swN_tx_ready` hold | not a limit | 11 in the workload, 9 to 13 in other runs (u3a Interface, Handshakes) | same | shown |
| inbound latency, Gen 2x2 | at most 11 cycles | 8 | same | yes |
| inbound latency, Gen 2x1 | at most 15 cycles | 10 | same | yes |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 (2 survivors with their reasons in `runs/closure.rst`) | sign-off mutants | yes |
| coverage, lines and branches | 90% | 99.76% of lines, 99.43% of branches | sign-off coverage | yes |
| setup, every mode, slow, typical and fast corner | 0 ps | met, worst +45.4 ps (SS, east input sw0_rx_data[26]) | sign-off slack | yes |
| hold, every mode and corner | 0 ps | met, worst +9.6 ps (FF) | same | yes |
| hold-buffer area | under 10% of cell area | 5.80% | `make check-cells` | yes |
| clk_sw insertion delay | at most 350 ps | 334.8 ps at SS, 221.0 ps at FF | `make check-clocks` | yes |
| skew within clk_sw | at most 80 ps | 55.2 ps at SS, 42.4 ps at FF | same | yes |
| PCLK insertion delay | at most 420 ps | 305.4 to 307.6 ps at SS | same | yes |
| skew, clk_sw to PCLK at transfer registers | at most 80 ps | 39.4 to 42.9 ps, both modes, both corners | same | yes |
| skew within scan_clk in scan_shift | at most 80 ps | 59.2 ps at SS, 51.1 ps at FF | same | yes |
| shortest PCLK phase | at least 700 ps | 788.3 ps (low phase at the pclk1 registers and lk1_pclk, SS, func_gen2x2) | same | yes |
| PCLK phase in the netlist rate switch | at least 800 ps | 800 ps, every word back, port 0 switching 3 times and port 1 4 times | `make check-rate-switch`, routed netlist | yes |
| SLVT share | at most 25% of cells | 12.11% | `make check-cells` | yes |
| starting utilization | 54% +- 0.5 | 53.99% in the fixed outline | same | yes |
| die area | 35,029 to 35,030 um2 | 35,029.2 um2 (227.610 x 153.900 um) | sign-off goals | yes |
| static IR drop per rail | at most 2% | 1.63% VDD, 1.54% VSS | sign-off ir | yes |
| DRC, LVS, routing | clean | clean | sign-off drc, lvs, routing | yes |
| reset and clock crossings | every crossing by its scheme | passes | sign-off crossings | yes |
| scan chains | 16, balanced, every bit through | 16 of 836, shift passes on the routed netlist | `make check-scan` | yes |
| four-state control outputs after reset | none unknown | none in 8,001 cycles on the routed netlist | `make check-x-netlist` | yes |
| equivalence of the netlist with the RTL | proved | proved | sign-off equiv and rtl | yes |
| planned size | about 50,000 instances | 36,814 synthesized cells and 20 macros; 48,821 cells routed | synthesis, `make check-cells` | no, corrected to 36,814 cells |
| hand-off constraints against the project's | equal endpoints, worst slack within 1 ps | equal in all six modes and corners, worst slacks equal to 0.001 ps | `make check-handoff-sdc` | yes |
| Liberty views against flat timing | within the integration notes' bounds | within the bounds in all six (east pins -5.7 to +8.1 ps of flat timing, lkN_pclk within 1.8 ps) | `make check-views` | yes |
| LEF against the pin order and the notes | equal | 8,913 items equal | `make check-abstract` | yes |

## Closed and open

Closed: sign-off in every mode and corner with the release bars, the project's checks, the hand-off and its checks, the outline fixed and checked, the bench checking every output in every cycle that the interface defines.

Open, and written down where they stand:
- Two mutants survive: the test-mode select of the power-on reset bypass shows only for inputs that the u3a Interface excludes, and the check's netlist form of an inbound aligner change alters only the unpacking banks' address while they are idle (`runs/closure.rst`).
- Antennas are not judged, because the kit's LEF has no antenna rules.
- The time from a reset pin to the fall of the west ready and valid outputs is not timed, since the pin reaches them only through its synchronizer's set and clear arcs (integration notes, Views and constraints).
- The SRAMs have typical-only views, so every figure that rests on them, the Liberty views included, is an estimate.
- The first payload after a long `swN_tx_ready` hold takes up to 13 cycles in the bench, against the steady 9.
- The east inputs carry up to 320 ps of hold delay cells at SS and hold the worst setup slack.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with the floorplan check, equivalence of the placed netlist, and sign-off's early check of the constraints on the placed design |
| `make synth`, `make place`, `make final gds` | synthesis, the layout through placement, and through routing to GDS |
| `make handoff` | the views for chip integration from the signed-off layout: database, GDS, DEF, LEF, Liberty of each mode and corner, netlist, SPEF, stand-alone constraints of each mode and corner, pin order and manifest |
| `make check-handoff-sdc`, `make check-views` | the stand-alone constraints timed against the project's, and the Liberty views against flat timing, in every mode and corner (integration notes, Views and constraints) |
| `make check-abstract` | the hand-off LEF against the pin order file and the pin table of the integration notes, in the folder that `HANDOFF_DIR` names (`build/handoff` by default) |
| `make checks` | the project's own checks of clocks, cell mix, scan chains, unknown outputs and the netlist rate switch |
| `make signoff` | the layout to GDS, the whole sign-off (`signoff run signoff/u3a.toml`) and then the project's own checks on the routed layout, outside CI |
| `make release` | `make signoff` with the release bars (`signoff run signoff/u3a.toml --release`), then `make handoff`, `make check-abstract` and `make check-views` |
| `make model` | the Murphi models of the credit flow (outside CI) |
| `tb/run.sh verilator` | the top-level testbench, every run |

The project needs the sign-off command `signoff`, OpenROAD, OpenSTA, Verilator, KLayout and Python 3, and the four tools named in `tools/README.rst`, which also says which tool runs each step. `build/` is meant to be a link to a folder outside the checkout.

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
