ECO 5
=====

ECO 5 stops the outbound aligner while 24 or more packing slots are held, so that no payload
closes while its boundary record could fall on one that ``sw_tx`` has not fetched. It is made in
the metal and via layers alone, on two spare cells a port. The fault, the rule and the mapping
are in the specification's ECO 5 section, and the review of the rule (H1 to H7) in the design
review. This record holds the cause, the tests of the patch, each layout try and the sign-off
summary lines. Every try ran in the development build with four threads a stage.

Cause
-----

Release 1.4's ``overrun`` run withholds every transmit credit and sends one-byte packets 41
``lk_pclk`` cycles apart on both ports, then returns the credits:

.. code-block:: text

   BENCH FAIL at 4967.6 ns (cycle 6209): port 0 outbound: payload 22 (type 0 bytes 4 seg0_start 1
   ends 4 [0] [1] [2] [3]): byte 1 is 00, expected 17 (byte 0 of packet 268435479 kind 3 length 1)
   BENCH FAIL: 12 errors in run overrun

The aligner's ready depends only on the room in its merge buffer. A close loads the record
register at once, and ``ob_boundary`` writes the record's two words into slot ``record_slot``
(the aligner's own count of closes) in the next two cycles. The payload's last beat goes through
the rotate stage and the merge buffer into the bank write registers, where ``write_go`` holds it
while ``slots_full`` is set, and only the write or close marker that follows raises ``held``.
So while all 32 slots were held the aligner went on closing payloads, by the timer here, into
the merge buffer, and each close wrote a record 32 slots ahead. ``sw_tx`` had already fetched
the record of the first unsent payload into its own register, so the 33rd close did no harm and
the 34th wrote over the record of the second unsent payload. The bank writes themselves were
safe, because ``write_go`` waited for a free slot.

A probe bound into each port of release 1.4, with release 1.4's own bench, counted the payloads
closed by the aligner and not yet freed by ``sw_tx``:

.. list-table::
   :header-rows: 1

   * - run
     - port 0, most closed
     - port 0, cycles with 32 held
     - port 1, most closed
     - port 1, cycles with 32 held
   * - ``workload``
     - 13
     - 0
     - 14
     - 0
   * - ``stalls`` seed 1
     - 28
     - 0
     - 26
     - 0
   * - ``stalls`` seed 2
     - 33
     - 460
     - 15
     - 0
   * - ``reset_release``
     - 38
     - 209
     - 38
     - 465
   * - ``queue``
     - 12
     - 0
     - 13
     - 0
   * - ``overrun``
     - 38
     - 2,153
     - 38
     - 2,153

The other runs stay at 3 or fewer. ``stalls`` with seed 2 came one close short of an
overwrite. The full-queue case of ``reset_release`` went past it, but ends with ``rst_sw_n``,
which discards every payload before any is sent, so the bench saw nothing. The ``queue`` run
fills the queue with full payloads and the ``credits`` run withholds credits only for a few
payloads, so neither reached it.

The same class was looked for at the other writers. The packing banks are written only through
``write_go``, which waits for a free slot. The inbound boundary store and the unpacking banks
are written only against receive credits that the block itself grants, so the switch cannot
fill them beyond their 32 slots. The credit counters and ``held`` are covered by the bench cases
below, each at the limit with a payload open.

Patch and bench
---------------

``eco/eco5.patch`` is applied after ``eco/eco1.patch`` and ``eco/eco4.patch`` to a copy of
``rtl/``, ``tb/`` and ``model/``. In the RTL, ``pack_queue`` brings out its held count and the
aligner's ready register takes ``queue_held < HELD_LIMIT`` as a third term. The reference model,
the top-level bench and the outbound path bench follow the specification's ECO 5 section. The
bench change was written from the specification by someone other than the RTL's author.

* The outbound model allows two packets further apart than the close timeout in one payload only
  where the aligner can have waited for a slot, that is while the payload 24 places back had not
  been completely taken on ``swN_tx``, measured from the third edge after its last beat.
* The overrun case joins the ``credits`` run (one-byte packets 41 and then 17 ``lk_pclk`` cycles
  apart with every credit withheld), with three more cases: back-to-back short packets that close
  payloads by their fourth end, a wait that ends on an idle link, and a stop that begins with
  closed payloads on their way. ``overrun`` and ``slot_cases`` run them alone, by name.
* The sibling cases bring the port to the limit with a payload open and its close due, then apply
  a rate switch (``rate_switch``), a configuration packet (``credits``), ``lkN_rst_n`` with a
  packet half taken (``reset_link``) and ``rst_sw_n`` (``reset_sw``). The inbound side is held
  with all 24 receive credits of pool 24 in use and ``lkN_tx_ready`` low (``credits``).
* ``FIGURE overrun_waits_port0`` and ``overrun_waits_port1`` come from the pins, because
  sign-off's bench must not reach inside the design. For each payload that the timer closed, or
  that a packet joined after a pause, the bench adds the cycles from the close timeout after its
  last word at ``lkN_rx`` to the edge at which the switch took the last beat of the payload 24
  places back, where that is positive. The figure shows that a wait for a slot was possible, not
  that one happened, and release 1.4 scores as well (37,110 a port in ``overrun``); the data
  checks are what catch release 1.4.
* The project's own runs (``tb/run.sh``) also bind a probe into each port, which counts the
  cycles in which a close by the timer was due while only the limit held the ready register low
  (2,190 and 2,471 in ``credits``), and fails when more than 31 closed payloads are ever unfreed.
  Sign-off's bench is built without it.
* The outbound path bench checks in every run that the ready register is low after a cycle with
  ``HELD_LIMIT`` or more slots held, and its new ``slot_limit`` run checks the cycle rule of the
  end of a wait.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4's RTL
     - patched RTL
   * - ``credits``
     - BENCH FAIL: ``payload 39 ... byte 1 is 00, expected d5``, ``38 closed payloads not yet
       freed, over the limit of 31``
     - pass, ``FIGURE overrun_waits_port0 11857``, ``overrun_waits_port1 11862``
   * - ``overrun``
     - BENCH FAIL: ``payload 22 ... byte 1 is 00, expected 17``
     - pass, 10,151 and 10,151
   * - ``slot_cases``, fourth ends
     - BENCH FAIL: ``payload 17 (type 0 bytes 49 seg0_start 1 ends 4 [15] [31] [47] [48]): start 1
       has kind 0, expected 2``
     - pass, 58 of 58 payloads a port closed by a fourth end
   * - ``slot_cases``, payloads on their way
     - BENCH FAIL: ``padding byte 4 of a payload on sw_tx is not zero``
     - pass, at most 26 closed payloads not freed (probe)
   * - ``slot_cases``, wait ending on an idle link
     - passes at the pins, fails in the probe build (``the aligner did not reach the slot limit
       with a close due``)
     - pass
   * - ``cases``, the model's case
     - BENCH FAIL: ``payload 1 (type 0 bytes 34 ...)``
     - pass
   * - the other sign-off runs
     - ``rate_switch``, ``reset_sw``, ``reset_link`` fail in the probe build; ``reset_release`` and
       ``stalls`` seed 2 fail the probe's bound of 31
     - pass, with and without the probe
   * - outbound path bench, 12 runs of 3 seeds
     - ``slot_limit``, ``backlog`` and ``rate_change`` fail (``aligner ready after a cycle with 26
       slots held``)
     - 36 passed

The idle-link case cannot fail at the pins on release 1.4, which closes the lone payload long
before the credit. It was seen to fail on a scratch copy of the patched RTL whose ready register
was reloaded only while a chunk was offered or ready was set, as a clock gate that ignores
``held`` would: ``after a wait that ended on an idle link, the waiting packet went in payload 213
with 2 ends and the next packet ... in payload 213 with 2 ends``. The check that each figure is
at least 1 was seen to fail on a copy of the bench whose overrun case withholds no credit:

.. code-block:: text

   FIGURE overrun_waits_port0 0
   BENCH FAIL at 6432.4 ns (cycle 8040): port 0: no close by the timer was due while the payload 24 places back was unsent

The 12 sign-off runs take 9.2 s together in Verilator, of which ``credits`` takes 2.4 to 3.7 s.

Outbound slot model
-------------------

``model/murphi/outbound_slots.m`` follows the aligner, the packing queue, the record store and
``sw_tx``'s record fetch cycle by cycle, with payloads of up to 2 beats. With the released rule it
stops on ``record written over one that sw_tx has not fetched`` at 1, 2 and 5 slots; with the held
limit it passes at 5, 6 and 7 slots with 2 to 4 merge entries. Its counterexample at 2 slots is 16
cycles long and is the case ``tests/cases/outbound_overrun_record_slot.txt``, which the bench's
``cases`` run carries at full size. ``make model`` ended ``26 passed, 0 failed``. In the model a
limit one above the derived value still passes, since with the limit the queue never fills and
at most 2 closed payloads were ever on their way; a limit two above fails the bound on closed
payloads. The model's README says what it leaves out.

Layout tries
------------

The connect stage started from ECO 4's final DEF, checked by its checksum
(``2a44457b...``). On the first try the stage put the limit behind the gate that drives each
ready register, with a spare ``AND2x2`` between that gate and the register's data input. The
stage ran, and the router routed the 16 nets in a few seconds, but the stage's own timing gave
+38.0 ps of setup at SS against the target of +41.4 ps:

.. code-block:: text

   timing func_gen2x2 slow setup_ps 38.0 hold_ps 23.7 setup_failing 0 hold_failing 0

   Endpoint: u_port0.u_ob_aligner.ready$_SDFF_PP0_
     887.8 ^ _60750_/Y (INVx1_ASAP7_75t_L)
     927.9 ^ _60751_/Y (AND3x1_ASAP7_75t_L)
     974.1 ^ spare_29_and0/Y (AND2x2_ASAP7_75t_R)
     974.7 ^ u_port0.u_ob_aligner.ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
      38.0   slack (MET)

The ready register of port 0 is the aligner's longest path (+100.2 ps on release 1.4, from
``rate_sel`` through the timer's decode and the room rule), and its clock comes 60 ps earlier
than the launching register's. The 16 um wire to the spare and the ``AND2`` cost 62 ps. The
gate in front of each ready register is an ``AND3`` that drives only the register, so the
second try moved the limit to the ``AND3``'s input with the most setup slack, found by the
stage with placement estimates:

.. code-block:: text

   u_port0: _60751_/A setup slack 86.1 ps
   u_port0: _60751_/B setup slack 152.9 ps
   u_port0: _60751_/C setup slack -91.0 ps
   u_port0: ready u_port0.u_ob_aligner.ready$_SDFF_PP0_ D on _37452_ from _60751_, limit into pin B on net6276, ...
   spare spare_42_oa0 for u_port0 held[5:3], 12.6 um away
   spare spare_29_and0 for u_port0 ready, 15.2 um away
   u_port1: _60652_/A setup slack 147.8 ps
   u_port1: _60652_/B setup slack 148.5 ps
   u_port1: _60652_/C setup slack -105.4 ps
   spare spare_46_oa0 for u_port1 held[5:3], 4.3 um away
   spare spare_27_and0 for u_port1 ready, 12.4 um away
   nets to route: 16

The slacks are placement estimates, which the stage uses only to rank the inputs. Input B of
each gate is the output of a repair buffer with 42 loads, and the ``AND2`` takes that net and
the OA21's output. The routed result keeps every group within 0.9 ps of release 1.4:

.. code-block:: text

   timing func_gen2x2 slow setup_ps 60.4 hold_ps 23.7 setup_failing 0 hold_failing 0
   timing func_gen2x2 fast setup_ps 183.2 hold_ps 8.7 setup_failing 0 hold_failing 0
   timing scan_shift fast setup_ps 744.0 hold_ps 5.1 setup_failing 0 hold_failing 0
   registers clk_sw func_gen2x2 slow  100.2  100.4  +0.2   23.7  23.7  +0.0
   largest setup change: -0.9 ps at outputs test (scan_shift, fast)
   largest hold change: -0.9 ps at outputs lk1 (scan_shift, fast)

The router changed the wires of 18 nets: the 16 that the stage touched, and two neighbours
near ``spare_29_and0`` (``_30290_`` and the clock net ``clknet_leaf_7__14592_``), whose
detours it moved by a via or a short jog. No cell, fill cell or placement changed, and sign-off's
``frozen`` check (ports, pins, pin order, outline, clock tree and base layers against ECO 4's
final DEF) passed. The goal allows twice the stage's 16 nets, as ECO 3 bounded the router's
moves of neighbouring nets.

``make eco5-equiv`` ended ``EQUIVALENT (exit 0)`` with nothing undecided, the checker's certificate
accepted, with ``scan_en`` and ``test_mode`` held at 0.

Sign-off
--------

The whole sign-off of the ECO 5 layout, recorded (``make signoff-eco5
SIGNOFF_ARGS=--record``), in the development build:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 289 s
   PASS  bench        16 of 16 items passed, 797 s
   PASS  mutants      2 of 2 items passed, 2169 s
   PASS  goals        17 of 17 items passed, 0 s
   figures: ... bench_overrun_waits_port0=11857 bench_overrun_waits_port1=11862
     bench_close_timeout_gen2x2=32 bench_close_timeout_gen2x1=64 ... cell_area_um2=8814.2
     power_mw=151.66 setup_slack_ns=0.051412 hold_slack_ns=0.005091 ...
   SIGNOFF PASS u3a-eco5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks passed 6 of 6 on the layout with this run's parasitics (clock figures as in
release 1.4, scan shift through 16 chains in 1,160 cycles, both four-state runs, and the netlist
rate switch, in which port 0 switched 11 times and port 1 12 times with no phase under 800 ps).
The closing trials and the overrun run passed on the routed netlist with zero-delay cells
(``FIGURE close_timeout_gen2x2 32``, ``close_timeout_gen2x1 64``; 4 packets a port joined a
payload after a wait for a slot).

Worst setup is +51.4 ps, 1.4 ps below release 1.4's, on the same path of ``sw0_tx_ready``. No
data path changed: the east inputs are timed against the ``clk_sw`` register nearest the mean
clock arrival, and the router's jog on ``clknet_leaf_7__14592_`` moved the mean by 0.004 ps, so
that register became ``u_port1.u_ib_aligner.g_entry[5].stored[112]`` (late arrival 312.40 ps)
in place of ``u_port0.u_ob_aligner.g_entry[5].data[161]`` (310.97 ps). ``sw1_tx_credit`` moved
with it from +142.2 to +140.8 ps, and its row in the pending list now gives both causes.

Sign-off's mutants catch 28 of 30 and 19 of 20, against release 1.4's 29 of 30. The new survivor
(draw 9) takes away the packing queue's own write stop (``slots_full``), which release 1.4's
``reset_release`` run caught with all 32 slots held. With the limit, the held count stays at 31
or less, as the outbound slot model's bound and the bench's probe show, so no input reaches that
stop. The miss stands in the pending list as ``eco5-mutants``. The other two survivors are
release 1.0's.

``make spare-cells`` on the ECO 5 layout counts 6 spares used (2 ``AND2x2`` by ECO 4, 2
``AND2x2`` and 2 ``OA21x2`` by ECO 5) and 1,112 free. The furthest standard cell of the band from
a free ``OA21x2`` is still 24.5 um, but from a free ``AND2x2`` it is now 31.5 um (25.4 um after
ECO 4), because the four used ``AND2x2`` stand in neighbouring clusters near the aligners. An
``AO22x1`` with one input pair on its tie net serves as an AND gate within 23.6 um.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - ECO 5
   * - ``overrun`` run
     - 12 errors
     - passes, with its cases in ``credits``
   * - ``overrun_waits`` (sign-off bench, ``credits``)
     - not measured
     - 11,857 and 11,862
   * - cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 8
     - 0, 0, 0, 0; 18 (stage 16, at most 32)
   * - worst setup and hold (sign-off)
     - +52.8 and +5.1 ps
     - +51.4 and +5.1 ps
   * - ``sw1_tx_credit`` setup at SS
     - +142.2 ps
     - +140.8 ps
   * - spares free; furthest band cell from a free ``AND2x2``
     - 1,116; 25.4 um
     - 1,112; 31.5 um
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - power on the workload, cell area
     - 151.66 mW, 8,814.2 um2
     - 151.66 mW, 8,814.2 um2
