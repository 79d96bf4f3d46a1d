Hand-off of the fifth layout
============================

``make handoff`` was run on the signed-off fifth layout with four threads, and then
``make check-views``, which runs ``make check-handoff-sdc`` first. A dry run (``make -n
handoff``) listed no stage of the flow. The hand-off took about 6 minutes and the two checks
about 10, two sessions at a time.

What the first hand-off got wrong
---------------------------------

The views of the first ``make handoff`` were timed with the router's forecast of sign-off,
which the database keeps from placement on, with the router's own extraction (no coupling
capacitance, no via resistance), and without an arc at ``lkN_pclk``. Timed as one instance
under the block's ports, the ``func_gen2x2`` view at the slow corner was up to 592 ps away
from flat timing, and the forwarded PCLKs had no latency at all:

.. code-block:: text

   Warning 1062: generated clock pclk1_fwd source pin lk1_pclk missing paths from master clock clk_sw.
   FAIL lk0_pclk latency_rise_max: flat 334.307, view 0.000, difference -334.307 ps

With the forecast off and arcs measured at ``lkN_pclk``, the writer's own tables still took the
launching clock tree at its mean, so the east outputs were 19 to 27 ps optimistic at setup and
at hold. Its early arcs at ``lkN_rx_ready`` and ``lkN_tx_valid`` were up to 73 ps late, and in
``scan_shift`` its arcs from ``rst_sw_n`` to ten outputs had no derate. Every delay table of an
output arc is now moved to the block's own delay at one slew and load, by 4 to 73 ps.

The view relates every arc to ``clk_sw``, while a PCLK edge comes only with every second
(Gen 2x2) or fourth (Gen 2x1) ``clk_sw`` edge. Without multicycle paths at the top the west pins
came out one to three ``clk_sw`` periods short (-839.8 ps at ``lk0_rx_data[0]`` in
``func_gen2x2``). The integration notes now give those paths.

View slack minus flat slack in ``func_gen2x2`` at the slow corner, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - pins
     - first hand-off
     - writer's tables
     - hand-off
   * - east inputs
     - -93.9 to -3.1
     - -5.7 to +8.1
     - -5.7 to +8.1
   * - east outputs
     - -91.5 to +11.2
     - +19.2 to +27.2
     - +0.2 to +2.6
   * - west inputs
     - -374.9 to +251.3
     - -41.1 to -27.6
     - -41.1 to -27.6
   * - west outputs
     - -507.8 to +268.5
     - -7.0 to +2.7
     - -39.9 to -34.3
   * - ``lkN_pclk`` latency
     - -348.6 to -285.1
     - -1.8 to +0.6
     - -1.8 to +0.6
   * - ``lkN_rx_ready``, ``lkN_tx_valid``
     - -592.4 to +279.7
     - -140.9 to +29.7
     - -184.7 to -35.5

The east inputs that stay a few ps off are those with long nets at the pin, up to 34.4 ps of
wire at SS (``lk0_tx_ready``, ``sw1_rx_data[23]``), and that net's delay is part of each
port's margin (integration notes, Accuracy of the views).

The first hand-off also read its constraints and extracted twice. The first read ran before
any parasitics, so the procedure picked its reference register on bare wires
(``u_port0.u_ib_aligner.merge_last[0]``), and the second picked
``u_port1.u_ob_aligner.g_partial[0].partial_slice[51]``. The views of the two orders and of one
pass were byte for byte the same, because the view writer does not read port delays. The views
are now timed in one pass from the stand-alone constraints, which hold numbers.

Constraints and parasitics
--------------------------

The mean arrivals are taken as sign-off takes them. In ``scan_shift`` they first came from
another register than sign-off's (``write_high`` against ``carry[224]`` at SS), because the
kit's ICG cells keep a condition on their fall arc under which OpenSTA passes no clock edge once
``scan_en`` is held at 1. The hand-off sessions read copies of the sequential libraries without
it, as sign-off does, and every reference register now equals sign-off's.

Sign-off's SS, TT and FF parasitics are the same file (SHA-256 ``17e17421...``), extracted with
the kit's one rules file and one process corner, so the hand-off holds one SPEF.

.. code-block:: text

   case                       endpoints setup   endpoints hold         worst setup ps          worst hold ps messages  verdict
   func_gen2x2_slow            28818/28818      28806/28806        45.351/45.351         24.347/24.347            0  PASS
   func_gen2x2_fast            28818/28818      28806/28806       178.735/178.734         9.636/9.636             0  PASS
   func_gen2x1_slow            28818/28818      28806/28806        45.351/45.351         24.347/24.347            0  PASS
   func_gen2x1_fast            28818/28818      28806/28806       178.735/178.734         9.636/9.636             0  PASS
   scan_shift_slow             28808/28808      28802/28802       451.813/451.813        24.347/24.347            0  PASS
   scan_shift_fast             28808/28808      28802/28802       699.202/699.202         9.636/9.636             0  PASS
   6 passed, 0 failed

The project's figures equal sign-off's (+45.4 ps setup at SS, +9.6 ps hold at FF). With the
exception to the link's ready and valid pins deleted from one stand-alone file, and with one
east input delay 2 ps later, the check failed:

.. code-block:: text

   func_gen2x2_slow            28818/28818      28806/28806        45.351/-599.931       24.347/24.347            0  FAIL
       worst_setup_ps 45.351 against -599.931

   func_gen2x2_slow            28818/28818      28806/28806        45.351/43.351         24.347/24.347            0  FAIL
       worst_setup_ps 45.351 against 43.351

Endpoints were first 6 apart (28818 against 28812). The bypass inputs ``B1`` of the reset
muxes are ends of the ``set_max_delay`` from the reset pins behind case analysis, and the first
search after a fresh read leaves them without a required time, while the procedure's search in the
middle of the project's constraints does not. The check searches twice before it counts.

Views
-----

Every view passed ``make check-views`` in all six modes and corners. With the late clock-to-output
of ``sw0_tx_data[0]`` scaled by 1.05 in one view, it failed:

.. code-block:: text

   east outputs          1040     -22.16 to +2.56                  -3.0 to +3.0            26.1
   FAIL sw0_tx_data[0] setup_slack: flat 203.337, view 181.180, difference -22.157 ps, east outputs allow -5.8 to +5.8

Not checked
-----------

The reset pins and the test pins are not compared, since they have no port budget of their own.
The views are compared at one driver and load (``BUFx4_ASAP7_75t_L``, 5 fF), the ones that the
budgets assume. The SRAMs have a typical view only, so both the views and the flat figures are
estimates.
