Release 1.4
===========

Release 1.4 is release 1.3 with ECO 3 (``runs/eco3.rst``) and ECO 4 (``runs/eco4.rst``), at
commit 8d9d555. It was built and judged in a clean clone with an empty ``build/``: ``make eco2`` at
commit d449115 rebuilt release 1.0, ECO 1 and ECO 2, whose final DEFs were release 1.0's (sha256
``275e19f1...``), ECO 1's (``00c4f674...``) and ECO 2's (``c1718ddc...``); the clone was moved on
to commit 7a86cc5 and ``make eco4`` applied ECO 3 and ECO 4, whose final DEFs equal, byte for
byte, those of the development build whose sign-offs wrote the records (``0f7f5791...`` in
``eco/eco3_final_def.sha256`` and ``2a44457b...`` in ``eco/eco4_final_def.sha256``), as does the
synthesized netlist of the twice-patched copy; the clone was then moved on to commit 8d9d555,
which changes only documents, the cell-mix report's labels, the pending list and records, and
``make release-eco4 CI_JOBS=8`` ran the sign-off of ECO 3, the sign-off of ECO 4 with the release
bars, the project's checks and the closing trials on the ECO 4 layout, the hand-off from the ECO 4
database and its checks.

Sign-off of ECO 3
-----------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 69 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  design       14 of 14 items passed, 250 s
   PASS  frozen       7 of 7 items passed, 269 s
   PASS  coverage     3 of 3 items passed, 291 s
   PASS  lvs          7 of 7 items passed, 418 s
   PASS  parasitics   3 of 3 items passed, 491 s
   PASS  electrical   19 of 19 items passed, 492 s
   PASS  slack        63 of 63 items passed, 496 s
   PASS  corners      14 of 14 items passed, 496 s
   PASS  crossings    6 of 6 items passed, 561 s
   PASS  macros       11 of 11 items passed, 633 s
   PASS  equiv        6 of 6 items passed, 787 s
   PASS  power        3 of 3 items passed, 840 s
   PASS  routing      5 of 5 items passed, 1239 s
   PASS  bench        16 of 16 items passed, 1244 s
   PASS  rtl          7 of 7 items passed, 1448 s
   PASS  ir           2 of 2 items passed, 1517 s
   PASS  gatesim      24 of 24 items passed, 1782 s
   PASS  drc          3 of 3 items passed, 1940 s
   PASS  mutants      2 of 2 items passed, 2063 s
   PASS  exceptions   3 of 3 items passed, 2119 s
   PASS  clocks       27 of 27 items passed, 2119 s
   PASS  constrained  26 of 26 items passed, 2120 s
   PASS  sdc          30 of 30 items passed, 2122 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS u3a-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off of ECO 4, with the release bars
----------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 74 s
   PASS  size         2 of 2 items passed, 98 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  structure    7 of 7 items passed, 121 s
   PASS  design       14 of 14 items passed, 221 s
   PASS  frozen       6 of 6 items passed, 341 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  crossings    6 of 6 items passed, 500 s
   PASS  coverage     3 of 3 items passed, 530 s
   PASS  lvs          7 of 7 items passed, 540 s
   PASS  parasitics   3 of 3 items passed, 609 s
   PASS  electrical   19 of 19 items passed, 610 s
   PASS  slack        63 of 63 items passed, 616 s
   PASS  corners      14 of 14 items passed, 616 s
   PASS  macros       11 of 11 items passed, 852 s
   PASS  rtl          7 of 7 items passed, 1159 s
   PASS  routing      5 of 5 items passed, 1335 s
   PASS  power        3 of 3 items passed, 1444 s
   PASS  bench        16 of 16 items passed, 1449 s
   PASS  ir           2 of 2 items passed, 1824 s
   PASS  gatesim      24 of 24 items passed, 1938 s
   PASS  drc          3 of 3 items passed, 2148 s
   PASS  exceptions   3 of 3 items passed, 2219 s
   PASS  clocks       27 of 27 items passed, 2220 s
   PASS  constrained  26 of 26 items passed, 2220 s
   PASS  sdc          30 of 30 items passed, 2223 s
   PASS  mutants      2 of 2 items passed, 2257 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        15 of 15 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS u3a-eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report gives ``"release": true`` and the verdict ``PASS``. Worst setup +52.8 ps (SS, from
``sw0_tx_ready``), worst hold +5.1 ps (FF, ``scan_shift``), power 151.66 mW, leakage 2.666 mW, no
cell added, removed, resized or moved and 8 nets routed again, close timeouts of 32 and 64 cycles:
every figure equals the development build's recorded run. The two sign-offs took 35 and 38 minutes
at eight jobs.

Project checks
--------------

``make checks-eco4`` on the ECO 4 layout with sign-off's parasitics: ``checks of final: 6 passed,
0 failed``, with the figures of the README's status table (``clk_sw`` insertion 336.7 ps at SS and
221.8 ps at FF, skew 52.6 and 39.0 ps, ``scan_clk`` skew 60.7 and 51.6 ps, PCLK insertion 307.8 to
309.7 ps, transfer skew 41.4 to 45.2 ps, shortest PCLK phase 787.9 ps, SLVT 11.09%, hold buffers
2.21%, 16 chains shifted in 1,160 cycles, no unknown control output in 8,001 cycles, the netlist
rate switch with its closing trials, no phase under 800 ps). ``make eco4-timeout-netlist`` ran the
closing trials alone on the routed netlist: ``FIGURE close_timeout_gen2x2 32``, ``FIGURE
close_timeout_gen2x1 64``, ``BENCH PASS``.

Hand-off
--------

``make handoff`` wrote 47 files from the ECO 4 database, with the manifest naming the changes and
the verdict:

.. code-block:: text

   manifest: 47 files, commit 8d9d555ef6f9 (clean), /var/cache/u3a/r14/build/eco4/flow, stage final of 2026-12-21 18:33 UTC, change: ECO 4 (eco/eco4.patch, metal only) on ECO 3 (spare cells) on ECO 2 (hold cells and thresholds) on ECO 1 (eco/eco1.patch) on release 1.0
   manifest: SIGNOFF PASS u3a-eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make check-abstract`` passed 8,913 items, and ``make check-handoff-sdc`` passed 6 of 6:

.. code-block:: text

   func_gen2x2_slow            30942/30942      30930/30930        52.842/52.842         24.739/24.739            0  PASS
   func_gen2x2_fast            30942/30942      30930/30930       169.632/169.632         5.691/5.691             0  PASS
   func_gen2x1_slow            30942/30942      30930/30930        52.842/52.842         24.739/24.739            0  PASS
   func_gen2x1_fast            30942/30942      30930/30930       169.632/169.632         5.691/5.691             0  PASS
   scan_shift_slow             30932/30932      30926/30926       492.924/492.923        23.723/23.723            0  PASS
   scan_shift_fast             30932/30932      30926/30926       732.038/732.038         5.121/5.121             0  PASS

``make check-views`` passed 6 of 6, every view within the integration notes' bounds, for example:

.. code-block:: text

   scan_shift_fast: half the early to late spread of the clock at the port registers 17.8 ps, 3.0 ps for the timers, and each port's net delay
     ports              figures         view - flat ps    allowed ps, net aside  largest net ps
     east inputs           1040      -4.35 to +5.28                  -3.0 to +3.0            19.3
     east outputs          1040      +0.12 to +0.81                  -3.0 to +3.0            25.2
     west inputs            160      -6.76 to +6.38                 -38.6 to +3.0            21.8
     west outputs           168      +0.01 to +1.15                 -38.6 to +3.0             2.9
     forwarded pclk           8      -1.23 to +0.37                  -3.0 to +3.0             0.0
   scan_shift_fast: PASS
   6 passed, 0 failed

Continuous integration
----------------------

A clean clone of 8d9d555 ran ``.ci/run`` with an empty ``HOME`` beside the release run: ``ci: 10
passed, 0 failed`` in 22 minutes, with ECO 4's lock, design and bench in place of ECO 1's and ECO
2's configuration checks.

Not run
-------

Release 1.0's, ECO 1's and ECO 2's own sign-offs were not run again; their final DEFs were rebuilt
byte for byte. The bench's ``overrun`` run fails as listed in the pending list, and was run in the
development build only.

Status table of release 1.4
---------------------------

The README showed this table while release 1.4 was the latest release. Every figure comes from
the release 1.4 run above, sign-off's own figures from its report of ``u3a-eco4`` and the
project's from ``make checks-eco4``, ``make eco4-timeout-netlist`` and ``make spare-cells``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
     - met
   * - payload cycles, full payload and header
     - at most 9
     - 9
     - sign-off bench
     - yes
   * - full payload after a long ``swN_tx_ready`` hold (ECO 1)
     - at most 9
     - 9 in the workload and in every run
     - same, goals
     - yes
   * - every payload: 9 cycles plus its own stall cycles
     - in every cycle of every run
     - held in all 12 runs
     - same
     - yes
   * - inbound latency, Gen 2x2
     - at most 11 cycles
     - 8
     - same
     - yes
   * - inbound latency, Gen 2x1
     - at most 15 cycles
     - 10
     - same
     - yes
   * - close timeout at Gen 2x2 and Gen 2x1 (ECO 4)
     - 32 and 64 cycles
     - 32 and 64, and every rate change as specified
     - sign-off bench (``rate_switch``), goals; ``make eco4-timeout-netlist`` on the routed netlist
     - yes
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30 and 19 of 20 (the 2 survivors of release 1.0, reasons in ``runs/closure.rst``)
     - sign-off mutants
     - yes
   * - coverage, lines and branches
     - 90%
     - 100% of lines, 99.72% of branches
     - sign-off coverage
     - yes
   * - setup, every mode, slow, typical and fast corner
     - 0 ps
     - met, worst +52.8 ps (SS, east input ``sw0_tx_ready``)
     - sign-off slack
     - yes
   * - hold, every mode and corner
     - 0 ps
     - met, worst +5.1 ps (FF, scan_shift)
     - same
     - yes
   * - clock slew at the registers
     - at most 60 ps
     - 50.7 ps
     - sign-off clocks
     - yes
   * - clk_sw at the port registers
     - within 40 ps of the mean
     - within 23.3 ps, at all 1,175
     - same
     - yes
   * - clk_sw insertion delay
     - at most 350 ps
     - 336.7 ps at SS, 221.8 ps at FF
     - ``make check-clocks``
     - yes
   * - skew within clk_sw
     - at most 80 ps
     - 52.6 ps at SS, 39.0 ps at FF
     - same
     - yes
   * - PCLK insertion delay
     - at most 420 ps
     - 307.8 to 309.7 ps at SS
     - same
     - yes
   * - skew, clk_sw to PCLK at transfer registers
     - at most 80 ps
     - 41.4 to 45.2 ps, both modes, both corners
     - same
     - yes
   * - skew within scan_clk in scan_shift
     - at most 80 ps
     - 60.7 ps at SS, 51.6 ps at FF
     - same
     - yes
   * - shortest PCLK phase
     - at least 700 ps
     - 787.9 ps (low phase, SS, func_gen2x2)
     - same
     - yes
   * - PCLK phase in the netlist rate switch
     - at least 800 ps
     - 800 ps, port 0 switching 9 times and port 1 10 times with the patched bench
     - ``make check-rate-switch``, routed netlist
     - yes
   * - SLVT share
     - at most 25% of cells
     - 11.09%
     - ``make check-cells``
     - yes
   * - hold-buffer area
     - under 10% of cell area
     - 2.21% (2,426 cells, 195.2 um2)
     - same
     - yes
   * - die area
     - 35,029 to 35,030 um2
     - 35,029.2 um2, outline, pins and pin order as release 1.0
     - sign-off goals, frozen
     - yes
   * - static IR drop per rail
     - at most 2%
     - 1.63% VDD, 1.54% VSS
     - sign-off ir
     - yes
   * - DRC, LVS, routing
     - clean
     - clean
     - sign-off drc, lvs, routing
     - yes
   * - reset and clock crossings
     - every crossing by its scheme
     - passes
     - sign-off crossings
     - yes
   * - scan chains
     - 16, balanced, every bit through
     - 16 of 902 or 903, shift passes on the routed netlist (1,160 cycles); spares are outside them
     - ``make check-scan``
     - yes
   * - four-state control outputs after reset
     - none unknown
     - none in 8,001 cycles on the routed netlist
     - ``make check-x-netlist``
     - yes
   * - routed netlist against the resynthesized twice-patched RTL
     - proved
     - proved in functional operation (scan_en and test_mode at 0)
     - sign-off equiv
     - yes
   * - routed netlist against the RTL
     - proved
     - proved but for 51 of 45,294 compare points (bits of ``u_portN.u_crc_check.crc16``), which rest on 20,000 random cycles
     - sign-off rtl
     - in part
   * - routed ECO 4 netlist against the twice-patched RTL, by the equivalence checker of CI
     - proved
     - proved in functional operation, nothing undecided (development build, ECO 4 DEF byte-identical to the release's)
     - ``make eco4-equiv``
     - yes
   * - ECO 3: no start cell removed, resized or moved; frozen ports, pins, pin order, outline, clock tree
     - as planned
     - 1,282 cells added, 0 removed, resized or moved; 375 nets routed again (at most 436); the spare flip-flops the only new sinks
     - sign-off of ``u3a-eco3``: frozen, goals
     - yes
   * - ECO 3: worst setup
     - no lower than release 1.3's +41.4 ps
     - +53.1 ps
     - same
     - yes
   * - spare cells: furthest standard cell of the band and of the block
     - 25 and 60 um for every logic kind; 45 and 80 um for flip-flops
     - 24.5 and 57.0 um; 42.9 and 74.0 um
     - ``make spare-cells`` on the ECO 3 layout
     - yes
   * - ECO 4: metal only
     - no cell added, removed, resized or moved; base layers, fill, clock tree as ECO 3's
     - 0, 0, 0, 0; frozen passes
     - sign-off frozen, goals
     - yes
   * - ECO 4: nets routed again
     - at most the 8 that the stage lists
     - 8
     - same
     - yes
   * - ECO 4: worst setup
     - no lower than release 1.3's +41.4 ps
     - +52.8 ps
     - sign-off goals
     - yes
   * - leakage at TT, power, cell area
     - reported, no goal
     - 2.666 mW (cells 0.088 mW), 151.66 mW, 8,814.2 um2
     - sign-off power
     - -
   * - hand-off constraints against the project's
     - equal endpoints, worst slack within 1 ps
     - equal in all six modes and corners (30,942 setup and 30,930 hold endpoints in the functional modes), worst slacks within 0.001 ps
     - ``make check-handoff-sdc``
     - yes
   * - Liberty views against flat timing
     - within the integration notes' bounds
     - within the bounds in all six
     - ``make check-views``
     - yes
   * - LEF against the pin order and the notes
     - equal
     - 8,913 items equal
     - ``make check-abstract``
     - yes
