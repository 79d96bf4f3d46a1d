First whole sign-off
====================

The first whole layout (run "first whole layout" in the run table) went through every sign-off
check in one run of about 45 minutes, with four jobs. Placement, macros, grid, routing, LVS,
parasitics, corners, power, structure, size, design, equivalence with the synthesized netlist and
coverage passed. The misses follow, each with its cause and the fix that went into the next
layout.

Hold into scan inputs
---------------------

.. code-block:: text

   fail hold/func_gen2x2/SS: -0.20518 ns (at least 0), u_clkgen.div4_q$_DFF_P_/QN to
        u_port0.u_ib_aligner.g_entry[3].stored[11]$_DFF_P_/SI; 34 of 28178 endpoints miss
   fail hold/func_gen2x2/FF: -0.12763 ns (at least 0), ...; 119 of 28178 endpoints miss

The dividers hang on the clock root, about 250 ps ahead of every other register, and the scan
chains passed from them into the aligner. The dividers are now left out of the chains (they stay
plain flip-flops, as the reset synchronizers do). The remaining misses at the fast corner were
scan-input hops between neighbouring registers, which the hold repair left when it reached its
buffer limit.

Removal in scan shift
---------------------

.. code-block:: text

   fail removal/scan_shift/SS: -0.098264 ns (at least 0), rst_sw_n to
        u_rstgen.u_switch_sync.u_stage2/RESETN; 6 of 6 endpoints miss

In test mode the synchronizers' outputs are deselected, and every reset comes from ``rst_sw_n``
through the bypass. The hold side of ``rst_sw_n`` into their set and clear pins is now a false
path in ``scan_shift``, with that reason beside it.

Port buffers
------------

.. code-block:: text

   fail port_buffers: 85 ports meet logic with no buffer or pad between: lk0_rx_bytes[0], ...

An edit of the placement stage had dropped ``buffer_ports`` together with the clock wire
estimate. Both are back, and ``buffer_ports`` now runs before the router's sign-off settings, under
which ports with a delay and a driver get no buffer.

Static IR drop
--------------

.. code-block:: text

   fail drop/VDD: 2.181 % (at most 2), 15.3 mV at u_port1.u_ob_boundary.u_store.u_macro
   fail drop/VSS: 2.1527 % (at most 2), 15.1 mV at u_port1.u_ob_boundary.u_store.u_macro

The worst drop is at a boundary store in the band, which reaches the grid only through the M5
straps that cross it. The M5 straps now stand at 2.7 um in place of 5.4 um.

Netlist older than the RTL, and the reset crossing
--------------------------------------------------

.. code-block:: text

   fail outputs: 4 of 606 outputs differ from the RTL: lk0_rx_ready, lk0_tx_valid, ...
   note: 8 registers of the RTL have no partner: u_rstgen.u_pclk0_link_sync.u_stage1, ...
   fail reset/rst_sw_n: rst_sw_n to u_port0.u_lk_rx_if.capture_valid: stage 1 of 2 ...

The reset generator changed while the layout was built (one synchronizer for each reset pin in
each pclk domain), so the ``rtl`` check compared the layout with newer RTL. The crossing failure
came from the old reset generator, in which ``rst_sw_n`` and the link reset shared one pclk
synchronizer behind a gate. The next layout is built from the new RTL.

Second layout
-------------

The second layout was built from the new RTL with these fixes and checked with
``--only slack,electrical,clocks,crossings,rtl,ir``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - first layout
     - second layout
   * - worst hold, SS / FF (ps)
     - -205 / -128
     - -56 / -47
   * - hold endpoints that miss, ``func_gen2x2`` SS / FF
     - 34 / 119
     - 124 / 173
   * - removal in ``scan_shift``
     - -98 ps, 6 endpoints
     - met
   * - ports without a buffer
     - 85
     - 0
   * - IR drop, VDD / VSS
     - 2.18% / 2.15%
     - 1.65% / 1.60%
   * - ``rtl``
     - 4 outputs, 24 registers differ
     - passed
   * - reset crossing of ``rst_sw_n``
     - failed
     - failed

The worst hold paths are now an east input into ``u_sw_tx`` (``sw0_tx_ready`` to
``slot_free``), the divider outputs into the ``clk_sw`` logic that reads them
(``div4_q`` to ``u_ib_gearbox.word_valid``) and, in ``scan_shift``, the west inputs into the link
capture registers. The hold buffers take 14.6% of the cell area, against the 10% target, and
the repair stopped at its buffer limit at the clock stage. The reset crossing now fails on the
users of ``rst_cfg`` (the clock generator's sequencer and about 1,000 other registers).

Not checked in these runs
-------------------------

The bench failed on ``design.json`` (no period for ``scan_clk``), which is outside the layout. The
synthesized netlist was rebuilt from the new RTL while the run was still simulating, so the
``gatesim`` result of this run may mix the two netlists.
