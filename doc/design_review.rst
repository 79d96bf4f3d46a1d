=================
u3a Design Review
=================

The plan of ``u3a`` was reviewed before design work, against the
requirements alone, by working concrete cases through it and recomputing its
budgets. Findings R1 to R10 come from that review. The fixed plan was then
reviewed again in the same way, which gave S1 to S6. Every finding held for
the plan in which it was found, and each fix is part of the specification.

The plan of ECO 1 (the specification's ECO 1 section) was reviewed in the
same way before its RTL patch, against the requirements, the specification
of release 1.0 and the plan, by working stalls, late records, missing
credits, resets and the layout figures of release 1.0 through a cycle model
of the plan's rules. That review gave E1 to E8, listed after the first
table. The plan of ECO 2 (the specification's ECO 2 section) was reviewed
against the requirements and the specification alone, by working the
clock network, the east inputs' budgets, joined nets and the estimates of
its tables through the method. That review gave F1 to F7, in the third
table. The plan of ECO 4 and the spare cells of ECO 3 (the specification's
sections Spare cells and ECO 4, with the plan of the change) were reviewed
against the specification and the plan alone, by working the timer through
every rate change at the counts 30, 31, 32, 62 and 63, with and without
room, the gate mapping, resets, the spare budget and the clocks of the
spare flip-flops. That review gave G1 to G10, in the fourth table. The rule
of ECO 5 (the specification's ECO 5 section, with the interface's rule at the
pins and the erratum of the integration notes) was reviewed against the
requirements, the plan and the specification alone, by working the limit's
count, a two-beat close, deadlock, resets, rate changes and the gate mapping
through the rule cycle by cycle. That review gave H1 to H7, in the sixth
table. The RTL of ECO 6 (the specification's ECO 6 section, with the
patch) was reviewed against the requirements, the plan and the
specification, by working each reset alone and overlapping in mid-traffic,
the cycles between a reset pin falling and the core clock logic being
cleared, the release order of the domains, test mode, and the flush wait at
a merge depth of two through the RTL and a directed bench. That review gave
I1 to I3, in the seventh table. The RTL of ECO 7 (the specification's ECO 7
section, with the patch) was reviewed against the requirements, the plan
and the specification, by working the chunk behind each kind of close,
merge-buffer overflow, the partial register against flushes and timeouts,
close markers, size closes with carried bytes, the slot limit, rate
changes, resets and stalled pops through the RTL and directed runs of the
outbound path bench at depths two, three, four and six. That review gave J1
to J3, in the eighth table. The change of ECO 7 at depths four to six was
reviewed the same way, by working merge-buffer overflow with stalled pops
and back-to-back spilling fourth ends, the flush cycle, timeouts, records,
``chunk_ready`` with no chunk, link resets and bad-CRC endings, and the slot
limit through the RTL and a directed bench at four, five and six entries.
That review gave K1 and K2, in the last table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A full payload into an idle port. The single-ported unpacking banks
       allow the first read only at edge 11, so the first word leaves after
       15 to 16 cycles at Gen 2x2 against 11.
     - high
     - Cut-through from the bank write register while the queue holds no
       unread beat, reads otherwise in cycles with no write. Recounted to 8
       and 10 cycles.
     - ``+test=latency``, with full payloads into an empty queue, back-to-back
       payloads and first packets starting at bytes 28 to 31 of a beat, at
       both rates.
   * - R2
     - The switch drops ready for one cycle in mid-payload. A registered
       ``swN_tx_ready`` refuses D2, sends D3 and replays D2 after it.
     - high
     - ``swN_tx_ready`` holds the 258 transmit registers in the same cycle,
       and the read address is rewound on a stall. The same rule holds for
       ``lkN_tx_ready``.
     - ``+test=stalls``, with random single-cycle and long stalls on both ready
       inputs of both ports, checking order and count. Placed timing of the
       ``swN_tx_ready`` path in the run records.
   * - R3
     - Only M6 runs east to west over a macro row. The plan ran 320 to 512
       wires over the packing banks, 50 to 110 tracks over the 400 left.
     - high
     - Data travels 32 bits wide. Packing banks at the west end of each
       row, unpacking banks at the east end. Only the 256-bit packing read
       bus crosses a row.
     - Global-route overflow and congestion map of each layout run. The
       floorplan check in CI holds bank order and orientation.
   * - R4
     - A 1,024-byte data payload packet with a bad CRC-32. Three payloads
       holding most of it have left before the CRC is known, so it cannot
       be dropped.
     - medium
     - Header packets are dropped in the gearbox. Data payload packets are
       forwarded, their end is marked bad, and the far adapter delivers
       them with ``lkN_tx_bad``.
     - ``+test=crc``, with bad CRC-16, CRC-5 and CRC-32 on short and long
       packets, looped back through the switch model.
   * - R5
     - ``rst_sw_n`` stopped the dividers, so ``lkN_rx_ready`` and
       ``lkN_tx_valid`` stayed high and a word moved at the first PCLK edge
       after release.
     - high
     - Dividers are reset only at power-on. The PCLK domain reset follows
       either reset pin and gates the west ready and valid directly.
     - ``+test=reset_sw``, with ``rst_sw_n`` alone in mid-traffic on both
       ports and an access in the first cycle after release.
       ``+test=reset_release``, with each reset pin alone released at every
       phase of ``lkN_pclk`` at both rates, checking that ``lkN_rx_ready``
       rises exactly at the third ``lkN_pclk`` edge after the synchronizers
       let go.
   * - R6
     - ``rst_sw_n`` alone with port 1 at Gen 2x1 restarts ``pclk1`` at the
       reset rate.
     - medium
     - Rate select and sequencer are reset only at power-on (see S3).
     - ``+test=reset_sw``, with port 0 at Gen 2x2 and port 1 at Gen 2x1,
       checking every PCLK period and both rates after the reset.
   * - R7
     - In ``scan_shift`` the divider drops out of the PCLK path, so PCLK
       loads are clocked 110 to 180 ps early and chain hops miss hold by
       about 35 ps at FF.
     - medium
     - Two delay cells on the scan leg of each PCLK test mux, matched to
       the divider and mux gates within 15 ps, lockup latches between trees,
       and the skew script in every mode.
     - Skew script in ``scan_shift`` at SS and FF. Hold at FF in sign-off.
       Scan shift simulation through every chain.
   * - R8
     - The kit's ``fakeram_256x64`` model ORs each write into the old word,
       so after the ring wraps every word reads back as the OR of two
       payloads.
     - medium
     - Plain models of both macros (overwrite, X after an edge without a
       read), bound behind the wrappers in every simulation of the project.
     - ``+test=workload``, which sends many times 32 payloads of changing
       data through each queue of both ports.
   * - R9
     - A steady Gen 2x2 PCLK with annotated delays has phases of 801.3 and
       798.7 ps, so a check against 800 ps fails with no switch.
     - medium
     - 800 ps with zero-delay cells. With annotated delays, 800 ps less the
       duty-cycle distortion of the same run at a fixed rate. 700 ps
       minimum pulse width in the SDC.
     - ``+test=rate_switch`` on the routed netlist, which reports the
       shortest phase of each port.
   * - R10
     - The west input budget written as an earliest arrival reads as a
       720 ps minimum delay and hides a hold miss of about 20 ps.
     - low
     - Inputs are valid at most 45% of the period after the forwarded edge
       and may change 0 ps after it, both against ``lkN_pclk``.
     - Sign-off sdc check of the west port budgets in both functional
       modes (``signoff run --early`` in CI).
   * - S1
     - A lone request packet on an idle link fills part of a payload, and
       nothing closes it, so the packet never leaves.
     - high
     - Idle close after 64 cycles (closing rule 3). Byte count in the
       header, padding skipped inbound.
     - ``+test=queue``, with lone short packets of each kind and a link stall in
       mid-packet.
   * - S2
     - A stream of 1-byte packets needs one boundary record a packet. The
       64-word stores overflow, and ``sw_tx`` cannot read the records of
       one payload within 9 cycles.
     - high
     - A fixed two-word record per slot, at most four ends a payload
       (closing rule 2).
     - ``+test=queue``, with streams of short packets and packets at every
       offset of a beat on both ports.
   * - S3
     - With the R6 fix, ``lkN_rst_n`` alone returned the port to Gen 2x2,
       and no configuration packet restored the rate that had been set.
     - medium
     - Rate select and sequencer are reset only at power-on.
     - ``+test=reset_link``, with each link reset alone in mid-traffic, one of
       them with the port at Gen 2x1, checking that the rate is kept.
   * - S4
     - Both sides applied a pool change, and a reset of one side left the
       two credit counts apart, so payloads could be dropped or credits
       lost.
     - high
     - Only the receiver applies a pool change and the sender counts
       pulses. The initial grant is pulsed after reset. The switch clears
       its state for the port with ``rst_sw_n``.
     - Credit flow model (``make model``). ``+test=credits``, with pool
       changes while payloads are in flight, and ``+test=reset_sw``.
   * - S5
     - Case analysis on the PCLK mux enables removed the ICG gating checks
       of the unused leg in each mode.
     - medium
     - No case analysis on the enables. The unused leg is stopped after its
       gate, so gating setup and hold are checked on both legs.
     - Sign-off gating slack in both functional modes at both corners.
   * - S6
     - An aligner write during transmission took the packing banks for a
       cycle and stretched a payload to 10 cycles.
     - medium
     - Transmit reads go first. A waiting write stays in the merge buffer
       unless the aligner has no room for another chunk.
     - ``FIGURE payload_cycles`` from ``+test=workload`` and
       ``+test=queue``, with a backlog of closed payloads.

.. list-table:: Review of ECO 1
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Spare clock gates hung on leaf nets of the ``clk_sw`` tree without
       buffers below them clock their 64 flip-flops at 355 to 475 ps at SS,
       over the 350 ps insertion limit and the 80 ps skew limit.
     - high
     - Each spare gate copies the transmit gate of its slice, with a copy
       of every clock buffer below it, and takes its clock from a copy of
       its model's clock driver; the spare bits are shared out over the
       leaf copies by place, and each branch and leaf copy is balanced
       against its original by the timer.
     - Sign-off clocks, electrical and slack, and ``make check-clocks`` on
       the ECO layout in every mode at SS and FF, which pass (release 1.2).
   * - E2
     - The flat netlist names its logic cells by number, so the change
       cannot be found by name alone.
     - high
     - The layout takes on the patched netlist in its released scan form,
       and the stage lists every register whose logic changes with its
       reason, stopping on one without. The result is proved against the
       resynthesized patched RTL.
     - ECO netlist stage log; sign-off ``equiv`` and ``rtl`` of the ECO
       configuration.
   * - E3
     - A header sent in the cycle that issues its payload's first read (a
       record one cycle late, a payload into an idle port, a full payload
       after a one-beat payload) is followed by a cycle with valid low, so
       the payload takes 10 cycles.
     - medium
     - A header beat is taken only once the read of its first data beat has
       been issued. The rule then holds for every payload.
     - The bench's valid check in every cycle of every run; the released
       bench's ``payload_cycles`` in the workload run, which failed on the
       plan as first written.
   * - E4
     - The plan's order of choice for the transmit registers ignores the
       payload being sent: with no credit, the next payload's data could go
       out without its header.
     - medium
     - Three rules in the specification: a header only between payloads,
       a data beat only while its payload is sent, reads of the next
       payload without a credit.
     - The bench's order and count of every beat in every run; the
       credit runs.
   * - E5
     - The new flip-flops would start the floorplan at about 55%
       utilization, outside 54% plus or minus half a point.
     - medium
     - The outline is frozen and not derived again; the specification
       gives the figure as one of release 1.0.
     - Specification, ECO 1.
   * - E6
     - Stitching the new flip-flops into the nearest chains gives chains
       of about 1,350 against 836.
     - medium
     - The new flip-flops of a port are cut into eight groups in serpentine
       order and added at the ends of the port's chains, in sizes that give
       equal lengths.
     - ECO placement log (chain lengths); ``make check-scan`` on the ECO
       netlist.
   * - E7
     - Released statements that the plan makes false were not listed, and
       no goal held the new figure.
     - low
     - The Interface, the specification and the integration notes give the
       behaviour of release 1.1 with one sentence on release 1.0; the ECO
       configuration has the goals.
     - Sign-off goals of the ECO configuration.
   * - E8
     - The plan put ``read_request`` beside the east pins; it sits 108 um
       west of ``swN_tx_ready``, which reaches it with 64.6 ps to spare at
       SS.
     - low
     - The timing argument is given on the real placement.
     - Sign-off setup and hold of every ``swN_tx_ready`` endpoint on the
       ECO layout.

.. list-table:: Review of ECO 2
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The delay cells on the scan legs of the PCLK test muxes and ECO 1's
       delay stages have no timed check at their outputs, so a rule that
       reads no slack as room would take them out or swap them, and PCLK
       would come about 200 ps ahead of ``clk_sw`` in ``scan_shift``.
     - high
     - A cell with no timed check is never changed. Only cells named by
       the hold repair can leave, and the clock wrappers' cells, every cell
       the timer finds on a clock network and ECO 1's clock cells keep
       their cells.
     - The plan's lists; sign-off's clocks and frozen clock tree checks
       and the project's clock figures on the ECO 2 layout.
   * - F2
     - The clock muxes and PCLK OR gates are SLVT logic cells from the RTL,
       so a swap to RVT would shift a PCLK tree against ``clk_sw`` by tens
       of picoseconds, and the root mux would move the mean arrival that
       the east inputs are timed against.
     - high
     - As F1. No clock cell is swapped.
     - As F1.
   * - F3
     - The measurement's 198.8 ps at SS and 99.6 ps at FF read as one path
       give a ratio of 2.00, and 32.3 ps of hold then buys only 56.5 ps, so
       ``sw0_rx_data`` would end at 99.5 ps.
     - medium
     - The two figures are the largest of different inputs, as the
       specification now says. The plan decides each input from its own
       cells' delays and may also give a hold cell a faster flavour, and
       its list foretells every data input at 115 ps or more.
     - The plan's list of east inputs; sign-off's setup of every east
       input on the ECO 2 layout.
   * - F4
     - A joined net carries the hold cell's loads on its driver, and a
       swap weakens a driver, either of which can break a slew or
       capacitance limit at SS.
     - medium
     - A swap that breaks a limit goes back in the plan. The joined nets
       are judged by sign-off's electrical check before the whole run.
     - Sign-off's electrical check on the ECO 2 layout.
   * - F5
     - Taking out a hold cell on ``swN_tx_ready``'s path routes its net
       again, and the block's worst setup, which must not fall, could move.
     - low
     - No cell on the ready and credit inputs' worst setup paths changes
       its flavour. Their hold cells may leave, since a removal gains the
       cell's whole delay at SS on the block's worst path, far more than a
       new route of the joined net can cost. The first try kept them and
       lost 0.5 ps of worst setup to the wires around them.
     - The plan's log; sign-off's worst setup against the goal.
   * - F6
     - A flavour swap along a chain sharpens the slews behind it, so the
       scaled delays err on the fast side at FF, and nothing times the
       routed result before fill.
     - medium
     - Sign-off's timing and electrical checks run on the ECO 2 layout
       before its whole run, and a miss sends the plan back with a larger
       margin. The flow has no restore loop of its own.
     - Sign-off's hold in every mode at SS and FF on the ECO 2 layout.
   * - F7
     - 80% of 500.2 um2 is 400.16 um2, so a limit of 400.2 um2 allows less
       than 20%, and one cell of the measurement belonged to no kind.
     - low
     - The target is 400.1 um2, and the test and reset cell joins the west
       inputs' kind.
     - ``make check-cells`` on the ECO 2 layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At Gen 2x2 a timeout falls due at count 31 with no room and is held.
       A change to Gen 2x1 in cycle 50 unmasks bit 5, so the count runs on
       to 63 and the payload closes in cycle 82, not after 64 cycles in
       all as the table said.
     - medium
     - The mapping stays, since keeping the due state across the change
       would need a register. The table now says that such a payload
       closes 32 cycles after the change, and the 64-cycle bound names
       this case as its exception.
     - The outbound path bench's ``rate_change`` run, which holds a due
       Gen 2x2 timeout behind a full packing queue, changes to Gen 2x1 and
       checks the close at count 63 to the cycle; ``make eco4-equiv``.
   * - G2
     - The stage could find an OR tree of the timer bits that only the
       close uses, while the counter stops by other logic. The counter
       would then run past 31 at Gen 2x2 while the close waits for room.
     - medium
     - The connect stage stops unless the decode's output reaches the
       data input of all six timer bits. The routed netlist is proved
       against the twice-patched RTL.
     - The connect stage's log; ``make eco4-equiv`` (EQUIVALENT); sign-off's
       ``equiv`` and ``rtl`` checks of ``u3a-eco4``.
   * - G3
     - The new paths (timer bit 5 through the spare AND gate, and
       ``rate_sel`` through its inverter and a new branch) are not timed
       before the change, and the spare is chosen by distance alone.
     - medium
     - The ECO 4 timing stage times the routed result in every mode at SS
       and FF and stops on a violation, before sign-off. The spares are 2.0
       and 19.7 um from the OR gates they feed.
     - ``build/eco4/flow/timing/timing.rpt``; sign-off's setup and hold and
       the setup goal of ``u3a-eco4``.
   * - G4
     - A bench with room available at every close would pass a netlist
       whose counter runs past 31, and the close timeout had no measuring
       points at the pins.
     - medium
     - The top-level closing trials measure each rate's timeout at the pins
       as the difference between a lone packet and the same packet as a
       fourth end, and check three rate changes. The outbound
       path bench compares every close with its model to the cycle,
       including held timeouts with a rate change. The interface states
       the figure at the pins (49 and 81 cycles, against 17), and the run
       is repeated on the routed netlist.
     - The closing trials at the end of the ``rate_switch`` run (FIGURE
       32 and 64) in sign-off's bench of ``u3a-eco4``; ``rate_change`` of
       the outbound path bench; ``make eco4-timeout-netlist``.
   * - G5
     - "Stops at 31 at Gen 2x2" is wrong for counts past 31, the table
       skipped counts 31 and 63, closing rule 3 still said 64, and a chunk
       offered in the stop cycle was not covered.
     - low
     - The stop is given as an expression, the table has rows for a held
       count of 31, closing rule 3 points to ECO 4, and a chunk taken in
       the stop cycle wins.
     - The specification, sections Closing rules and ECO 4.
   * - G6
     - A spare flip-flop on the leaf of the nearest register can sit behind
       a clock gate, which clocks it only while enabled, or next to a
       divider on the root, about 250 ps early.
     - medium
     - A spare flip-flop takes the leaf of the nearest flip-flop whose
       clock comes through buffers alone, and the stage lists each choice.
     - ``build/eco3/flow/spares/spare_clocks.tsv``; sign-off's clock checks
       of ``u3a-eco3``.
   * - G7
     - ``AO21`` is not in the set, and ``OA21`` with one input tied low
       gives 0 for every input.
     - low
     - The specification names ``AO22`` with one input of a pair on its
       tie as the second AND gate.
     - The specification, section Spare cells.
   * - G8
     - The AND gate's inputs may sit on two tie nets, so the count of
       eight nets could be nine or ten, and the goal would not check what
       the router did.
     - low
     - The stage writes the connections it changes and the nets it routes,
       and sign-off's ``frozen`` check counts every net whose wires differ
       from ECO 3's final DEF against that count. Both AND gates took
       their inputs from one tie net.
     - ``eco4_changes.tsv``; the ``nets_rerouted`` goal of ``u3a-eco4``.
   * - G9
     - The plan's goals leave out hold, while the rerouted ``QN`` net of
       timer bit 5 also drives a scan input.
     - low
     - Sign-off's slack check holds every mode at SS and FF to hold, and
       the ECO timing stage stops on a hold violation.
     - Sign-off's hold of ``u3a-eco4`` at SS and FF in every mode.
   * - G10
     - After ECO 4 two spares carry logic but would still be counted, and
       the distance to a free AND gate grows around their clusters.
     - low
     - The spare report counts a spare as free only with every input on
       its tie net and its output open, lists the used ones, and measures
       to free spares. After ECO 4 the furthest free AND gate is 25.4 um
       from a cell of the band.
     - ``make spare-cells`` on the ECO 3 and ECO 4 layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - With every transmit credit withheld, back-to-back 16-byte header
       packets at Gen 2x2 close a payload by its fourth end every 32 cycles
       and fill the 32 slots in about 1,000 cycles. The next closes still
       write records over unsent ones, with no timeout involved, while the
       erratum and the fault description named only the timer.
     - high
     - The fault description, the erratum and the interface now name every
       close made while no slot is free, and the erratum gives the fill time
       of back-to-back packets. The limit stops chunks as well as the timer,
       so the fix covers this route.
     - A ``credits`` case with back-to-back short packets and every credit
       withheld, which fails on release 1.4's RTL; the outbound slot model,
       whose closing chunks include fourth ends.
   * - H2
     - The interface counted payloads closed and not yet taken, while the
       rule acts on ``held``, which leaves out up to 7 closed payloads on
       their way. A checker would expect a stop that does not come, and the
       stated end of the stop ignored a full merge buffer.
     - medium
     - The interface counts payloads whose last beat is in the queue, says
       that up to 7 more may be on their way, and gives the end of the stop
       as the earliest edge. The fault description defines ``held`` the same
       way.
     - A ``credits`` case in which closed payloads pile up behind the reads
       of a backlog before credits are withheld; the bench's pin-level pause
       rule.
   * - H3
     - If the ready register were behind a clock gate whose enable ignores
       ``held``, a slot freed while the link is idle would never reload it,
       and the waiting payload would never close.
     - medium
     - The ready register is not behind a clock gate, and the specification
       says so. The equivalence proof of the routed netlist holds every
       register's clock.
     - ``make eco5-equiv`` and sign-off's ``equiv`` check of ``u3a-eco5``; a
       ``credits`` case in which the wait ends on an idle link; the unit
       bench's ``slot_limit`` run.
   * - H4
     - The rule for the first ready cycle named a word reaching the aligner,
       which the pins do not show, since a full chunk waits for the next
       word of its packet.
     - low
     - The interface says which words taken at ``lkN_rx`` reach the aligner
       as a chunk.
     - The bench's pin-level pause rule in every run.
   * - H5
     - The derivation of the limit aimed at 31 closed payloads without
       saying what bound is needed or why 24 was kept when 26 would do.
     - low
     - The specification gives both reasons: ``held`` never reaches 32, so
       the queue's own write stop never acts, and ``held`` < 24 needs two
       gates.
     - The outbound slot model's bound on closed payloads, and the bench's
       check that no more than 31 are ever unfreed (RTL runs).
   * - H6
     - The cycle of the record write differed between the sections Outbound
       and ECO 5.
     - low
     - The ECO 5 section refers to Outbound for the cycles.
     - The specification, sections Outbound and ECO 5.
   * - H7
     - The targets had no case of ``rst_sw_n`` or ``lkN_rst_n`` alone, a
       rate change or a configuration packet during a wait, or a stop that
       begins with payloads on their way.
     - low
     - Each case was added to the bench, with the port first brought to the
       limit with a payload open and its close due.
     - ``reset_sw``, ``reset_link``, ``rate_switch`` and ``credits`` runs
       of the sign-off bench of ``u3a-eco5``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The switch offers a one-beat configuration packet on ``sw0_rx`` at
       the falling edge of ``clk_sw`` at which ``rst_sw_n`` falls.
       ``sw0_rx_ready`` falls at once, so nothing is transferred, but the
       core clock logic is cleared only at the second edge: ``sw_rx``
       captures the beat at the first and ``port_cfg``, which only the
       power-on reset clears, takes the write at the second. The rate
       select goes to Gen 2x1 and the pool from 16 to 8 after a reset of
       ``rst_sw_n`` alone.
     - high
     - ``sw_rx`` raises ``cfg_write`` only while the clocked ``rst`` is
       low, in metal on one spare ``OR2x2`` a port.
     - The configuration window of the ``reset_sw`` run, which offers a
       packet that changes the pool, and then one that also changes the
       rate, on both ports as the reset falls, and checks each PCLK period
       and the credits granted after the release. It fails on the ECO 6
       RTL without the gate.
   * - I2
     - At a merge depth of two the flush wait is never reached: 51 runs of
       the outbound path's bench at depth two, with backlog and slot-limit
       runs, flushed up to 26 times each and waited 0 times. Only the
       Murphi model reaches it, with its liveness property cut.
     - medium
     - The outbound aligner's own bench drives chunks back to back and
       stalls the queue's pops as the packing queue does, so the wait is
       reached at two entries. Through the whole outbound path it was not
       reached in about 1,400 further runs. Their traces show a bank write
       always between a beat and the next spilling fourth end, since such
       an end needs at least nine link words, but that is not proved.
     - ``make eco6-depth2``: the aligner bench at two entries (the wait
       taken 178 to 414 cycles a seed, and a run with no wait fails) and
       at six.
   * - I3
     - The bench turns off the design's assertions for the whole power-on
       hold of 24 cycles, the reset generator's own checks included,
       although only the first edge needs it.
     - low
     - They are off only until the second ``clk_sw`` edge after the pins
       fall.
     - The bench's power-on task, in every run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - Packets of 9, 10 and 10 bytes and one of 36 bytes, whose eop word
       releases a full chunk and then a four-byte tail that is the fourth
       end and spills, a 2-byte packet B on the next ``lkN_pclk`` edge and a
       1-byte packet C taken 33 cycles after B, with a free switch. B's chunk
       comes one cycle after the tail, in the cycle for which every
       spilling take clears ready, so B is taken a cycle late and C joins
       its payload, at depths two, three and six.
     - high
     - B is taken in that cycle, since it enters an empty payload and writes
       nothing, while the flush writes the partial register's old value: at
       depths two and three by ``quiet_ready``, and ``spill_ready`` with a
       pop at depth two; at four to six by ``behind_spill``, in metal on
       spares at the released six.
     - The ``close_follow`` run of the outbound path bench at depths two to
       six (``make eco7-depths``); the three flush assertions in the
       aligner's bench at two to six entries.
   * - J2
     - The draft of the ECO 7 section said that every chunk behind a close is
       taken when it arrives and that depths four to six wait only behind a
       backlog. J1 shows both false.
     - medium
     - The section states each case and its mend at every depth.
     - The specification's ECO 7 section.
   * - J3
     - Packets of 10 and 18 bytes, one of 36 bytes whose tail completes a
       beat, and a 1-byte fourth end on the next ``lkN_pclk`` edge, at depth
       two or three. The fourth end completes no beat but closes, so it
       waits a cycle for room and its header beat leaves at the 18th edge
       after its word, against the interface's 17th.
     - low
     - None. Whether packets share a payload is not affected, because the
       chunk that waits is the close, and a registered mend would need the
       pop of the same cycle at depth two. The interface gives the 18th
       edge for this case.
     - Reading of the RTL and a directed run at depths two and three.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A draft of the change at depths four to six gated the take behind a
       spilling fourth end by the held count of the same cycle. Chunks of
       20, 3, 3 and 8 bytes, the last a spilling fourth end taken in the
       cycle in which the held count is 24 and a 3-byte chunk behind it, at
       depth six: the chunk was taken in the next cycle, after a cycle at
       the slot limit, against section ECO 5. That net also reached the
       take about 200 ps after the ready register.
     - low
     - ``behind_spill`` is a register set by the take of the spilling fourth
       end with slot room, so the take behind it reads the same held count
       of the cycle before as the ready register does.
     - The ``slot_drop`` and ``slot_rise`` cases of the aligner's directed
       bench (``make eco7-depths``), which fail on the draft.
   * - K2
     - The draft changed the behaviour at the layout's depth of six, so ECO
       7's target of a netlist equal to release 1.6's could not hold, and the
       specification still called the case open.
     - medium
     - ECO 7 changes the layout in metal on five spares a port, with its own
       stage, targets and sign-off, and the specification's ECO 7 section
       gives the rule and the mapping.
     - ``make eco7``; sign-off of ECO 7 with the release bars.
