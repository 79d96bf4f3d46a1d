Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (``runs/eco1.rst``), at commit 176ac41. It was built and
judged in a clean clone with an empty ``build/``: ``make eco1`` at commit 315d1e3 rebuilt the
release 1.0 database, checked that its final DEF is release 1.0's and applied the ECO; the clone
was then moved on to commit 176ac41, which changes only the pending list and the record, and
``make release-eco CI_JOBS=8`` ran sign-off with the release bars, the project's checks on the
ECO layout, the hand-off from the ECO database and its checks. The ECO's final DEF equals, byte
for byte, the one of the development build whose sign-off wrote the record.

A first release run, at commit 0a7b0ca with the ECO's first clock leaves, gave SIGNOFF OPEN on two
items of the clock check; it is kept below. The leaves were then changed (``runs/eco1.rst``, The
clock items) and the release run was made again.

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 236 s
   PASS  frozen       6 of 6 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 369 s
   PASS  crossings    6 of 6 items passed, 389 s
   PASS  lvs          7 of 7 items passed, 443 s
   PASS  coverage     3 of 3 items passed, 481 s
   PASS  macros       11 of 11 items passed, 585 s
   PASS  parasitics   3 of 3 items passed, 721 s
   PASS  electrical   19 of 19 items passed, 722 s
   PASS  slack        63 of 63 items passed, 732 s
   PASS  corners      14 of 14 items passed, 732 s
   PASS  power        3 of 3 items passed, 832 s
   PASS  ir           2 of 2 items passed, 1042 s
   PASS  rtl          7 of 7 items passed, 1051 s
   PASS  routing      5 of 5 items passed, 1281 s
   PASS  bench        16 of 16 items passed, 1295 s
   PASS  gatesim      24 of 24 items passed, 1692 s
   PASS  drc          3 of 3 items passed, 1777 s
   PASS  mutants      2 of 2 items passed, 1920 s
   PASS  exceptions   3 of 3 items passed, 2089 s
   PASS  constrained  26 of 26 items passed, 2090 s
   PASS  clocks       27 of 27 items passed, 2091 s
   PASS  sdc          30 of 30 items passed, 2094 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS u3a-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faul
   FAILED check-clocks

   note (rtl): not a full proof: 51 of 45294 compare points rest on 20000 random cycles
   (u_port0.u_crc_check.crc16[10], ... and 48 more)
   note (mutants): survivors 13 (all) and 111 (control), as in release 1.0

The report gives ``"release": true``. Sign-off took 35 minutes at eight jobs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.0
     - release 1.1
   * - ``payload_cycles_after_hold`` (workload), the largest in any run
     - 11, 13
     - 9, 9
   * - setup, worst of every mode and corner
     - +45.4 ps
     - +36.5 ps (SS, ``sw0_rx_data[26]``)
   * - hold, worst of every mode and corner
     - +9.6 ps
     - +9.3 ps (FF)
   * - clock slew at the registers, worst
     -
     - 55.1 ps
   * - power (workload, TT)
     - 151.3 mW
     - 151.7 mW
   * - cell area
     - 8,412.0 um2
     - 9,002.1 um2
   * - wire length
     - 515,462 um
     - 556,880 um
   * - static IR drop
     - 1.63% VDD, 1.54% VSS
     - 1.63% VDD, 1.54% VSS
   * - coverage, lines and branches
     - 99.76%, 99.43%
     - 100%, 99.72%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same two survivors)
   * - cells added, removed, resized, moved; nets routed again
     -
     - 3,536, 226, 4, 4; 5,970 (goals at most 3,600, 250, 4, 4; 6,000)

Project checks
--------------

``make checks-eco`` on the ECO layout with sign-off's parasitics: 5 of 6 passed. The scan shift
simulation passed through the 16 chains of 902 or 903, the four-state checks found no control
output unknown after reset on the RTL and on the routed netlist, and the netlist rate switch, run
with the patched bench, moved every word (port 0 switched 3 times and port 1 4 times) with no
PCLK phase under 800 ps. The SLVT share is 12.14% and hold buffers are 5.62% of cell area. The
clock check failed at SS: ``clk_sw`` insertion 354.1 ps against 350, skew within ``clk_sw`` 87.9
ps against 80 (98.2 ps in the first run), and skew within ``scan_clk`` 87.9 ps in ``scan_shift``; at FF it passed (228.0 ps,
53.9 ps). PCLK insertion is 307.7 to 309.9 ps at SS and the skew between ``clk_sw`` and the PCLKs
at the transfer registers 41.7 to 68.5 ps. The item stands in the pending list. The cell split
of ``check-cells`` counts the new registers among "other added cells", because it classifies by
the released synthesized netlist.

Hand-off
--------

``make handoff`` with the ECO's final stage and sign-off folder wrote 47 files into
``build/eco1/handoff``; sign-off's SS, TT and FF parasitics were identical, so one SPEF serves
every corner. The manifest names the change and the verdict:

.. code-block:: text

   manifest: 47 files, commit 176ac412fae2 (clean), .../build/eco1/flow, stage final,
   change: ECO 1 (eco/eco1.patch) on release 1.0
   manifest: SIGNOFF PASS u3a-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make check-abstract`` passed 8,913 items, ``make check-handoff-sdc`` 6 of 6 (30,942 setup and
30,930 hold endpoints in the functional modes, equal worst slacks) and ``make check-views`` 6 of
6. The whole run took 58 minutes (sign-off 35 at eight jobs); ``make release-eco`` ended with an
error status because the clock check of ``make checks-eco`` failed, after running every step.

The first release run
=====================

It ran as the release run above, from commit e824530 moved on to 0a7b0ca, without the release
bars, because two items of the clock check were open.

First release run: sign-off
---------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 48 of 45294 compare points rest on 20000 random cycles
           (u_port0.u_crc_check.crc16[10], u_port0.u_crc_check.crc16[11], ... and 45 more)
   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        63 of 63 items passed
   OPEN  clocks       22 of 27 items passed
           fail port_skew/func_gen2x2/SS/clk_sw: 0.04143 ns (at most 0.04),
           u_port0.u_sw_tx.take_read[0]$_SDFF_PP1_/CLK at 0.3307, mean 0.2893; 3 of 1175 port registers over
           fail slew/func_gen2x2/TT: 69.13 ps (at most 60),
           u_port1.u_sw_tx.g_spare[0].g_slice[1].spare_slice[51]$_DFF_P_/CLK; 144 of 14451 pins over
           (the same in func_gen2x1, and the slew in scan_shift)
   PASS  electrical   19 of 19 items passed
   PASS  sdc          30 of 30 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        12 of 12 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF OPEN u3a-eco1 (not signed off): 29 passed; open: clocks; not applicable: antenna,
   rebuilt, levels, faults

Sign-off took 27 minutes at eight jobs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.0
     - release 1.1
   * - ``payload_cycles_after_hold`` (workload), the largest in any run
     - 11, 13
     - 9, 9
   * - setup, worst of every mode and corner
     - +45.4 ps
     - +38.5 ps (SS)
   * - hold, worst of every mode and corner
     - +9.6 ps
     - +7.7 ps (FF)
   * - power (workload, TT)
     - 151.3 mW
     - 151.6 mW
   * - cell area
     - 8,412.0 um2
     - 8,994.4 um2
   * - wire length
     - 515,462 um
     - 560,458 um
   * - timed endpoints
     - 86,444
     - 92,816
   * - cells added, removed, resized, moved; nets routed again
     -
     - 3,454, 226, 4, 4; 5,859
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same two survivors)

First release run: project checks
---------------------------------

``make checks-eco`` on the ECO layout with sign-off's parasitics: 5 of 6 passed. The scan shift
simulation passed through the 16 chains of 902 or 903, the four-state checks found no control
output unknown after reset on the RTL and the routed netlist, and the netlist rate switch, run
with the patched bench, moved every word (port 0 switched 3 times and port 1 4 times) with no
PCLK phase under 800 ps. The SLVT share is 12.21% and hold buffers are 5.59% of cell area. The
clock check failed at SS in both functional modes: ``clk_sw`` insertion 361.8 ps against 350
and skew 98.2 ps against 80, and skew within ``scan_clk`` 98.2 ps in ``scan_shift``; at FF it
passed (232.0 ps, 58.2 ps). The cell split of ``check-cells`` counts the new registers among
"other added cells", because it classifies by the released synthesized netlist.

First release run: hand-off
---------------------------

``make handoff`` with the ECO's final stage and sign-off folder wrote 47 files into
``build/eco1/handoff``; sign-off's SS, TT and FF parasitics were identical, so one SPEF serves
every corner. The manifest names the change:

.. code-block:: text

   manifest: 47 files, commit 0a7b0ca9601e (clean), .../build/eco1/flow, stage final,
   change: ECO 1 (eco/eco1.patch) on release 1.0
   manifest: SIGNOFF OPEN u3a-eco1: 29 passed; not passed: clocks; not applicable: antenna,
   rebuilt, levels, faults

``make check-abstract`` passed 8,913 items, ``make check-handoff-sdc`` 6 of 6 (30,942 setup and
30,930 hold endpoints in the functional modes, equal worst slacks) and ``make check-views`` 6 of
6. The whole run took 44 minutes (sign-off 27 at eight jobs); ``make release-eco`` ended with an
error status because the clock check of ``make checks-eco`` failed, after running every step.
