ECO 6
=====

ECO 6 mends two faults of the RTL of releases 1.0 to 1.5: the core clock logic took the reset
synchronizers' outputs, which are asserted between clock edges, as data, and at a merge depth of
two the outbound aligner's room rule held the link back. The first is made in metal alone on
ten spare cells (four ``SDFHx1``, three ``INVx2``, one ``AO22x1``, two ``NOR2x1``); the second
leaves the
layout's depth of six unchanged. The faults, the rules and the mapping are in the
specification's ECO 6 section. Every try ran in the development build with four threads a
stage.

Cause
-----

The reset check (``scripts/reset_data_check.py``, ``make check-reset-data-release15``) on
release 1.5's synthesized netlist:

.. code-block:: text

   sources: 6 flip-flops with an asynchronous set or clear
   settings checked: 192, registers: 14441, clock gates: 110, macros: 20
   TAKES RESET AS DATA  register u_port0.u_ib_aligner.used[2]$_SDFF_PP0_  (from u_rstgen.u_link0_sync.u_stage2; 16 settings)
   FAIL: 368 registers, clock gate enables or macro inputs take an asynchronously asserted reset as data

The 368 are the inbound aligner's ``used``, ``buffer_count`` and pointers (the serious fault:
``ib_gearbox`` pops its head chunk while ``rst_link`` is asserted, and only ``rst`` clears
those counters), ``ib_gearbox``'s word registers, the clk side of ``lk_rx_if`` and ``lk_tx_if``
and the unpacking banks' write address, which hold while a reset is asserted, and the pclk edge
strobes' users, which took the power-on reset as data. A first RTL try that gave only the
synchronizers a clocked copy still failed on 198 registers through the pclk edge strobes, so the
power-on reset became a register too.

The outbound path's unit bench at ``MERGE_ENTRIES`` 2 on release 1.5 (``tb/unit/ob_path.mk``,
both simulators):

.. code-block:: text

   link_rate:     link words 900 over 999 pclk edges, 99 edges held
                  BENCH FAIL: lk_rx_ready low at 99 pclk edges with a word offered, in packets of 33 bytes
   fourth_end:    BENCH FAIL: packet closing as a fourth end behind a 30-byte packet left 18 cycles after its word, expected 17
   close_spacing: leave A 49 C 82 D 49, C and D in payloads 1 and 1
                  BENCH FAIL: C and D share a payload
   close_tail:    BENCH FAIL: the 36-byte and 3-byte packets share a payload

Tests of the patch
------------------

* The reset check passes on the ECO 6 copy's synthesized netlist and on the routed ECO 6
  netlist (``PASS: every register that takes an asynchronously asserted reset is forced by
  it``, 14,497 registers on the routed netlist).
* The five depth-two runs (``make eco6-depth2``) pass on the ECO 6 copy in both simulators with
  3 seeds, and fail on release 1.5 as above. They also pass at depths 3 to 6 on both releases.
  The existing twelve runs pass at depth two on both, so none of them would have caught the fault.
* The top-level bench passes its 12 runs and the 3 runs taken by name. Two of its expectations
  changed: the design's own assertions start once the power-on reset has been taken (the core
  clock logic is no longer in reset at the first edge), and ``swN_rx_ready`` rises at the
  fourth ``clk_sw`` edge after ``rst_sw_n`` is released. ``make check-x-rtl`` passes on the copy.
* The outbound slot model carries ``ROOM_MARGIN`` and the flush wait: ``make model`` gave 28
  passed, 0 failed. Its new three-beat run at two entries reaches the flush wait (the cover is
  hit 672 times, 2,895,421 states); its liveness property was cut there, since its proof alone
  ran past the five-minute limit, so deadlock freedom around the wait rests on the bench. Without
  the wait the model stops on ``merge buffer overflow`` in cycle 18.

Layout tries
------------

Try 1 gave each copy its synchronizer's first stage as ``D``, so that the copy was released at
the same edge as the synchronizer, and formed the power-on register from the three first
stages. The stage's timing at placement estimates lost up to 130 ps on the east output gates,
which had moved to a spare ``AO22x1``, and sign-off found three faults:

.. code-block:: text

   FAIL  crossings    ... stage 1 of 2 (u_rstgen.u_link0_sync.u_stage1) must feed one flip-flop of its own
         clock and nothing else, and feeds spare_37_flop0, spare_80_flop0, u_rstgen.u_link0_sync.u_stage2
   FAIL  electrical   ... worst _40280_/C 0.3442 ns (at most 0.32), spare_68_flop0/D 0.3416 ns (at most 0.32)
   FAIL  equiv        ... 79 of 14456 registers' next states differ from the synthesised netlist:
         u_port0.u_sw_tx.next_started, u_port0.u_sw_tx.read_address[0], ...

The crossings and slew faults both came from the first stages' new loads. The equivalence fault
came from the two ``swN_tx_valid`` gates, which synthesis shares with logic inside ``sw_tx``:
try 1 fed those loads the valid register alone, but synthesis clears some of ``sw_tx``'s
registers through that gate, so they need the gate's function with the clocked reset.

Try 2 samples each synchronizer's output, so the core clock logic leaves reset one edge later,
and samples the power-on gate as synthesis built it. The switch reset's tree moves to a spare
``AO22x1`` while the old ``AO22x2`` keeps the output gates' buffer, so the output paths are as in
release 1.5, and a spare ``NOR2x1`` beside each valid gate takes the nearest net of the clocked
tree for the inside loads. Its copies took the synchronizer's output on ``D`` directly, and an
``SDFHx1`` gives the complement of ``D`` on ``QN``, so the core clock logic came out of reset while
the pins were asserted. Sign-off's timing passed (+51.3 ps), but the project's netlist runs
failed and the run was stopped:

.. code-block:: text

   XCHECK FAIL: time-out
   BENCH FAIL at 21.2 ns (cycle 26): port 1: sw_rx_ready rose 2 clk_sw edges after the release of rst_sw_n, expected 4
   BENCH FAIL at 22.0 ns (cycle 27): port 0: unknown ready, credit or valid on the switch port

Try 3, the one kept, puts a spare ``INVx2`` beside each copy, between the synchronizer's output and
the copy's ``D``. The stage connects 32 nets, all routed again with no violation.

.. list-table::
   :header-rows: 1

   * - stage's own timing (routed, SS and FF)
     - release 1.5
     - ECO 6 try 3
   * - setup, functional modes, SS
     - +60.4 ps
     - +59.9 ps
   * - hold, functional modes
     - +8.7 ps (FF)
     - +8.7 ps (FF)
   * - hold, scan_shift, FF
     - +5.1 ps
     - +5.1 ps

``build/eco6/flow/groups/groups.rpt`` compares every endpoint group with release 1.5. The
``clk_sw`` registers lose 26.7 ps of setup at SS (100.4 to 73.7 ps), on the reset tree's paths,
which now start at a spare ``SDFHx1`` behind an inverter; the east outputs lose up to 31.2 ps
(147.1 to 115.9 ps), because the synchronizer that gates them now also drives that inverter.
The worst group, ``sw0``'s inputs, moved by 0.1 ps (+60.3 ps). No hold group moved by more than
0.9 ps. The final DEF's checksum is in ``eco/eco6_final_def.sha256`` for the next ECO.

Sign-off of try 3
-----------------

``make signoff-eco6 SIGNOFF_ARGS=--record CI_JOBS=8`` in the development build, at commit d5909cd
with the records of this run added after:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 351 s
   PASS  crossings    6 of 6 items passed, 479 s
   PASS  equiv        6 of 6 items passed, 533 s
   PASS  electrical   19 of 19 items passed, 692 s
   PASS  slack        63 of 63 items passed, 699 s
   PASS  rtl          7 of 7 items passed, 1732 s
   PASS  mutants      2 of 2 items passed, 2396 s
   PASS  goals        17 of 17 items passed, 0 s
   SIGNOFF PASS u3a-eco6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst setup +51.7 ps and hold +5.7 ps; 34 nets rerouted (goal at most 62); mutants 27 of 30 and
20 of 20. The new survivor holds the east reset off port 1's credit gate, which no bench run
checks at the moment the reset falls (``tb/pending``).

Not run or not passed:

* The sign-off was not run with the release bars, and not in a clean clone.
* ``make eco6-equiv``, the equivalence checker of CI on the routed netlist, ended INCONCLUSIVE
  (exit 2) at its budget of 900 s while sign-off ran beside it, and a rerun with 2,400 s ended
  the same way at 1,672 s: ``no relation between the registers was found``. The new registers
  stand in the layout as spare flip-flops under other names, which is the likely cause; it was
  not tried with a register map. Sign-off's own ``equiv`` and ``rtl`` checks passed.
* The project's checks on the ECO 6 layout passed 6 of 6 (clocks, cells, scan shift through the
  16 chains, unknown outputs on RTL and routed netlist, the netlist rate switch), and the closing
  and overrun runs and the reset check (``PASS``, 14,497 registers) passed on the routed netlist,
  in the same ``make signoff-eco6``.
* The reset pins' constraint comment in ``constraints/functional.sdc`` still says that the
  synchronizers' outputs are asserted at once for every register. The file is one of the 54
  files that sign-off's lock holds from the RTL freeze, and a corrected comment failed the lock
  check in CI, so it stays; the reset crossing's reason in ``signoff/u3a-eco6.toml`` and the
  specification's Resets section state what is true.
* The review's finding I1 (a configuration packet offered as ``rst_sw_n`` falls is written) is
  open, so ECO 6 is not declared as release 1.6.
