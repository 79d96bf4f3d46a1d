Release 1.6
===========

Release 1.6 is release 1.5 with ECO 6 (``runs/eco6.rst``), at commit 880e1b3. It was built and
judged in a clean clone with an empty ``build/``: ``make eco6`` at commit fb4d617 rebuilt release
1.0 and ECO 1 to ECO 5, each starting only from its predecessor's final DEF by checksum, and
applied ECO 6. ECO 5's final DEF matched ``eco/eco5_final_def.sha256`` (``11d2014d...``), and
ECO 6's final DEF (``c1760e38...``, now in ``eco/eco6_final_def.sha256``) equals, byte for byte,
that of the development build whose sign-off wrote the record. The clone was then moved on to
commit 880e1b3, which adds only records, documents, the layout picture and that checksum, and
``make release-eco6 CI_JOBS=8`` ran the sign-off of ECO 6 with the release bars, the project's
checks, the closing, overrun and reset runs on the routed netlist, the hand-off from the ECO 6
database and its checks.

Sign-off of ECO 6, with the release bars
----------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  design       14 of 14 items passed, 222 s
   PASS  frozen       6 of 6 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  crossings    6 of 6 items passed, 447 s
   PASS  lvs          7 of 7 items passed, 488 s
   PASS  electrical   19 of 19 items passed, 718 s
   PASS  parasitics   3 of 3 items passed, 723 s
   PASS  slack        63 of 63 items passed, 729 s
   PASS  corners      14 of 14 items passed, 729 s
   PASS  coverage     3 of 3 items passed, 1440 s
   PASS  macros       11 of 11 items passed, 1484 s
   PASS  power        3 of 3 items passed, 1573 s
   PASS  bench        16 of 16 items passed, 1697 s
   PASS  routing      5 of 5 items passed, 1846 s
   PASS  gatesim      24 of 24 items passed, 1935 s
   PASS  ir           2 of 2 items passed, 2011 s
   PASS  drc          3 of 3 items passed, 2061 s
   PASS  mutants      2 of 2 items passed, 2211 s
   PASS  rtl          7 of 7 items passed, 2242 s
   PASS  exceptions   3 of 3 items passed, 2604 s
   PASS  clocks       27 of 27 items passed, 2605 s
   PASS  constrained  26 of 26 items passed, 2605 s
   PASS  sdc          30 of 30 items passed, 2608 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        17 of 17 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS u3a-eco6: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report says ``"release": true``. Its figures: worst setup +51.4 ps and hold +5.7 ps, 45 nets
rerouted, power 151.66 mW, cell area 8,814.2 um2, ``bench_overrun_waits_port0`` 11,857 and
``port1`` 11,862, close timeouts 32 and 64, payload cycles 9, inbound latency 8 and 10 cycles,
mutants 28 of 30 and 20 of 20 (survivors: the packing queue's own write stop and the test-mode
select of the power-on reset bypass), 100% of lines and 99.72% of branches covered, static IR
drop 1.63%.

Checks, netlist runs and hand-off
---------------------------------

``make checks-eco6`` passed 6 of 6 with the run's parasitics: the clock figures of release 1.5
(``clk_sw`` insertion 336.7 ps and skew 52.6 ps at SS), SLVT share 11.09%, hold cells 2.21% of
cell area, scan shift through 16 chains in 1,160 cycles, every control output known for 8,001
cycles in both four-state runs, and the rate switch on the routed netlist with no PCLK phase
under 800 ps. ``make eco6-netlist-runs`` passed the closing trials (``FIGURE close_timeout_gen2x2
32``, ``close_timeout_gen2x1 64``) and the overrun run (4 packets a port joined a payload after a
wait for a slot) on the routed netlist with zero-delay cells, and the reset check on it (``PASS:
every register that takes an asynchronously asserted reset is forced by it``).

.. code-block:: text

   manifest: 47 files, commit 880e1b395df5 (clean), /var/cache/u3a/rel16/eco6/flow, stage final
   of 2026-12-23 02:07 UTC, change: ECO 6 (eco/eco6.patch, metal only) on ECO 5 (eco/eco5.patch,
   metal only) on ECO 4 (eco/eco4.patch, metal only) on ECO 3 (spare cells) on ECO 2 (hold cells
   and thresholds) on ECO 1 (eco/eco1.patch) on release 1.0
   manifest: SIGNOFF PASS u3a-eco6: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make check-abstract`` passed 8,913 items, ``make check-handoff-sdc`` 6 of 6 (30,947 setup and
30,934 hold endpoints in the functional modes, worst slacks within 0.001 ps) and ``make
check-views`` 6 of 6. The development build, whose ECO 6 DEF is the release's byte for byte, gave
``make spare-cells-eco6``: 18 spares used, 1,100 free, the furthest cell of the band 31.5 um from
a free ``AND2x2`` and 29.0 um from a free ``AO22x1``, and ``make port-slack-eco6``:
``sw1_tx_credit`` +141.7 ps of setup at SS (``tb/pending``).

A clean clone of commit 880e1b3 ran CI beside the release: ``ci: 12 passed, 0 failed`` in about
24 minutes.

Not run: ``make eco6-equiv`` in the clone (it ended INCONCLUSIVE in the development build, see
``runs/eco6.rst``), and ``make model`` again (28 passed in the development build on the patch's
model, which this release does not change).
