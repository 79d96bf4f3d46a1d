Release 1.0
===========

Release 1.0 is commit faf0345. It was built and judged from a clean checkout with an empty
``build/`` by ``make release`` (four threads for the layout, six sign-off jobs), which ran the
flow from synthesis to GDS, sign-off with the release bars, the project's checks of the routed
layout, the hand-off and its checks. The flow took 8 minutes, sign-off 54, the project's checks
11 and the hand-off with its checks 24. The final DEF equals that of the fifth
layout byte for byte, so the layout is the one signed off before, now inside the fixed outline.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 13 (all): rtl/u3a_reset_mux.sv:18: u_rstgen.u_cfg_mux.test_mode_n stuck at 1 ...
           note: survivor 111 (control): rtl/u3a_ib_aligner.sv:240: 'packet_end && payload_end' stuck at 0 ...
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  sdc          30 of 30 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS u3a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives ``"release": true``. Antennas are not applicable because the kit's LEF has no
antenna rules, and the configuration lists nothing frozen, rebuilt, hardened or faulted.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - setup, worst of every mode and corner
     - +45.4 ps (SS, ``sw0_rx_data[26]``)
   * - hold, worst of every mode and corner
     - +9.6 ps (FF)
   * - die area
     - 35,029.2 um2, goal 35,029 to 35,030
   * - static IR drop
     - 1.63% VDD, 1.54% VSS
   * - power (workload, TT)
     - 151.3 mW, 138.2 mW of it the macros' (70.2 mW from their typical Liberty views and the
       specification's 68 mW, which sign-off adds to them)
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.76%, 99.43%
   * - bench figures
     - payload 9 cycles, after a long hold 11, inbound latency 8 and 10

Project checks
--------------

``checks of final: 6 passed, 0 failed``, with the figures of the README's status table: clk_sw
insertion 334.8 ps at SS, skew 55.2 ps, PCLK insertion 305.4 to 307.6 ps, transfer skew 39.4 to
42.9 ps, scan_clk skew 59.2 ps, shortest PCLK phase 788.3 ps, SLVT 12.11%, hold buffers 5.80%,
starting utilization 53.99%, 16 chains shifted in 1,093 cycles, no unknown control output in
8,001 cycles, and the rate switch on the routed netlist with every word back and no phase under
800 ps.

Hand-off
--------

``make handoff`` wrote the database, GDS, DEF, LEF, six Liberty views and six stand-alone
constraint files (three modes at the slow and fast corner), the netlist, the pin order, the
mode constraints as sign-off read them and the manifest, which gives every file with commit
faf0345 and a clean tree. Sign-off's SS, TT and FF parasitics were identical, so one SPEF was
written:

.. code-block:: text

   handoff: SS, TT and FF parasitics are identical, one SPEF serves every corner

``make check-abstract`` passed 8,913 items. ``make check-handoff-sdc`` timed the project's and
the stand-alone constraints in sessions of their own (setup and hold endpoints, worst setup and
hold slack in ps, unknown objects):

.. code-block:: text

   func_gen2x2_slow            28818/28818      28806/28806        45.351/45.351         24.347/24.347            0  PASS
   func_gen2x2_fast            28818/28818      28806/28806       178.735/178.734         9.636/9.636             0  PASS
   func_gen2x1_slow            28818/28818      28806/28806        45.351/45.351         24.347/24.347            0  PASS
   func_gen2x1_fast            28818/28818      28806/28806       178.735/178.734         9.636/9.636             0  PASS
   scan_shift_slow             28808/28808      28802/28802       451.813/451.813        24.347/24.347            0  PASS
   scan_shift_fast             28808/28808      28802/28802       699.202/699.202         9.636/9.636             0  PASS
   6 passed, 0 failed

``make check-views`` compared each view with flat timing (pins, count, view slack minus flat
slack in ps, bounds, longest net delay in ps), here at func_gen2x2 and SS:

.. code-block:: text

   east inputs           1040      -5.72 to +8.11                  -3.0 to +3.0            33.3
   east outputs          1040      +0.21 to +2.56                  -3.0 to +3.0            26.1
   west inputs            160     -41.12 to -27.58                -50.9 to +3.0            34.4
   west outputs           160     -39.90 to -34.30                -50.9 to +3.0             2.9
   forwarded pclk           8      -1.78 to +0.64                  -3.0 to +3.0             0.0
   func_gen2x2_slow: PASS

Each port's bound adds its net delay to the 3 ps, so the east inputs' -5.7 to +8.1 ps lie
within their own ports' bounds. All six modes and corners passed. How the checks were seen to
fail on damaged inputs, and how the views were corrected, is in the record of the hand-off.

What was not run: antennas (no rules in the kit), and no check compares the views at the reset
and test pins or for other drivers and loads than the budgets give.
