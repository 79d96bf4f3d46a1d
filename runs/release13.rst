Release 1.3
===========

Release 1.3 is release 1.2 with ECO 2 (``runs/eco2.rst``), at commit de619ab. It was built and
judged in a clean clone with an empty ``build/``: ``make eco1`` at commit 6d5e258 rebuilt the release
1.0 database and ECO 1, whose final DEFs were release 1.0's (sha256 ``275e19f1...``) and ECO 1's
(``00c4f674...``); the clone was moved on to commit cc610c0 and ``make eco2`` applied ECO 2, whose
final DEF equals, byte for byte, the one of the development build whose sign-off wrote the record
(sha256 ``c1718ddc...``, ``eco/eco2_final_def.sha256``); the clone was then moved on to commit
de619ab, which changes only the sign-off configuration's bounds on the change, the pending list
and records, and ``make release-eco2 CI_JOBS=8`` ran sign-off with the release bars, the project's
checks on the ECO 2 layout, the hand-off from the ECO 2 database and its checks.

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 244 s
   PASS  frozen       7 of 7 items passed, 247 s
   PASS  equiv        6 of 6 items passed, 373 s
   PASS  crossings    6 of 6 items passed, 375 s
   PASS  lvs          7 of 7 items passed, 432 s
   PASS  parasitics   3 of 3 items passed, 465 s
   PASS  electrical   19 of 19 items passed, 466 s
   PASS  slack        63 of 63 items passed, 470 s
   PASS  corners      14 of 14 items passed, 470 s
   PASS  macros       11 of 11 items passed, 572 s
   PASS  routing      5 of 5 items passed, 896 s
   PASS  bench        16 of 16 items passed, 897 s
   PASS  coverage     3 of 3 items passed, 980 s
   PASS  rtl          7 of 7 items passed, 1170 s
   PASS  power        3 of 3 items passed, 1178 s
   PASS  gatesim      24 of 24 items passed, 1444 s
   PASS  exceptions   3 of 3 items passed, 1534 s
   PASS  clocks       27 of 27 items passed, 1534 s
   PASS  constrained  26 of 26 items passed, 1534 s
   PASS  sdc          30 of 30 items passed, 1540 s
   PASS  ir           2 of 2 items passed, 1556 s
   PASS  drc          3 of 3 items passed, 1584 s
   PASS  mutants      2 of 2 items passed, 1675 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        13 of 14 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL u3a-eco2 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Every check passed but the goals, where the leakage goal is open (``tb/pending``): with the release
bars an open item fails, so release 1.3 is not signed off. The report gives ``"release": true``
and the verdict ``FAIL``. Sign-off took 28 minutes at eight jobs.

Project checks
--------------

``make checks-eco2`` on the ECO 2 layout with sign-off's parasitics: ``checks of final: 6 passed,
0 failed``, with the figures of the README's status table (``clk_sw`` insertion 336.7 ps at SS and
221.8 ps at FF, skew 52.6 and 39.0 ps, ``scan_clk`` skew 60.7 and 51.6 ps, PCLK insertion 307.8 to
309.7 ps, transfer skew 41.3 to 44.6 ps, shortest PCLK phase 788.2 ps, SLVT 11.39%, hold buffers
2.25%, 16 chains shifted in 1,160 cycles, no unknown control output in 8,001 cycles, the netlist
rate switch with every word back and the shortest PCLK phase 800 ps).

Hand-off
--------

``make handoff`` wrote 47 files from the ECO 2 database, with the manifest naming the change and
the verdict:

.. code-block:: text

   manifest: 47 files, commit de619ab4fdd0 (clean), /var/cache/u3a/r13/build/eco2/flow, stage final of 2026-12-21 13:47 UTC, change: ECO 2 (hold cells and thresholds) on ECO 1 (eco/eco1.patch) on release 1.0
   manifest: SIGNOFF FAIL u3a-eco2: 29 passed; not passed: goals; not applicable: antenna, rebuilt, levels, faults

``make check-abstract`` passed 8,913 items, and ``make check-handoff-sdc`` and ``make
check-views`` passed 6 of 6 each:

.. code-block:: text

   case                       endpoints setup   endpoints hold         worst setup ps          worst hold ps messages  verdict
   func_gen2x2_slow            30942/30942      30930/30930        41.381/41.382         24.745/24.745            0  PASS
   func_gen2x2_fast            30942/30942      30930/30930       163.362/163.363         5.761/5.761             0  PASS
   scan_shift_fast             30932/30932      30926/30926       731.953/731.952         5.761/5.761             0  PASS

``make release-eco2`` ended with exit 1 because sign-off did not pass; every later step ran and
passed. The run took 45 minutes.

Status table of release 1.3
---------------------------

The README's status table as release 1.3 declared it, kept here from release 1.4 on.

.. code-block:: text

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
