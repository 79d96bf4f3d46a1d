ECO 6
=====

ECO 6 mends two faults of the RTL of releases 1.0 to 1.5: the core clock logic took the reset
synchronizers' outputs, which are asserted between clock edges, as data, and at a merge depth of
two the outbound aligner's room rule held the link back. The first is made in metal alone on
twelve spare cells (four ``SDFHx1``, three ``INVx2``, one ``AO22x1``, two ``NOR2x1``, two
``OR2x2``, the last two in try 4); the second leaves the layout's depth of six unchanged. The faults, the rules and the mapping are in the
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

Try 3 puts a spare ``INVx2`` beside each copy, between the synchronizer's output and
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
0.9 ps.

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
* The review's finding I1 (a configuration packet offered as ``rst_sw_n`` falls is written) was
  open after this run, and try 4 below mends it.

The configuration write (try 4)
-------------------------------

The review of the patch found that a configuration packet offered on ``swN_rx`` as ``rst_sw_n``
falls is captured by ``sw_rx``, whose internal ready is still high for one edge, and written into
``port_cfg``, which only the power-on reset clears. The bench's new configuration window on the
ECO 6 RTL without the gate:

.. code-block:: text

   BENCH FAIL at 143.6 ns (cycle 179): port 0: 8 credits granted after rst_sw_n with a configuration packet offered, kept pool 24
   BENCH FAIL at 126.8 ns (cycle 158): port 0: no lk_pclk rise for 2.400 ns around rst_sw_n with a configuration packet offered, 1.600 ns at the kept rate

The second line comes from a copy of the bench without the pool-only window, which stops the run
before the rate can show. ``sw_rx`` now raises ``cfg_write`` only while the clocked ``rst`` is
low, and the twelve runs pass. The same bench change checks every east output gate just after
``rst_sw_n`` falls and at each ``clk_sw`` edge while it is low, and drops the pin under a credit
pulse and under a beat on ``sw_tx``. A copy with ``rst_outputs`` held at 0 in the credit gate
fails it (``port 1: sw_rx_ready 0, sw_rx_credit 1, sw_tx_valid 0 just after the pin fell with
rst_sw_n low``), as do copies with the same fault in the valid and ready gates.

Synthesis made each port's ``cfg_write`` the complement given by an ``OR5`` of the receive
registers, which reaches ``port_cfg``'s seven registers alone. The stage now moves every load of
that ``OR5`` to a spare ``OR2x2`` beside it (2.3 and 3.5 um away) that adds the nearest net of the
clocked reset tree that is high in reset. Port 1's ``beat_last`` reaches its ``OR5`` through a
repair buffer, which the query follows. The stage connects 40 nets, all routed again with no
violation. At placement estimates the paths through the new gates had -77 and -136 ps at SS,
inside the block's worst of -162 ps there, which routing turns into the margins below.

.. list-table::
   :header-rows: 1

   * - stage's own timing (routed)
     - release 1.5
     - try 3
     - try 4
   * - setup, functional modes, SS
     - +60.4 ps
     - +59.9 ps
     - +61.7 ps
   * - hold, functional modes, FF
     - +8.7 ps
     - +8.7 ps
     - +8.7 ps
   * - hold, scan_shift, FF
     - +5.1 ps
     - +5.1 ps
     - +4.2 ps
   * - ``clk_sw`` registers, setup at SS (groups)
     - +100.4 ps
     - +73.5 ps
     - +74.0 ps
   * - east outputs, setup at SS (groups)
     - +147.1 ps
     - +108.4 ps
     - +106.9 ps

The east outputs lose 1.5 ps more than in try 3 and the worst group, ``sw0``'s inputs, gains 1.3
ps, from the router's moves around the new wires.

The flush wait
--------------

The review also found that no RTL run reached the flush wait at two entries. A depth-two run of
the outbound path's bench that queues full payloads up to the slot limit and then sends short
packets whose fourth ends spill, with a cover of ``flush && !flush_go``, never waited in about
1,400 runs (seeds and patterns varied). In the traces a bank write always falls between the last
beat before a spilling packet and its fourth end, since such a packet takes at least nine link
words, but that is not proved, and the run was not kept. The outbound aligner's own bench
(``tb/unit/ob_aligner_tb.sv``) drives chunks back to back, pops beats as the packing queue does
with its bank reads 50% of cycles, and checks every byte, payload and record against a closing
model. At two entries the wait is taken 243, 178 and 414 cycles in seeds 1 to 3, and a run with
no wait fails. A copy of the RTL with ``flush_go`` forced to ``flush`` stops on the aligner's
``merge buffer overflow`` assertion, and with the assertion let through the bench reports
``payload 537: byte 32 is 85, expected 71``.

The final DEF of try 4's layout has the checksum in ``eco/eco6_final_def.sha256``, for the next
ECO.

Sign-off of try 4
-----------------

``make signoff-eco6 SIGNOFF_ARGS=--record CI_JOBS=8`` in the development build at commit d6787d9
(documents at fb4d617):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 437 s
   PASS  crossings    6 of 6 items passed, 502 s
   PASS  slack        63 of 63 items passed, 707 s
   PASS  bench        16 of 16 items passed, 1149 s
   PASS  rtl          7 of 7 items passed, 1500 s
   PASS  gatesim      24 of 24 items passed, 2263 s
   PASS  mutants      2 of 2 items passed, 2722 s
   PASS  goals        17 of 17 items passed, 0 s
   SIGNOFF PASS u3a-eco6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off
     - release 1.5
     - try 3
     - try 4
   * - worst setup, worst hold
     - +51.4 and +5.1 ps
     - +51.7 and +5.7 ps
     - +51.4 and +5.7 ps
   * - nets rerouted (goal at most 62)
     - 18
     - 34
     - 45
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - power, cell area
     - 151.66 mW, 8,814.2 um2
     - 151.66 mW, 8,814.2 um2
     - 151.66 mW, 8,814.2 um2

The two mutant survivors are release 1.5's: the packing queue's own write stop, which ECO 5's
limit puts out of reach, and the test-mode select of the power-on reset bypass. Try 3's survivor
on the east credit gate is caught. In the same make, the project's checks passed 6 of 6 on the
layout (clock figures as in release 1.5: ``clk_sw`` insertion 336.7 ps and skew 52.6 ps at SS,
SLVT 11.09%, hold cells 2.21% of cell area, 16 chains through, control outputs known, the netlist
rate switch with phases of 800 ps), and the closing, overrun and reset runs passed on the routed
netlist (``PASS``, 14,497 registers).

Not run or not passed:

* ``make eco6-equiv`` ended INCONCLUSIVE again (exit 2, 2,400 s budget, stopped at 1,977 s),
  also with the four spare flip-flops given the names of the registers they stand for. Each of
  those spares holds the complement of its synthesized register's state, since its ``D`` comes
  through an inverter so that its ``QN`` gives the reset's own polarity, and the checker pairs
  registers of equal polarity unless every register is paired one to one, which the unused
  spares and lockup latches prevent. The renaming was not kept. Sign-off's own ``equiv`` and
  ``rtl`` checks passed.
