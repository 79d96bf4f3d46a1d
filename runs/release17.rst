Release 1.7
===========

Release 1.7 is release 1.6 with ECO 7 (``runs/eco7.rst``) and the reset pins' corrected
constraint comment, at commit c489891. It was built and judged in a clean clone with an empty
``build/`` on a new machine: ``make eco6`` rebuilt release 1.0 and ECO 1 to ECO 6 with the new
constraints comment, each starting only from its predecessor's final DEF by checksum, and ECO
6's final DEF matched ``eco/eco6_final_def.sha256`` (``c1760e38...``). The clone was then moved
on to commit a3828af, and ``make eco7`` applied the ECO 7 stage to ECO 6's final database; its
final DEF equals the development build's byte for byte (``d186c76e...``,
``eco/eco7_final_def.sha256``).

The recorded run in the development build (``signoff run signoff/u3a-eco7.toml --record``)
gave ``SIGNOFF PASS u3a-eco7: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``. The clone was then moved on to commit c489891, which adds that record, and ``make
release-eco7 CI_JOBS=8`` ran the sign-off with the release bars, the project's checks, the
closing, overrun and reset runs on the routed netlist, the hand-off from the ECO 7 database and
its checks. An earlier candidate, commit f309d15, signed off ECO 7 with the layout of release
1.6 unchanged and the case at depths four to six open; it is replaced by this one.

Sign-off of ECO 7, with the release bars
----------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  frozen       6 of 6 items passed, 147 s
   PASS  crossings    6 of 6 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 214 s
   PASS  parasitics   3 of 3 items passed, 310 s
   PASS  electrical   19 of 19 items passed, 310 s
   PASS  corners      14 of 14 items passed, 312 s
   PASS  slack        63 of 63 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 397 s
   PASS  bench        16 of 16 items passed, 469 s
   PASS  coverage     3 of 3 items passed, 496 s
   PASS  macros       11 of 11 items passed, 501 s
   PASS  power        3 of 3 items passed, 587 s
   PASS  routing      5 of 5 items passed, 849 s
   PASS  ir           2 of 2 items passed, 923 s
   PASS  rtl          7 of 7 items passed, 948 s
   PASS  drc          3 of 3 items passed, 1067 s
   PASS  gatesim      24 of 24 items passed, 1082 s
   PASS  exceptions   3 of 3 items passed, 1135 s
   PASS  clocks       27 of 27 items passed, 1135 s
   PASS  constrained  26 of 26 items passed, 1136 s
   PASS  sdc          30 of 30 items passed, 1137 s
   PASS  mutants      2 of 2 items passed, 1162 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        17 of 17 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS u3a-eco7: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check starts from ECO 6's final DEF and found 0 cells added, removed, resized or
moved and 24 nets rerouted, against the goal of at most 44. The goals held: setup +45.7 ps
against +41.4 ps, hold +5.1 ps, the close timeouts 32 and 64 cycles, ``overrun_waits`` 11,857 and
11,862. Mutants caught 28 of 30 and 20 of 20, with release 1.6's two survivors (the packing
queue's write stop and the power-on bypass select); coverage was 100% of lines and 99.72% of
branches, and sign-off notes that code which constants switch off, ``g_quiet_take`` among it at
depth six, is not counted.

Project checks and netlist runs
-------------------------------

``checks of final: 6 passed, 0 failed``, with the figures of release 1.6: ``clk_sw`` insertion
336.7 ps at SS and 221.8 ps at FF, skew 52.6 and 39.0 ps, PCLK insertion up to 309.7 ps, transfer
skew 41.4 to 45.2 ps, shortest PCLK phase 787.9 ps, SLVT 11.09%, hold cells 2.21% of cell area,
scan shift through 16 chains in 1,160 cycles, every control output known for 8,002 cycles, and
the rate switch with 11 and 12 switches and no phase under 800 ps. On the routed netlist the
patched bench's closing run gave the close timeouts of 32 and 64 cycles, its overrun run passed,
and the reset check passed (``PASS: every register that takes an asynchronously asserted reset
is forced by it``).

Hand-off
--------

The hand-off was written from the ECO 7 database, and its manifest names all seven ECOs and the
verdict (``ECO 7 (eco/eco7.patch, metal only) on ECO 6 (eco/eco6.patch, metal only) on ...``).
``make check-abstract``: ``8913 passed, 0 failed``. The stand-alone constraints against the
project's, in all six modes and corners:

.. code-block:: text

   case                       endpoints setup   endpoints hold         worst setup ps          worst hold ps messages  verdict
   func_gen2x2_slow            30949/30949      30936/30936        45.717/45.717         24.728/24.728            0  PASS
   func_gen2x2_fast            30949/30949      30936/30936       169.156/169.155         5.680/5.680             0  PASS
   scan_shift_fast             30938/30938      30932/30932       731.432/731.432         5.092/5.092             0  PASS
   6 passed, 0 failed

The Liberty views against flat timing (``make check-views``) passed in all six.

Equivalence by the checker of CI
--------------------------------

``make eco7-equiv`` in the development build ended ``INCONCLUSIVE (exit 2)`` after 735 s of its
900 s budget: no relation between the registers was found, as for release 1.6, where the spare
flip-flops that stand for new registers hold their complements. Sign-off's ``equiv`` and
``rtl`` checks passed.


Inbound drain
-------------

The specification's Throughput section gives the inbound drain at the link rate. Its sentence was
checked at merge depths 2 to 6 on the ECO 6 RTL, which ECO 7 does not change inbound, with a
measurement bench kept outside the repository: one ``u3a_port`` with the clock and reset
generators, wired as port 0, the pool at 16 and the outbound side idle. The link held
``lkN_tx_ready`` low while the switch filled the unpacking queue, then held it high for 7,000
``lkN_pclk`` edges while the switch sent a payload for every credit returned. An edge counted
where ``lkN_tx_ready`` was high and some payload had its last beat taken at the east pins and
not all of its words taken at the west pins; a counted edge with ``lkN_tx_valid`` low was a
miss. Every byte, length, kind and bad flag was checked after each run, and all passed. Seven
runs gave the same figures in Verilator.

.. list-table::
   :header-rows: 1

   * - traffic (payload and packet bytes), seeds
     - depth 2
     - depth 3
     - depths 4 to 6
   * - Gen 2x2, 13-256 and 13-300, 200
     - 797 misses in 1.4 M edges (0.057%), worst seed 16, 8 in a row
     - 2
     - 0
   * - Gen 2x1, 7-256 and 13-300, 200
     - 37 (0.0026%)
     - 0
     - 0
   * - Gen 2x2, 13-40 and 13-40, 200
     - 2.03%, up to 6 in a row
     - 29
     - 0
   * - Gen 2x2, exactly 13 and 13-300, 50
     - 4.49%
     - 4.81%
     - 4.69%, 4.62%, 4.52%
   * - Gen 2x2, exactly 14 and 13-300, credit delays 0 to 8
     - 3.1% at delay 0
     - 2 to 18 in 140 k a delay
     - 0 in 1.6 M
   * - Gen 2x1, exactly 7 and 13-300, credit delays 0 to 8
     - 2.40% at delay 0
     - 9 in 1.26 M
     - 0

The sentence of release 1.6 (at least 13 bytes, any depth) was therefore false in two ways. A
payload of exactly 13 bytes that continues a packet lasts 3.25 words, 6.5 cycles at Gen 2x2,
while the boundary store gives a record every 7 cycles: after each take the header of the
payload that the freed credit brings is written into the store in the next two cycles, and the
two reads of the next record follow, so that record is valid 7 cycles after the take. Every
depth falls behind. At depths two and three the aligner also waits at the end of a
payload for its merge entries (378 of the 797 misses at depth two), for the next record, or for
a bank read held by the switch's writes (377). The specification now gives 14 and 7 bytes with a
depth of 4 or more, and the measured figures at two and three as figures, not bounds, since no
directed worst case was built. Not measured: packets shorter than 13 bytes, pools of 8 and 24,
``lkN_tx_ready`` stalls, resets or rate changes in the window, both ports at once, and netlists.
