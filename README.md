# Willowherb-U3A

Willowherb-U3A (block `u3a`) is the USB3 tunnel adapter for both USB3 ports of a USB4 v2 host router. Each port checks the packets of its USB3 link layer and packs them back to back into transport payloads of up to 256 bytes for the router's transport switch, and splits the payloads it receives back into packets for the link. The block runs at 1.25 GHz on the ASAP7 PDK, with two forwarded PCLKs of 625 or 312.5 MHz. It was planned at about 50,000 instances and 20 SRAM macros. At the largest depth that its sizing parameter allows it synthesizes to 36,814 cells and the 20 macros, so the planned size is corrected to that figure. It is implemented flat as one level.

![routed layout of release 1.4](doc/figures/u3a_eco4_routed.png)

**Release 1.4** is release 1.3 with two ECOs on its routed database. ECO 3 places 82 clusters of spare cells (1,118 spares and 164 tie cells, RVT) in free sites, found by query, with every start cell in place, so that later fixes can be made in metal alone. ECO 4 is the first such fix: the close timeout of outbound payloads now follows the port's rate, 32 clk cycles at Gen 2x2 and 64 at Gen 2x1, made by moving four connections a port onto one spare AND gate, with no cell added, removed, resized or moved and the fill unchanged. The set, the placement rule, the new timeout rule with every rate-change case and the mapping are in the specification's Spare cells and ECO 4 sections, and their review in the design review (G1 to G10); the tries are in `runs/eco3.rst` and `runs/eco4.rst`. Release 1.4 is commit 8d9d555. From a clean clone with an empty `build/`, `make eco2` rebuilt release 1.0, ECO 1 and ECO 2 with their final DEFs unchanged, `make eco4` gave ECO 3 and ECO 4 DEFs byte-identical to the development build's, and `make release-eco4` gave `SIGNOFF PASS u3a-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults` and, with the release bars, `SIGNOFF PASS u3a-eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults` (`runs/release14.rst`): **release 1.4 is signed off**, the first signed-off release since 1.2. The project's checks passed 6 of 6 on the ECO 4 layout and the closing trials passed on its routed netlist; the hand-off was written from the ECO 4 database with its manifest naming all four ECOs and the verdict, and `make check-abstract`, `make check-handoff-sdc` and `make check-views` passed. The project's own pending list still holds two misses, written down under Closed and open: a fault of the outbound aligner that the bench's `overrun` run shows, present since release 1.0, and `sw1_tx_credit`'s setup 2.3 ps below release 1.2's. The status table below is that of the release run.

| figure | release 1.3 | ECO 3 | release 1.4 (ECO 4) |
|---|---|---|---|
| spare cells by kind | none | per cluster: 2 `INVx2`, 1 `BUFx2`, 2 `NAND2x1`, 2 `NOR2x1`, 1 `AND2x2`, 1 `OR2x2`, 1 `AOI21x1`, 1 `OAI21x1`, 1 `AO22x1`, 1 `OA21x2`, 2 `TIELOx1`; an `SDFHx1` in 52 of the 82 clusters; 1,282 cells, 123.0 um2 | 2 `AND2x2` used, 1,116 spares free |
| furthest standard cell from a spare of each logic kind, band and block (`make spare-cells`) | | 24.5 and 57.0 um (limits 25 and 60); flip-flops 42.9 and 74.0 um (45 and 80) | the same, but 25.4 um to a free `AND2x2` in the band |
| cells added, removed, resized, moved; nets routed again | ECO 2: 0, 4,515, 1,436, 0; 8,822 | 1,282, 0, 0, 0; 375 (plan 218, goal at most 436) | 0, 0, 0, 0; 8 (plan 8, goal at most 8) |
| worst setup and hold (sign-off, goal: setup at least +41.4 ps) | +41.4 and +5.8 ps | +53.1 and +5.2 ps | +52.8 and +5.1 ps |
| close timeout at Gen 2x2 and Gen 2x1 (bench figures) | 64 and 64 cycles | 64 and 64 cycles | 32 and 64 cycles |
| leakage at TT, of it the cells' own | 2.666 mW, 0.088 mW | 2.666 mW, 0.088 mW (the spares 0.1 uW) | 2.666 mW, 0.088 mW (the spares 0.1 uW) |
| power on the workload | 151.53 mW | 151.66 mW | 151.66 mW |
| cell area | 8,691.2 um2 | 8,814.2 um2 | 8,814.2 um2 |

**Release 1.3** is release 1.2 with ECO 2, a recovery ECO on its routed database that changes no RTL, bench, constraint or patch. It takes out 4,515 of the 6,941 hold and delay cells, whose hold checks at SS and FF in every mode pass without them, and gives 1,436 cells another threshold flavour in the same footprint, so that the east data, valid and last inputs have at least 100 ps of setup at SS and the block's worst setup rises. The method, chosen from a measurement of release 1.2, and its review are in the specification's ECO 2 section and the design review (F1 to F7); the four tries are in `runs/eco2.rst`. Release 1.3 is commit de619ab. From a clean clone with an empty `build/`, `make eco1` rebuilt release 1.0's and ECO 1's databases with their final DEFs unchanged, `make eco2` gave an ECO 2 DEF byte-identical to the development build's, and `make release-eco2` ran sign-off with the release bars: `SIGNOFF FAIL u3a-eco2 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults` (`runs/release13.rst`). Every check passed but one goal, the leakage goal of the ECO, which no change to cells can meet and which stays in the pending list; with the release bars an open item fails, so **release 1.3 is not signed off**. Release 1.2 remained the signed-off release until release 1.4. The project's checks passed 6 of 6 on the ECO 2 layout, and the hand-off was written from the ECO 2 database with its manifest naming both ECOs. Its status table is in `runs/release13.rst`.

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

The plan estimated about 50,000 instances. The merge-buffer depth that sizes the design is at the top of its range (6), and the frozen RTL synthesizes to 36,814 cells and 20 SRAM macros, so that is the corrected planned size. The routed layout of release 1.0 has 48,821 cells and 6,703 taps; ECO 1 adds 3,467 and removes 226, ECO 2 removes 4,515 hold and delay cells, and ECO 3 adds 1,118 spare cells and 164 tie cells. The cells that layout adds, spares included, are not counted toward the planned size.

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

Every figure below comes from the release 1.4 run, `make release-eco4` in a clean clone at commit 8d9d555 (`runs/release14.rst`, `runs/signoff.csv`): sign-off's own figures from its report of `u3a-eco4`, the project's from `make checks-eco4`, `make eco4-timeout-netlist` and `make spare-cells` on the ECO 4 and ECO 3 layouts with sign-off's extracted parasitics. The figures of earlier releases are in `runs/release13.rst`, `runs/release12.rst`, `runs/release11.rst` and `runs/release.rst`.

| target | limit | measured | run | met |
|---|---|---|---|---|
| payload cycles, full payload and header | at most 9 | 9 | sign-off bench | yes |
| full payload after a long `swN_tx_ready` hold (ECO 1) | at most 9 | 9 in the workload and in every run | same, goals | yes |
| every payload: 9 cycles plus its own stall cycles | in every cycle of every run | held in all 12 runs | same | yes |
| inbound latency, Gen 2x2 | at most 11 cycles | 8 | same | yes |
| inbound latency, Gen 2x1 | at most 15 cycles | 10 | same | yes |
| close timeout at Gen 2x2 and Gen 2x1 (ECO 4) | 32 and 64 cycles | 32 and 64, and every rate change as specified | sign-off bench (`rate_switch`), goals; `make eco4-timeout-netlist` on the routed netlist | yes |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 (the 2 survivors of release 1.0, reasons in `runs/closure.rst`) | sign-off mutants | yes |
| coverage, lines and branches | 90% | 100% of lines, 99.72% of branches | sign-off coverage | yes |
| setup, every mode, slow, typical and fast corner | 0 ps | met, worst +52.8 ps (SS, east input `sw0_tx_ready`) | sign-off slack | yes |
| hold, every mode and corner | 0 ps | met, worst +5.1 ps (FF, scan_shift) | same | yes |
| clock slew at the registers | at most 60 ps | 50.7 ps | sign-off clocks | yes |
| clk_sw at the port registers | within 40 ps of the mean | within 23.3 ps, at all 1,175 | same | yes |
| clk_sw insertion delay | at most 350 ps | 336.7 ps at SS, 221.8 ps at FF | `make check-clocks` | yes |
| skew within clk_sw | at most 80 ps | 52.6 ps at SS, 39.0 ps at FF | same | yes |
| PCLK insertion delay | at most 420 ps | 307.8 to 309.7 ps at SS | same | yes |
| skew, clk_sw to PCLK at transfer registers | at most 80 ps | 41.4 to 45.2 ps, both modes, both corners | same | yes |
| skew within scan_clk in scan_shift | at most 80 ps | 60.7 ps at SS, 51.6 ps at FF | same | yes |
| shortest PCLK phase | at least 700 ps | 787.9 ps (low phase, SS, func_gen2x2) | same | yes |
| PCLK phase in the netlist rate switch | at least 800 ps | 800 ps, port 0 switching 9 times and port 1 10 times with the patched bench | `make check-rate-switch`, routed netlist | yes |
| SLVT share | at most 25% of cells | 11.09% | `make check-cells` | yes |
| hold-buffer area | under 10% of cell area | 2.21% (2,426 cells, 195.2 um2) | same | yes |
| die area | 35,029 to 35,030 um2 | 35,029.2 um2, outline, pins and pin order as release 1.0 | sign-off goals, frozen | yes |
| static IR drop per rail | at most 2% | 1.63% VDD, 1.54% VSS | sign-off ir | yes |
| DRC, LVS, routing | clean | clean | sign-off drc, lvs, routing | yes |
| reset and clock crossings | every crossing by its scheme | passes | sign-off crossings | yes |
| scan chains | 16, balanced, every bit through | 16 of 902 or 903, shift passes on the routed netlist (1,160 cycles); spares are outside them | `make check-scan` | yes |
| four-state control outputs after reset | none unknown | none in 8,001 cycles on the routed netlist | `make check-x-netlist` | yes |
| routed netlist against the resynthesized twice-patched RTL | proved | proved in functional operation (scan_en and test_mode at 0) | sign-off equiv | yes |
| routed netlist against the RTL | proved | proved but for 51 of 45,294 compare points (bits of `u_portN.u_crc_check.crc16`), which rest on 20,000 random cycles | sign-off rtl | in part |
| routed ECO 4 netlist against the twice-patched RTL, by the equivalence checker of CI | proved | proved in functional operation, nothing undecided (development build, ECO 4 DEF byte-identical to the release's) | `make eco4-equiv` | yes |
| ECO 3: no start cell removed, resized or moved; frozen ports, pins, pin order, outline, clock tree | as planned | 1,282 cells added, 0 removed, resized or moved; 375 nets routed again (at most 436); the spare flip-flops the only new sinks | sign-off of `u3a-eco3`: frozen, goals | yes |
| ECO 3: worst setup | no lower than release 1.3's +41.4 ps | +53.1 ps | same | yes |
| spare cells: furthest standard cell of the band and of the block | 25 and 60 um for every logic kind; 45 and 80 um for flip-flops | 24.5 and 57.0 um; 42.9 and 74.0 um | `make spare-cells` on the ECO 3 layout | yes |
| ECO 4: metal only | no cell added, removed, resized or moved; base layers, fill, clock tree as ECO 3's | 0, 0, 0, 0; frozen passes | sign-off frozen, goals | yes |
| ECO 4: nets routed again | at most the 8 that the stage lists | 8 | same | yes |
| ECO 4: worst setup | no lower than release 1.3's +41.4 ps | +52.8 ps | sign-off goals | yes |
| leakage at TT, power, cell area | reported, no goal | 2.666 mW (cells 0.088 mW), 151.66 mW, 8,814.2 um2 | sign-off power | - |
| hand-off constraints against the project's | equal endpoints, worst slack within 1 ps | equal in all six modes and corners (30,942 setup and 30,930 hold endpoints in the functional modes), worst slacks within 0.001 ps | `make check-handoff-sdc` | yes |
| Liberty views against flat timing | within the integration notes' bounds | within the bounds in all six | `make check-views` | yes |
| LEF against the pin order and the notes | equal | 8,913 items equal | `make check-abstract` | yes |

## Closed and open

Closed in release 1.4: spare cells in the layout (ECO 3), derived in the specification's Spare cells section from the design's cell mix and free area, placed by query on a tile grid and at each port's control units with every start cell in place, tied, outside the scan chains and the hold-cell count, with a report of every cluster and of the distance from each standard cell to each spare kind (`make spare-cells`); the close timeout by rate (ECO 4) as a metal-only change on two spares, found by query, with its rule, rate-change cases and mapping in the specification, the figure at the pins in the interface, and one review (G1 to G10); the patch of RTL, reference model and bench, whose closing trials fail on ECO 1's RTL and pass on the patched copy; both ECOs starting only from their predecessor's final DEF by checksum (`eco/eco2_final_def.sha256`, `eco/eco3_final_def.sha256`), and ECO 4's own checksum kept for the next; the stages of both ECOs timing their routed result in every mode at SS and FF before sign-off and stopping on a violation; `SIGNOFF PASS u3a-eco3` and `SIGNOFF PASS u3a-eco4`, each with its frozen check and goals; the routed ECO 4 netlist proved against the twice-patched RTL and its rate-switch and closing-trial simulations passing; CI running ECO 4's lock, design and bench in place of ECO 1's and ECO 2's configuration checks, which they cover; the README's stray text after the leakage item.

Open, and written down where they stand:
- The outbound aligner writes the boundary records of payloads that it closes while every packing slot is held over records not yet sent, so a payload can reach the switch with wrong ends after a long credit hold. The fault has been in the RTL since release 1.0; the bench's `overrun` run shows it and stays in as a listed miss (`tb/pending`, `make overrun-run`, `runs/eco4.rst`). It needs an RTL fix of its own.
- `sw1_tx_credit` has +142.2 ps of setup at SS against +144.5 ps in release 1.2 (`tb/pending`). The cause is traced in `runs/eco4.rst`: the path's cells are those of release 1.2, but its hold cell's wires took 0.4 fF more from ECO 2's rerouted neighbours, its capture clock is 0.4 ps earlier, and the east inputs' reference register moved.
- The east inputs are timed against the `clk_sw` register nearest the mean clock arrival, so any change to the clock tree's sinks moves their setup by up to about 2.5 ps with no data path changed (ECO 3's first try lost 2.0 ps so); ECO 3 bypassed one repair buffer on `sw0_tx_ready`'s worst path to keep a margin (specification, Spare cells).
- Only 52 of the 82 clusters hold a spare flip-flop, where an ungated clock leaf is within 20 um; the aligners' registers are all behind clock gates. After ECO 4 the nearest free `AND2x2` is up to 25.4 um from a cell of the band.
- ECO 2's leakage goal, 10% below release 1.2's 2.675 mW, is not met (`tb/pending`): 2.666 mW, 0.36% lower. The 20 macros' Liberty views give 2.578 mW of the figure, so even cells that leaked nothing would bring it only 3.6% lower. ECO 3 and ECO 4 set no leakage goal; the cells leak 0.088 mW at TT, the spares 0.1 uW of it.
- From release 1.3: ECO 2's stages do not time the routed result themselves (ECO 3's and ECO 4's do).
- From release 1.2: release 1.0's whole sign-off was not run again (its final DEF is rebuilt byte for byte); sign-off's `rtl` check rests 51 compare points (bits of `u_portN.u_crc_check.crc16`) on random cycles, which the equivalence checker's proof covers in functional operation; ECO 1's released leaves are about 5.5 ps later on average at SS.
- From release 1.0: two mutant survivors with their reasons, antennas not judged (no rules in the kit), the reset pin to the west ready and valid fall not timed, and SRAM figures as estimates.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, ECO 4's configuration's lock, design and bench (which judge the copy with ECO 1's and ECO 4's patches, and so cover ECO 1's and ECO 2's), the flow through placement with the floorplan check, equivalence of the placed netlist, and sign-off's early check of the constraints on the placed design |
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
| `make eco3`, `make eco4` | ECO 3 on ECO 2's rebuilt database (spares, the ready bypass, routing, fill and the stage's own timing), and ECO 4 on ECO 3's (the twice-patched copy and its synthesis, the spares connected, routing and timing), to GDS |
| `make signoff-eco3`, `make signoff-eco4`, `make release-eco4` | sign-off of each (`signoff run signoff/u3a-eco3.toml`, `signoff/u3a-eco4.toml`) with the project's checks and the closing trials on the ECO 4 netlist, and release 1.4 with the hand-off from the ECO 4 database |
| `make eco4-equiv`, `make eco4-timeout-netlist`, `make spare-cells`, `make overrun-run` | the routed ECO 4 netlist proved against the twice-patched RTL, the closing trials on it, the spare clusters and distances, and the bench's overrun run (a listed miss) |
| `make hold-cells-eco`, `make hold-cells-eco2`, `make port-slack-eco2` | hold and delay cells by kind and the east pin groups' slack on the ECO 1 and ECO 2 layouts, and the ready pins' slack on ECO 2's, with sign-off's parasitics (reports) |
| `make model` | the Murphi models of the credit flow (outside CI) |
| `tb/run.sh verilator` | the top-level testbench, every run |

The project needs the sign-off command `signoff`, OpenROAD, OpenSTA, Verilator, KLayout and Python 3, and the four tools named in `tools/README.rst`, which also says which tool runs each step. `build/` is meant to be a link to a folder outside the checkout.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model, unit benches, Murphi models; `tb/pending` is the list of open items |
| `eco/` | the patches of ECO 1 and ECO 4 (RTL, reference model, bench, unit bench); the sha256 of the final DEF of release 1.0 and of ECO 1 to ECO 4 |
| `constraints/` | one SDC per mode: `func_gen2x2`, `func_gen2x1`, `scan_shift` |
| `flow/`, `tools/`, `Makefile` | the layout scripts by stage, the tool layer |
| `signoff/` | sign-off configurations of release 1.0 (`u3a.toml`) and ECO 1 to ECO 4 (`u3a-eco1.toml` to `u3a-eco4.toml`), the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |
| `tests/cases/` | directed cases written by the project |
