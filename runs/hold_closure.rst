Hold closure
============

The second layout missed hold by 56 ps at SS and 47 ps at FF, and its hold repair stopped at
its buffer limit with 14.6% of the cell area in hold buffers. The third to fifth layouts were
built from the present RTL, each from the one before, with the changes below. All ran with
four threads, and the figures of the flow are its own (estimated wires up to global routing,
extracted wires at the final stage, both corners in one session).

Reset paths at placement
------------------------

The first placement of the present reset generator missed setup by 345 ps:

.. code-block:: text

   Startpoint: u_rstgen.u_switch_sync.u_stage2 (rising edge-triggered flip-flop clocked by clk_sw)
   Endpoint: lk0_tx_valid (output port clocked by pclk0_fwd)
     50.97 1127.39 v u_rstgen.u_pclk0_mux.u_bypass/Y (AO22x2_ASAP7_75t_SL)
     -341.26   slack (VIOLATED)

The ``clk_sw`` terms of each PCLK reset reached the link's ready and valid pins, which are
timed against the forwarded PCLK with 80 ps of budget from a ``clk_sw`` edge. Those terms
never change the pins at a clock edge (the specification's Resets section gives the reason),
so the path from their clock edges to the pins is false, with an assertion in the reset
generator that was seen to fire on a generator that released early.

Where the hold buffers went
---------------------------

Before any change, hold repair at the clock tree stage found 4,382 endpoints that missed and
stopped at its limit of 9,869 buffers, all ``BUFx2`` and ``BUFx4``. A count of the misses by
kind, at FF after that repair:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - kind
     - endpoints
     - worst, example
   * - scan input hops within ``clk_sw``
     - 2,232
     - -25.9 ps, ``g_tx[1].tx_slice[10]`` to ``u_pack_queue.held[1]/SI``
   * - east inputs into the capture registers
     - 435
     - -45.4 ps, ``sw1_rx_data[226]``
   * - SRAM inputs
     - 62
     - -55.5 ps, ``read_address[0]`` to ``u_bank2/addr_in[0]``
   * - link capture registers into ``crc_check``
     - 50
     - -35.5 ps

The scan hops failed because a gated branch of the tree, whose clock gate was an RVT cell in
an SLVT tree, arrived about 40 ps earlier than the ungated leaves at FF, while the tree was
balanced at SS, and because the chains, stitched before the tree, joined two leaves at many
hops. The SRAM clock pins lie at the far end of each macro's pin edge and take 25 fF, and the
buffer in the band that drove them lost about 60 ps in the wire, so the macros were clocked
after their registers, not 40 ps ahead.

Fixes, in the order they were tried
-----------------------------------

1. Every cell of the clock paths (clock gates, ORs, muxes, buffers, scan-leg delay cells) is
   swapped to SLVT, and the clock gates to ``ICGx2``. The ``clk_sw`` insertion delay fell from
   359 to 308 ps (estimated), and the gated branches now sit within about 15 ps of the others
   at both corners.
2. After the tree, each chain is ordered again by leaf net, keeping its flip-flops and ends.
   The 16 chains change leaf 909 times in 13,376 hops, and chain-hop misses before repair fell
   from 2,232 to about 100.
3. Each SRAM clock pin gets a feed buffer on the tree and a pin buffer beside the pin, fed from
   the stage whose measured arrival brings the pin nearest 40 ps ahead of the registers that
   drive the macro. At the clock tree stage every macro came within 19 ps of that target, and
   with extracted wires the macros' clock pins run 36.8 ps ahead of their registers on average
   at SS (18.5 ps at FF).
4. Hold repair may use the kit's delay cells, which the dont-use list bars otherwise.
5. The constraints are read again once the wires are estimated, so that the east port budgets
   follow the mean arrival of the built tree.
6. A scan_hold stage repairs the west inputs in scan shift, the one set of paths that only that
   mode times (they are timed against the mean ``scan_clk`` arrival there, and the PCLK trees
   reach their capture registers late through the scan legs). A first try let that repair see
   every path of the mode, and it put delay cells on the test reset's tree, which cost 598 ps of
   setup in the functional mode; the repair is now held to the west inputs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - third layout, first run
     - third layout, fixes 1 and 2
     - fifth layout, all fixes
   * - hold buffers, share of cell area
     - 15.05%
     - 12.84%
     - 5.80%
   * - worst hold of the flow (ps)
     - -64.1
     - -21.9
     - +2.0
   * - worst setup of the flow (ps)
     - -6.4
     - +0.1
     - -4.0
   * - sign-off hold, functional modes
     - not run
     - met at SS, TT and FF
     - see below
   * - sign-off hold, scan_shift
     - not run
     - -33.1 ps at SS, 69 endpoints
     - see below

The fourth layout (fixes 1 to 5) met sign-off's setup and hold in both functional modes at
every corner, and missed hold in ``scan_shift`` by 32 ps at SS on 69 endpoints, all west
inputs into the link capture registers, which fix 6 addresses. The project's clock script on
that layout, with sign-off's extracted parasitics:

.. code-block:: text

   func_gen2x2  slow  insertion clk_sw (13222 registers)   334.5 ps  limit <= 350  PASS
   func_gen2x2  slow  skew within clk_sw                    55.5 ps  limit <= 80   PASS
   func_gen2x2  slow  skew clk_sw to pclk0 at transfer registers  39.9 ps  limit <= 80  PASS
   scan_shift   slow  skew within scan_clk                  59.4 ps  limit <= 80   PASS

Until this run the script counted the 20 SRAMs as registers, and in ``scan_shift`` the
dividers too, since no generated clock names them there. Both are clocked ahead on purpose and
have lines of their own, so the skew figures of the earlier layouts (68.2 ps within
``clk_sw``, 302 ps within ``scan_clk``) overstate the registers' skew.

The flow's own setup figure of the fourth layout (-10.3 ps on an east output) was not seen by
sign-off, which met setup in every mode. The east inputs carry up to 320 ps of delay cells at
SS for about 45 ps of hold at FF, since a delay cell slows about three times as much as a
buffer from the fast corner to the slow one, and their setup slack at SS is under 5 ps in the
flow's view.
