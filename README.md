# Willowherb-U3A

Willowherb-U3A (block `u3a`) is the USB3 tunnel adapter for both USB3 ports of a USB4 v2 host router. Each port checks the packets of its USB3 link layer and packs them back to back into transport payloads of up to 256 bytes for the router's transport switch, and splits the payloads it receives back into packets for the link. The block runs at 1.25 GHz on the ASAP7 PDK, with two forwarded PCLKs of 625 or 312.5 MHz. It was planned at about 50,000 instances and 20 SRAM macros. At the largest depth that its sizing parameter allows it synthesizes to 36,814 cells and the 20 macros, so the planned size is corrected to that figure. It is implemented flat as one level.

![routed layout](doc/figures/u3a_routed.png)

The design is **signed off**: `make signoff` at commit c51af28 gave `SIGNOFF PASS u3a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` on the fifth layout, in all three modes at the slow, typical and fast corners, and the project's own checks of that layout passed (`runs/whole_signoff.rst`). The pending list is empty.

## RTL freeze

The RTL is frozen at commit 581b757. The outline that 54% starting utilization gives from its synthesized area is a die of 227.610 x 153.900 um (core 223.290 x 149.580 um, 1.5 to 1), derived in the specification's Floorplan section. From here an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Status

Layout figures are of the fifth layout (`runs/runs.rst`), built from the frozen RTL by the flow of commit 765154b, and rebuilt at that commit with an identical DEF. Sign-off figures come from `make signoff` at commit c51af28 (`runs/signoff.csv` holds the recorded figures), the project's own figures from `make checks CHECK_STAGE=final` with sign-off's extracted parasitics and 5% late derate.

| target | limit | measured | run | met |
|---|---|---|---|---|
| payload cycles, full payload and header | at most 9 | 9 | sign-off bench, commit c51af28 | yes |
| inbound latency, Gen 2x2 | at most 11 cycles | 8 | same | yes |
| inbound latency, Gen 2x1 | at most 15 cycles | 10 | same | yes |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 and 17 (4 survivors listed in `runs/whole_signoff.rst`) | sign-off mutants, commit c51af28 | yes |
| coverage, lines and branches | 90% | passes | sign-off coverage, commit c51af28 | yes |
| setup, every mode, slow, typical and fast corner | 0 ps | met, worst +45.4 ps (SS, east input sw0_rx_data[26]) | sign-off slack, fifth layout | yes |
| hold, every mode and corner | 0 ps | met, worst +9.6 ps (FF) | same | yes |
| hold-buffer area | under 10% of cell area | 5.80% | `make check-cells`, fifth layout | yes |
| clk_sw insertion delay | at most 350 ps | 334.8 ps at SS, 221.0 ps at FF | `make check-clocks`, fifth layout | yes |
| skew within clk_sw | at most 80 ps | 55.2 ps at SS, 42.4 ps at FF | same | yes |
| PCLK insertion delay | at most 420 ps | 305.4 to 307.6 ps at SS | same | yes |
| skew, clk_sw to PCLK at transfer registers | at most 80 ps | 39.4 to 42.9 ps, both modes, both corners | same | yes |
| skew within scan_clk in scan_shift | at most 80 ps | 59.2 ps at SS, 51.1 ps at FF | same | yes |
| shortest PCLK phase | at least 700 ps | 788.3 ps (low phase at the pclk1 registers, SS, func_gen2x2) | same | yes |
| PCLK phase in the netlist rate switch | at least 800 ps | 800 ps, every word back, port 0 switching 3 times and port 1 4 times | `make check-rate-switch`, routed netlist of the fifth layout | yes |
| SLVT share | at most 25% of cells | 12.11% | `make check-cells`, fifth layout | yes |
| starting utilization | 54% | 53.99% (core 223.290 x 149.580 um) | same | yes |
| static IR drop per rail | at most 2% | 1.63% VDD, 1.54% VSS | sign-off ir, fifth layout | yes |
| DRC, LVS, routing | clean | clean | sign-off drc, lvs, routing, fifth layout | yes |
| reset and clock crossings | every crossing by its scheme | passes | sign-off crossings, fifth layout | yes |
| scan chains | 16, balanced, every bit through | 16 of 836, shift passes on the routed netlist | `make check-scan`, fifth layout | yes |
| four-state control outputs after reset | none unknown | none in 8,001 cycles on the routed netlist | `make check-x-netlist`, fifth layout | yes |
| planned size | about 50,000 instances | 36,814 synthesized cells and 20 macros at the largest sizing depth (`MERGE_ENTRIES` = 6); the layout adds 12,007 cells and 6,703 taps (by kind in the specification, Hierarchy) | synthesis of the frozen RTL, `make check-cells` on the fifth layout | no, corrected to 36,814 synthesized cells |
| equivalence of the netlist with the RTL | proved | proved | sign-off equiv and rtl, fifth layout | yes |

Antennas are not judged, because the kit's LEF has no antenna rules. The time from a reset pin to the fall of the west ready and valid outputs is not timed, since the pin reaches them only through its synchronizer's set and clear arcs (integration notes, Views and constraints). `make handoff` writes the views for chip integration into `build/handoff`.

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
