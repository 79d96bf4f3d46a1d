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


