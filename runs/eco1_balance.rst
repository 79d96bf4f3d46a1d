ECO 1 clock balance
===================

Release 1.1 signed off, but the project's clock check of the ECO layout missed three limits at
SS: ``clk_sw`` insertion 354.1 ps against 350, skew within ``clk_sw`` 87.9 ps against 80, and
skew within ``scan_clk`` 87.9 ps against 80 in ``scan_shift``. Release 1.0 had 334.8 ps and
55.2 ps on the same tree. This record gives the cause, read from the clock arrivals, and the
change to the ECO's clock step that closed it for release 1.2. The RTL patch, the bench, the
constraints and the limits are unchanged.

Cause
-----

``make clock-leaves-eco`` lists the arrival at every register clock pin by leaf net, with the
leaf's driver, its load and span, the load of the parent net, and for an ECO copy its original's
mean arrival. On the release 1.1 layout with its sign-off parasitics (``make release-eco`` at
176ac41), the ends of each clock are these (the dividers, which hang on the root on purpose,
left out):

.. list-table:: Release 1.1, arrivals at the ends of each clock (ps)
   :header-rows: 1
   :widths: 14 10 40 12 12 12

   * - clock, corner
     - end
     - leaf driver (cell, registers, span)
     - arrival
     - original
     - release 1.0 range
   * - ``clk_sw``, SS
     - early
     - ``eco1_u_port0_spare1_slice3_clkbuf_leaf_0__14582_`` (BUFx4, 11, 33 um)
     - 266.2
     - 287.4
     - 279.6 to 334.8
   * - ``clk_sw``, SS
     - late
     - ``eco1_u_port1_spare0_slice1_clkbuf_leaf_1__14545_`` (BUFx4, 23, 53 um)
     - 354.1
     - 334.3
     -
   * - ``clk_sw``, FF
     - early
     - ``eco1_u_port0_spare1_slice3_clkbuf_leaf_0__14582_``
     - 174.1
     - 186.4
     - 178.6 to 221.0
   * - ``clk_sw``, FF
     - late
     - ``eco1_u_port1_spare0_slice1_clkbuf_leaf_1__14545_``
     - 228.0
     - 212.5
     -
   * - ``scan_clk``, SS
     - early
     - ``eco1_u_port0_spare1_slice3_clkbuf_leaf_0__14582_``
     - 407.9
     - 429.0
     - 417.3 to 476.5
   * - ``scan_clk``, SS
     - late
     - ``eco1_u_port1_spare0_slice1_clkbuf_leaf_1__14545_``
     - 495.8
     - 476.0
     -
   * - ``scan_clk``, FF
     - early
     - ``u_port0.u_lk_rx_if.capture_data[7]`` (released PCLK leaf)
     - 233.5
     -
     - 233.3 to 284.4
   * - ``scan_clk``, FF
     - late
     - ``eco1_u_port1_spare0_slice1_clkbuf_leaf_1__14545_``
     - 291.4
     - 275.9
     -

By class at SS, the released leaves spanned 286.6 to 348.2 ps, the 74 spare leaf copies 266.2
to 354.1 ps and the 9 copies for the ready pin's registers 317.4 to 341.4 ps. Both ends were
ECO copies, and the released leaves themselves had moved.

* The released leaves came 8.5 ps later on average at SS, and up to 38.7 ps. The 16 spare gates
  hung on the four released nets that clock their model gates (``clkbuf_leaf_0``, ``_2``,
  ``_5`` and ``_14`` of the root net ``_14522_``, which went from 10, 5, 7 and 4 loads to 12, 11,
  11 and 8), and the 9 copies for the ready pin's registers on two parent nets (``clkbuf_4_1__f``
  from 7 to 11 loads, ``clkbuf_4_2__f`` from 8 to 13). The gates stand at their spare
  registers, so each load came with a long wire. Below ``clkbuf_leaf_2__14522_`` the arrival
  grew at every level: 179.8 to 191.8 ps at its output, 210.0 to 230.5 ps one level down, 263.0
  to 292.6 ps at ``clkbuf_4_1__f``, and the leaves ``clknet_leaf_62`` to ``_68`` came 27 to 34 ps
  later, at up to 348.2 ps.
* 354.1 ps is set by ``u_port1.u_sw_tx.g_spare[0].g_slice[1].spare_slice[19]`` on a leaf copy
  of 23 registers that span 53 um, twice its original's, below a gate on
  ``clkbuf_leaf_14__14522_``, one of the loaded nets: 17 ps after its original.
* 266.2 ps is set by ``u_port0.u_sw_tx.g_spare[1].g_slice[3].spare_slice[29]``. Its gate, buffers
  and registers stand closer together than its model's, whose registers fill a column at the east
  pins, so its branch carries less wire and came 21 ps before its original. Every spare branch of
  port 0 was early, by 13 to 45 ps.

The worst setup of release 1.1 moved from +45.4 to +36.5 ps on the same path, from
``sw0_rx_data[26]`` to ``u_port0.u_sw_rx.beat_data[26]``, with the same cells and the same capture
clock. The east input delay counts from the register at the mean ``clk_sw`` arrival, which in
release 1.0 was ``u_port0.u_ib_aligner.carry[10]`` at 306.4 ps and in release 1.1
``u_port0.u_ob_aligner.g_rotate_stage[3].low_slice[5]`` at 315.5 ps, behind
``clkbuf_leaf_2__14522_``. The later mean moved the input's arrival 9.1 ps later.

Tries
-----

Each try was judged at the ECO's place stage with the flow's clock report and ``make
check-clocks`` on placement estimates, against release 1.0 on the same estimates (``clk_sw`` at
SS 265.9 to 308.6 ps by the flow's report, insertion 334.7 ps and skew 48.6 ps by the check).

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - try
     - change and reason
     - figures on placement estimates
   * - A, sizes
     - The spare gates of a released net hang on a copy of its driver beside it, so that the
       released net keeps its load. Each copy, top level first, takes the buffer size whose
       arrival at its loads is nearest its original's.
     - copies -57 to +5 ps against their originals, ``clk_sw`` 233.8 to 326.0 ps. At these loads
       a BUFx2 is no slower than a BUFx4 (258.5 against 259.7 ps with 5 loads), so sizes move a
       branch by a few ps, not the 20 to 60 that it needs. Failed.
   * - B, parent by arrival
     - Each spare gate takes its clock from a copy of the released buffer whose arrival, less the
       branch's error, meets its model's, first within 40 um of the gate and farther only while
       none comes within 5 ps.
     - branch errors -48 to +8 ps, then -8 to +56 and -23 to +36 ps after two more rounds.
       Gates shared the copies, so each choice changed the others' arrivals, and a copy far from
       its gate arrived later than its original by a wire that the choice could not foresee.
       Failed.
   * - C, delay stages
     - Feed copies as in A. Each spare gate takes BUFx2 stages in front of it, one a round,
       while its branch is more than 5 ps early; then each leaf copy takes its size. The ready
       pin's registers join released ``clk_sw`` leaves near them, at most four to a leaf, on
       leaves within 15 ps before and 5 ps after the mean of the ready pin's leaves. The first
       run put ten registers on two PCLK leaves; only ``clk_sw`` leaves are taken now.
     - 22 stages on 12 gates, branch errors -4.6 to +7.7 ps, leaf copies -9.4 to +3.6 ps;
       ``clk_sw`` 268.6 to 311.0 ps at SS and 170.9 to 203.6 ps at FF; check: insertion 337.5
       ps and skew 48.3 ps at SS, ``scan_clk`` skew 56.9 ps. Kept.

Result
------

Try C went through the ECO stages and sign-off's extraction in the development build (commit
9df17a0): ``signoff run signoff/u3a-eco1.toml --only parasitics,slack,clocks,electrical,frozen``,
then ``make check-clocks``, ``make clock-leaves-eco`` and ``make port-slack-eco`` with its
parasitics. The release run of 1.2 (``runs/release12.rst``) rebuilt the same layout.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - ``clk_sw`` insertion, SS
     - 334.8
     - 354.1
     - 337.5
   * - skew within ``clk_sw``, SS and FF
     - 55.2, 42.4
     - 87.9, 53.9
     - 53.5, 39.4
   * - skew within ``scan_clk``, SS and FF
     - 59.2, 51.1
     - 87.9, 57.9
     - 61.5, 52.1
   * - released leaves against release 1.0, mean at SS
     -
     - +8.5
     - +5.5
   * - spare leaf copies at SS
     -
     - 266.2 to 354.1
     - 289.7 to 329.9
   * - clock slew at the registers, TT (sign-off)
     - 48.8
     - 55.1
     - 50.6
   * - clock cells of the ECO
     -
     - 107 (98 copies, 9 leaf copies)
     - 124 (98 copies, 4 feed copies, 22 delay stages)
   * - worst setup, worst hold (sign-off)
     - +45.4, +9.6
     - +36.5, +9.3
     - +32.8, +9.6
   * - ``sw0_tx_ready``, ``sw1_tx_ready`` setup at SS
     -
     - +38.0, +41.9
     - +32.8, +33.6
   * - ``sw0_tx_ready``, ``sw1_tx_ready`` hold at FF
     -
     - +15.6, +35.3
     - +44.6, +44.9
   * - cells added by the ECO
     -
     - 3,536
     - 3,467

The worst setup is now the ready pin into ``u_port0.u_sw_tx.credits[0]`` at +32.8 ps. The new
registers of the pin's window sit on released leaves instead of copies one size up, which came
late, so their capture clock is earlier and their hold better; the pin's 400 ps budget holds at
both corners.

The released leaves still come 5.5 ps later on average at SS (3.4 ps at FF), up to 14 ps under
the gated branches of ``u_port0.u_ob_aligner``. The four feed copies add one load each to a
released parent net, and the released branch nets now run beside the new wires; the arrivals
along ``clknet_leaf_6__14588_`` grow at every level below ``clkbuf_leaf_0__14522_`` (146.4 to
149.1 ps at its output, 294.2 to 307.6 ps at the leaf), though those nets kept their loads.
