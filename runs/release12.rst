Release 1.2
===========

Release 1.2 is release 1.0 with ECO 1 and the ECO's balanced clock leaves
(``runs/eco1_balance.rst``), at commit a7bcac9. It was built and judged in a clean clone with an
empty ``build/``: ``make eco1`` at commit 9df17a0 rebuilt the release 1.0 database, checked that
its final DEF is release 1.0's and applied the ECO, in 17 minutes; the clone was then moved on to
commit a7bcac9, which changes only records and documents, and ``make release-eco CI_JOBS=8`` ran
sign-off with the release bars, the project's checks on the ECO layout, the hand-off from the ECO
database and its checks. The ECO's final DEF equals, byte for byte, the one of the development
build whose sign-off wrote the record (sha256 ``00c4f674...``).

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 75 s
   PASS  size         2 of 2 items passed, 91 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  design       14 of 14 items passed, 280 s
   PASS  frozen       6 of 6 items passed, 301 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  crossings    6 of 6 items passed, 370 s
   PASS  coverage     3 of 3 items passed, 371 s
   PASS  parasitics   3 of 3 items passed, 449 s
   PASS  electrical   19 of 19 items passed, 459 s
   PASS  slack        63 of 63 items passed, 474 s
   PASS  corners      14 of 14 items passed, 477 s
   PASS  lvs          7 of 7 items passed, 535 s
   PASS  macros       11 of 11 items passed, 587 s
   PASS  bench        16 of 16 items passed, 588 s
   PASS  power        3 of 3 items passed, 1002 s
   PASS  rtl          7 of 7 items passed, 1026 s
   PASS  routing      5 of 5 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 1492 s
   PASS  gatesim      24 of 24 items passed, 1704 s
   PASS  drc          3 of 3 items passed, 1839 s
   PASS  mutants      2 of 2 items passed, 1969 s
   PASS  exceptions   3 of 3 items passed, 2131 s
   PASS  constrained  26 of 26 items passed, 2131 s
   PASS  clocks       27 of 27 items passed, 2131 s
   PASS  sdc          30 of 30 items passed, 2134 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS u3a-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   note (rtl): not a full proof: 50 of 45294 compare points rest on 20000 random cycles
   (u_port0.u_crc_check.crc16[10], u_port0.u_crc_check.crc16[11], ... and 47 more)

The report gives ``"release": true``. Sign-off took 36 minutes at eight jobs.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - ``payload_cycles_after_hold`` (workload), the largest in any run
     - 11, 13
     - 9, 9
     - 9, 9
   * - setup, worst of every mode and corner
     - +45.4 ps
     - +36.5 ps (SS, ``sw0_rx_data[26]``)
     - +32.8 ps (SS, ``sw0_tx_ready``)
   * - hold, worst of every mode and corner
     - +9.6 ps
     - +9.3 ps (FF)
     - +9.6 ps (FF)
   * - clock slew at the registers, worst (TT)
     - 48.8 ps
     - 55.1 ps
     - 50.6 ps
   * - ``clk_sw`` at the port registers, farthest from the mean (SS)
     -
     -
     - 23.7 ps of 40, 1,175 registers
   * - power (workload, TT)
     - 151.3 mW
     - 151.7 mW
     - 151.7 mW
   * - cell area
     - 8,412.0 um2
     - 9,002.1 um2
     - 8,996.3 um2
   * - wire length
     - 515,462 um
     - 556,880 um
     - 556,678 um
   * - static IR drop
     - 1.63% VDD, 1.54% VSS
     - 1.63% VDD, 1.54% VSS
     - 1.63% VDD, 1.54% VSS
   * - coverage, lines and branches
     - 99.76%, 99.43%
     - 100%, 99.72%
     - 100%, 99.72%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same two survivors)
   * - cells added, removed, resized, moved; nets routed again
     -
     - 3,536, 226, 4, 4; 5,970
     - 3,467, 226, 4, 4; 5,714 (goals at most 3,600, 250, 4, 4; 6,000)

Project checks
--------------

``make checks-eco`` on the ECO layout with sign-off's parasitics: 6 of 6 passed.

.. code-block:: text

   func_gen2x2  slow  insertion clk_sw (14276 registers)      337.5 ps  limit <= 350   PASS
   func_gen2x2  slow  skew within clk_sw                        53.5 ps  limit <= 80    PASS
   func_gen2x2  fast  insertion clk_sw (14276 registers)      222.3 ps  limit <= 350   PASS
   func_gen2x2  fast  skew within clk_sw                        39.4 ps  limit <= 80    PASS
   scan_shift   slow  skew within scan_clk                      61.5 ps  limit <= 80    PASS
   scan_shift   fast  skew within scan_clk                      52.1 ps  limit <= 80    PASS
   (func_gen2x1 as func_gen2x2)
   checks of final: 6 passed, 0 failed

PCLK insertion is 307.5 to 309.9 ps at SS, the skew between ``clk_sw`` and the PCLKs at the
transfer registers 42.0 to 44.7 ps in both modes at both corners, and the shortest PCLK phase
788.1 ps. The scan shift simulation passed through the 16 chains of 901 to 903, the four-state
checks found no control output unknown after reset on the RTL and on the routed netlist, and the
netlist rate switch, run with the patched bench, moved every word (port 0 switched 3 times and
port 1 4 times) with no PCLK phase under 800 ps. The SLVT share is 12.40% and hold buffers are
5.56% of cell area. ``check-cells`` now splits the ECO layout by the released and the patched
netlists: no cell is left among "other added cells".

Hand-off
--------

``make handoff`` with the ECO's final stage and sign-off folder wrote 47 files into
``build/eco1/handoff``. The manifest names the change and the verdict:

.. code-block:: text

   manifest: 47 files, commit a7bcac97cc0e (clean), .../build/eco1/flow, stage final,
   change: ECO 1 (eco/eco1.patch) on release 1.0
   manifest: SIGNOFF PASS u3a-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make check-abstract`` passed 8,913 items, ``make check-handoff-sdc`` 6 of 6 (30,942 setup and
30,930 hold endpoints in the functional modes, worst slacks equal within 0.001 ps) and ``make
check-views`` 6 of 6. The worst slack at each group of pins is in the integration notes (Timing at
the pins). The whole ``make release-eco`` took 55 minutes and ended with status 0.

.. code-block:: text

   case               endpoints setup  endpoints hold  worst setup ps    worst hold ps  verdict
   func_gen2x2_slow   30942/30942      30930/30930     32.846/32.845     24.496/24.496  PASS
   func_gen2x2_fast   30942/30942      30930/30930     164.137/164.137   9.594/9.594    PASS
   scan_shift_slow    30932/30932      30926/30926     441.783/441.783   24.496/24.496  PASS
   scan_shift_fast    30932/30932      30926/30926     698.494/698.494   9.594/9.594    PASS
   (func_gen2x1 as func_gen2x2)

Not run in this release: release 1.0's whole sign-off, whose inputs are unchanged and whose final
DEF was rebuilt byte for byte; the equivalence checker of CI on the ECO netlist, which ran in the
development build on the same layout (``runs/eco1.rst``).
