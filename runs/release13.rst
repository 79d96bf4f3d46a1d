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
