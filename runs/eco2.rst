ECO 2
=====

ECO 2 is the recovery ECO on the routed database of release 1.2. It gives the east inputs their
setup back and takes out the hold cells and leakage that the margin no longer needs. This record
holds the measurement of release 1.2 that the plan (the specification's ECO 2 section) was chosen
from, each try with what it changed and why, and the sign-off summary lines.

Measurement of release 1.2
--------------------------

The release 1.2 layout was rebuilt from a clean ``build/`` at 6d5e258's parent (b205742): ``make
eco1`` gave the final DEF of ECO 1 byte for byte (sha256 ``00c4f674...``, now
``eco/eco1_final_def.sha256``). Its whole sign-off, ``make signoff-eco CI_JOBS=8`` without the
release bars, gave ``SIGNOFF PASS u3a-eco1: 30 passed; not applicable: antenna, rebuilt, levels,
faults`` and ``checks of final: 6 passed, 0 failed``. The figures below are from ``make
hold-cells-eco`` on that run's extracted parasitics, in ``func_gen2x2``.

.. list-table:: Hold and delay cells of release 1.2 by kind
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - kind
     - cells
     - area (um2)
     - delay at SS (ps, sum)
     - delay at FF (ps, sum)
   * - east data inputs
     - 1,758
     - 143.7
     - 99,978
     - 38,726
   * - register to register
     - 2,229
     - 139.9
     - 111,255
     - 44,415
   * - SRAM inputs
     - 1,241
     - 101.9
     - 149,698
     - 64,157
   * - scan hops
     - 813
     - 50.6
     - 38,218
     - 15,551
   * - link capture, PCLK and clk_sw
     - 333
     - 23.6
     - 16,976
     - 6,723
   * - east outputs
     - 189
     - 13.5
     - 13,835
     - 5,785
   * - added by ECO 1
     - 221
     - 13.2
     - 9,605
     - 3,932
   * - west inputs
     - 106
     - 9.8
     - 8,737
     - 3,215
   * - east ready, credit, valid and last inputs
     - 47
     - 3.7
     - 1,607
     - 695
   * - test and reset inputs
     - 4
     - 0.3
     - 221
     - 92
   * - all
     - 6,941
     - 500.2
     - 450,130
     - 183,291

.. list-table:: East pin groups of release 1.2 (ps)
   :header-rows: 1
   :widths: 18 10 12 12 12 18 18

   * - group
     - pins
     - setup, SS
     - hold, FF
     - hold, SS
     - hold cells on the worst hold path, early delay at SS
     - the same at FF
   * - ``sw0_rx_data``
     - 256
     - +43.0
     - +32.3
     - +105.2
     - 198.8
     - 99.6
   * - ``sw0_rx_valid``
     - 1
     - +98.7
     - +26.4
     - +60.9
     - 0
     - 0
   * - ``sw0_rx_last``
     - 1
     - +67.3
     - +41.8
     - +129.9
     - 184.9
     - 91.4
   * - ``sw0_tx_ready``
     - 1
     - +32.8
     - +44.6
     - +74.8
     - 0
     - 0
   * - ``sw0_tx_credit``
     - 1
     - +114.7
     - +48.9
     - +106.6
     - 66.2
     - 36.1
   * - ``sw1_rx_data``
     - 256
     - +47.2
     - +34.5
     - +112.1
     - 184.8
     - 94.3
   * - ``sw1_rx_valid``
     - 1
     - +108.5
     - +30.4
     - +64.9
     - 0
     - 0
   * - ``sw1_rx_last``
     - 1
     - +88.5
     - +37.9
     - +127.5
     - 136.1
     - 64.1
   * - ``sw1_tx_ready``
     - 1
     - +33.6
     - +44.9
     - +79.6
     - 28.5
     - 14.8
   * - ``sw1_tx_credit``
     - 1
     - +144.5
     - +33.5
     - +75.9
     - 60.0
     - 28.8

A hold cell costs 2.3 to 2.6 times as much delay at SS as it buys at FF. The data inputs' hold
cells add up to 198.8 ps at SS on one input and up to 99.6 ps at FF on another, while the worst
hold slack of the data inputs at FF is 32.3 ps, so about a third of their delay at FF is more
than any hold check needs. The router's repair put them in with its own margins on top of the
derates, and ECO 1 left them as they were.

Power
-----

Sign-off's power of release 1.2 on the workload, at TT with extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - figure
     - mW
   * - ``power_mw``
     - 151.668
   * - ``internal_power_mw``
     - 75.578
   * - ``switching_power_mw``
     - 5.415
   * - ``leakage_power_mw``
     - 2.675
   * - ``clock_power_mw``
     - 4.089
   * - ``sequential_power_mw``
     - 5.855
   * - ``combinational_power_mw``
     - 3.643
   * - ``macro_power_mw``
     - 138.080
   * - ``pad_power_mw``
     - 0.000

The clock, sequential, combinational and macro figures add up to the total. The internal,
switching and leakage figures are those of the Liberty views alone and add up to 83.668 mW. The
macro figure is the macros' own Liberty power, 70.080 mW (67.287 mW internal, 0.215 mW switching
and 2.578 mW leakage of the 16 fakeram_256x64 and 4 fakeram7_64x28 views), plus the
specification's 68 mW (4 mW for each 256x64 macro and 1 mW for each 64x28), which sign-off adds
to each instance. The release records had called the whole 138.2 mW of release 1.0 the macros'
stated figures; runs/release.rst now gives the split.

Leakage by threshold class, from sign-off's power of each instance:

.. list-table::
   :header-rows: 1
   :widths: 30 14 20

   * - class
     - cells
     - leakage (mW)
   * - SLVT
     - 12,815
     - 0.0861
   * - LVT
     - 8,973
     - 0.0051
   * - RVT, fill and taps among them
     - 111,503
     - 0.0061
   * - fakeram_256x64
     - 16
     - 2.0624
   * - fakeram7_64x28
     - 4
     - 0.5156

The macros give 96.4% of the leakage figure, so no change to cells can bring it 10% lower: with
no cell leakage at all it would be 3.6% lower.

Try 1: hold cells out with a 4 ps margin
----------------------------------------

The plan took out 892 hold cells on the east data, valid and last inputs and swapped 118 of
theirs to another flavour, so that its tables foretold at least 110 ps of setup at SS on all 516
of them. It took out 4,462 of the 5,002 other hold cells that drive no port, keeping 4 ps of hold
slack in every mode and corner. Its 4,000 threshold swaps were left out of this try: applied to
the ECO 1 layout with sign-off's parasitics they took the worst setup from +32.85 to +27.66 ps,
since the swap rule then read only the slack at the cell's own output, while an RVT cell's larger
input capacitance slows the net that drives it. The rule now also reads the outputs that drive the
cell's inputs.

The try was routed in a scratch build (4,708 joined nets, routed with no violation) and timed by
``signoff run --only slack,electrical``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 672 s
   FAIL  slack        60 of 63 items passed, 677 s
   fail hold/func_gen2x2/FF: -0.002741 ns (at least 0), u_port0.u_lk_rx_if.capture_data[11]$_DFF_P_/QN to u_port0.u_crc_check.check_data[11]$_DFF_P_/D; 14 of 30310 endpoints miss, by 0.01846 ns in all
   fail hold/func_gen2x1/FF: -0.004238 ns (at least 0), ...; 19 of 30310 endpoints miss, by 0.03599 ns in all
   fail hold/scan_shift/FF: -0.007855 ns (at least 0), sw0_rx_data[206] to u_port0.u_sw_rx.beat_data[206]$_DFF_P_/D; 261 of 30306 endpoints miss, by 0.5836 ns in all
   figures: period_ns=0.8 setup_slack_ns=0.032366 hold_slack_ns=-0.007855

Three causes:

* The ``scan_shift`` tables had no hold slack for the east inputs at all. The kit's Liberty puts
  the checks of a scan flip-flop's data input under the condition ``scan_en`` low, and the mode
  holds ``scan_en`` high, so the open timer left them out, while sign-off times them. The plan
  then spent the east inputs' hold on the functional figures alone, and in ``scan_shift``, whose
  mean ``scan_clk`` arrival lies elsewhere, 261 east inputs missed by up to 7.9 ps.
* On the link capture paths from ``lk_rx_if`` to ``crc_check``, sign-off read up to 7 ps less
  hold slack than the tables, more than the 4 ps margin.
* The ready pins' hold cells had been kept, with every cell of their paths, and the wires rerouted
  around them cost the worst setup 0.5 ps (+32.37 against +32.85), below release 1.2's figure.

Try 2 leaves ``scan_en`` free in the ``scan_shift`` tables, so that they time the data inputs as
sign-off does, raises the margin to 10 ps, and lets the hold cells on the ready and credit paths
leave, since each one takes its whole delay off the block's worst path.

Try 2: scan shift in the tables, a 10 ps margin
-----------------------------------------------

The plan took out 468 hold cells on the east inputs and gave 468 of their cells a slower or
faster flavour (388 HB and buffer cells from RVT to LVT among them), so that its tables foretold
at least 110 ps on every east data, valid and last input. It took out 4,045 of the other 5,037
hold cells, and swapped 1,500 logic cells with at least 50 ps of setup (1,513 SLVT to RVT in all,
66 LVT to RVT). ``make eco2`` routed the 4,126 joined nets with no violation, and
``eco2-equiv`` proved the routed netlist against ECO 1's patched RTL (``EQUIVALENT (exit 0)``).
Sign-off's timing and electrical checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 646 s
   PASS  slack        63 of 63 items passed, 653 s
   figures: period_ns=0.8 setup_slack_ns=0.041218 hold_slack_ns=0.005314

The block's worst setup rose from +32.8 to +41.2 ps (``sw0_tx_ready`` to
``u_sw_tx.send_last_beat[1]``), and hold was met in every mode. But the worst east data input,
``sw1_rx_data[55]``, had +99.97 ps, 0.03 ps short of the specification's 100 ps, and the next
ones +100.6 and +100.9 ps: on these paths sign-off read up to 10 ps less than the tables had
foretold. Try 3 aims the east pass at 115 ps and tries 1,000 swaps instead of 1,500, to keep the
stage's run time.

Try 3: the east inputs aimed at 115 ps
--------------------------------------

With the same tables, the plan aimed the east pass at 115 ps and took out the same 4,513 hold
cells, with 523 swaps on the east paths and 1,000 elsewhere. Sign-off's timing and electrical
checks passed (worst setup +40.5 ps, hold +5.4 ps), but ``sw1_rx_data[55]`` fell to +95.7 ps.
Its path shows the cause:

.. code-block:: text

   400.0  711.5 ^ input external delay
    16.7  728.2 ^ sw1_rx_data[55] (in)                 8.8 fF of wire from the pin
    49.3  777.5 ^ input567/Y (BUFx3_ASAP7_75t_R)      was BUFx3 LVT, 33.2 ps
    41.4  818.9 ^ hold12496/Y (BUFx2_ASAP7_75t_R)     was BUFx2 LVT, 20.8 ps
    26.0  844.9 ^ hold16835/Y (BUFx2_ASAP7_75t_R)
    ...
          927.9 ^ u_port1.u_sw_rx.beat_data[55]$_DFF_P_/D

The east pass had found that with two hold cells out it could give the port buffer and the first
hold cell the slower RVT flavour, for less leakage, and still foretell 116.5 ps. The port buffer
drives 8.8 fF of wire from the pin, where the kit's tables at 0.8 fF scale its RVT delay to
42.9 ps against the real 49.3 ps, and its slower slew made the next cell 41.4 ps against a
foretold 26.9 ps. Try 4 offers the east pass faster flavours only.

Try 4: faster flavours only on the east paths
---------------------------------------------

The east pass took out 470 hold cells and swapped 436 (all RVT to LVT), the other pass took out
4,045, and 1,000 logic cells went from SLVT to RVT: 4,515 cells out and 1,436 swapped in all.
``make eco2`` routed 4,069 joined nets with no violation. Sign-off's timing and electrical checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 426 s
   PASS  slack        63 of 63 items passed, 428 s
   figures: period_ns=0.8 setup_slack_ns=0.041381 hold_slack_ns=0.005761

The worst east data input has +106.8 ps in both functional modes (``sw0_rx_data[139]``), the
valid inputs +114.5 and +123.6 ps and the last inputs +120.0 and +133.7 ps. This try is ECO 2.

Result
------

``make signoff-eco2 SIGNOFF_ARGS=--record CI_JOBS=8`` in the development build (the ECO 2 DEF of
try 4, sha256 ``c1718ddc...``, now ``eco/eco2_final_def.sha256``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 270 s
   PASS  slack        63 of 63 items passed, 430 s
   PASS  mutants      2 of 2 items passed, 1758 s
           fail leakage_power_mw: 2.6656 (at most 2.4077) [open: ...]
   SIGNOFF OPEN u3a-eco2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   checks of final: 6 passed, 0 failed

``make eco2-equiv`` proved the routed netlist of this layout equal to ECO 1's patched RTL in
functional operation (``scan_en`` and ``test_mode`` at 0, the resets applied first), with nothing
undecided and exit 0.

``make hold-cells-eco2`` and ``make port-slack-eco2`` on that run's parasitics, in
``func_gen2x2`` (ps; release 1.2 in brackets):

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 18 22

   * - group
     - setup, SS
     - hold, FF
     - hold, SS
     - hold cells on the path, early delay at SS, largest
   * - ``sw0_rx_data``
     - +106.8 (+43.0)
     - +13.5 (+32.3)
     - +67.4 (+105.2)
     - 151.1 (198.8)
   * - ``sw1_rx_data``
     - +109.2 (+47.2)
     - +11.2 (+34.5)
     - +67.6 (+112.1)
     - 137.2 (184.8)
   * - ``sw0_rx_valid``, ``sw1_rx_valid``
     - +114.5, +123.6 (+98.7, +108.5)
     - +27.1, +30.4
     - +61.9, +64.9
     - 0
   * - ``sw0_rx_last``, ``sw1_rx_last``
     - +120.0, +133.7 (+67.3, +88.5)
     - +21.0, +25.5
     - +90.6, +88.5
     - 141.5, 102.7
   * - ``sw0_tx_ready``, ``sw1_tx_ready``
     - +41.4, +80.9 (+32.8, +33.6)
     - +24.1, +18.7 (+44.6, +44.9)
     - +35.5, +40.9
     - 0, 28.0
   * - ``sw0_tx_credit``, ``sw1_tx_credit``
     - +183.4, +142.7 (+114.7, +144.5)
     - +19.6, +34.6
     - +47.2, +78.1
     - 15.0, 60.7

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - worst setup and hold (sign-off)
     - +32.8, +9.6 ps
     - +41.4, +5.8 ps (``scan_shift``, FF)
   * - hold and delay cells
     - 6,941, 500.2 um2 (5.56% of cell area)
     - 2,426, 195.2 um2 (2.25%)
   * - SLVT share
     - 12.40%
     - 11.39%
   * - leakage at TT
     - 2.675 mW
     - 2.666 mW
   * - power
     - 151.668 mW
     - 151.533 mW
   * - cell area
     - 8,996.25 um2
     - 8,691.23 um2
   * - cells changed
     - 
     - 4,515 removed, 1,436 resized, 0 added, 0 moved, 8,822 nets changed

Every target of the specification's ECO 2 section is met but two. The leakage goal is out of
reach of any cell change and stays in the pending list. ``sw1_tx_credit`` alone has 1.8 ps less
setup than in release 1.2 (+142.7 against +144.5 ps); the cells of its worst path keep their
flavour, and the loss, from the loads and wires that changed around it, was not traced further.
The ready pins' hold at FF fell from about +45 ps to +24.1 and +18.7 ps, as their paths' hold
cells left. The hold of the east data inputs at FF fell to +11.2 ps, within the plan's 10 ps
margin of sign-off's figure, and the block's worst hold is +5.8 ps, in ``scan_shift`` at FF.
