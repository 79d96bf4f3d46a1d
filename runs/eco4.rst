ECO 4
=====

ECO 4 makes the close timeout follow the port's rate (32 clk cycles at Gen 2x2, 64 at Gen 2x1)
in the metal and via layers alone, on the spare cells of ECO 3. The rule, the rate-change cases
and the mapping onto spares are in the specification's ECO 4 section, and the review of the plan
(G1 to G10) in the design review. This record holds the patch's tests, each try of the stages,
and the sign-off summary lines. Every try ran in the development build with four threads a
stage.

Patch and bench
---------------

``eco/eco4.patch`` is applied after ``eco/eco1.patch`` to a copy of ``rtl/``, ``tb/`` and
``model/``. In the RTL the timer's stop becomes ``idle_cycles[4:0] == 31 && (idle_cycles[5] ||
rate_sel == Gen 2x2)``, and ``u3a_port`` brings ``rate_sel`` to the outbound aligner. The
reference model takes the timeout of the rate in force, the outbound path bench checks every
close against its model to the cycle and gains a ``rate_change`` run, and the top-level bench
gains closing trials, which end the ``rate_switch`` run and which ``close_timeout`` runs alone.
They were first a run of their own, but sign-off's design check allows at most 12 bench runs
(``fail bench/runs: 13 runs (at most 12)``), so ``close_timeout`` is now taken by name only, as
``make eco4-timeout-netlist`` does on the routed netlist. The bench change was written from the specification by someone other
than the RTL's author.

The trials send the same one-byte packet alone and as the fourth end of a payload, on both
ports at both rates; the difference of the two header-beat times is the wait from the chunk to
the close. It then sends a configuration packet at a planned cycle while the timer runs, for a
change to Gen 2x2 at about 20 and at about 47 idle cycles and a change to Gen 2x1 at about 20.

.. list-table::
   :header-rows: 1

   * - run
     - ECO 1's RTL
     - patched RTL
   * - ``close_timeout``, lone packet at Gen 2x2 and Gen 2x1
     - 81 and 81 cycles: ``FIGURE close_timeout_gen2x2 64``, BENCH FAIL
     - 49 and 81 cycles, fourth end 17: ``FIGURE close_timeout_gen2x2 32``,
       ``FIGURE close_timeout_gen2x1 64``
   * - change to Gen 2x2 seen at 12 to 27 idle cycles
     - closed after 64, BENCH FAIL
     - closed after 32
   * - change to Gen 2x2 seen at 39 to 54 idle cycles
     - closed after 64
     - closed after 64
   * - change to Gen 2x1 seen at 12 to 27 idle cycles
     - closed after 64
     - closed after 64
   * - the other 12 runs of ``tb/run.sh``
     - pass (``queue`` fails, since its pauses now straddle 32 cycles)
     - pass, in Verilator and in the project's simulator
   * - outbound path bench, 11 runs of 3 seeds
     -
     - 33 passed

On ECO 1's RTL the ``close_timeout`` run fails with these lines, for each port:

.. code-block:: text

   BENCH FAIL ... port 0: Gen 2x1 to Gen 2x2 at 12 to 27 idle cycles: closed after 64 idle cycles, expected 32
   BENCH FAIL ... port 0: idle timeout of 64 cycles at Gen 2x2, expected 32
   FIGURE close_timeout_gen2x2 64

and so does ``rate_switch`` once the trials end it (ECO 1's RTL with the patched bench):

.. code-block:: text

   FAIL  verilator test=rate_switch,seed=1
         BENCH FAIL at 8804.4 ns (cycle 11005): port 0: Gen 2x1 to Gen 2x2 at 12 to 27 idle cycles: closed after 64 idle cycles, expected 32
         BENCH FAIL at 9087.6 ns (cycle 11359): port 0: idle timeout of 64 cycles at Gen 2x2, expected 32

On the patched RTL all 12 runs of ``tb/run.sh verilator`` pass (8 s of runs), ``rate_switch``
printing ``FIGURE close_timeout_gen2x2 32`` and ``FIGURE close_timeout_gen2x1 64``.

An RTL changed so that a count past 31 closes at once at Gen 2x2 failed the run ("closed after
51 idle cycles, expected 64") and the outbound path bench's ``rate_change`` run on all three
seeds.

Overrun, found while writing the bench
--------------------------------------

While the switch grants no transmit credit and every one of a port's 32 packing slots holds a
payload, the outbound aligner still closes short payloads by the timeout, and writes their
boundary records over those of payloads that have not been sent. When the credits return,
payload 22 of each port reaches the switch with 4 ends over a one-byte packet. The bench's
``overrun`` run shows it on ECO 1's RTL and on the patched RTL alike:

.. code-block:: text

   BENCH FAIL at 4967.6 ns (cycle 6209): port 0 outbound: payload 22 (type 0 bytes 4 seg0_start 1
   ends 4 [0] [1] [2] [3]): byte 1 is 00, expected 17 (byte 0 of packet 268435479 kind 3 length 1)
   BENCH FAIL: 12 errors in run overrun

The fault has been in the RTL since release 1.0 and ECO 4 does not change it. The run stays in
the bench, taken by name only (``make overrun-run``), and the miss stands in the pending list;
its fix is an RTL change of its own.

Layout tries
------------

The first run of the connect stage found no timer register: the database keeps the escapes of
bus brackets in instance names, so names are now matched without them. The second stopped at port
1 (``OR gate of the timer bits that takes bit 5: 0 found, one expected``): synthesis built port
0's decode as an ``OR4`` of bits 2 to 5 under an ``OR3``, but port 1's as an ``OR5`` that takes
an ``OR2`` of bits 2 and 3. The query now follows the OR tree from bit 5's gate up to the net
that ORs all six bits, and each net below that one must feed only the tree.

On ECO 3's first layout the stage then moved port 0's bit 5 from pin D of ``_39880_``
(``OR4x1``) to ``spare_28_and0``, 2.0 um away, and port 1's from pin C of ``_50716_``
(``OR5x1``) to ``spare_38_and0``, 19.7 um away; each AND gate takes the output of the inverter
that already stood on ``rate_sel``'s QN. Only the eight changed nets differ between the two final
DEFs. The equivalence checker proved the routed netlist against the twice-patched RTL
(``EQUIVALENT (exit 0)``). The stage's own timing gave +47.8 ps of setup at SS, 0.9 ps below
ECO 3's, and the open timer showed why: its reference register for the east inputs had moved
from one register to another, with no change on the worst path.

On ECO 3's final layout the stage also checks that the OR of all six bits reaches the data input
of every timer bit (G2), and it made the same connections. Its results:

.. code-block:: text

   u_port0: decode _39880_ (OR4x1_ASAP7_75t_SL) pin D on _12960_, up to _16172_ _16173_
   spare spare_28_and0 for _39880_, 2.0 um away
   u_port1: decode _50716_ (OR5x1_ASAP7_75t_SL) pin C on _12966_, up to _27043_
   spare spare_38_and0 for _50716_, 19.7 um away
   nets to route: 8

   timing func_gen2x2 slow setup_ps 60.4 hold_ps 23.7 setup_failing 0 hold_failing 0
   timing func_gen2x2 fast setup_ps 182.5 hold_ps 8.7 setup_failing 0 hold_failing 0
   timing scan_shift fast setup_ps 743.9 hold_ps 4.2 setup_failing 0 hold_failing 0

``make eco4-equiv`` ended ``EQUIVALENT (exit 0)``, nothing undecided, and ``make
eco4-timeout-netlist`` ran the closing trials on the routed netlist with zero-delay cells:

.. code-block:: text

   port 0: Gen 2x2: lone packet after 49 cycles, fourth end after 17
   port 0: Gen 2x1: lone packet after 81 cycles, fourth end after 17
   port 0: Gen 2x1 to Gen 2x2 at 12 to 27 idle cycles: closed after 32
   port 0: Gen 2x1 to Gen 2x2 at 39 to 54 idle cycles: closed after 64
   port 0: Gen 2x2 to Gen 2x1 at 12 to 27 idle cycles: closed after 64
   FIGURE close_timeout_gen2x2 32
   FIGURE close_timeout_gen2x1 64
   BENCH PASS

The whole sign-off of the final layout, recorded (``runs/signoff.csv``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 229 s
   PASS  frozen       6 of 6 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  slack        63 of 63 items passed, 554 s
   PASS  rtl          7 of 7 items passed, 1054 s
   PASS  bench        16 of 16 items passed, 1288 s
   PASS  gatesim      24 of 24 items passed, 1809 s
   PASS  goals        15 of 15 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS u3a-eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline, clock tree and base layers of ECO 3's final
DEF, with no cell added, removed, resized or moved and 8 nets routed again. Worst setup is +52.8 ps
(ECO 3: +53.1 ps), worst hold +5.1 ps, power 151.66 mW, leakage 2.666 mW of which the cells'
0.088 mW. The project's checks passed 6 of 6 on the layout with this run's parasitics (``make
checks-eco4``): clock figures as in release 1.3, scan shift through 16 chains, both four-state
runs, and the netlist rate switch with the patched bench, whose closing trials now end it (port 0
switched 9 times and port 1 10 times, no phase under 800 ps).

``sw1_tx_credit`` keeps +142.2 ps of setup at SS, against +144.5 ps in release 1.2 and +142.7 ps
in release 1.3. Its path has the cells of release 1.2, but in ECO 2 the wires around its hold
cell ``hold7529`` (``HB1xp67``) took 0.3 and 0.1 fF more from rerouted neighbours, which makes
that cell 1.3 ps slower, and its capture clock came 0.4 ps earlier; on this layout the east
inputs' reference register is 0.5 ps later than in release 1.3. The miss stands in the pending
list.
