Clock tree trials
=================

The first clock trees were built on the placed design of the flow through placement, with both
corners loaded and the figures read at the slow corner on estimated wires. Each trial changed the
clock stage or the placement and was judged before routing. Insertion delay and skew are over the
register clock pins, the dividers and the SRAMs apart.

Divider path and SRAM clock pins
--------------------------------

In the first tree the pclk registers were reached after 505 to 513 ps, against the 420 ps limit.
The path report showed that placement repair had buffered the way from each divider to its clock
buffer, because the divided clocks are defined on that buffer and the timer takes the way ahead of
it for data:

.. code-block:: text

   u_clkgen.div2_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)    45.32 1708.61 v
   rebuffer2725/Y (BUFx6f_ASAP7_75t_SL)                21.43 1730.04 v
   rebuffer5477/Y (INVx1_ASAP7_75t_R)                  48.79 1778.83 ^
   rebuffer3537/Y (BUFx2_ASAP7_75t_R)                  52.18 1831.01 ^
   u_clkgen.u_div2_buf.u_buf/Y (BUFx4_ASAP7_75t_R)     42.91 1873.92 ^

The cells on that way are now sized by the placement stage (SDFHx4 and INVx4 in SLVT) and held
with their nets under dont_touch, which took about 110 ps off the pclk insertion delay.

The same tree had a ``clk_sw`` skew of 630 ps. The SRAM clock pins had been hung straight on tree
nets after the tree was built, and the wire along a macro row slowed those nets and every register
behind them. Each SRAM now gets a buffer of its own, placed beside a tree buffer so that the tree
net carries only a short stub.

pclk trees
----------

With the builder's own pclk trees (three levels) the pclk registers came 96 to 99 ps later than
the ``clk_sw`` registers of the link interfaces. The pclk trees are now built by the clock stage
itself, a root buffer and one leaf buffer for each band of 24 registers, which brought the skew
at the transfer registers to 88 to 92 ps.

.. list-table:: Figures at the slow corner, estimated wires
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - trial
     - ``clk_sw`` latest (ps)
     - pclk (ps)
     - transfer skew (ps)
     - SRAM pins (ps)
   * - builder's trees, SRAMs on tree nets
     - 700
     - 505 to 513
     - 171 to 175
     - on the tree
   * - divider path held, SLVT tree cells
     - 345
     - 401 to 409
     - 96 to 99
     - 297 to 446
   * - pclk trees built by hand
     - 355
     - 380 to 408
     - 86 to 89
     - 321 to 459
   * - SRAM buffers beside the tree
     - 358
     - 381 to 408
     - 88 to 92
     - 300 to 368
   * - ``-max_skew`` 20 ps in place of 40 ps
     - 431
     - 387 to 414
     - 92
     - 300 to 389

A tighter ``-max_skew`` made the tree deeper and later, so the bound stays at 40 ps. Sink clusters
of 40 in place of 30 also made the tree later (400 ps).

Open after these trials
-----------------------

Every trial needed about 9,800 hold buffers at the clock stage, and the repair stopped at its
buffer limit. Before repair most hold misses were on the scan inputs of neighbouring flip-flops in
the aligners and on the east capture registers of ``sw_rx``:

.. code-block:: text

   HOLDMOD u_port0.u_ib_aligner SI 332
   HOLDMOD u_port1.u_ib_aligner SI 326
   HOLDMOD u_port0.u_sw_rx D 258
   HOLDMOD u_port1.u_sw_rx D 258
   HOLDMOD u_port0.u_ob_aligner SI 213

The tree builder reported about 95 ps between ``clk_sw`` registers with derates included, against
its 40 ps bound. The transfer skew stays about 10 ps over the specification's 80 ps, and the
insertion delay to the latest ``clk_sw`` registers about 8 ps over 350 ps. None of this was
checked in ``scan_shift`` or at the fast corner at this stage.
