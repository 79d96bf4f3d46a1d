ECO 7
=====

ECO 7 mends the outbound aligner's handling of a chunk that comes right after a close, at merge
depths of two and three, in the RTL only. At the layout's depth of six synthesis gives exactly
release 1.6's netlist, so the layout is ECO 6's final database, signed off again under the ECO 7
configuration. The rule and its open case at depths four to six are in the specification's ECO
7 section. The same release takes the corrected comment of the reset pins' constraint, which
sign-off's lock now holds.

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
fails at every depth: a one-word packet whose chunk comes one cycle after a spilling fourth end
that is the tail of a full chunk, in the cycle for which every spilling take clears ready.

.. code-block:: text

   close_follow, depth 2, release 1.6 and ECO 7's first try:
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

Tests
-----

.. list-table::
   :header-rows: 1

   * - run (3 seeds)
     - release 1.6, depth 2 and 3
     - ECO 7, depth 2 and 3
     - ECO 7, depth 6
   * - ``close_spill``, ``close_boundary``, ``close_sweep``, ``close_jitter``
     - fail
     - pass
     - pass (also on release 1.6)
   * - ``close_follow``
     - fail
     - pass
     - fails (pending list, ``eco7-follow-depth6``)
   * - outbound aligner bench with assertions and stalled pops
     - (no three-entry bench)
     - pass; flush waits 373, 125 and 46 at two entries
     - pass, no flush wait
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

``make eco7-netlist`` compares the ECO 7 copy's synthesized netlist with ECO 6's byte for byte:
equal (sha256 8eea4e459cf7218f...). On a copy whose ``g_quiet_take`` generate was widened to six
entries it failed (``eco7: the synthesized netlist differs from ECO 6's, so the layout needs a
change``), with ``quiet_ready`` in the netlist.

Not done
--------

The mend at depths four to six needs a take in the cycle after a spilling fourth end, gated by
``rotated_two`` and the slot limit. That changes the released netlist, so it would be a layout
change on spares, which this release does not make. Timing of the combinational take at depths
two and three was not run, since no layout uses those depths.
