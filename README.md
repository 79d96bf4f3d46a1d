# Willowherb-U3A

Willowherb-U3A (block `u3a`) is the USB3 tunnel adapter for both USB3 ports of a USB4 v2 host router. Each port checks the packets of its USB3 link layer and packs them back to back into transport payloads of up to 256 bytes for the router's transport switch, and splits the payloads it receives back into packets for the link. The block runs at 1.25 GHz on the ASAP7 PDK, with two forwarded PCLKs of 625 or 312.5 MHz. It was planned at about 50,000 instances and 20 SRAM macros. At the largest depth that its sizing parameter allows it synthesizes to 36,814 cells and the 20 macros, so the planned size is corrected to that figure. It is implemented flat as one level.

![routed layout of release 1.3](doc/figures/u3a_eco2_routed.png)

**Release 1.3** is release 1.2 with ECO 2, a recovery ECO on its routed database that changes no RTL, bench, constraint or patch. It takes out 4,515 of the 6,941 hold and delay cells, whose hold checks at SS and FF in every mode pass without them, and gives 1,436 cells another threshold flavour in the same footprint, so that the east data, valid and last inputs have at least 100 ps of setup at SS and the block's worst setup rises. The method, chosen from a measurement of release 1.2, and its review are in the specification's ECO 2 section and the design review (F1 to F7); the four tries are in `runs/eco2.rst`. Release 1.3 is commit de619ab. From a clean clone with an empty `build/`, `make eco1` rebuilt release 1.0's and ECO 1's databases with their final DEFs unchanged, `make eco2` gave an ECO 2 DEF byte-identical to the development build's, and `make release-eco2` ran sign-off with the release bars: `SIGNOFF FAIL u3a-eco2 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults` (`runs/release13.rst`). Every check passed but one goal, the leakage goal of the ECO, which no change to cells can meet and which stays in the pending list; with the release bars an open item fails, so **release 1.3 is not signed off**. Release 1.2 remains the signed-off release. The project's checks passed 6 of 6 on the ECO 2 layout, and the hand-off was written from the ECO 2 database with its manifest naming both ECOs. The status table below is that of the release run.

| figure | release 1.2 | release 1.3 |
|---|---|---|
| setup of `swN_rx_data` at SS, worst (limit +100 ps) | +43.0 ps | +106.8 ps (`sw0_rx_data[139]`), both functional modes |
| setup of `swN_rx_valid`, `swN_rx_last` at SS | +98.7 and +67.3 ps | +114.5 and +120.0 ps |
| setup of `swN_tx_ready`, `swN_tx_credit` at SS | +32.8 and +114.7 ps | +41.4 and +142.7 ps (`sw1_tx_credit` alone 1.8 ps below its +144.5 ps of release 1.2) |
| hold of the east inputs at FF and SS, worst | +26.4 ps at FF, +60.9 ps at SS | +11.2 ps at FF, +35.5 ps at SS |
| worst setup and hold (sign-off) | +32.8 and +9.6 ps | +41.4 and +5.8 ps |
| hold and delay cells (`make check-cells`) | 6,941 cells, 500.2 um2, 5.56% of cell area | 2,426 cells, 195.2 um2, 2.25% of cell area |
| SLVT share of cells | 12.40% | 11.39% |
| leakage at TT (goal 10% lower) | 2.675 mW | 2.666 mW, 0.36% lower (goal open) |
| power on the workload | 151.7 mW | 151.5 mW |
| cell area | 8,996.3 um2 | 8,691.2 um2 |
| cells changed by the ECO | 3,467 added, 226 removed (ECO 1) | 4,515 removed, 1,436 resized, none added or moved |

**Release 1.2** is release 1.0 with ECO 1, which removes the cycles that `swN_tx` lost after a stall of `swN_tx_ready`: a full payload takes exactly 9 cycles plus its own stall cycles, and the first payload after a long hold 9 instead of up to 13. The change is a patch in `eco/` that make applies to a copy of the RTL and bench, and a script in `flow/` that changes the release 1.0 routed database: ports, pins, pin order, outline and every released cell's place and clock tree stay, as sign-off's frozen check confirms. Release 1.2 is commit a7bcac9. From a clean clone with an empty `build/`, `make eco1` rebuilt release 1.0's database with its final DEF unchanged and applied ECO 1 with its balanced clock leaves, and `make release-eco` gave `SIGNOFF PASS u3a-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults` with the release bars (`runs/release12.rst`), the frozen check and the ECO's goals included. The project's checks passed 6 of 6 on the ECO layout, its clock check in both functional modes and in `scan_shift` at SS and FF included, and the hand-off was written from the ECO database with its manifest naming ECO 1. Its pending list was empty.

Release 1.2 differs from release 1.1 (commit 176ac41) in the ECO's clock step alone; the layout of 1.1 missed the project's clock limits at SS. The cause and the tries are in `runs/eco1_balance.rst`.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| clk_sw insertion at SS (limit 350 ps) | 354.1 ps | 337.5 ps |
| skew within clk_sw at SS and FF (limit 80 ps) | 87.9 and 53.9 ps | 53.5 and 39.4 ps |
| skew within scan_clk at SS and FF (limit 80 ps) | 87.9 and 57.9 ps | 61.5 and 52.1 ps |
| clock cells added by the ECO | 107 (98 copies of the transmit gates' buffers, 9 leaf copies) | 124 (98 copies, 4 feed copies, 22 delay stages) |
| worst setup and hold (sign-off) | +36.5 and +9.3 ps | +32.8 and +9.6 ps |
| `sw0_tx_ready`, `sw1_tx_ready` setup at SS | +38.0 and +41.9 ps | +32.8 and +33.6 ps |
| `sw0_tx_ready`, `sw1_tx_ready` hold at FF | +15.6 and +35.3 ps | +44.6 and +44.9 ps |
| cells added, removed by the ECO | 3,536 and 226 | 3,467 and 226 |

**Release 1.1** is commit 176ac41, the first release of ECO 1 (`runs/release11.rst`). It gave `SIGNOFF PASS u3a-eco1` with the release bars, but the project's clock check of its layout missed `clk_sw` insertion (354.1 ps against 350) and skew within `clk_sw` and `scan_clk` (87.9 ps against 80) at SS.

**Release 1.0** is commit faf0345. From a clean checkout of it with an empty `build/`, `make release` rebuilt the layout from the RTL, and sign-off with the release bars gave `SIGNOFF PASS u3a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` in all three modes at the slow, typical and fast corners, with the die-area goal of the fixed outline. The project's own checks of the routed layout passed, and `make handoff` wrote the views for chip integration, which `make check-abstract` and `make check-views` passed (`runs/release.rst`). Its RTL, bench, constraints and flow are unchanged since, and its final DEF is rebuilt byte for byte before ECO 1 is applied.

## RTL freeze and outline

The RTL is frozen at commit 581b757. The outline that 54% starting utilization gives from its synthesized area, a die of 227.610 x 153.900 um (core 223.290 x 149.580 um, 1.5 to 1), is derived in the specification's Floorplan section and is now fixed in the flow's settings. Its die area is a goal of the specification's limits, and the floorplan check fails when a netlist moves the starting utilization out of 54% plus or minus half a point. From here an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Planned size

The plan estimated about 50,000 instances. The merge-buffer depth that sizes the design is at the top of its range (6), and the frozen RTL synthesizes to 36,814 cells and 20 SRAM macros, so that is the corrected planned size. The routed layout of release 1.0 has 48,821 cells and 6,703 taps; ECO 1 adds 3,467 and removes 226, and ECO 2 removes 4,515 hold and delay cells. The cells that layout adds are not counted toward the planned size.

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

Every figure below comes from the release 1.3 run, `make release-eco2` in a clean clone at commit de619ab (`runs/release13.rst`, `runs/signoff.csv`): sign-off's own figures from its report, the project's from `make checks-eco2` and `make hold-cells-eco2` on the ECO 2 layout with sign-off's extracted parasitics (the hold-cell report ran in the development build, whose ECO 2 layout is byte-identical). The figures of releases 1.2, 1.1 and 1.0 are in `runs/release12.rst`, `runs/release11.rst` and `runs/release.rst`.

| target | limit | measured | run | met |
|---|---|---|---|---|
| payload cycles, full payload and header | at most 9 | 9 | sign-off bench | yes |
| full payload after a long `swN_tx_ready` hold (ECO 1) | at most 9 | 9 in the workload and in every run (release 1.0: 11, up to 13) | same, goals | yes |
| every payload: 9 cycles plus its own stall cycles | in every cycle of every run | held in all 12 runs | same | yes |
| inbound latency, Gen 2x2 | at most 11 cycles | 8 | same | yes |
| inbound latency, Gen 2x1 | at most 15 cycles | 10 | same | yes |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 (the 2 survivors of release 1.0, reasons in `runs/closure.rst`) | sign-off mutants | yes |
| coverage, lines and branches | 90% | 100% of lines, 99.72% of branches | sign-off coverage | yes |
| setup, every mode, slow, typical and fast corner | 0 ps | met, worst +41.4 ps (SS, east input sw0_tx_ready) | sign-off slack | yes |
| hold, every mode and corner | 0 ps | met, worst +5.8 ps (FF, scan_shift) | same | yes |
| clock slew at the registers | at most 60 ps | 50.6 ps | sign-off clocks | yes |
| clk_sw at the port registers | within 40 ps of the mean | within 23.2 ps, at all 1,175 | same | yes |
| clk_sw insertion delay | at most 350 ps | 336.7 ps at SS, 221.8 ps at FF | `make check-clocks` | yes |
| skew within clk_sw | at most 80 ps | 52.6 ps at SS, 39.0 ps at FF | same | yes |
| PCLK insertion delay | at most 420 ps | 307.8 to 309.7 ps at SS | same | yes |
| skew, clk_sw to PCLK at transfer registers | at most 80 ps | 41.3 to 44.6 ps, both modes, both corners | same | yes |
| skew within scan_clk in scan_shift | at most 80 ps | 60.7 ps at SS, 51.6 ps at FF | same | yes |
| shortest PCLK phase | at least 700 ps | 788.2 ps (low phase, SS, func_gen2x2) | same | yes |
| PCLK phase in the netlist rate switch | at least 800 ps | 800 ps, every word back, port 0 switching 3 times and port 1 4 times, with the patched bench | `make check-rate-switch`, routed netlist | yes |
| SLVT share | at most 25% of cells | 11.39% | `make check-cells` | yes |
| hold-buffer area | under 10% of cell area | 2.25% (2,426 cells, 195.2 um2) | same | yes |
| die area | 35,029 to 35,030 um2 | 35,029.2 um2, outline, pins and pin order as release 1.0 | sign-off goals, frozen | yes |
| static IR drop per rail | at most 2% | 1.63% VDD, 1.54% VSS | sign-off ir | yes |
| DRC, LVS, routing | clean | clean | sign-off drc, lvs, routing | yes |
| reset and clock crossings | every crossing by its scheme | passes | sign-off crossings | yes |
| scan chains | 16, balanced, every bit through | 16 of 902 or 903, shift passes on the routed netlist (1,160 cycles) | `make check-scan` | yes |
| four-state control outputs after reset | none unknown | none in 8,001 cycles on the routed netlist | `make check-x-netlist` | yes |
| routed netlist against the synthesized one | proved | proved in functional operation (scan_en and test_mode at 0) | sign-off equiv | yes |
| routed netlist against the RTL | proved | proved but for 51 of 45,294 compare points (bits of `u_portN.u_crc_check.crc16`), which rest on 20,000 random cycles | sign-off rtl | in part |
| placed netlist against the RTL | proved | proved (the released flow's placed netlist, in CI) | CI equivalence | yes |
| routed ECO 2 netlist against the patched RTL, by the equivalence checker of CI | proved | proved in functional operation, nothing undecided (development build, ECO 2 DEF byte-identical to the release's) | `make eco2-equiv` | yes |
| east data, valid and last inputs, setup at SS (ECO 2) | at least +100 ps, both functional modes | +106.8 ps (`sw0_rx_data[139]`), valid +114.5, last +120.0 | sign-off slack, `make hold-cells-eco2` | yes |
| ready and credit inputs, setup at SS (ECO 2) | no lower than release 1.2's | ready +41.4 and +80.9 ps (+32.8, +33.6), credit +183.4 and +142.7 ps (+114.7, +144.5: `sw1_tx_credit` 1.8 ps lower) | `make hold-cells-eco2` | in part |
| hold and delay cell area (ECO 2) | at most 400.1 um2 (20% below release 1.2's 500.2) | 195.2 um2 | `make check-cells`, `make hold-cells-eco2` | yes |
| worst setup, power, cell area (ECO 2 goals) | no lower than +32.8 ps; below 151.668 mW and 8,996.25 um2 | +41.4 ps; 151.53 mW; 8,691.2 um2 | sign-off goals | yes |
| leakage (ECO 2 goal) | 10% below release 1.2's 2.675 mW | 2.666 mW, 0.36% lower; the macros give 2.578 mW | sign-off goals | no, pending |
| size of the change (ECO 2) | no cell added or moved, removed at most 4,515, resized 1,436, nets routed again 9,030 | 0, 0, 4,515, 1,436; 8,822 | sign-off goals, frozen | yes |
| hand-off constraints against the project's | equal endpoints, worst slack within 1 ps | equal in all six modes and corners (30,942 setup and 30,930 hold endpoints in the functional modes), worst slacks within 0.001 ps | `make check-handoff-sdc` | yes |
| Liberty views against flat timing | within the integration notes' bounds | within the bounds in all six | `make check-views` | yes |
| LEF against the pin order and the notes | equal | 8,913 items equal | `make check-abstract` | yes |

## Closed and open

Closed in release 1.3: the measurement of release 1.2's hold cells by kind and of each east pin group (`runs/eco2.rst`); the ECO 2 plan in the specification and its review (F1 to F7); ECO 2 as scripted stages on ECO 1's database, which starts only from ECO 1's final DEF by its checksum (`eco/eco1_final_def.sha256`); the east data, valid and last inputs at 100 ps or more of setup at SS in both functional modes; the block's worst setup above release 1.2's; hold met in every mode at SS and FF; the hold and delay cells' area cut by more than 20%; power and cell area below release 1.2's; the frozen check from ECO 1's final DEF (ports, pins, pin order, outline, clock tree and every remaining cell's place); the equivalence checker's proof of the routed ECO 2 netlist against ECO 1's patched RTL (`make eco2-equiv`, `EQUIVALENT (exit 0)` in the development build, whose ECO 2 DEF is byte-identical to the release's, sha256 in `eco/eco2_final_def.sha256`); the power breakdown of sign-off, whose macro figure holds the macros' own Liberty power and the specification's 68 mW (`runs/eco2.rst`, corrected in `runs/release.rst`).

Open, and written down where they stand:
- ECO 2's leakage goal, 10% below release 1.2's 2.675 mW, is not met (`tb/pending`): 2.666 mW, 0.36% lower (goal open)OPEN. The 20 macros' Liberty views give 2.578 mW of the figure, so even cells that leaked nothing would bring it only 3.6% lower. The goal stays in the configuration, so sign-off with the release bars does not pass while it is open.
- ECO 2's stages do not time the routed result themselves: the plan foretells delays from tables, and sign-off's timing is what confirmed each try (`runs/eco2.rst`). The threshold swaps were bounded to the 1,000 cells with most slack for the stage's run time.
- From release 1.2: release 1.0's whole sign-off was not run again (its final DEF is rebuilt byte for byte); sign-off's `rtl` check rests 51 compare points (bits of `u_portN.u_crc_check.crc16`) on random cycles, which the equivalence checker's proof covers in functional operation; ECO 1's released leaves are about 5.5 ps later on average at SS.
- From release 1.0: two mutant survivors with their reasons, antennas not judged (no rules in the kit), the reset pin to the west ready and valid fall not timed, and SRAM figures as estimates.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, ECO 1's configuration's lock, design and bench, ECO 2's lock and design, the flow through placement with the floorplan check, equivalence of the placed netlist, and sign-off's early check of the constraints on the placed design |
| `make synth`, `make place`, `make final gds` | synthesis, the layout through placement, and through routing to GDS |
| `make handoff` | the views for chip integration from the signed-off layout: database, GDS, DEF, LEF, Liberty of each mode and corner, netlist, SPEF, stand-alone constraints of each mode and corner, pin order and manifest |
| `make check-handoff-sdc`, `make check-views` | the stand-alone constraints timed against the project's, and the Liberty views against flat timing, in every mode and corner (integration notes, Views and constraints) |
| `make check-abstract` | the hand-off LEF against the pin order file and the pin table of the integration notes, in the folder that `HANDOFF_DIR` names (`build/handoff` by default) |
| `make checks` | the project's own checks of clocks, cell mix, scan chains, unknown outputs and the netlist rate switch |
| `make signoff` | the layout to GDS, the whole sign-off (`signoff run signoff/u3a.toml`) and then the project's own checks on the routed layout, outside CI |
| `make release` | `make signoff` with the release bars (`signoff run signoff/u3a.toml --release`), then `make handoff`, `make check-abstract` and `make check-views` |
| `make eco1` | ECO 1: the patched copy of the RTL and bench under `build/eco1`, its synthesis, and the ECO stages on the rebuilt release 1.0 database, to GDS |
| `make signoff-eco`, `make release-eco` | the ECO layout's sign-off (`signoff run signoff/u3a-eco1.toml`) and the project's checks on it, and the release of it with the hand-off from the ECO database (`RELEASE_SIGNOFF_ARGS` gives sign-off's arguments, `--release` by default) |
| `make eco-equiv` | the routed ECO netlist proved against the patched RTL by the equivalence checker that CI runs on the released flow |
| `make clock-leaves-eco`, `make port-slack-eco` | the ECO layout's clock arrivals by leaf net, and the ready pins' worst setup and hold, with sign-off's parasitics (reports; `make clock-leaves` and `make port-slack` on the released layout) |
| `make eco2` | ECO 2 on ECO 1's rebuilt database: the slack tables, the plan of hold cells to take out and threshold swaps, and the stages that apply it, to GDS |
| `make signoff-eco2`, `make release-eco2`, `make eco2-equiv` | ECO 2's sign-off (`signoff run signoff/u3a-eco2.toml`) with the project's checks on its layout, its release with the hand-off from the ECO 2 database, and the proof of its routed netlist against ECO 1's patched RTL |
| `make hold-cells-eco`, `make hold-cells-eco2`, `make port-slack-eco2` | hold and delay cells by kind and the east pin groups' slack on the ECO 1 and ECO 2 layouts, and the ready pins' slack on ECO 2's, with sign-off's parasitics (reports) |
| `make model` | the Murphi models of the credit flow (outside CI) |
| `tb/run.sh verilator` | the top-level testbench, every run |

The project needs the sign-off command `signoff`, OpenROAD, OpenSTA, Verilator, KLayout and Python 3, and the four tools named in `tools/README.rst`, which also says which tool runs each step. `build/` is meant to be a link to a folder outside the checkout.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model, unit benches, Murphi models; `tb/pending` is the list of open items |
| `eco/` | ECO 1: the patch of the RTL, bench and unit bench; the sha256 of release 1.0's and of ECO 1's final DEF |
| `constraints/` | one SDC per mode: `func_gen2x2`, `func_gen2x1`, `scan_shift` |
| `flow/`, `tools/`, `Makefile` | the layout scripts by stage, the tool layer |
| `signoff/` | sign-off configurations of release 1.0 (`u3a.toml`), ECO 1 (`u3a-eco1.toml`) and ECO 2 (`u3a-eco2.toml`), the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |
| `tests/cases/` | directed cases written by the project |
