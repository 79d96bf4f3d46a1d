Release 1.5
===========

Release 1.5 is release 1.4 with ECO 5 (``runs/eco5.rst``), at commit 228ff7c. It was built and
judged in a clean clone with an empty ``build/``: ``make eco5`` at commit 2be53a9 rebuilt release
1.0 and ECO 1 to ECO 4, each starting only from its predecessor's final DEF by checksum, and
applied ECO 5. ECO 4's final DEF matched ``eco/eco4_final_def.sha256`` (``2a44457b...``), and
ECO 5's final DEF (``11d2014d...``, now in ``eco/eco5_final_def.sha256``) and the synthesized
netlist of the three times patched copy equal, byte for byte, those of the development build
whose sign-off wrote the record. The clone was then moved on to commit 228ff7c, which adds only
records, documents and that checksum, and ``make release-eco5 CI_JOBS=8`` ran the sign-off of
ECO 5 with the release bars, the project's checks, the closing and overrun runs on the routed
netlist, the hand-off from the ECO 5 database and its checks.

Sign-off of ECO 5, with the release bars
----------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  frozen       6 of 6 items passed, 220 s
   PASS  design       14 of 14 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  crossings    6 of 6 items passed, 314 s
   PASS  lvs          7 of 7 items passed, 409 s
   PASS  macros       11 of 11 items passed, 440 s
   PASS  parasitics   3 of 3 items passed, 485 s
   PASS  electrical   19 of 19 items passed, 486 s
   PASS  slack        63 of 63 items passed, 489 s
   PASS  corners      14 of 14 items passed, 489 s
   PASS  coverage     3 of 3 items passed, 512 s
   PASS  bench        16 of 16 items passed, 767 s
   PASS  routing      5 of 5 items passed, 1100 s
   PASS  rtl          7 of 7 items passed, 1196 s
   PASS  power        3 of 3 items passed, 1382 s
   PASS  ir           2 of 2 items passed, 1724 s
   PASS  gatesim      24 of 24 items passed, 1758 s
   PASS  exceptions   3 of 3 items passed, 1790 s
   PASS  constrained  26 of 26 items passed, 1791 s
   PASS  clocks       27 of 27 items passed, 1792 s
   PASS  sdc          30 of 30 items passed, 1796 s
   PASS  drc          3 of 3 items passed, 1844 s
   PASS  mutants      2 of 2 items passed, 1998 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        17 of 17 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS u3a-eco5: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report says ``"release": true``. Its figures: worst setup +51.4 ps and hold +5.1 ps, power
151.66 mW, cell area 8,814.2 um2, ``bench_overrun_waits_port0`` 11,857 and ``port1`` 11,862,
close timeouts 32 and 64, payload cycles 9, inbound latency 8 and 10 cycles.

Checks, netlist runs and hand-off
---------------------------------

``make checks-eco5`` passed 6 of 6 with the run's parasitics: the clock figures of release 1.4
(``clk_sw`` insertion 336.7 ps and skew 52.6 ps at SS), SLVT share 11.09%, hold cells 2.21% of
cell area, scan shift through 16 chains in 1,160 cycles, every control output known for 8,001
cycles in both four-state runs, and the rate switch on the routed netlist, in which port 0
switched 11 times and port 1 12 times with no PCLK phase under 800 ps. ``make eco5-netlist-runs``
passed the closing trials (``FIGURE close_timeout_gen2x2 32``, ``close_timeout_gen2x1 64``) and
the overrun run (4 packets a port joined a payload after a wait for a slot) on the routed netlist
with zero-delay cells.

.. code-block:: text

   manifest: 47 files, commit 228ff7caa96d (clean), /var/cache/u3a/r15/build/eco5/flow, stage final
   of 2026-12-22 00:45 UTC, change: ECO 5 (eco/eco5.patch, metal only) on ECO 4 (eco/eco4.patch,
   metal only) on ECO 3 (spare cells) on ECO 2 (hold cells and thresholds) on ECO 1 (eco/eco1.patch)
   on release 1.0
   manifest: SIGNOFF PASS u3a-eco5: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make check-abstract`` passed 8,913 items, ``make check-handoff-sdc`` 6 of 6 (30,942 setup and
30,930 hold endpoints in the functional modes, worst slacks equal to 0.001 ps) and ``make
check-views`` 6 of 6. ``make spare-cells`` in the clone gave the development build's figures: 6
spares used, 1,112 free, and the furthest cell of the band 31.5 um from a free ``AND2x2`` and
24.5 um from a free ``OA21x2``.

A clean clone of commit fc7dcca ran CI beside the release build: ``ci: 10 passed, 0 failed`` in
17.6 minutes.
