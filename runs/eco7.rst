ECO 7
=====

ECO 7 mends the outbound aligner's handling of a chunk that comes right after a close, at every
merge depth. At depths two and three the change is in the RTL; at four to six it adds a
register, and at the layout's depth of six it is made in metal on five spares a port of ECO 6's
final database. The rule and the mapping are in the specification's ECO 7 section. The same
release takes the corrected comment of the reset pins' constraint, which sign-off's lock now
holds.

Cause
-----

At depths two and three the room rule cleared ready for the cycle after a close whose beats were
still on their way (a spilling fourth end, or a timeout's close marker with a full chunk
pending), so the next chunk was taken a cycle late and its timer started late. The outbound
path bench's new closing runs on release 1.6's RTL (Verilator and the simulator agree):

.. code-block:: text

   close_spill, depth 2 and 3:
   BENCH FAIL: payload 2: 102 bytes, 2 ends, seg0_start 1, header at edge 263, where the word times close 2 bytes, 1 ends, seg0_start 1 by timeout with the header at edge 196
   BENCH FAIL: spilling fourth end: C and D share a payload
   close_boundary, depth 2 and 3:
   BENCH FAIL: payload 2: 98 bytes, 2 ends, seg0_start 0, header at edge 310, where the word times close 33 bytes, 1 ends, seg0_start 0 by timeout with the header at edge 259
   close_sweep, depth 2 and 3: 24 of 648 cases fail (spilling fourth end, timeout at a beat end
   then a full chunk and tail, timeout in mid-packet; lag 2, spacings 33 to 36)

At depth six every new run passed on release 1.6. The review of the patch then found a case that
fails at every depth, four, five and six included: a one-word packet whose chunk comes one cycle after a spilling fourth end
that is the tail of a full chunk, in the cycle for which every spilling take clears ready.

.. code-block:: text

   close_follow, depths 2 to 6, release 1.6 and ECO 7's first try (and at 4 to 6 its second):
   BENCH FAIL: payload 2: 3 bytes, 2 ends, seg0_start 1, header at edge 231, where the word times close 2 bytes, 1 ends, seg0_start 1 by timeout with the header at edge 198
   BENCH FAIL: C one cycle past the timeout: B and C share a payload

Fix
---

At depths two and three a chunk that completes no beat and closes no payload is taken while
ready is low (``quiet_take``), under ``quiet_ready`` (ready without the room rule, cleared at
depth two while a flush waits with the buffer full) and, behind a spilling fourth end, only
where the second beat is sure to go a cycle later (an empty buffer, or at depth two one beat
that pops in the same cycle, ``spill_ready``). The first try lacked the spilling case; the
second, kept, adds it. The flush assertion became three: no chunk writes a beat in a flush
cycle, none meets a waiting flush, and one that meets a flush has no byte of the partial
register.

Depths four to six
------------------

Release candidate f309d15 left the case open at depths four to six, because the mend changes
the released netlist. It is now mended there too: in the cycle after a spilling fourth end the
payload is empty, so a chunk of fewer than 32 bytes writes no beat and is taken
(``ready_any``). Three tries on the layout, each judged with extracted wires after the ECO
route (the open timer without derate, then sign-off's slack check):

.. list-table::
   :header-rows: 1

   * - try
     - rule and mapping
     - worst path through the new gate
     - verdict
   * - 1
     - ``rotated_two & !chunk_count[5] & slot_room``, slot room read in the same cycle; NAND2 of
       ``chunk_count[5]``'s QN and the slot room net into an OA21 at the ready register
     - the slot room net reaches the take about 200 ps after the ready register (the held
       registers sit at the banks), then runs on through ``chunk_ready`` to the gearbox and
       the link's ready; the arrivals on ECO 6's extracted wires put it near -7 ps (not
       routed)
     - dropped
   * - 2
     - without the slot room (the fourth end's own take met the limit), ``chunk_count[5]`` from
       the inverter that synthesis put on its QN
     - +23.6 ps open timer, +18.0 ps sign-off (goal at least +41.4 ps): that inverter is an
       x1 with a long wire; the review then showed that this rule takes a chunk after a cycle at
       the slot limit (review K1)
     - dropped
   * - 3, kept
     - ``behind_spill`` registered from ``take & two_beats & slot_room`` on a spare flip-flop
       (NAND2 and INVx2 at its input), ``chunk_count[5]`` from a spare INVx2 beside the OA21
     - +51.3 ps open timer, +45.7 ps sign-off
     - kept

The review also checked overflow with stalled pops and back-to-back spilling fourth ends, the
flush cycle, timeouts, records, ``chunk_ready`` with no chunk, link resets and bad-CRC endings
at depths four to six, and found no other fault (design review K1 and K2). Its directed bench,
``tb/unit/ob_aligner_spill_tb.sv``, runs in ``make eco7-depths`` at four to six entries;
``slot_drop`` fails on try 2's rule (``SLOT RULE chunk taken after a cycle with 24 slots
held``) and ``full_after`` on a rule without ``chunk_count[5]`` (``beat written by a chunk in a
flush cycle``).

The stage starts from ECO 6's final DEF by its checksum and finds the registers, the scan path
and the nearest free spares by query:

.. code-block:: text

   u_port0: scan path u_port0.u_ob_aligner.rotated_timeout$_SDFF_PP0_/SI stays on _13252_
   spare spare_28_oa0 for u_port0 ready, 2.7 um away
   spare spare_28_flop0 for u_port0 behind_spill, 2.1 um away
   u_port1: scan path hold18654/A stays on _13199_
   spare spare_27_oa0 for u_port1 ready, 10.0 um away
   spare spare_27_flop0 for u_port1 behind_spill, 1.8 um away
   nets to route: 22
   nets routed again: 22 (DRC violations 0)

On port 1 the ready register's QN reaches the next scan input through a hold cell, so the stage
follows buffers and hold cells to tell the scan path from the logic. Sign-off counts 24 nets
rerouted, against the goal of at most 44 (twice the stage's 22).

Tests
-----

.. list-table::
   :header-rows: 1

   * - run (3 seeds)
     - release 1.6, depth 2 and 3
     - ECO 7, depth 2 and 3
     - ECO 7, depth 4 to 6
   * - ``close_spill``, ``close_boundary``, ``close_sweep``, ``close_jitter``
     - fail
     - pass
     - pass (also on release 1.6)
   * - ``close_follow``
     - fail
     - pass
     - pass (fails at 4, 5 and 6 without ``ready_any``)
   * - outbound aligner bench with assertions and stalled pops
     - (no three-entry bench)
     - pass; flush waits 373, 125 and 46 at two entries
     - pass, no flush wait
   * - directed cases behind a spilling fourth end (5 cases)
     -
     -
     - pass; 23 takes behind a spill in ``stall``
   * - depth-two runs of ECO 6 (``link_rate`` 0 of 900 edges held, ``fourth_end`` at 17)
     - pass
     - pass
     -

The closing runs check every payload against a model of the closing rules fed only by the
edges that take the words, with the interface's offsets from a word to its chunk. The header of
a payload closed by a spilling fourth end leaves at the 18th edge, one after the 17th that the
interface gives for a one-byte fourth end, since its second beat is written a cycle later; the
bench does not time those headers. At depths two and three a one-byte fourth end one cycle behind
a tail that completes a beat also leaves at the 18th edge (review J3); the interface now says
so. The top-level bench runs at the port's depth of six and is unchanged.

The top-level bench (12 runs and ``close_timeout``, ``overrun``, ``slot_cases``) passes on the ECO
7 copy at the port's depth of six.

Sign-off
--------

The recorded run in the development build, commit c489891:

.. code-block:: text

   SIGNOFF PASS u3a-eco7: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 24
   setup_slack_ns=0.045717 hold_slack_ns=0.005092 power_mw=151.66
   mutants: 28 of 30 caught, control 20 of 20 (survivors: slots_full, the power-on bypass select)
   coverage: lines 100 %, branches 99.718 %

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 6 layout
     - ECO 7 layout
   * - worst setup at SS (sign-off)
     - +51.4 ps
     - +45.7 ps, on port 1's path from ``chunk_count[5]`` through the new OA21 to the link ready
   * - worst hold (sign-off)
     - +5.7 ps
     - +5.1 ps, ``sw1_rx_data[108]`` in scan_shift at FF: the east inputs' reference register
       moves with the two new ``clk_sw`` sinks
   * - ``clk_sw`` registers at SS in the stage's own timing (open timer)
     - +74.0 ps
     - +51.3 ps; every other endpoint group within 0.1 ps
   * - spares used, free
     - 18, 1,100
     - 28, 1,090

The project's checks passed 6 of 6 on the layout, and the closing, overrun and reset runs
passed on the routed netlist. The clean clone's ECO 7 DEF equals the development build's byte
for byte (d186c76e...).

Not done
--------

Timing of the combinational take at depths two and three was not run, since no layout uses those
depths.
