# Willowherb-U3A

Willowherb-U3A (block `u3a`) is the USB3 tunnel adapter for both USB3 ports of a USB4 v2 host router. Each port checks the packets of its USB3 link layer and packs them back to back into transport payloads of up to 256 bytes for the router's transport switch, and splits the payloads it receives back into packets for the link. The block runs at 1.25 GHz on the ASAP7 PDK, with two forwarded PCLKs of 625 or 312.5 MHz. It was planned at about 50,000 instances and 20 SRAM macros. At the largest depth that its sizing parameter allows it synthesizes to 36,814 cells and the 20 macros, so the planned size is corrected to that figure. It is implemented flat as one level.

![routed layout of release 1.7](doc/figures/u3a_eco7_routed.png)

**Release 1.7** is release 1.6 with ECO 7 and the reset pins' corrected constraint comment. A chunk that reached the outbound aligner right after a close could wait a cycle, so its close timer started late and a packet whose word was taken 33 cycles later joined its payload, against the specification's closing rules: at merge depths of two and three behind the room rule after a close whose beats were still on their way, and at every depth, the released six among them, in the cycle after a spilling fourth end, where a one-word packet behind a spilling tail arrives. At two and three the aligner now takes a chunk that writes no beat in such a cycle wherever no waiting flush can meet it; at four to six a register, `behind_spill`, lets it take a chunk of fewer than 32 bytes in the cycle after a spilling fourth end that was taken with slot room (the specification's ECO 7 section). At the released depth the change is made in metal on five spares a port (a flip-flop, a `NAND2x1`, two `INVx2` and an `OA21x2`), found by query from ECO 6's final DEF by checksum, with no cell added, removed, resized or moved. The outbound path's bench checks every payload against the closing rules from the word times alone, behind every kind of close, at depths two to six, and the aligner has directed cases behind a spilling fourth end at four to six (`make eco7-depths`, in CI); the closing runs fail on release 1.6 at two and three, and `close_follow` fails at four to six on the RTL without `behind_spill`. The functional constraints now carry the comment that sign-off's lock holds, and the specification's inbound drain sentence gives the figures measured at every depth (`runs/release17.rst`). Release 1.7 is commit c489891. From a clean clone with an empty `build/` on a new machine, `make eco6` rebuilt releases 1.0 to 1.6 with ECO 6's final DEF unchanged (c1760e38...), `make eco7` gave an ECO 7 DEF byte-identical to the development build's (d186c76e...), and `make release-eco7` gave, with the release bars, `SIGNOFF PASS u3a-eco7: 30 passed; not applicable: antenna, rebuilt, levels, faults` (`runs/release17.rst`): **release 1.7 is signed off**. The project's checks passed 6 of 6 on its layout, the closing, overrun and reset runs passed on its routed netlist, and the hand-off was written from the ECO 7 database with its manifest naming all seven ECOs; `make check-abstract`, `make check-handoff-sdc` and `make check-views` passed. An earlier candidate, commit f309d15, made the change at depths two and three only and left the layout of release 1.6 unchanged; its netlist-equality check (`make eco7-netlist`) ran at that commit. The pending list holds three misses, written down under Closed and open: `sw1_tx_credit`'s setup, the mutant survivor that ECO 5's limit puts out of reach, and ECO 2's leakage goal. The status table below is that of the release run.

| figure | release 1.6 | release 1.7 (ECO 7) |
|---|---|---|
| closing runs behind every kind of close at depths two and three (`close_spill`, `close_boundary`, `close_sweep`, `close_jitter`, `close_follow`) | fail (`close_sweep`: 24 of 648 cases) | pass |
| the same at depths four to six | pass, but `close_follow` fails (B and C share a payload) | pass |
| directed aligner cases behind a spilling fourth end, four to six entries | | pass (23 takes behind a spill in `stall`; `slot_drop` fails on a rule that reads the held count of the same cycle) |
| cells added, removed, resized, moved against the previous layout; nets routed again | 0, 0, 0, 0; 45 | 0, 0, 0, 0; 24 (the stage's 22, at most 44) |
| spares used, free | 18, 1,100 | 28, 1,090 |
| reset pins' constraint comment; sign-off's lock | false since ECO 6; fails on the tree as it stood | the locked comment; passes |
| inbound drain sentence of the specification | 13 bytes at any depth, false | 14 bytes at Gen 2x2 and 7 at Gen 2x1 at depths of 4 or more; figures at two and three |
| worst setup and hold (sign-off, goal: setup at least +41.4 ps) | +51.4 and +5.7 ps | +45.7 ps (port 1, `chunk_count[5]` through the new `OA21x2`) and +5.1 ps |
| mutants caught, all and control; coverage of lines and branches | 28 of 30, 20 of 20; 100%, 99.72% | the same |
| power on the workload; cell area | 151.66 mW; 8,814.2 um2 | the same |

**Release 1.6** is release 1.5 with ECO 6, which mends two faults of the RTL of releases 1.0 to 1.5 (the integration notes carry the erratum). The core clock logic took the reset synchronizers' outputs, which are asserted between clock edges, as data: a link reset in inbound traffic could leave the inbound aligner's counters split, so that the port never again delivered a word until `rst_sw_n`. Every synchronizer now has a third register, and the core clock logic and the power-on reset take these copies, asserted at a `clk_sw` edge, while the PCLK resets and the west and east ready, valid and credit gates keep the synchronizers and fall at once; the core clock logic leaves reset one edge later, so `swN_rx_ready` rises at the fourth `clk_sw` edge after `rst_sw_n`'s release. Because the receive registers still run for that one edge, `sw_rx` writes a configuration only while the clocked reset is low, so a configuration packet offered as `rst_sw_n` falls never changes the rate or the pools. At a merge depth of two the outbound aligner's room rule held the link back at 0.9 of its rate; its margin is now one entry there, with the second beat of a spilling fourth end waiting for room, and the released depth of six is unchanged. The layout change is metal only on twelve spares (four `SDFHx1`, three `INVx2`, one `AO22x1`, two `NOR2x1`, two `OR2x2`), found by query from ECO 5's final DEF by checksum, with no cell added, removed, resized or moved. The project's reset check (`make check-reset-data`) fails on release 1.5's netlist (368 registers) and passes on ECO 6's synthesized and routed netlists; the outbound path's bench at depth two fails on release 1.5 and passes, and the outbound aligner's own bench reaches the flush wait at two entries (`make eco6-depth2`); the bench's new configuration window fails on the ECO 6 RTL without the gate. The faults, the rules and the mapping are in the specification's ECO 6 section, the review in the design review (I1 to I3), and the tries in `runs/eco6.rst`. Release 1.6 is commit 880e1b3. From a clean clone with an empty `build/`, `make eco6` rebuilt releases 1.0 to 1.5 with their final DEFs unchanged and gave an ECO 6 DEF byte-identical to the development build's, and `make release-eco6` gave, with the release bars, `SIGNOFF PASS u3a-eco6: 30 passed; not applicable: antenna, rebuilt, levels, faults` (`runs/release16.rst`): **release 1.6 is signed off**. The project's checks passed 6 of 6 on the ECO 6 layout, the closing, overrun and reset runs passed on its routed netlist, and the hand-off was written from the ECO 6 database with its manifest naming all six ECOs; `make check-abstract`, `make check-handoff-sdc` and `make check-views` passed. Its pending list held three misses: `sw1_tx_credit`'s setup, the mutant survivor that ECO 5's limit puts out of reach, and ECO 2's leakage goal. Its status table is the README's at commit 435d78b.

| figure | release 1.5 | release 1.6 (ECO 6) |
|---|---|---|
| reset check (registers taking an asynchronously asserted reset as data) | 368 (fails) | 0 on the synthesized and routed netlists |
| outbound path at depth two, 33-byte packets: PCLK edges held | 99 of 999 | 0 of 900 |
| configuration packet offered as `rst_sw_n` falls | (not offered; ECO 6 without the gate: pool 24 to 8, Gen 2x2 to Gen 2x1) | rate and pools kept, in the `reset_sw` run |
| `swN_rx_ready` after `rst_sw_n`'s release | third `clk_sw` edge | fourth |
| cells added, removed, resized, moved; nets routed again | 0, 0, 0, 0; 18 | 0, 0, 0, 0; 45 (the stage's 40, at most 62) |
| worst setup and hold (sign-off, goal: setup at least +41.4 ps) | +51.4 and +5.1 ps | +51.4 and +5.7 ps |
| mutants caught, all and control | 28 of 30, 19 of 20 | 28 of 30, 20 of 20 (the survivor of ECO 6's first try on the east credit gate is caught) |
| spares free; furthest band cell from a free `AND2x2`, `AO22x1` | 1,112; 31.5 um, 23.6 um | 1,100; 31.5 um, 29.0 um |
| power on the workload; cell area | 151.66 mW; 8,814.2 um2 | 151.66 mW; 8,814.2 um2 |

**Release 1.5** is release 1.4 with ECO 5, which removes a fault that every release since 1.0 carried: while the switch withheld transmit credits and all 32 packing slots of a port were held, the outbound aligner went on closing payloads and wrote their boundary records over those of payloads not yet sent, so a payload could reach the switch with the header of a later one (the integration notes carry the erratum of releases 1.0 to 1.4). The aligner now takes no chunk and closes no payload while 24 or more slots are held, which leaves room for the closed payloads still on their way to the queue. The change is made in metal alone: per port one spare `OA21x2` beside the held-count registers and one spare `AND2x2` at the input of the ready register's gate with the most slack, found by query, with no cell added, removed, resized or moved and the fill unchanged. The fault, the rule and the mapping are in the specification's ECO 5 section, the rule at the pins in the interface, and their review in the design review (H1 to H7); a Murphi model of the outbound slots (`make model`) finds the fault on the released rule and passes with the limit, and the tries are in `runs/eco5.rst`. Release 1.5 is commit 228ff7c. From a clean clone with an empty `build/`, `make eco5` rebuilt releases 1.0 to 1.4 with their final DEFs unchanged and applied ECO 5, and `make release-eco5` gave, with the release bars, `SIGNOFF PASS u3a-eco5: 30 passed; not applicable: antenna, rebuilt, levels, faults` (`runs/release15.rst`): **release 1.5 is signed off**. The project's checks passed 6 of 6 on the ECO 5 layout, the closing, overrun and rate-switch runs passed on its routed netlist, and the hand-off was written from the ECO 5 database with its manifest naming all five ECOs; `make check-abstract`, `make check-handoff-sdc` and `make check-views` passed. Its pending list held the same three misses as release 1.6's, and its status table is in `runs/release15.rst`.

| figure | release 1.4 | release 1.5 (ECO 5) |
|---|---|---|
| bench `overrun` run (one-byte packets with every transmit credit withheld) | 12 errors | passes; its cases and three more (fourth-end closes, a wait ending on an idle link, payloads on their way) in the `credits` run |
| `overrun_waits` of ports 0 and 1 (sign-off bench, at least 1) | not measured | 11,857 and 11,862 |
| cells added, removed, resized, moved; nets routed again | 0, 0, 0, 0; 8 | 0, 0, 0, 0; 18 (the stage's 16 and two neighbours, at most 32) |
| worst setup and hold (sign-off, goal: setup at least +41.4 ps) | +52.8 and +5.1 ps | +51.4 and +5.1 ps |
| `sw1_tx_credit` setup at SS (release 1.2: +144.5 ps) | +142.2 ps | +140.8 ps |
| close timeout at Gen 2x2 and Gen 2x1 | 32 and 64 cycles | 32 and 64 cycles |
| spares free; furthest band cell from a free `AND2x2` | 1,116; 25.4 um | 1,112; 31.5 um |
| mutants caught, all and control | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| power on the workload | 151.66 mW | 151.66 mW |
| cell area | 8,814.2 um2 | 8,814.2 um2 |

**Release 1.4** is release 1.3 with two ECOs on its routed database. ECO 3 places 82 clusters of spare cells (1,118 spares and 164 tie cells, RVT) in free sites, found by query, with every start cell in place, so that later fixes can be made in metal alone. ECO 4 is the first such fix: the close timeout of outbound payloads now follows the port's rate, 32 clk cycles at Gen 2x2 and 64 at Gen 2x1, made by moving four connections a port onto one spare AND gate, with no cell added, removed, resized or moved and the fill unchanged. The set, the placement rule, the new timeout rule with every rate-change case and the mapping are in the specification's Spare cells and ECO 4 sections, and their review in the design review (G1 to G10); the tries are in `runs/eco3.rst` and `runs/eco4.rst`. Release 1.4 is commit 8d9d555. From a clean clone with an empty `build/`, `make eco2` rebuilt release 1.0, ECO 1 and ECO 2 with their final DEFs unchanged, `make eco4` gave ECO 3 and ECO 4 DEFs byte-identical to the development build's, and `make release-eco4` gave `SIGNOFF PASS u3a-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults` and, with the release bars, `SIGNOFF PASS u3a-eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults` (`runs/release14.rst`): **release 1.4 is signed off**, the first signed-off release since 1.2. The project's checks passed 6 of 6 on the ECO 4 layout and the closing trials passed on its routed netlist; the hand-off was written from the ECO 4 database with its manifest naming all four ECOs and the verdict, and `make check-abstract`, `make check-handoff-sdc` and `make check-views` passed. Its pending list held two misses: the fault of the outbound aligner that release 1.5 removes, and `sw1_tx_credit`'s setup 2.3 ps below release 1.2's. Its status table is in `runs/release14.rst`.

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

Every figure below comes from the release 1.7 run, `make release-eco7` in a clean clone at commit c489891 (`runs/release17.rst`, `runs/signoff.csv`): sign-off's own figures from its report of `u3a-eco7`, the project's from `make checks-eco7` and `make eco7-netlist-runs` on the ECO 7 layout with sign-off's extracted parasitics, except the rows that name another run. The figures of earlier releases are in `runs/release16.rst`, `runs/release15.rst`, `runs/release14.rst`, `runs/release13.rst`, `runs/release12.rst`, `runs/release11.rst` and `runs/release.rst`.

| target | limit | measured | run | met |
|---|---|---|---|---|
| payload cycles, full payload and header | at most 9 | 9 | sign-off bench | yes |
| full payload after a long `swN_tx_ready` hold (ECO 1) | at most 9 | 9 in the workload and in every run | same, goals | yes |
| every payload: 9 cycles plus its own stall cycles | in every cycle of every run | held in all 12 runs | same | yes |
| inbound latency, Gen 2x2 | at most 11 cycles | 8 | same | yes |
| inbound latency, Gen 2x1 | at most 15 cycles | 10 | same | yes |
| close timeout at Gen 2x2 and Gen 2x1 (ECO 4) | 32 and 64 cycles | 32 and 64, and every rate change as specified | sign-off bench (`rate_switch`), goals; `make eco7-netlist-runs` on the routed netlist | yes |
| payloads while transmit credits are withheld (ECO 5) | every payload whole, in order, with its own header; `overrun_waits` at least 1 a port | all pass in `credits`, with the overrun, fourth-end, idle-link and in-flight cases; 11,857 and 11,862 | sign-off bench, goals; the overrun run on the routed netlist | yes |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 (the power-on bypass select of release 1.0, reason in `runs/closure.rst`, and the packing queue's own write stop, which ECO 5's limit puts out of reach, `tb/pending`) | sign-off mutants | yes |
| coverage, lines and branches | 90% | 100% of lines, 99.72% of branches | sign-off coverage | yes |
| setup, every mode, slow, typical and fast corner | 0 ps | met, worst +45.7 ps (SS, port 1's `chunk_count[5]` through ECO 7's `OA21x2` to `crc_check`) | sign-off slack | yes |
| hold, every mode and corner | 0 ps | met, worst +5.1 ps (FF, `sw1_rx_data[108]` in scan_shift) | same | yes |
| clock slew at the registers | at most 60 ps | 50.7 ps | sign-off clocks | yes |
| clk_sw at the port registers | within 40 ps of the mean | within 23.3 ps, at all 1,175 | same | yes |
| clk_sw insertion delay | at most 350 ps | 336.7 ps at SS, 221.8 ps at FF | `make check-clocks` | yes |
| skew within clk_sw | at most 80 ps | 52.6 ps at SS, 39.0 ps at FF | same | yes |
| PCLK insertion delay | at most 420 ps | 307.8 to 309.7 ps at SS | same | yes |
| skew, clk_sw to PCLK at transfer registers | at most 80 ps | 41.4 to 45.2 ps, both modes, both corners | same | yes |
| skew within scan_clk in scan_shift | at most 80 ps | 60.7 ps at SS, 51.6 ps at FF | same | yes |
| shortest PCLK phase | at least 700 ps | 787.9 ps (low phase, SS, func_gen2x2) | same | yes |
| PCLK phase in the netlist rate switch | at least 800 ps | 800 ps, port 0 switching 11 times and port 1 12 times with the patched bench | `make check-rate-switch`, routed netlist | yes |
| SLVT share | at most 25% of cells | 11.09% | `make check-cells` | yes |
| hold-buffer area | under 10% of cell area | 2.21% (2,426 cells, 195.2 um2) | same | yes |
| die area | 35,029 to 35,030 um2 | 35,029.2 um2, outline, pins and pin order as release 1.0 | sign-off goals, frozen | yes |
| static IR drop per rail | at most 2% | 1.63% VDD, 1.54% VSS | sign-off ir | yes |
| DRC, LVS, routing | clean | clean | sign-off drc, lvs, routing | yes |
| reset and clock crossings | every crossing by its scheme | passes | sign-off crossings | yes |
| scan chains | 16, balanced, every bit through | 16 of 902 or 903, shift passes on the routed netlist (1,160 cycles); spares are outside them | `make check-scan` | yes |
| four-state control outputs after reset | none unknown | none in 8,002 cycles on the routed netlist | `make check-x-netlist` | yes |
| routed netlist against the resynthesized five times patched RTL | proved | proved in functional operation (scan_en and test_mode at 0) | sign-off equiv | yes |
| routed netlist against the RTL | proved | proved but for 49 of 45,306 compare points (bits of `u_portN.u_crc_check.crc16`), which rest on 20,000 random cycles | sign-off rtl | in part |
| routed netlist against the five times patched RTL, by the equivalence checker of CI | proved | inconclusive (exit 2 after 735 s of a 900 s budget): no relation found between the registers, whose six spare flip-flops of ECO 6 and ECO 7 hold the complement of their synthesized registers' state (development build, whose final DEF is the release's); sign-off's `equiv` and `rtl` stand in | `make eco7-equiv` | no |
| outbound slot model | fails on the released rule, passes with the limit; at two entries reaches the flush wait | stops on a record written over an unfetched one at 1, 2 and 5 slots; passes at 5, 6 and 7 slots; the flush wait reached at two entries, and the run without it stops on a merge buffer overflow (development build, 28 runs passed, the two-entry run's liveness property cut for time) | `make model` | in part |
| spare cells: furthest standard cell of the band and of the block | 25 and 60 um for every logic kind; 45 and 80 um for flip-flops | 24.5 and 57.0 um; 42.9 and 74.0 um on the ECO 3 layout; after ECO 7 a free `AND2x2` is up to 31.5 um, `AO22x1` 29.0 um, `OA21x2` 26.4 um and `INVx2` 25.7 um from a band cell, the other kinds as before | `make spare-cells`, `make spare-cells-eco7` | in part |
| ECO 7: metal only | no cell added, removed, resized or moved; base layers, fill, clock tree as ECO 6's | 0, 0, 0, 0; frozen passes | sign-off frozen, goals | yes |
| ECO 7: nets routed again | at most 44 | 24 (the stage's 22) | same | yes |
| ECO 7: worst setup | no lower than release 1.3's +41.4 ps | +45.7 ps | sign-off goals | yes |
| ECO 6: registers that take an asynchronously asserted reset as data | none | none on the synthesized and routed netlists (14,497 registers); 368 on release 1.5's | `make eco7-reset-data` (CI), `make eco7-netlist-runs` | yes |
| ECO 6: configuration packet offered as `rst_sw_n` falls; east gates as it falls | rate and pools kept; every east output low | both, on both ports, in `reset_sw` | sign-off bench | yes |
| ECO 6: link rate at a merge depth of two; flush wait | no PCLK edge held; wait reached in a bench | 0 of 900 edges held at 33 bytes; 373, 125 and 46 wait cycles in the three seeds of the aligner's bench (CI in a clean clone at c489891) | `make eco7-depths` | yes |
| ECO 7: closing rules behind every kind of close, outbound path at depths two to six; directed aligner cases behind a spilling fourth end | every payload as the word times close it; bytes, records, merge buffer and slot rule kept | all runs pass at every depth (CI in a clean clone at c489891) | `make eco7-depths` | yes |
| leakage at TT, power, cell area | reported, no goal | 2.666 mW (cells 0.088 mW), 151.66 mW, 8,814.2 um2 | sign-off power | - |
| hand-off constraints against the project's | equal endpoints, worst slack within 1 ps | equal in all six modes and corners (30,947 setup and 30,934 hold endpoints in the functional modes), worst slacks within 0.001 ps | `make check-handoff-sdc` | yes |
| Liberty views against flat timing | within the integration notes' bounds | within the bounds in all six | `make check-views` | yes |
| LEF against the pin order and the notes | equal | 8,913 items equal | `make check-abstract` | yes |

## Closed and open

Closed in release 1.7: the chunk behind a close, mended at its cause at every merge depth (ECO 7): at two and three for the room rule after a spilling fourth end and after a close marker with a full chunk pending, and for the cycle after a spilling take, and at four to six for that cycle, by `behind_spill`, in metal on five spares a port of ECO 6's final database at the released six; a closing model from the word times in the outbound path's bench, whose runs behind every kind of close fail on release 1.6 at two and three and, for `close_follow`, on the RTL without `behind_spill` at four to six, and pass on ECO 7 at every depth; the aligner's bench at two to six entries and directed cases behind a spilling fourth end, which fail on a rule that reads the held count of the same cycle and on one without the byte-count term; two reviews of the change (J1 to J3, K1 and K2), whose findings extended the mend to the cycle after a spilling take and kept the slot limit's one-cycle-old count; the reset pins' constraint comment, now the one sign-off's lock holds; the specification's inbound drain sentence, measured at depths 2 to 6 and rewritten; `SIGNOFF PASS u3a-eco7` with the release bars in a clean clone.

Closed in release 1.6: the link reset's asynchronous assertion taken as data, mended at its cause for every reset by clocked copies and a registered power-on reset, with a reset check (`make check-reset-data`) that fails on release 1.5 (368 registers) and passes on ECO 6's synthesized and routed netlists; the room rule at a merge depth of two with the flush wait, whose five runs of the outbound path's bench fail on release 1.5 and pass, with the outbound aligner's own bench reaching the wait (178 to 414 cycles a seed) and the outbound slot model at two entries; the review's I1 to I3 of the patch, among them the configuration write gated by the clocked reset, whose bench window fails without the gate, a check of every east output gate as `rst_sw_n` falls, which catches ECO 6's first mutant survivor, and the design's assertions on from the second edge of power-on; the metal-only mapping on twelve spares from ECO 5's final DEF by checksum; `SIGNOFF PASS u3a-eco6` with the release bars in a clean clone; thirteen statements of the interface, specification and integration notes made exact and measured.

Closed in release 1.5: the fault of the outbound aligner that overwrote boundary records of unsent payloads while every packing slot was held, traced in `runs/eco5.rst` with the failing bench lines and a count of closed payloads in every bench run of release 1.4; the slot limit of 24 (ECO 5), with its derivation, the behaviour of the timer, of `lkN_rx_ready` and of the first cycle after a freed slot in the specification and at the pins in the interface, and one review (H1 to H7); a Murphi model of the outbound slots in `make model`, which finds the fault on the released rule and passes with the limit, and whose counterexample is a case of the bench; the patch of RTL, reference model, outbound path bench and top-level bench, whose new checks fail on release 1.4's RTL and pass on the patched copy, with the overrun case and three more in the `credits` run and the sibling cases (rate switch, configuration packet, each reset alone, a full inbound store) at the limit in the sign-off runs; the metal-only mapping on four spares, found by query from ECO 4's final DEF by checksum, whose stage times its routed result in every mode at SS and FF and compares every endpoint group with release 1.4 (`build/eco5/flow/groups/groups.rpt`: no group moved by more than 0.9 ps); `SIGNOFF PASS u3a-eco5` with the release bars; the routed ECO 5 netlist proved against the three times patched RTL and the closing, overrun and rate-switch runs passing on it; CI running ECO 5's lock, design and bench in place of ECO 4's, which they cover; the erratum of releases 1.0 to 1.4 in the integration notes.

Closed in release 1.4: spare cells in the layout (ECO 3), derived in the specification's Spare cells section from the design's cell mix and free area, placed by query on a tile grid and at each port's control units with every start cell in place, tied, outside the scan chains and the hold-cell count, with a report of every cluster and of the distance from each standard cell to each spare kind (`make spare-cells`); the close timeout by rate (ECO 4) as a metal-only change on two spares, found by query, with its rule, rate-change cases and mapping in the specification, the figure at the pins in the interface, and one review (G1 to G10); the patch of RTL, reference model and bench, whose closing trials fail on ECO 1's RTL and pass on the patched copy; both ECOs starting only from their predecessor's final DEF by checksum (`eco/eco2_final_def.sha256`, `eco/eco3_final_def.sha256`), and ECO 4's own checksum kept for the next; the stages of both ECOs timing their routed result in every mode at SS and FF before sign-off and stopping on a violation; `SIGNOFF PASS u3a-eco3` and `SIGNOFF PASS u3a-eco4`, each with its frozen check and goals; the routed ECO 4 netlist proved against the twice-patched RTL and its rate-switch and closing-trial simulations passing; CI running ECO 4's lock, design and bench in place of ECO 1's and ECO 2's configuration checks, which they cover; the README's stray text after the leakage item.

Open, and written down where they stand:
- At depths four to six a chunk behind a close can still wait while reads of a backlog keep beats in the merge buffer, which needs the switch to have held payloads back; the closing rules are checked with a free switch.
- At depths two and three the take now depends combinationally on the chunk's byte count and end, and at two on the packing queue's pop; no layout uses those depths, and their timing was not run.
- `sw1_tx_credit` has +141.7 ps of setup at SS in releases 1.6 and 1.7 (+140.8 ps in release 1.5) against +144.5 ps in release 1.2 (`tb/pending`). Its path's cells are those of release 1.2, but its hold cell's wires took 0.4 fF more from ECO 2's rerouted neighbours and its capture clock is 0.4 ps earlier (`runs/eco4.rst`); in release 1.5 the east inputs' reference register moved to one 1.4 ps later (`runs/eco5.rst`). ECO 5 to ECO 7 were made in metal alone, so the path was not repaired.
- Sign-off's mutants catch 28 of 30, one fewer than release 1.4's 29 (`tb/pending`): the survivor added in release 1.5 takes away the packing queue's own write stop, which ECO 5's limit keeps out of reach of any input, so no test can catch it.
- The equivalence checker of CI ends inconclusive on the routed netlist of releases 1.6 and 1.7 (`make eco6-equiv` and `make eco7-equiv`, exit 2, no relation found between the registers). The six spare flip-flops that stand for the new registers hold the complement of their synthesized registers' state, which the checker pairs only when every register is paired one to one. Sign-off's own `equiv` (routed against synthesized netlist) and `rtl` checks pass.
- The flush wait at a merge depth of two is reached by the outbound aligner's own bench, not through the whole outbound path, whose runs show a bank write between every beat and the next spilling fourth end; that this always holds is not proved.
- The east inputs are timed against the `clk_sw` register nearest the mean clock arrival, so any change to the clock tree's sinks or wires moves their setup by up to about 2.5 ps with no data path changed (ECO 3's first try lost 2.0 ps so, ECO 5's router jog on one leaf 1.4 ps); with ECO 7's two new registers the worst hold moved from +5.7 to +5.1 ps on `sw1_rx_data[108]` in scan_shift at FF.
- With transmit credits withheld for long, a port now holds 24 to 31 payloads before its link is held back, not 32. The bench's `overrun_waits` figures are counted at the pins, since sign-off's bench must not reach inside the design, and show that a wait for a slot was possible; the project's own bench runs count the waits with a probe.
- Only 52 of the 82 clusters hold a spare flip-flop, where an ungated clock leaf is within 20 um; the aligners' registers are all behind clock gates. After ECO 7 the nearest free `AND2x2` is up to 31.5 um from a cell of the band, `AO22x1` 29.0 um, `OA21x2` 26.4 um and `INVx2` 25.7 um; 1,090 spares are free, 46 of them flip-flops.
- ECO 2's leakage goal, 10% below release 1.2's 2.675 mW, is not met (`tb/pending`): 2.666 mW, 0.36% lower. The 20 macros' Liberty views give 2.578 mW of the figure, so even cells that leaked nothing would bring it only 3.6% lower. ECO 3 to ECO 7 set no leakage goal.
- From release 1.3: ECO 2's stages do not time the routed result themselves (ECO 3's to ECO 7's do).
- From release 1.2: release 1.0's whole sign-off was not run again (its final DEF is rebuilt byte for byte); sign-off's `rtl` check rests 50 compare points (bits of `u_portN.u_crc_check.crc16`) on random cycles, which the equivalence checker's proof covers in functional operation; ECO 1's released leaves are about 5.5 ps later on average at SS.
- From release 1.0: two mutant survivors with their reasons, antennas not judged (no rules in the kit), the reset pin to the west ready and valid fall not timed, and SRAM figures as estimates.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, ECO 7's configuration's lock, design and bench (which judge the copy with the patches of ECO 1, ECO 4, ECO 5, ECO 6 and ECO 7, and so cover the earlier ECOs'), the outbound path's bench at merge depths of two to six, the outbound aligner's own bench at two to six entries and its directed cases behind a spilling fourth end (`make eco7-depths`), the reset check on the ECO 7 copy's synthesized netlist (`make eco7-reset-data`), the flow through placement with the floorplan check, equivalence of the placed netlist, and sign-off's early check of the constraints on the placed design |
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
| `make eco4-equiv`, `make eco4-timeout-netlist`, `make overrun-run-eco4` | the routed ECO 4 netlist proved against the twice-patched RTL, the closing trials on it, and the bench's overrun run on the ECO 4 copy, which fails as release 1.4 did |
| `make eco5` | ECO 5 on ECO 4's rebuilt database: the three times patched copy and its synthesis, the spares connected, routing, fill, the stage's own timing and the endpoint groups against release 1.4, to GDS |
| `make signoff-eco5`, `make release-eco5` | ECO 5's sign-off (`signoff run signoff/u3a-eco5.toml`) with the project's checks and the closing and overrun runs on its routed netlist, and release 1.5 with the hand-off from the ECO 5 database |
| `make eco6`, `make signoff-eco6`, `make release-eco6`, `make eco6-equiv` | ECO 6 on ECO 5's rebuilt database (the four times patched copy and its synthesis, the spares connected, routing, fill, the stage's own timing and the endpoint groups against release 1.5), its sign-off (`signoff run signoff/u3a-eco6.toml`) with the project's checks, the closing and overrun runs and the reset check on its routed netlist, the release with the hand-off from the ECO 6 database, and the proof of its routed netlist against the four times patched RTL |
| `make eco6-depth2`, `make check-reset-data`, `make check-reset-data-release15` | the outbound path's bench at a merge depth of two and the outbound aligner's own bench at two and six entries on the ECO 6 copy, the reset check on the ECO 6 copy's synthesized netlist (`RESET_CHECK_NETLIST` names another), and the same check on release 1.5's, which must fail |
| `make eco7`, `make signoff-eco7`, `make release-eco7`, `make eco7-equiv` | ECO 7 on ECO 6's rebuilt database (the five times patched copy and its synthesis, the spares connected, routing, fill, the stage's own timing and the endpoint groups against release 1.6), its sign-off (`signoff run signoff/u3a-eco7.toml`) with the project's checks, the closing and overrun runs and the reset check on its routed netlist, the release with the hand-off from the ECO 7 database, and the proof of its routed netlist against the five times patched RTL |
| `make eco7-depths`, `make eco7-reset-data`, `make port-slack-eco7`, `make spare-cells-eco7` | the closing runs, the depth-two runs, the aligner's benches and its directed cases on the ECO 7 copy (in CI, in place of `make eco6-depth2`, which still runs at every commit), the reset check on the ECO 7 copy's synthesized netlist (in CI), the east ready and credit inputs' slack and the spare clusters on the ECO 7 layout |
| `make eco5-equiv`, `make spare-cells`, `make overrun-run`, `make port-slack-eco5`, `make port-slack-eco6`, `make spare-cells-eco6` | the routed ECO 5 netlist proved against the three times patched RTL, the spare clusters and distances on the ECO 3, ECO 4 and ECO 5 layouts, the bench's overrun run alone, and the east ready and credit inputs' slack on the ECO 5 and ECO 6 layouts, and the spare clusters on the ECO 6 layout |
| `make hold-cells-eco`, `make hold-cells-eco2`, `make port-slack-eco2` | hold and delay cells by kind and the east pin groups' slack on the ECO 1 and ECO 2 layouts, and the ready pins' slack on ECO 2's, with sign-off's parasitics (reports) |
| `make model` | the Murphi models of the credit flow and of the outbound slots (outside CI) |
| `tb/run.sh verilator` | the top-level testbench, every run |

The project needs the sign-off command `signoff`, OpenROAD, OpenSTA, Verilator, KLayout and Python 3, and the four tools named in `tools/README.rst`, which also says which tool runs each step. `build/` is meant to be a link to a folder outside the checkout.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model, unit benches, Murphi models; `tb/pending` is the list of open items |
| `eco/` | the patches of ECO 1, ECO 4, ECO 5, ECO 6 and ECO 7 (RTL, reference model, bench, unit bench, Murphi model); the sha256 of the final DEF of release 1.0 and of ECO 1 to ECO 6, which ECO 7 keeps |
| `constraints/` | one SDC per mode: `func_gen2x2`, `func_gen2x1`, `scan_shift` |
| `flow/`, `tools/`, `Makefile`, `mk/` | the layout scripts by stage, the tool layer, the make rules of each ECO and check |
| `scripts/` | the project's own checks and reports (clocks, cells, spares, reset check, hand-off comparisons) |
| `signoff/` | sign-off configurations of release 1.0 (`u3a.toml`) and ECO 1 to ECO 7 (`u3a-eco1.toml` to `u3a-eco7.toml`), the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |
| `tests/cases/` | directed cases written by the project |
