=================
u3a Specification
=================

Willowherb-U3A (block ``u3a``) is the USB3 tunnel adapter for both USB3
ports of a USB4 v2 host router. It sits between the two USB3 link layers on
the west edge and the router's transport switch on the east edge. Each port
has an outbound path, which checks the link layer's packets and packs them
back to back into transport payloads of up to 256 bytes, and an inbound path,
which splits received payloads back into packets. The two ports share no
data path.

The block runs from ``clk_sw`` at 1.25 GHz on the ASAP7 PDK. Each link port
runs on its own PCLK, 625 MHz at Gen 2x2 or 312.5 MHz at Gen 2x1, which is
divided from ``clk_sw`` on the block and forwarded west with the data. The
design was planned at about 50,000 instances with 20 SRAM macros and is
implemented flat. The pins, the packet and payload formats, the registers and the
outcome of every conflict seen at the pins are given in the u3a Interface.

Hierarchy
=========

The top module ``u3a`` holds the clock generator ``u_clkgen``
(``u3a_clkgen``), the reset generator ``u_rstgen`` (``u3a_rstgen``) and the
two ports ``u_port0`` and ``u_port1`` (``u3a_port``). ``u3a_port`` has one
parameter, ``MERGE_ENTRIES``, the depth of the merge buffer in each aligner,
which may be set from 2 to 6. It is the sizing parameter of the design, and
its default of 6 was chosen after the first synthesis because it brings the
cell count nearest the planned 50,000.

.. list-table:: Synthesized cells by merge buffer depth
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - ``MERGE_ENTRIES``
     - 2
     - 3
     - 4
     - 5
     - 6
   * - cells
     - 30,958
     - 32,957
     - 35,191
     - 36,124
     - 37,503

The counts come from synthesis at the slow corner, before scan insertion
and layout. No depth reaches 50,000 cells, so the planned size is corrected
to what the largest depth gives. The frozen RTL at a depth of 6 synthesizes
to 36,814 standard cells and the 20 macros, 13,390 of the cells registers,
with 6,446.2 um2 of cell area. Layout adds scan lockup latches, the clock
trees, hold and delay cells, port buffers, repair buffers and taps, as the
table below gives for the signed-off layout, and these are not counted
toward the planned size. The largest units are the two aligners of each
port, about 5,400 cells outbound and 4,700 inbound.

.. list-table:: Routed instances by kind (``make check-cells`` on the routed layout)
   :header-rows: 1
   :widths: 60 20

   * - kind
     - instances
   * - synthesized logic
     - 23,108
   * - synthesized registers, as scan flip-flops
     - 13,376
   * - synthesized registers, not scanned (reset generator and the two dividers)
     - 14
   * - scan lockup latches
     - 7
   * - clock tree buffers, SRAM clock feeds and clock inverters
     - 690
   * - hold and delay cells
     - 6,733
   * - port buffers
     - 1,226
   * - repair buffers and tie cells
     - 3,667
   * - taps
     - 6,703
   * - SRAM macros
     - 20
   * - all, fill and decaps aside
     - 55,544

Repair removes or merges 332 of the synthesized cells, so the synthesized
kinds add up to 36,498 of the 36,814.

Every unit module is named ``u3a_`` followed by the unit name, and
``crc_check`` uses the module ``u3a_crc_step`` for its parallel CRC
steps.

.. list-table:: Units of a port
   :header-rows: 1
   :widths: 18 12 70

   * - instance
     - clock
     - function
   * - ``u_lk_rx_if``
     - pclk, clk
     - Captures the west inputs, drives ``lkN_rx_ready`` and
       ``lkN_rx_crc_err``, holds each word for the clk side.
   * - ``u_crc_check``
     - clk
     - Packet framing, CRC-16 and CRC-5 of header packets, CRC-32 of data
       payload packets, four-word buffer toward the gearbox.
   * - ``u_ob_gearbox``
     - clk
     - Collects up to 32 bytes of one packet into a 256-bit chunk with a
       byte count. Holds a header packet until its check is known and drops
       it when it fails.
   * - ``u_ob_aligner``
     - clk
     - Places each chunk at the current payload offset, merges it into the
       beat being built, applies the closing rules and writes full beats
       through its merge buffer.
   * - ``u_pack_queue``
     - clk
     - Four 256x64 banks forming one 256-bit queue of 32 payload slots.
   * - ``u_ob_boundary``
     - clk
     - One 64x28 store holding the boundary record of each outbound slot.
   * - ``u_sw_tx``
     - clk
     - Builds the header beat from the record, reads the data beats, holds
       the transmit registers and the transmit credit counter.
   * - ``u_sw_rx``
     - clk
     - Receive registers, header decode, configuration packets, receive
       credits.
   * - ``u_unpack_queue``
     - clk
     - Four 256x64 banks holding received payloads. Its 32 slots back the
       receive credits.
   * - ``u_ib_boundary``
     - clk
     - One 64x28 store holding the boundary record of each inbound slot.
   * - ``u_ib_aligner``
     - clk
     - Splits payloads at each packet boundary, carries fragments across
       payloads and emits packet-aligned chunks.
   * - ``u_ib_gearbox``
     - clk
     - Serializes each chunk into 32-bit words for the link.
   * - ``u_lk_tx_if``
     - pclk, clk
     - Output registers toward the link, held by ``lkN_tx_ready``.
   * - ``u_port_cfg``
     - clk
     - Rate select and pool size.

.. list-table:: Memories
   :header-rows: 1
   :widths: 20 8 40 32

   * - macro
     - count
     - instances
     - size (um)
   * - ``fakeram_256x64``
     - 16
     - ``u_bank0`` to ``u_bank3`` in each queue, through ``u3a_sram_256x64``
     - 16.72 x 42.00
   * - ``fakeram7_64x28``
     - 4
     - ``u_store`` in each boundary unit, through ``u3a_sram_64x28``
     - 14.63 x 6.00

Bank i of a queue holds bits 64i+63 to 64i of every beat (bytes 8i to
8i+7). A write with ``ce_in`` and ``we_in`` high overwrites the word. Read
data is valid only in the cycle after a read with ``ce_in`` high. The macros
have a typical Liberty view only, so sign-off derates them by 10% and every
figure that rests on them is an estimate.

Clock gates, clock muxes, the PCLK OR gates, synchronizers, clock buffers
and delay cells are instantiated only through the wrappers
``u3a_clock_gate``, ``u3a_clock_mux``, ``u3a_clock_or``,
``u3a_reset_sync``, ``u3a_clock_buf`` and ``u3a_delay_cell``. Clock gates
are used on the merge buffers, the bank write registers, the capture
registers and the wide pipeline registers that keep their value while their
valid is low. Their test enable is ``scan_en``.

.. list-table:: Clock and reset inputs of ``u3a_port``
   :header-rows: 1
   :widths: 16 84

   * - signal
     - meaning
   * - ``clk``
     - core clock, ``clk_sw`` or ``scan_clk`` after the root test mux
   * - ``pclk``
     - the port's PCLK tree, ``scan_clk`` in test mode
   * - ``pclk_edge``
     - clk domain strobe of the coming PCLK edge
   * - ``rst``, ``rst_link``, ``rst_cfg``, ``rst_pclk``
     - the resets of the section Resets, active high
   * - ``rate_sel``
     - output of ``port_cfg`` to the PCLK sequencer, 0 for Gen 2x2
   * - ``scan_en``
     - test enable of the clock gates

Data flow
=========

Outbound
--------

``lk_rx_if`` captures each west word in registers at the pins at every PCLK
edge and holds it for the clk side, which takes it in the cycle after that
edge. Its ready register is set only while the path has room for the word
that it promises and one more, counted from the free places that
``crc_check`` reports. ``crc_check``
tracks the framing, drops stray words and checks every word in the clk
cycles right after its PCLK edge, four bytes a step (``u3a_crc_step``). The
CRC-32 verdict compares the running remainder with the residue of a correct
packet (``0xDEBB20E3``). The checked words wait in a buffer of four words
behind the checker, so a full packing queue backs up the link but never
delays a verdict, and an eop word leaves the buffer only with its verdict.

``ob_gearbox`` collects the words of one packet into eight 32-bit lanes, a
chunk of up to 32 bytes. A full chunk goes on only with the next word of
its packet, so an open packet always keeps a byte in the gearbox that a
link reset can end. A header packet is held whole and dropped if it fails.
A data payload packet goes on as it arrives, and its verdict reaches the
aligner with its last chunk.

``ob_aligner`` keeps a byte offset within the open payload. In the accept
cycle it adds the chunk to the offset, applies the closing rules and
updates the record. The offset is held in four equal copies, one per 64-bit
slice, all loaded from one adder, so that no select net drives more than 64
mux inputs at one level. The next cycle rotates the chunk to the offset,
and the merge cycle combines it with the part-filled beat and carries the
rest into the next one. Full beats go through the merge buffer
(``MERGE_ENTRIES`` entries) and the bank write registers into the open slot
of ``pack_queue``. The aligner takes a chunk only while two more beats fit,
because a fourth end that spills into the next beat closes the payload with
a second beat. At a depth of two that rule would leave no room for a chunk
behind any write, so there the aligner takes a chunk while one more beat
fits, and the second beat of a spilling fourth end waits in the partial
register until the merge buffer has room (section ECO 6). At depths of two
and three a chunk that completes no beat and closes no payload is also taken
while the room rule would stop it, because it writes nothing (section ECO
7). A timeout on a beat boundary writes a close marker with no data, and the
queue moves to the next slot without a bank access.

When the payload closes, its record goes into ``ob_boundary`` as word 0 in
the close cycle and word 1 in the next. ``sw_tx`` fetches the record of
the next payload one word every other cycle and reads the data beats up to
two beats ahead of the transmit registers, into two spare registers of 256
bits. A bank read is issued only for a beat that is sure of a place, so no
read is lost or repeated. The header beat is sent while ``sw_tx`` holds a
credit and once the read of the payload's first data beat has been issued.
``swN_tx_ready`` holds the 256 data registers through four clock gates and
the control registers directly. Release 1.0 read one beat ahead and read a
beat again after a stall (see ECO 1).

Inbound
-------

``sw_rx`` captures each beat at the pins. A configuration packet goes to
``port_cfg``. A data payload takes the next slot in ring order. Its header
goes into the record register of ``ib_boundary``, which writes it to the
store as two words in the next two cycles, and its data beats go through the
bank write register into ``unpack_queue``. The bank write register keeps its
beat after the write, and the aligner takes a beat from it whenever the
addresses match. The record register serves the aligner in the same way, and
an older record is fetched from the store, with a prefetch so that the next
record is ready when a payload ends.

``ib_aligner`` works in steps. A step covers the current beat from the read
position to the next packet end, the payload's last byte or byte 31,
whichever comes first, and emits at most one chunk, either 32 bytes of a
packet or the rest of a packet with eop. Bytes past a full chunk go to a
carry register in the same step, so a beat with no end takes one step. Each
packet end takes one step, and an end that lands past a full chunk takes one
more. The rotate select is registered in one copy per 64-bit slice and
changes only at the start of a payload or at an end. Chunks pass through
the merge buffer, which has a bypass, to ``ib_gearbox``. The gearbox
serializes each chunk into words, which pass through the transfer register
of ``lk_tx_if`` to the PCLK output registers. One cycle after the last beat
of a slot has been read, the slot is freed and its credit retired. A payload
whose bytes are all discarded is freed one cycle after the aligner takes its
record, with no beat read, which can be before its data beats arrive.

Throughput
----------

A link port carries 32 bits per PCLK cycle, 20 Gb/s at Gen 2x2, which is 2
bytes per clk cycle, and half of that at Gen 2x1. A full payload of 256
bytes therefore takes 128 clk cycles to arrive from the link at Gen 2x2,
while the switch port moves it with its header in 9 cycles. The switch port
is not the limit in either direction. Inbound, the switch is held back by the
receive credits.

The inbound path takes 7 clk cycles for each payload while the switch
refills the queue, because the record of a payload is read from the boundary
store only once the aligner has taken the one before, and the header of the
payload that the freed credit brings is written into the store in between.
A payload must therefore hold at least 14 bytes at Gen 2x2 or 7 at Gen 2x1
to cover its record time. With complete payloads queued, ``lkN_tx_ready``
high and ``MERGE_ENTRIES`` of 4 or more, a word is offered at every
``lkN_pclk`` edge while every payload holds at least that many bytes, so the
queue drains at the link rate. A run of shorter payloads leaves PCLK edges
with no word, at every depth.

At depths of two and three the inbound aligner can also wait at the end of a
payload, for its merge entries, for the next record or for a bank read behind
the switch's writes, so some edges pass without a word although every payload
is long enough. At Gen 2x2 with payloads of 13 to 256 bytes, a depth of two
gave about one such edge in 1,800 (at most 16 in 7,000 edges, and up to 8 in
a row) and a depth of three about one in 700,000. With payloads of 13 to 40
bytes a depth of two gave about one in 50. At Gen 2x1 a depth of two gave
about one in 38,000. These figures were measured on random traffic (the
release 1.7 run record, section Inbound drain) and are not bounds. No data is
lost, since ``lkN_tx_valid`` may be low between the words of a packet (u3a
Interface, Handshakes).

Packet kinds and checks
=======================

The link ports carry packets of four kinds, listed with their lengths in the
u3a Interface. Bytes are taken in order, each least significant bit first.
Every CRC below is defined by its bit-serial form, and the RTL computes four
bytes a step in a parallel form that gives the same result.

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 12 30

   * - check
     - covers
     - reflected polynomial
     - initial value and final XOR
     - good when
   * - CRC-32
     - every byte of a data payload packet but the last four
     - ``0xEDB88320``
     - ``0xFFFFFFFF``
     - the last four bytes, least significant first, equal the result
   * - CRC-16
     - bytes 0 to 11 of a header packet
     - ``0xD008`` (x^16+x^12+x^3+x+1)
     - ``0xFFFF``
     - byte 12 + 256 x byte 13 equals the result
   * - CRC-5
     - bits 10:0 of the link control word L
     - ``0x14`` (x^5+x^2+1)
     - ``0x1F``
     - L[15:11] equals the result

The link control word L is byte 14 + 256 x byte 15 of a header packet. For
each input bit b the register c is updated as ``fb = (c ^ b) & 1; c >>= 1;
if fb: c ^= POLY``, and the result is c XOR the final value. CRC-32 is the
one that Python's ``zlib.crc32`` computes.

A header packet passes when it is exactly 16 bytes long and both CRC-16 and
CRC-5 pass. A data payload packet passes when it is at least 5 bytes long
and CRC-32 passes. Kinds 2 and 3 are not checked.

Transport payloads and records
==============================

The bytes of the outbound stream are packed into payloads in order, with no
gap between packets. The header beat and data beat formats are given in the
u3a Interface. The header describes the packet boundaries that fall inside
the payload (``seg0_start``, ``end_count``, ``kinds`` and ``ends``), which
is all that the receiving adapter needs to cut the stream back into packets.

Header bits 57:2 are the boundary record of the payload. Each boundary store
holds it as two 28-bit words of its slot.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - word
     - address
     - header bits
   * - 0
     - 2s
     - 29:2
   * - 1
     - 2s+1
     - 57:30

Slot s holds beat addresses 8s to 8s+7 in each bank. Slots are used in ring
order (0, 1, ..., 31, 0, ...) on both queues. A payload stays in its slot
until its last beat has been taken, on ``swN_tx`` outbound and by
``ib_aligner`` inbound.

Closing rules
=============

The outbound aligner closes the open payload (writes its last beat and its
record and hands it to ``sw_tx``) when any of the following happens:

1. The payload holds 256 bytes.
2. A packet end is the fourth end in the payload. The payload closes right
   after that byte, so a payload holds at most four ends and four starts.
3. The payload holds at least one byte and no chunk has reached the aligner
   for ``CLOSE_TIMEOUT`` = 64 clk cycles. The timer restarts with each
   chunk, and a timeout that falls due while the aligner has no room fires
   once room returns. From release 1.4 (ECO 4) the timeout is 32 cycles at
   Gen 2x2 and 64 at Gen 2x1, as the section ECO 4 states. From release 1.5
   (ECO 5) the aligner also has no room while 24 or more packing slots are
   held, as the section ECO 5 states.

A header packet that is dropped does not restart the timer and does not
delay the packet that follows it, so whether two packets share a payload
depends only on the times at which their own words are taken.

Rule 3 sends a lone short packet on an idle link, and a part-filled payload
when the link stalls in mid-packet. A payload may close in mid-packet, and
the packet then continues in the next payload with ``seg0_start`` = 0.

A streaming link at Gen 2x1 fills a chunk every 32 clk cycles, so the
timeout is set at twice that. At 32 cycles most payloads of a Gen 2x1 stream
closed by rule 3 at 32 bytes, each costing a header beat and a credit.

Queue arbitration
=================

The banks of a queue are single-ported and every beat uses all four, so a
queue makes one access a cycle.

* Packing queue. Reads for ``sw_tx`` go first, and a beat waiting to be
  written stays in the bank write registers and the merge buffer of
  ``ob_aligner`` until a cycle without a read. A read is never displaced.
  ``sw_tx`` reads only while the beat has a place in the spare registers, so
  with a backlog of full payloads reads leave one cycle free at every header
  beat, and in a stall they stop after two cycles. When the merge buffer
  fills, the aligner takes no further chunk until a write has gone. With a
  backlog of closed full payloads, payloads leave back to back at 9 cycles
  each (``FIGURE payload_cycles``), and a stall of ``swN_tx_ready`` costs
  no cycle beyond itself, as the u3a Interface gives under Handshakes.
  Payloads of one data beat leave 6 cycles apart, because ``sw_tx``
  fetches a record one word every other cycle. A fetch that meets a record
  write of ``ob_aligner`` can take two cycles more, because writes take the
  boundary store first, so such payloads leave 8 cycles apart while the
  aligner closes a payload for each one sent.
* Unpacking queue. Writes from ``sw_rx`` always go first. While the queue
  holds no unread beat, ``ib_aligner`` takes each beat from the bank write
  register as it is written (cut-through). Otherwise it reads the banks in
  cycles with no write. The header beat of every payload leaves such a cycle,
  so reads keep pace with writes.
* Boundary stores. Writes go first.

In release 1.0 a write went first when the aligner had no room for another
chunk, and on a stall of ``swN_tx_ready`` the read address was rewound and
the held beat read again in every cycle of the stall. ECO 1 replaced both.

Credit flow
===========

Inbound, each receive credit promises one free slot of ``unpack_queue``.
``sw_rx`` keeps the credits in use and grants credits up to the pool size
from ``port_cfg``, retiring first and granting after, by the rule given in
the u3a Interface (Credits). The retirement comes from ``unpack_queue`` one
cycle after ``ib_aligner`` finishes a slot. The credits in use never exceed
the largest pool, 24, so at most 24 of the 32 slots hold unread payloads
while the switch keeps to its credits.

Only the receiver of payloads applies a pool change, and the sender only
counts pulses. A shrink therefore needs no message back to the switch. The
adapter withholds credits until enough payloads have been read. The pool
sizes of the three lane splits are in proportion to the inbound share of the
lane bandwidth, one slot for each 5 Gb/s. A port whose inbound share is
120 Gb/s has 24 slots and one whose share is 40 Gb/s has 8.

Outbound, ``sw_tx`` counts the pulses on ``swN_tx_credit`` in a 6-bit
counter and spends one credit at each header beat. It starts a payload only
while the counter is above 0.

``rst_sw_n`` clears the credits in use, the slot pointers and the transmit
credit counter. The pool size survives it and is reset only at power-on.
After the release the whole pool is granted again, one pulse a cycle. The
switch clears its own credit state for the port at the same reset, as the
u3a Integration Notes require.

Credit flow model
-----------------

The receive credit flow of one port is model-checked in Murphi (``make
model``, outside CI). The message model lets the
switch, the channel, the adapter's receive side and the link side act in
any order, and stops on any message that the receiving state does not
expect. The pipeline model fires one rule a clk cycle and models the capture
register, header and configuration decode, the bank write register, the
banks with writes first, cut-through, the boundary store with two words and
writes first, the record register, retirement before grant, the registered
pulse, the switch counter and the ready after reset. Both check that a
header never takes a held slot, that beats are neither lost, repeated nor
reordered, that the grant never exceeds the pool, that the credits in use
equal the credits held by the switch plus pulses and payloads in flight plus
held slots, and that every state can reach one where all payloads are
delivered and the switch holds exactly the pool.

The models run with 3 or 4 slots instead of 32, 1 to 3 data beats instead
of 8, and pools of 1, 2 and 3 for 8, 16 and 24. They leave out bytes and
packet boundaries, resynchronization, reserved types and malformed
payloads, ``lkN_rst_n`` and the PCLK side, the transmit credit counter
(the same protocol in the other direction), the record prefetch and the
depth of the aligner, and resets longer than one cycle on the adapter side.
A fault that needs a deep ring or long payloads is outside their reach.
The models are described in Credit flow models, the document that comes
with them.

.. list-table:: Findings of the credit flow model
   :header-rows: 1
   :widths: 38 30 32

   * - case
     - failure
     - outcome
   * - The switch keeps its count across ``rst_sw_n``.
     - A payload arrives with no credit.
     - The switch clears its count with ``rst_sw_n``.
   * - The switch clears its count without ``rst_sw_n``.
     - Credits are lost for good and the port deadlocks.
     - The switch clears its count only with ``rst_sw_n``.
   * - A pulse given before the reset is counted after it.
     - A payload arrives with no credit.
     - The pin is gated by the reset, and the switch ignores pulses during
       ``rst_sw_n``.
   * - A payload committed before the reset is delivered after it.
     - A payload arrives with no credit.
     - The switch drops it and restarts with a header beat.
   * - The switch counter leaves reset two cycles after the adapter.
     - The first pulse is lost and the pool is never restored.
     - The switch counts from the fifth edge after the release.
   * - A record is readable only from the store.
     - The first data beat after its header cannot be cut through, and the
       latency table cannot be met.
     - The record register serves the aligner while it waits on that slot.
   * - A beat is cut through while an older one is unread.
     - Beats are delivered out of order.
     - Cut-through only while no beat is unread.
   * - The pool shrinks from 24 to 8 while 24 credits are held, and grows
       back.
     - none
     - All properties hold.

Each failing case is kept as a test case under the name of the case
(``tests/cases/credit_*``). The models had to settle some open points, and
the RTL keeps to them: a slot's record is read only after
the previous slot has been read completely, configuration packets arrive
only between payloads, and a retirement with no credit in use leaves the
count at 0. The RTL retires a credit one cycle after the aligner finishes
a slot, one cycle later than the model, which only delays the next grant.
A stream of back-to-back one-beat payloads keeps the boundary store written
every cycle, so older records are read only when the switch pauses, which
the credits force.

Inbound latency
===============

Latency is counted in clk cycles from the edge at which a payload's header
beat is taken at the east pins to the edge that launches ``lkN_tx_valid``
high at the west pins, which is one edge before the first edge that samples
it high. The payload arrives into an empty queue and the link is ready. The
limits are 11 cycles at Gen 2x2 and 15 at Gen 2x1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edge
     - register loaded
   * - 0
     - header beat in the capture register of ``sw_rx``
   * - 1
     - record register of ``ib_boundary``, first data beat in the capture
       register
   * - 2
     - bank write register (the cut-through source), aligner state for the
       beat
   * - 3
     - rotated beat and merge controls in ``ib_aligner``
   * - 4
     - merge with the carry, word select into the word register of
       ``ib_gearbox``
   * - 5 or 6
     - transfer register of ``lk_tx_if``, at the first edge that is not a
       PCLK edge
   * - next PCLK edge
     - output registers of ``lk_tx_if``, ``lkN_tx_valid`` high

The output registers load at edge 7 at the latest at Gen 2x2 and at edge 9
at Gen 2x1 for a packet that starts at byte 0 of a beat. A packet that
starts at a later byte of a beat and runs into the next beat waits for that
beat, because a chunk holds 32 bytes of one packet. That adds one cycle, for
a worst case of 8 cycles at Gen 2x2 and 10 at Gen 2x1. The rotate select is
registered before the beat arrives, because the read data (or the
cut-through beat) and the first aligner stage share one cycle only that way.
No stage may be added to this path without recounting. The testbench
measures both figures with full payloads into an empty queue and with first
packets at bytes 28 to 31 of a beat (``FIGURE inbound_latency_gen2x2`` and
``FIGURE inbound_latency_gen2x1``).

Clocks
======

All clocks are synchronous to ``clk_sw``. Every transfer between ``clk_sw``
and a PCLK is a single-cycle timed path, with no synchronizer and no
multicycle exception.

.. list-table::
   :header-rows: 1
   :widths: 16 38 12 14 20

   * - clock
     - source
     - period (ps)
     - modes
     - loads
   * - ``clk_sw``
     - pin ``clk_sw``
     - 800
     - functional
     - core logic and all 20 SRAMs
   * - ``clk_div2``
     - divide-by-2 register on ``clk_sw``
     - 1,600
     - functional
     - leg 0 of each PCLK mux
   * - ``clk_div4``
     - divide-by-4 register on ``clk_sw``
     - 3,200
     - functional
     - leg 1 of each PCLK mux
   * - ``pclk0``, ``pclk1``
     - PCLK mux of the port
     - 1,600 or 3,200
     - functional
     - the port's link interface registers
   * - ``pclk0_fwd``, ``pclk1_fwd``
     - generated on the pin ``lkN_pclk``
     - as ``pclkN``
     - functional
     - reference of the west port delays
   * - ``scan_clk``
     - pin ``scan_clk``
     - 5,000
     - ``scan_shift``
     - every register and SRAM

The modes are ``func_gen2x2`` (both ports at Gen 2x2), ``func_gen2x1``
(both at Gen 2x1) and ``scan_shift``.

Clock generator
---------------

``u3a_clkgen`` has a test mux at the root (``test_mode`` selects
``scan_clk``), the divide-by-2 and divide-by-4 registers, and for each port
a glitch-free mux followed by a PCLK test mux. The divide-by-4 register
toggles at the edges where the divide-by-2 register rises, so both divided
clocks rise together. The generated clocks are defined on clock buffers
after the divider registers, and the dividers are reset only at power-on.

The glitch-free mux is two ICG legs, leg 0 gating ``clk_div2`` and leg 1
gating ``clk_div4``, whose outputs are ORed. The two legs are built from the
same cells placed side by side, so that both rates give the same insertion
delay. The output of the PCLK test mux is the root of the port's PCLK tree,
and ``lkN_pclk`` is driven from it through one clock buffer.

The scan leg of the PCLK test mux passes the root clock through two delay
cells (HB4xp67) in series, so that the PCLK trees keep their balance with
``clk_sw`` in ``scan_shift``. They stand in for the whole functional path
from the root to the PCLK mux output, not for the divider alone.

.. list-table:: Scan leg against the functional PCLK path
   :header-rows: 1
   :widths: 60 20 20

   * - path from the root clock
     - SS (ps)
     - FF (ps)
   * - divider clock-to-output, buffer, ICG, OR
     - 196
     - 91
   * - one HB4xp67
     - 105
     - 48
   * - two HB4xp67, as built
     - 210
     - 96

One delay cell would leave the PCLK loads about 90 ps early at the slow
corner, over the 80 ps skew target. The figures above are of RVT cells. The
layout swaps every cell of the clock paths (clock gates, ORs, muxes, buffers
and these delay cells) to SLVT, because RVT gates in some branches of an SLVT
tree skewed it by about 40 ps between the corners. Both paths then shrink
alike, and the measured skew within ``scan_clk`` is in the run records.

The leg enables are not under case analysis in any mode. In each functional
mode the unused leg is stopped by its own gate, so that clock-gating setup
and hold stay checked on both legs in both modes at both corners.

Rate switch
-----------

Each port has a sequencer in the clk domain, reset only at power-on. When
the rate select differs from the running leg, the sequencer:

1. clears the running leg's enable at the next edge where that leg's
   divided clock falls, so that its last high phase is complete, and takes
   the rate select as its target.
2. waits until the gated output of that leg has been low for at least two
   clk cycles.
3. sets the new leg's enable at the first later edge where the new leg's
   divided clock falls. The ICG latch is open while its clock is low, so
   the new leg passes from its next rising edge.

No PCLK phase is therefore shorter than one clk cycle (800 ps). The stop
follows a request within 2 clk cycles at Gen 2x2 and within 4 at Gen 2x1. A
rate change requested during a switch is carried out after it. In the tables
below, ``clk_div2`` rises at even edges and ``clk_div4`` at multiples of 4.
Each row gives the state after the edge, and the strobe column gives
``pclk_edge`` in the cycle that ends at the edge.

.. list-table:: Gen 2x2 to Gen 2x1, rate select set to 1 before edge 1
   :header-rows: 1
   :widths: 8 12 12 12 12 10 12 22

   * - edge
     - clk_div2
     - clk_div4
     - enable 0
     - enable 1
     - pclk
     - pclk_edge
     - step
   * - 0
     - 1
     - 1
     - 1
     - 0
     - 1
     - 1
     -
   * - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - leg 0 cleared
   * - 2
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     -
   * - 3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - low for two cycles
   * - 4, 5
     - 1, 0
     - 1
     - 0
     - 0
     - 0
     - 0
     -
   * - 6
     - 1
     - 0
     - 0
     - 1
     - 0
     - 0
     - leg 1 set
   * - 7
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
     -
   * - 8
     - 1
     - 1
     - 0
     - 1
     - 1
     - 1
     - first Gen 2x1 edge

PCLK is low from edge 1 to edge 8, 5,600 ps. Depending on where the request
falls, the gap is 5 or 7 clk cycles.

.. list-table:: Gen 2x1 to Gen 2x2, rate select set to 0 before edge 2
   :header-rows: 1
   :widths: 8 12 12 12 12 10 12 22

   * - edge
     - clk_div2
     - clk_div4
     - enable 0
     - enable 1
     - pclk
     - pclk_edge
     - step
   * - 0
     - 1
     - 1
     - 0
     - 1
     - 1
     - 1
     -
   * - 2
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - leg 1 cleared
   * - 3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     -
   * - 4
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
     - low for two cycles
   * - 5
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
     - leg 0 set
   * - 6
     - 1
     - 0
     - 1
     - 0
     - 1
     - 1
     - first Gen 2x2 edge

PCLK is low from edge 2 to edge 6, 3,200 ps, in every case.

PCLK edge strobe
----------------

``pclk_edge`` is a clk domain signal that is high in exactly those clk cycles
whose ending edge is a rising edge of the port's PCLK. It is decoded from a
copy of the divider state and from the leg enables, which change only while
their leg's clock is low, so it follows the gated output through the gap of a
switch. The copy (``phase2_q``, ``phase4_q``) has the dividers' reset and
next-state logic and is clocked on the tree, because the dividers themselves
hang on the clock root about 250 ps ahead of the leaves, and logic that read
them needed that much hold delay on every path. In ``test_mode`` it is held high, because every scan_clk edge is
then a PCLK edge. The clk side of the link interface uses it for every
transfer with the PCLK domain, by two rules:

* A clk register that a PCLK register samples changes only at clk edges
  that are not PCLK edges.
* The clk side samples a PCLK register only at clk edges that are not PCLK
  edges, for example in the cycle after ``pclk_edge``.

In a zero-delay simulation a divided clock fires after the clk registers of
the same edge have updated. A design that breaks the rule therefore
simulates differently from the netlist and from silicon. The logic must work
for any spacing of two or more clk cycles between PCLK edges, since the
spacing changes during a switch.

Resets
======

``u3a_rstgen`` turns the three reset pins into synchronous resets of each
domain. Each synchronizer is two flip-flops with asynchronous set and reset,
so its output is asserted at once and released at the second edge of its
clock. A third register samples that output. Its copy is asserted at a
``clk_sw`` edge and released one edge after the synchronizer, and it is the
reset of the whole core clock logic, because some of those registers take a
reset as data without being cleared by it, and every bit of such a register
must see the reset at the same edge. The synchronizer outputs themselves
only form the PCLK domain resets and gate output pins. Every other register
uses a synchronous reset, so that it can be a scan flip-flop. In ``test_mode`` the synchronizers are bypassed and every
reset follows ``rst_sw_n`` directly. Each bypass is an inverter and an AO22
behind a reset mux wrapper, with ``test_mode`` on both selecting inputs, so
that synthesis cannot fold ``rst_sw_n`` into the logic that the reset clears.
When it did, sign-off's crossing check found the pin at ordinary registers
and took them for synchronizer stages.

There are three synchronizers, one for each pin, all on ``clk_sw``. The PCLK
domains take their resets from the same outputs, because both PCLKs are
divided from ``clk_sw`` and a release is then a timed path. Two registers on
``clk_sw`` and one on each PCLK hold the release until a PCLK edge has
passed, and let it fall only at a ``clk_sw`` edge that is not a PCLK edge, so
that every PCLK register leaves reset at the same PCLK edge in zero-delay
simulation as in silicon. A separate synchronizer on each PCLK, or one behind
a gate of two pins, was tried first, and sign-off's crossing check took every
register behind it for a first synchronizer stage.

The ready and valid pins toward the link are gated by the whole PCLK domain
reset, but only ``pclk_stage`` can change them at a clock edge. The
``clk_sw`` terms (the synchronizers and ``pclk_held``) rise only while the
reset is already asserted through a pin, and fall only while ``pclk_stage``
still holds it. The constraints take their ``clk_sw`` edges off those pins
with this reason, and ``u3a_rstgen`` asserts both conditions in simulation.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - reset
     - asserted by
     - resets
   * - ``rst``
     - ``rst_sw_n``, through the clocked copy
     - every clk register of both ports except the dividers, the
       sequencers, the rate selects and the pool sizes
   * - ``rst_outputs``
     - ``rst_sw_n``, at once
     - gates ``swN_rx_ready``, ``swN_rx_credit`` and ``swN_tx_valid``
       directly, so that they fall as soon as the reset is asserted
   * - ``rst_link`` (per port)
     - ``lkN_rst_n``, through the clocked copy
     - the clk side of ``lk_rx_if`` (pending ``crc_err`` pulses), the
       framing of ``crc_check``, which then passes an end marker behind the
       last word taken, the discard state of ``ib_gearbox`` and the
       transfer register of ``lk_tx_if``
   * - ``rst_pclk`` (per port)
     - ``lkN_rst_n`` or ``rst_sw_n``, asserted asynchronously and released
       on the second PCLK edge after the synchronizers let go
     - port N's PCLK registers. It also gates ``lkN_rx_ready`` and
       ``lkN_tx_valid`` directly.
   * - ``rst_cfg``
     - a register of the three synchronizer outputs together (power-on)
     - dividers, sequencers, rate selects and pool sizes

A reset of one domain alone never stops a PCLK or changes its rate, because
only power-on reaches the dividers and the sequencers. ``rst_cfg`` is formed
from the synchronizer outputs, not from the pins, because a gate on the pins
could pulse while one reset is released and another asserted, and reset the
dividers. It is registered because the PCLK edge strobes take it as data. What each reset does to traffic in flight is given in the u3a
Interface.

Floorplan
=========

The outline is 1.5 to 1 with the long side east to west, sized for a
starting utilization of 54%, counted as cell and macro area over core area.
The plan started from a trial estimate. The outline was then derived from
the synthesis of the frozen RTL (see RTL freeze in the README), as the table
and the rule below it give, and is now fixed in the flow's settings, with
its die area (35,029.2 um2) a goal of the specification's limits. The
floorplan check reports the starting utilization that the present netlist
gives inside the fixed outline and fails outside 54% plus or minus half a
point, so a netlist change that moves it is seen.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - trial estimate
     - first synthesis
     - frozen RTL
   * - standard cells (um2)
     - 7,800
     - 6,435.5
     - 6,446.2
   * - 16 x fakeram_256x64 and 4 x fakeram7_64x28 (um2)
     - 11,587
     - 11,587
     - 11,587
   * - core area at 54% (um2)
     - 35,900
     - 33,375
     - 33,400
   * - core (um)
     - 232 x 155
     - 223.128 x 149.580
     - 223.290 x 149.580
   * - die, with a margin of 2.16 um (um)
     -
     - 227.448 x 153.900
     - 227.610 x 153.900
   * - band between the macro rows (um)
     - 71
     - 65.58
     - 65.58

The core height is the square root of the area over 1.5, rounded up to two
rows (0.54 um), and the width is the area over the height, rounded up to a
site (0.054 um). The floorplan refuses a fixed outline that is off that
grid.

Port 0 fills the north half and port 1 the south half, as mirror images
about the east-west midline. Each port's eight 256x64 banks form one row
flush with its outer core edge (R0 for port 0, MX for port 1), because two
rows of 42 um do not fit in a half of 75 um. Every bank has its pins on its
west edge, with a pin channel in front of them that placement leaves empty
for the pins' wires and hold buffers.

.. list-table:: Pin channel of a bank
   :header-rows: 1
   :widths: 70 30

   * - part
     - um
   * - 139 signal wires on half of the vertical M3 and M5 tracks (48.6 a um)
     - 5.72
   * - five BUFx2 hold buffers for each of the 74 inputs besides the clock,
       at half density over the 42 um height
     - 1.28
   * - two halos of 1.08 um
     - 2.16
   * - channel, rounded up to a site
     - 9.18

The row is therefore 8 x (16.72 + 9.18) = 207.2 um long, and leaves a gap
of 15.93 um between the packing and unpacking groups. The same rule gives
the 64x28 stores a channel of 9.234 um. Data travels 32 bits wide and is
widened next to the banks that hold it. The four packing banks are at the
west end of the row, bank 0 westmost, above the CRC checker, the outbound
gearbox and the outbound aligner. The four unpacking banks are at the east
end, bank 3 flush with the east core edge, beside the switch receive
registers and above the inbound aligner and gearbox, because the SRAM read
and the aligner are the path that the latency bound leaves no room around.

.. figure:: figures/u3a_placed.png
   :width: 90%

   The placed block, north up. Each row holds packing banks 0 to 3 in the
   west and unpacking banks 0 to 3 in the east, each with its pin channel
   to the west. The four boundary stores sit in the band.

Only one wide bus crosses a row, the 256-bit packing read data on its way
to the transmit registers at the east edge. Over a macro only M6 runs east
to west, because M1 to M4 are blocked and M5 and M7 are vertical. A 42 um
row has 656 M6 tracks at the 64 nm pitch, about 560 after the M6 straps (a
pair of 0.288 um straps every 5.4 um) and about 400 after the router's
adjustment. The bus takes 256 of them over the
unpacking banks, or runs through the band on M4 where the congestion map
prefers it. The upper levels of the clock tree stay off M6 over the rows.

The band between the rows holds both ports' logic, port 0 in its upper half
and port 1 in its lower half, 32.8 um each. From west to east each half
holds the link interface, the outbound path and its 64x28 store (centred
at a quarter of the core width), then the inbound path and its 64x28 store
(at three quarters), and the switch logic. The two aligners of a port are
therefore about 100 um apart, which spreads their select fanout. The clock
and reset cluster sits at the west end of the midline beside the ``clk_sw``
pin.

The floorplan, macro and pin placement, power grid and clock structure are
scripts that find objects by query and derive positions from the LEF sizes
and the data flow. Pin sides and order are given in the u3a Integration
Notes.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 42

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.27
     - rails on the cell rows
   * - M5
     - 0.12
     - 5.4
     - vertical straps, also over every macro onto its M4 supply stripes
   * - M6
     - 0.288
     - 5.4
     - horizontal straps
   * - M7
     - 0.544
     - 10.8
     - narrow vertical straps joining M6 and M8, which both run east to
       west
   * - M8, M9
     - 1.6
     - 10.8
     - the block's supply pins

No signal needs a layer above M7. The vias from M6 to M7 and from M8 to M9
are placed at the cut pitches that the kit's spacing rules allow (0.078 and
0.114 um), because the stock via arrays stand too close. Well taps are
placed every 25 um, and a row piece between macros that gets no tap is
removed. Static drop is analysed with 4 mW for each 256x64 macro and 1 mW
for each 64x28 macro (68 mW in all) and the logic's power from the
testbench workload, and must stay within 2% of the supply on each rail.

Clock tree
==========

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - target
     - value
     - measured
   * - insertion delay, ``clk_sw``
     - 350 ps
     - slow corner, extracted
   * - insertion delay, PCLK loads
     - 420 ps
     - slow corner, extracted
   * - skew within each clock
     - 80 ps
     - every mode, both corners
   * - skew between ``clk_sw`` and PCLK at the transfer registers
     - 80 ps
     - every mode, both corners
   * - SRAM clock pins ahead of the registers that drive them
     - about 40 ps
     -
   * - PCLK high or low phase
     - 700 ps at least
     - every mode

The ``clk_sw`` tree runs from the root cluster along the midline to the
middle of the die and then as a balanced tree over both halves, with its
upper levels on M6 and M7. The dividers hang on the root ahead of the trunk,
so that each PCLK tree starts early enough to meet the ``clk_sw`` loads at
the transfer registers in both modes. The SRAM clock pins are clocked early
to cover the macros' 50 ps hold without delay chains. In ``scan_shift`` the
delay cells on the scan leg of each PCLK test mux stand in for the divider
and the mux gates, and a lockup latch is placed where a chain passes from
one tree to another.

The 700 ps bound is the SDC's minimum pulse width. The rate-switch
simulation of the routed netlist checks the 800 ps bound of a switch. With
zero-delay cells every phase must be at least 800 ps. With annotated delays
the bound is 800 ps less the duty-cycle distortion that the same run shows
at a fixed rate, because rise and fall delays differ on every cell of the
path (the divider flop alone gives 801.3 and 798.7 ps).

Timing budget
=============

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold there and at
the fast corner, with 25 ps of setup and 10 ps of hold uncertainty and 5%
derate on cells and nets.

.. list-table:: Register-to-register path at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - ``clk_sw`` period
     - 800
   * - setup uncertainty
     - -25
   * - clock-to-output, DFFHQNx1 (20 ps clock slew, 6 fF)
     - -115
   * - setup of the capturing register
     - -20
   * - 5% derate on the launched path
     - -36
   * - left for logic and wire
     - about 600

At about 40 to 50 ps a gate at this corner, that is 12 to 15 levels of
logic. Paths that span the band also lose the skew between distant tree
branches, so each stage keeps its registers close together.

An SRAM read gives data about 240 ps after the macro clock, derate
included. The macro clock runs about 40 ps early (each macro's clock pin is
fed through two buffers, one on the tree and one beside the pin, from the
tree stage whose measured arrival comes nearest that lead), which leaves about 530 ps
after the read for wire and logic into the next register. That is why the
rotate select of ``ib_aligner`` is registered before the read. A transfer
between ``clk_sw`` and a PCLK also has one full clk period, because every
PCLK edge falls on a clk edge and the crossing rule leaves only the edge
pairs one clk cycle apart.

At the east pins the input and output delays are 400 ps against the mean
``clk_sw`` arrival. The capture registers therefore stand at the pins, and
``swN_tx_ready`` has about 330 ps to reach the enables of the four clock
gates of the transmit data registers and about 40 control registers. The
transmit registers stand in a column at their pins. At the west pins inputs
are valid 720 ps (Gen 2x2) or 1,440 ps (Gen 2x1) after the forwarded edge,
and outputs must be set up the same time before the next one.

Scan
====

Test pins are on the north edge. In ``scan_shift``, ``test_mode`` selects
``scan_clk`` at the ``clk_sw`` root and in front of each PCLK tree, and
bypasses the reset synchronizers. ``scan_en`` drives the scan enables and
the test enable of every clock gate. The RTL declares the scan ports and
ties ``scan_out`` low.

After the floorplan the layout flow swaps every flip-flop except those of
the reset synchronizers for the scan flip-flop of the same drive and
threshold (``SDFHx1`` for ``DFFHQNx1``). The synchronizers keep their cells,
because no scan flip-flop has an asynchronous set or reset, so no chain
passes through them. After the first global placement the flow stitches
the 13,376 scan flip-flops into 16 chains of 836 by location. The northern half of the flip-flops makes chains 0 to
7 and the southern half chains 8 to 15. Each half is cut from west to east
into eight columns of equal count, and each column runs as a serpentine,
one clock root at a time, so that a chain changes trees as seldom as it
can. A lockup latch (``DLLx1``) is placed wherever a chain passes from one
tree to another. ``scan_en`` gets a buffer tree of ``BUFx4`` cells with
at most 45 flip-flops on a leaf net.

Once the clock tree stands, each chain keeps its flip-flops and its ends and
is ordered again so that the flip-flops of one leaf net of the tree follow
each other, leaves in the order in which the chain first reached them. A hop
between two leaves carries their skew and the derate of both branches into
its hold check. Ordered by leaf, the 16 chains change leaf 909 times in
13,376 hops. The
lockup latches are placed again where a chain changes tree.

ASAP7's scan flip-flop has only an inverted output, so the data inverts at
each stage of a chain. The flow writes the order of every chain with its
lockup latches. The scan shift simulation runs through every chain.

ECO 1
=====

Release 1.0 lost cycles on ``swN_tx`` after every stall of ``swN_tx_ready``.
Its ``sw_tx`` read the packing banks one beat ahead of the transmit
registers, rewound the read on a stall and read the held beat again in every
cycle of the stall. The outbound aligner's writes waited through the stall,
took the banks once it ended and pushed the reads back, so the first full
payload after a hold took up to 13 cycles against the steady 9. Release 1.1
changes ``sw_tx`` and the arbitration of the packing banks, as an ECO on the
routed database of release 1.0.

Transmit side
-------------

``sw_tx`` keeps its transmit registers and gains two spare registers of 256
bits, which hold beats in send order behind them. The read side walks the
beats of closed payloads in order, starting the payload in the record
register as soon as its own reads of the payload before are done, and
issues a bank read only when

    spare beats + beat arriving now + read issued last cycle
    - data beat taken into the transmit registers now  <  2

so the beat that a read returns two edges later always has a place. With a
backlog the sum stays at 2, so a beat is ready whenever the transmit
registers take data. A stall fills the spare registers within two cycles and
then stops the reads, and when ``swN_tx_ready`` returns the two spare beats
cover the two cycles until the first new read arrives. The transmit
registers follow three rules:

* A header beat is taken only while no payload is being sent, with a
  credit, and only once the read of the payload's first data beat has been
  issued, so that the data beat can follow in the next cycle.
* A data beat is taken only while its own payload is being sent, from the
  oldest spare register or, when none waits, straight from the banks.
* Reads of the next payload need no credit, so its first beats may wait in
  the spare registers for a credit.

Every arriving beat is written into the free spare register, so that the
enables of the spare registers' eight clock gates come from registers
alone (the arrival flag and the write pointer), and it is counted only when
the transmit registers do not take it at once. Which beat the transmit
registers take as data (the older spare, the newer spare or the arriving
beat) is decided a cycle ahead and held in three registers, copied for each
64-bit slice, so that no select of the 256 inputs is worked out in the
cycle that uses it. ``swN_tx_ready`` still only selects between two plans
worked out from registers, for the reads, the spare pointers and these
selects, and holds the transmit registers through their clock gates and the
control registers directly.

The packing banks take a write only in a cycle without a read, so a read is
never displaced and never repeated, and the aligner's urgent flag is
removed. With a backlog of full payloads the reads leave one cycle free at
every header beat and stop two cycles into a stall, so a waiting write gets
the banks within a few cycles.

The rule that follows: from the edge that takes a payload's header beat
through the edge that takes its last beat, ``swN_tx_valid`` stays high, so
a full payload takes exactly 9 cycles plus the cycles inside it in which
``swN_tx_ready`` is low, whether or not its header waited. The testbench
checks this in every cycle of every run, and ``FIGURE
payload_cycles_after_hold`` from the workload run must be 9.

Timing of the ready pin
-----------------------

``swN_tx_ready`` arrives 400 ps into the cycle at the east pins. The enable
that reaches the packing banks at the west end of each macro row comes from
the ``read_request`` and ``read_address`` registers of ``sw_tx``, so the pin
ends at registers and clock gate enables as in release 1.0 and no path from
it crosses to the banks in the same cycle. In the release 1.0 layout these
registers sit in the band about 108 um west of the pins, and at SS in
``func_gen2x2`` the pin reached the enable of a transmit clock gate with
63.6 ps to spare and the read address registers with 64.6 ps. The read
address reached the banks with 185.7 ps to spare, and the bank read data
reached the transmit registers with 296.7 ps, so the added load of the
spare registers and the second level of selection in front of the transmit
registers have room. The figures of the ECO layout are in its run record.

The change as an ECO
--------------------

The RTL, testbench, constraints and flow of release 1.0 stay as they are and
still rebuild its database. The RTL, bench and reference model change is one
patch in ``eco/``, which make applies to a copy under ``build/``. The copy is
synthesized as release 1.0 is, and the ECO stages change the routed database
of release 1.0, saving a database after each:

#. The patched netlist is brought to the released scan form: every
   flip-flop becomes the scan cell that the released layout has, and the
   released chains are stitched through it again, so that the difference is
   functional logic alone.
#. The routed database takes on that netlist. Cells and wires that still
   serve stay; the stage lists every register whose logic changes, with its
   reason, and stops on a change that has none.
#. The new cells are placed around the released ones, which are locked.
   Each spare flip-flop starts at the gate of the transmit registers' input
   logic that it feeds, which stands where the released logic of that bit
   stood, so the read data keeps its released span from the banks and only
   the buffered path to the transmit registers crosses the band. Each spare
   clock gate copies the gate of the transmit slice beside it, with a copy
   of every clock buffer below it, each copy at the middle of what it
   drives. The spare gates of one released ``clk_sw`` net take their clock
   from a copy of that net's driver, which stands beside it on the same
   parent net, so that no released clock net gains more than one load. The
   spare bits of a gate are shared out over its leaf copies by place, as
   many to each copy as its original clocks.
#. The new clock leaves are balanced against their originals by the timer,
   on placement estimates at the slow corner. Each spare gate takes delay
   stages in front of it until the mean arrival at its registers, less
   that at its model's, is within 5 ps; each leaf copy then takes the
   buffer size that brings its registers nearest its original's, with no
   more slew than its original gives. The other new flip-flops that
   ``swN_tx_ready`` reaches join released ``clk_sw`` leaves near them, at
   most four to a leaf and within the tree's cluster size, on leaves whose
   arrival lies near that of the leaves of the released registers that the
   pin reaches. This is done once more on the legal places. The new
   flip-flops of a port are cut from west to east into eight groups, in
   sizes that bring the port's chains to equal length, ordered by clock leaf
   within a group, and each group is inserted into the hop of one chain
   between two flip-flops of its own clock root that it lengthens least,
   with a buffer at each end of the group. No chain changes tree for them,
   so no lockup latch is added, and the chain ends at the scan pins stay.
   The new flip-flops and clock gates take ``scan_en`` from a tree of their
   own, 25 leaves under a root buffer on the pin's net.
#. The limits of the new nets are repaired on placement estimates: the
   netlist change brings select nets of up to 250 loads unbuffered.
#. The nets that the change made or touched are routed again; every other
   wire stays.
#. Setup and hold are repaired on the routed layout with extracted
   parasitics, and hold in scan shift in a session of its own. The
   repairs can size only new cells and buffer only the nets that new cells
   drive or that gained four or more new loads, and in scan shift the
   released scan inputs; every released cell keeps its cell and place.
#. Fill, the final checks and the GDS, by the release's own final stage.

The outline, pins and pin order stay, and no released cell that stays in
the design moves. The change adds about 300 um2 of flip-flops and 100 um2 of
logic to the 6,446 um2 of the frozen netlist, which would start the
floorplan at about 55% utilization. The outline is not derived again, so
the 54% starting utilization remains a figure of release 1.0.

ECO 2
=====

Release 1.2 meets every limit, but its east inputs have little setup to
spare at SS: 43.0 ps at ``sw0_rx_data`` and 47.2 ps at ``sw1_rx_data``
against the 400 ps input delay, with ``swN_rx_valid`` at 98.7 and 108.5 ps.
Each data input reaches its capture register in ``sw_rx`` through three or
four hold cells. Over all data inputs these add up to 198.8 ps of delay at
SS and up to 99.6 ps at FF (the largest figures of different inputs), while
the worst hold slack of the data inputs at FF is still 32.3 ps. The
layout holds 6,941 hold and delay cells (500.2 um2), most of them inserted
by the router's repair, which times hold with margins of its own. Release
1.3 is an ECO on the routed database of release 1.2 that gives the east
inputs their setup back and takes out the hold cells that no hold check
needs. It changes no RTL, bench, constraint or patch, and it leaves the
clock tree, placement of every remaining cell and every wire it does not
join as they are.

Measurement
-----------

The figures below are those of the release 1.2 layout with sign-off's
extracted parasitics in ``func_gen2x2``. Their run record lists every kind
and east pin group.

.. list-table::
   :header-rows: 1

   * - hold and delay cells by kind
     - cells
     - area (um2)
     - delay at SS over delay at FF
   * - east data inputs
     - 1,758
     - 143.7
     - 2.58
   * - register to register
     - 2,229
     - 139.9
     - 2.50
   * - SRAM inputs
     - 1,241
     - 101.9
     - 2.33
   * - scan hops
     - 813
     - 50.6
     - 2.46
   * - link capture, west, test and reset inputs
     - 443
     - 33.7
     - 2.56
   * - east outputs
     - 189
     - 13.5
     - 2.39
   * - east ready, credit, valid and last inputs
     - 47
     - 3.7
     - 2.31
   * - added by ECO 1
     - 221
     - 13.2
     - 2.44

A hold cell costs between 2.3 and 2.7 times as much delay at SS as it buys
at FF. Of the kit's cells in a hold chain, the HB cells of the RVT flavour
cost most (2.6 to 2.95 by the kit's tables, with the 5% derates) and those
of the SLVT flavour least (2.3 to 2.4), for about 40 times the leakage.

Method
------

ECO 2 decides by tables of the ECO 1 layout. The open timer that sign-off
runs extracts the routed wires of the ECO 1 DEF and writes, for each mode
and corner in a session of its own, the worst setup and hold slack at each
cell's output and the delay of each buffer and hold cell. Sign-off also
times the data inputs of the scan flip-flops in ``scan_shift``, which the
kit's Liberty conditions on ``scan_en`` low, so the ``scan_shift`` tables
leave ``scan_en`` free. Every decision below keeps at least 10 ps of hold
slack, in every mode and at both corners, at every cell output it changes,
to cover the wire that a removal joins and the difference between these
tables and sign-off's timing, which reached 7 ps on the link capture paths
in the first try.

#. East data, valid and last inputs. On each input's worst setup path, its
   hold cells and port buffer may each keep their cell, take a faster
   threshold flavour in the same footprint, or (hold cells) leave. The new
   delay of a cell is its delay in the layout scaled by the kit's tables of
   the two cells. Of the choices whose early delay saved at FF and at SS
   fits the hold slack of the path, the one of least leakage that brings
   setup at SS to 115 ps is taken (the specification's 100 ps, and 15 ps
   for the tables, whose foretold setup came out up to 10 ps above
   sign-off's on these paths). Where none does, the choice of most setup
   is taken. A slower flavour is not offered: on a port buffer that drives
   a long wire from its pin, the scaled delay of a slower flavour fell 16 ps
   short of the real one, and its slower slew slowed the cells behind it.
#. Every other hold cell leaves where the hold slack at its output, less its
   own delay and less the delay of the hold cells already taken out in
   front of it, keeps the margin at both corners in every mode, and where
   no hold cell already taken out behind it would lose more slack than it
   has left. A cell whose fan-out through logic reaches more than 4,000
   cells stays, and so does a cell with no timed hold check in any mode.
   The hold cells on the ready and credit inputs' worst setup paths, the
   block's worst, may leave like any other, and those inputs take no new
   hold cell.
#. Logic cells of the SLVT and LVT flavours take the slowest flavour that
   keeps 50 ps of setup at SS at their output and at the outputs that drive
   their inputs, which the new cell's input capacitance loads, in
   ``func_gen2x2`` on the timer and in the other two modes by their
   tables. Where one of those outputs had less than 50 ps, the swap must
   cost it nothing. A swap that breaks a slew or capacitance limit at SS
   goes back. Registers, clock gates, every cell that the timer finds on a
   clock network, the clock wrappers' cells (the clock muxes, OR gates and
   delay cells among them), the reset synchronizers, hold cells, ECO 1's
   clock cells and every cell on an east, ready or credit input's worst
   setup path keep their cells, and so does a cell with no timed setup
   check. The 1,000 cells with most slack are tried.
#. The listed hold cells leave the ECO 1 database, their loads joining
   their input nets, and the swapped cells take their new cell in the same
   footprint. Only the joined nets are routed again, by ECO 1's routing
   stage, and fill, the netlist and the GDS come from the release's final
   stage.
#. Sign-off's timing and electrical checks on the ECO 2 layout come before
   its whole run. The stages foretell delays from tables and do not time
   the routed result themselves, so a miss there sends the plan back with a
   larger margin.

Candidates that were weighed and not taken:

* Moving the east capture registers to other clock leaves. Their clock
  comes through the capture gate of ``sw_rx`` and two levels below it, so a
  move changes the leaves of 516 registers. The same change also moves
  their clock at SS, where it costs setup, and no limit of the
  specification asks for it.
* Placing the capture registers nearer their pins. The wire from a pin to
  its register is under 10 ps at SS on the worst paths, and every move
  would reroute the register's clock.
* Downsizing logic. A new size changes the footprint, so the placement and
  the wires around it, which the ECO leaves as they are.

No clock net, clock cell or register changes, so the clock figures of the
specification move only with the wires and loads around the tree (by under
1 ps in release 1.3).

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - target of release 1.3
   * - setup of ``swN_rx_data``, ``swN_rx_valid``, ``swN_rx_last`` at SS
     - +43.0 ps
     - at least +100 ps in both functional modes
   * - setup of ``swN_tx_ready``, ``swN_tx_credit`` at SS
     - +32.8, +114.7 ps
     - no lower than release 1.2's, with no hold cell added
   * - worst setup (``setup_slack_ns``)
     - +32.8 ps
     - no lower, as a goal
   * - hold
     - +9.6 ps
     - met in every mode at SS and FF
   * - area of hold and delay cells
     - 500.2 um2
     - at most 400.1 um2 (20% less)
   * - leakage (``leakage_power_mw``)
     - 2.675 mW
     - 10% less, as a goal
   * - power and cell area
     - 151.7 mW, 8,996 um2
     - lower, as goals

The leakage goal cannot be met by any change to cells. Sign-off reads
leakage at TT, and the 20 macros' Liberty views give 2.578 mW of the 2.675
mW. Every cell of the layout together leaks 0.097 mW, so even a layout
whose cells leaked nothing would be 3.6% lower. The goal stays open with
this figure, and the threshold swaps take what the cells allow.

Spare cells
===========

Releases 1.0 to 1.3 hold no spare cells, so every late change needed new
cells and all layers. Release 1.4 places clusters of spare cells in free
sites of the release 1.3 layout (ECO 3), so that a functional fix can be
made in the metal and via layers alone.

Set
---

The set follows the design's own cell mix. Of the 47,532 standard cells of
release 1.3, 30% are scan flip-flops, 17% inverters, 16% AND-OR gates of
the aligners' select trees and 8% buffers, and most of the rest are simple
NAND, NOR, AND, OR and OR-AND gates. A late fix most often needs an
inverted or gated term, a small decode, a two-input select or one more
register bit, so each cluster holds the cells below, of the RVT flavour
that 78% of the design's cells have and at the drive of the design's own
small cells.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in each cluster
   * - inverter
     - ``INVx2``
     - 2
   * - buffer
     - ``BUFx2``
     - 1
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - AND, OR
     - ``AND2x2``, ``OR2x2``
     - 1 each
   * - AND-OR-invert, OR-AND-invert
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
   * - AND-OR, OR-AND
     - ``AO22x1``, ``OA21x2``
     - 1 each
   * - flip-flop
     - ``SDFHx1``
     - 1, where a clock leaf is near
   * - tie cells for the inputs
     - ``TIELOx1``
     - 2

The kit has no multiplexer cell. ``AO22`` with one spare inverter on the
select makes a two-input multiplexer, and ``AO22`` with one input of a pair
left on its tie serves as a second AND gate.

Every input of a spare is tied low by the cluster's tie cells, at most 16
inputs to a tie cell, and every output is left open. A spare flip-flop has
its data, scan input and scan enable tied low, and its clock pin joins the
leaf net of the nearest ``clk_sw`` flip-flop whose clock comes through
buffers alone, with no clock gate or divider on the way, so a metal fix can
use it without a new clock wire and it clocks in every cycle. A clock pin
cannot be left tied, since sign-off then finds an unclocked register. The
flip-flop must lie within 20 um of the cluster's point and its leaf must
hold no other spare, since a long stub or several spares on one leaf slow
that leaf's clock edge at every sink (four spares and stubs of up to 54 um
took one leaf to 65.6 ps of clock slew at TT, against the 60 ps limit).
Where no such flip-flop exists, most of all among the aligners, whose
registers are all behind clock gates, the cluster has no spare flip-flop. It is
kept out of the scan chains, because it holds no state of the design, and
a chain through spares would change the chain lengths and the scan shift
figures every time a spare is used. A spare that a fix takes can be
stitched into its chain by the same metal change. Spare and tie cell names
begin ``spare_``, and every spare is placed under ``dont_touch``.

Placement
---------

The clusters stand on a grid of tiles over the core, 9 by 10 tiles of
24.8 x 15.0 um. A tile that holds 20 standard cells or more gets one
cluster at the centroid of its cells, which puts clusters into the band
between the macro rows and into the channels between the banks and in the
middle of each row, where logic stands. Each port's control units
(``port_cfg``, ``crc_check``, ``sw_rx`` and ``sw_tx``) and the clock
generator get one more cluster each, at the centroid of their registers
with the data registers left out, so clusters are densest by the control
logic. This gives 82 clusters (73 on the grid and 9 by control units). The
spares take free sites next to their cluster's point, with every start cell
locked, and no start cell moves.

.. figure:: figures/u3a_spare_clusters.png
   :width: 100%

   Spare clusters of release 1.4 (highlighted) over the ECO 4 layout.

The distance from a standard cell to the nearest spare of each kind is
measured as the sum of its x and y distances. Every standard cell of the
band lies within 25 um of a spare of every logic kind, and every standard
cell of the block within 60 um. The cells beyond 25 um stand in the narrow
pin channels between the banks of a macro row, which hold a few cells
each. 52 of the 82 clusters have a spare flip-flop, and every standard cell
of the band lies within 45 um of one, every standard cell of the block
within 80 um.

Budget
------

The 82 clusters hold 1,118 spares and 164 tie cells (1,282 cells,
123.0 um2), which is 2.7% of the cells, 1.4% of the cell area and 1.1% of
the 10,960 um2 that fill and decap cells took in release 1.3. Spares are outside the planned size of
about 50,000 instances and outside the hold-cell count (their names are
not those of hold cells), but inside the SLVT share, the cell area and the
utilization, which the project's scripts measure with them.

Ready input
-----------

The east inputs are timed against the ``clk_sw`` register whose clock
arrival is nearest the mean arrival of all ``clk_sw`` registers. The spare
flip-flops join that mean, and among the registers within 0.5 ps of it the
late arrival at SS spans 297.6 to 313.1 ps (half of them between 310.8 and
312.3 ps). In the first try the reference moved from a register at 310.5 ps
to one at 312.5 ps, and the east inputs lost 2.0 ps of setup with no data
path changed, so that ``sw0_tx_ready``, whose worst path sets the block's
worst setup, ended at +39.4 ps. ECO 3 therefore takes back the delay of one
repair buffer on that path. In the open timer, with the wires of the spare
stage extracted, the ready input whose worst path lies within 10 ps of the
block's worst is found, and on it the first buffer (other than the port
buffer) that an inverter or buffer drives. The gate behind it on the path
takes the buffer's input net, and the buffer keeps its other loads. On
``sw0_tx_ready`` this moves one input of the AND gate in front of the
transmit clock-gate enables and the ``send_last_beat`` registers from
``load_slew20691`` to the 11x inverter that drives it.

Targets of ECO 3
----------------

ECO 3 adds only the spares and their tie cells, removes, resizes and moves
no cell, and routes only the tie nets, the clock leaf nets that gain a
spare flip-flop and the two nets of the ready input's bypass (218 nets),
with at most as many neighbours moved by the router. Worst setup must stay at or above release 1.3's +41.4 ps,
and hold must be met in every mode at SS and FF. The clock tree keeps its
cells and places, and the spare flip-flops are its only new sinks.

ECO 4
=====

Closing rule 3 closes a part-filled payload after ``CLOSE_TIMEOUT`` idle
clk cycles, set at twice the 32 cycles in which a streaming Gen 2x1 link
fills a chunk. At Gen 2x2 a link fills a chunk every 16 cycles, so the
same 64 cycles hold a lone short packet on an idle Gen 2x2 link 32 cycles
(25.6 ns) longer than the rule needs. Release 1.4 makes the timeout follow
the port's rate select, in metal only on the spares of ECO 3.

Rule
----

.. list-table::
   :header-rows: 1

   * - rate select
     - close timeout
     - derivation
   * - Gen 2x2
     - 32 clk cycles (``CLOSE_TIMEOUT_GEN2X2``)
     - twice the 16 cycles of one chunk
   * - Gen 2x1
     - 64 clk cycles (``CLOSE_TIMEOUT_GEN2X1``)
     - twice the 32 cycles of one chunk

The idle timer (``idle_cycles``, 6 bits) counts clk cycles in which the
aligner holds at least one byte and takes no chunk. It is at its stop when

``idle_cycles[4:0] == 31 && (idle_cycles[5] || rate_sel == Gen 2x2)``

where ``rate_sel`` is the rate select register of ``port_cfg`` (0 for Gen
2x2), read in the same cycle. At its stop the timer holds its count. The
payload closes in a cycle in which the timer is at its stop, the aligner
has room and no chunk is offered, so a lone packet closes 32 (Gen 2x2) or
64 (Gen 2x1) cycles after its last chunk reached the aligner. A chunk taken
in the stop cycle wins, as before, and restarts the timer with the payload
still open. A timeout that falls due while the aligner has no room fires
once room returns.

A rate change while the timer runs therefore acts as follows, where c is
the count in the first cycle that sees the new rate.

.. list-table::
   :header-rows: 1

   * - change
     - count c
     - the payload closes
   * - Gen 2x1 to Gen 2x2
     - 0 to 31 (for example 20)
     - when the count reaches 31, 32 idle cycles in all
   * - Gen 2x1 to Gen 2x2
     - 32 to 63 (for example 40)
     - when the count reaches 63, 64 idle cycles in all, as at Gen 2x1
   * - Gen 2x2 to Gen 2x1
     - 0 to 30
     - when the count reaches 63, 64 idle cycles in all
   * - Gen 2x2 to Gen 2x1
     - 31, the timer held at its stop for room
     - when the count reaches 63, 32 cycles after the change

A change to Gen 2x2 late in the count thus keeps the Gen 2x1 timeout, and
a change to Gen 2x1 while a Gen 2x2 timeout waits for room restarts the
wait for the last 32 counts. No payload closes by timeout before 32 idle
cycles, and none waits longer than 64 idle cycles except in that last case
or for room, so the change needs no new register. A rate change is made by
a configuration packet, after which the link layer renegotiates, so these
cases are rare, and each costs at most one late close.

Mapping onto spare cells
------------------------

Synthesis builds the stop of each timer as the OR of its six inverted bits
(the register's ``QN``), which is low when the count is 63. The new stop
moves one input of that OR tree from ``QN`` of bit 5 to ``QN`` AND
``rate_sel``, which is ``QN`` at Gen 2x1 and 0 at Gen 2x2. ``rate_sel``
itself already drives an inverter on the register's ``QN``. Each port
therefore takes one spare ``AND2x2``: its inputs leave the tie net for bit
5's ``QN`` net and the inverter's output net, and its output takes the OR
gate's bit-5 pin. The stage finds the timer's registers, the OR gate that
takes bit 5 into the OR of all six bits (each net below that one must feed
only the tree), the inverter and the nearest free spare by query, and stops
where one of them is not found exactly once, or where the OR of all six
bits does not reach the data input of every timer bit, since the counter's
own stop must move with the close. It changes four connections a
port and eight nets in all, and no cell, fill cell or placement.

Targets of ECO 4
----------------

No cell added, removed, resized or moved, and the fill unchanged; the nets
rerouted as the stage counts them; the bench's close timeouts of 32 and 64
cycles; worst setup at or above release 1.3's +41.4 ps and hold met in
every mode at SS and FF; the routed netlist proved equal to the RTL with
ECO 1's and ECO 4's patches.

ECO 5
=====

Releases 1.0 to 1.4 can corrupt outbound payloads while the switch withholds
transmit credits. Release 1.5 removes the fault, in metal only on the spares
of ECO 3.

Fault
-----

The aligner writes a payload's boundary record into slot ``record_slot`` of
the outbound boundary store as soon as it closes the payload (see Outbound).
The payload's last beat reaches the packing queue later, through the rotate
stage, the merge buffer and the bank write registers, and only then counts
in the queue's held count (``held``, payloads whose last beat is in the
queue and which ``sw_tx`` has not yet freed). The queue stops writing beats
while all 32 slots are held, but nothing stopped the aligner from closing
payloads: its ready stayed set as long as the merge buffer had room, so it
went on taking chunks and closing payloads by any of the closing rules
until the merge buffer was full. Each such close wrote a record 32 slots
ahead of one that ``sw_tx`` had not yet fetched. ``sw_tx`` holds the
record of the next payload to send in its own register, so the first
overwrite fell on the second unsent payload. With every transmit credit
withheld, one-byte packets every 40 cycles and the port at Gen 2x2, payload
22 of each port left with the record of a later payload (4 ends over a
one-byte packet). Back-to-back short packets, which close payloads by their
fourth end, reach the same fault without the timer once all 32 slots are
held.

A record is lost only from the 34th closed payload that ``sw_tx`` has not
freed, since ``sw_tx`` already holds the first one's record. No run of the
bench of release 1.4 sent such a payload. The ``stalls`` run with seed 2
reached 33, one short, and the full-queue case of ``reset_release`` reached
38 but ends with ``rst_sw_n``, which discards every payload before any is
sent. The ECO 5 run record gives the figures of every run.

Rule
----

From release 1.5 the aligner's ready register is also cleared while the
queue's held count is 24 or more (``HELD_LIMIT``). In the cycle after such
a count the aligner takes no chunk and closes no payload (the take behind a
spilling fourth end of section ECO 7 included). The ready register is not
behind a clock gate, so it follows ``held`` in every cycle, also on an idle
link.

.. list-table::
   :header-rows: 1

   * - term
     - count
     - derivation
   * - closed payloads on their way to the queue
     - at most ``MERGE_ENTRIES`` + 1 = 7
     - rotate stage and merge buffer (the room rule keeps them within the 6
       entries) and the bank write registers
   * - age of the held count at the ready register
     - 1
     - the register reads ``held`` of the cycle before
   * - ``HELD_LIMIT``
     - ``SLOT_COUNT`` - ``MERGE_ENTRIES`` - 2 = 24
     - so that closed payloads that ``sw_tx`` has not freed never exceed 31

The room rule keeps the merge buffer from holding more than 5 closed
payloads at a close, so a limit of 26 would also keep every record. The
limit is set at 24 because it keeps ``held`` below 32 in every case, so
the queue's own write stop never acts, and because ``held`` < 24 needs only
two gates (Mapping onto spare cells).

While the aligner waits for a slot:

* The idle timer counts as before, stops at its limit and holds there. The
  close by rule 3 waits.
* No chunk is taken, so no payload closes by size or by a fourth end.
* The gearbox and the CRC checker hold their words. Once the checker's
  buffer is full, ``lkN_rx_ready`` falls and stays low until the aligner
  takes chunks again. No word is lost.

``sw_tx`` frees a slot in the cycle after the edge at which the switch takes
a payload's last beat, ``held`` drops at the next edge, and the aligner's
ready is set at the edge after that. In that first ready cycle the waiting
payload closes by rule 3 if no chunk is offered. If a chunk is offered, the
chunk is taken and joins the open payload, as in any cycle in which the
timer is at its stop, and the timer restarts. A payload may therefore hold
packets that arrived more than the close timeout apart, but only after a
wait for a slot.

With credits withheld the queue now stops between 24 and 31 held payloads,
depending on how many closed payloads were on their way when the limit was
reached, where release 1.4 filled all 32 slots before the aligner stopped.
The limit never acts while ``sw_tx`` keeps up, because a backlog of 24
payloads needs the switch to withhold credits or ``swN_tx_ready`` for at
least 24 payload times.

The rule changes no other unit. ``rst_sw_n`` clears ``held`` with the rest
of the ``clk_sw`` logic, so the limit never outlives a reset, and a rate
change or a configuration packet acts on the timer and the credit pools as
before, whether or not the aligner waits.

Mapping onto spare cells
------------------------

``held`` is six registers of ``pack_queue`` with ``QN`` outputs, and
``held`` < 24 is ``QN[5] AND (QN[4] OR QN[3])``. Each port takes one spare
``OA21x2`` beside the held registers, with inputs ``QN[4]``, ``QN[3]`` and
``QN[5]``, and one spare ``AND2x2`` beside the gate that drives the
aligner's ready register. Both come off their tie nets.

Synthesis builds the ready register's next value as an ``AND3`` whose
third input carries the room rule, the aligner's longest path (+100 ps of
setup at SS on port 0). An ``AND2`` behind that gate cost 62 ps there on
the first layout, which left +38.0 ps against the target of +41.4 ps. The
limit therefore enters at the ``AND3``'s input with the most setup slack:
the ``AND2`` takes that input's net and the OA21's output, and its output
takes that input pin. This is the same function, since the ``AND3`` drives
only the ready register. The stage finds the registers, the gate (which
must be an AND gate whose output drives only the register), each input's
slack with placement estimates and the nearest free spares by query, and
stops where one of them is not found exactly once. No cell, fill cell or
placement changes.

Targets of ECO 5
----------------

No cell added, removed, resized or moved, and the fill unchanged; at most
twice the 16 nets that the stage connects rerouted, as ECO 3 bounded the
router's moves of neighbours; the bench's ``overrun`` case passing in
the ``credits`` run, with ``FIGURE overrun_waits_port0`` and ``FIGURE
overrun_waits_port1`` at least 1 (cycles in which, as seen at the pins, a
close by the timer was due while the payload 24 places back had not been
completely taken on ``swN_tx``); the close timeouts of 32 and 64 cycles;
``FIGURE payload_cycles`` at most 9; worst setup at or above release 1.3's
+41.4 ps and hold met in every mode at SS and FF; the routed netlist proved
equal to the RTL with the patches of ECO 1, ECO 4 and ECO 5.

ECO 6
=====

Release 1.6 mends two faults of the RTL of releases 1.0 to 1.5, in metal only
on the spares of ECO 3.

Reset taken as data
-------------------

Up to release 1.5 the core clock logic took the synchronizer outputs, which
are asserted between clock edges. Some of its registers take a reset as data
without being cleared by it. ``ib_gearbox`` pops its head chunk while
``rst_link`` is asserted, and ``ib_aligner``'s ``used``, ``buffer_count``
and read and write pointers, which only ``rst`` clears, count that pop. A
link reset that falls within a cycle reaches those twelve bits along paths
of different lengths, so some of them can take the pop at the next edge and
others not. With ``used`` popped and the pointers not, ``used`` wraps and
the port never again offers a word on ``lkN_tx``; the other splits take a
merge entry away for good or leave the pointers an entry apart. The same
holds, without a lasting effect, for every register that holds its value
while a reset is asserted, and for the PCLK edge strobes, which took the
power-on reset as data.

From release 1.6 the core clock logic takes the clocked copies of the
resets (section Resets), and the power-on reset is a register of its own.
The synchronizer outputs clear only the PCLK registers and the reset
generator's own, and gate ``lkN_rx_ready``, ``lkN_tx_valid``,
``swN_rx_ready``, ``swN_rx_credit`` and ``swN_tx_valid``, which therefore
fall at once as before. The core clock logic is cleared from the second
``clk_sw`` edge after a pin falls and leaves reset one edge later than in
release 1.5, so ``swN_rx_ready`` and the first ``swN_rx_credit`` pulse rise
at the fourth ``clk_sw`` edge after ``rst_sw_n`` is released (u3a
Interface, Resets and traffic in flight). In the cycle or two between a pin
falling and the core clock logic being cleared, that logic runs on, but no
transfer leaves or enters at the east pins, whose gates take the reset at
once. A beat that the switch holds on ``swN_rx`` in that cycle can still be
captured inside ``sw_rx`` at the first edge, and is discarded by the reset.
``port_cfg``, which only the power-on reset clears, would keep a
configuration packet so captured, so ``sw_rx`` raises ``cfg_write`` only
while the clocked ``rst`` is low. That copy is asserted from the same first
edge, so a configuration packet transferred before the pin fell is still
written and one offered as it falls never is.

The project's reset check (``scripts/reset_data_check.py``) reads a gate
netlist and follows each synchronizer output, under every setting of the
other resets, to every register, clock gate enable and macro input that it
reaches. A register passes only where its next value is a constant while the
reset is asserted. Release 1.5's synthesized netlist fails it on 368
registers, the inbound aligner's counters among them, and release 1.6's
synthesized and routed netlists pass it.

Room rule at a merge depth of two
---------------------------------

The aligner's ready register was set only while ``count_after`` +
``pending_after`` + 2 fitted in ``MERGE_ENTRIES``, so that a take could
always write the two beats of a fourth end that spills into the next beat.
With two entries that needs an empty buffer and no write pending, so every
chunk that completes a beat, and every close, cleared ready for the next
cycle. The eop word of a packet of 32k + 1 to 32k + 4 bytes releases a
full chunk and its tail together, the tail waited, and ``lkN_rx_ready`` fell
for one PCLK cycle in every such packet. A chunk offered right after a close
also waited a cycle, so its timer started late and a packet 33 cycles behind
it at the pins joined its payload.

From release 1.6 the margin is ``ROOM_MARGIN``: 2 where ``MERGE_ENTRIES`` is
3 or more, as before, and 1 at two. With a margin of 1 the second beat of a
spilling fourth end can find the buffer full, so it waits in the partial
register (``flush`` held) until an entry is free or a beat pops, and the
room rule counts it as pending meanwhile. While it waits the buffer is full,
so ready is low and no chunk or timeout can meet it. At depths 3 to 6 the
flush never waits and the logic is that of release 1.5, so the layout's
aligner, at a depth of six, is unchanged. The closed payloads on their way
to the queue are still at most ``MERGE_ENTRIES`` + 1, and ``HELD_LIMIT``
stays as section ECO 5 derives it. The outbound slot model checks the rule
at two entries with payloads of three beats, where the flush waits, and
stops on a merge buffer overflow without the wait. The outbound aligner's
own bench reaches the wait at two entries, with chunks offered back to back
and pops stalled as the packing queue stalls them. Behind the link and the
gearbox a spilling fourth end needs at least nine link words, and the
outbound path's bench has not reached the wait.

Mapping onto spare cells
------------------------

The room rule leaves the layout unchanged. For the resets, the stage finds
the synchronizers, their test multiplexers, the power-on gate and the east
output gates by query, and stops where one is not found exactly once.

* Three spare ``SDFHx1``, each the nearest free one to its synchronizer's
  second stage, sample that stage's output through a spare ``INVx2``
  beside them, since an ``SDFHx1`` with ``SE`` tied low gives the
  complement of its ``D`` on ``QN``. Each was already on a ``clk_sw`` leaf,
  so the clock tree does not change. The first stage keeps the second as
  its only load, as the crossing check requires. The link multiplexers take
  the copies in place of the second stages.
* The switch reset's multiplexer drove its tree and, through one buffer,
  the six east output gates. A spare ``AO22x1`` beside it forms the same
  multiplexer from the clocked copy and takes the tree; the old multiplexer
  keeps the second stage for that buffer alone.
* Synthesis made the power-on reset an ``OR3`` of the inverted second
  stages behind an inverter. A spare ``SDFHx1`` beside the gate samples the
  ``OR3``, and its ``QN`` takes the inverter's place at the multiplexer.
* Synthesis shared the two ``swN_tx_valid`` gates with logic inside the
  port whose registers they help clear. A spare ``NOR2x1`` beside each takes
  the nearest net of the clocked tree and the gate's other input, and takes
  over those inside loads.
* Synthesis made each port's ``cfg_write`` an ``OR5`` of the receive
  registers that gives its complement and reaches ``port_cfg``'s seven
  registers alone. A spare ``OR2x2`` beside it adds the nearest net of the
  clocked tree that is high in reset and takes over every load of the
  ``OR5``.

Targets of ECO 6
----------------

No cell added, removed, resized or moved, and the fill unchanged; at most
62 nets rerouted, twice the 31 that the reset change connects; the bench's
``overrun`` case and the close timeouts of 32 and 64 cycles as in release
1.5; the depth-two runs of the outbound path's bench and the outbound
aligner's bench passing, with the flush wait reached; the reset
check passing on the synthesized and the routed netlist; worst setup at or
above release 1.3's +41.4 ps and hold met in every mode at SS and FF; the
routed netlist proved equal to the RTL with the patches of ECO 1, ECO 4,
ECO 5 and ECO 6.

ECO 7
=====

Release 1.7 mends a fault of the outbound aligner of releases 1.0 to 1.6:
a chunk that reached the aligner right after a close could wait a cycle, at
every merge depth. At the layout's depth of six the change is made in metal
on five spare cells a port.

Chunk behind a close
--------------------

The room rule of section ECO 6 counts the beats still on their way to the
merge buffer. Right after a close, while the close's beats are still on
their way, it can clear ready at a depth of two or three although the
buffer is otherwise empty:

* A fourth end that spills into the next beat writes two beats, one a cycle.
  In the cycle after the take the first is written and the second is
  pending, so the sum is 1 + 1 + ``ROOM_MARGIN``, which is 3 at a depth of
  two and 4 at three.
* A timeout on a beat boundary writes its close marker in the cycle in which
  a full chunk is taken. With the full chunk's beat pending the sum is again
  1 + 1 + ``ROOM_MARGIN``, and the tail that the same eop word releases a
  cycle later waits.

Ready is also cleared for the cycle right after the take of every spilling
fourth end, at every depth, because the second beat is written from the
partial register in the cycle after, while a chunk taken in between would
reach the merge stage. The fourth end can be the tail that an eop word
releases a cycle after its full chunk, so a one-word packet on the next
``lkN_pclk`` edge reaches the aligner in that cycle.

A chunk that waited was taken a cycle late, so its idle timer started a
cycle late, and a chunk that reached the aligner 33 cycles after it fell in
the timer's last cycle and joined its payload. With packets of 20, 20, 12
and 16 bytes closing a payload of 68 bytes, a 2-byte packet on the next
``lkN_pclk`` edge and a 100-byte packet whose ninth word was taken 34 cycles
after it, the two shared a payload of 102 bytes at depths two and three.
With packets of 9, 10 and 10 bytes and one of 36 bytes whose tail is the
spilling fourth end, a 2-byte packet on the next edge and a 1-byte packet
33 cycles after it shared a payload at every depth. By section Closing
rules they must not, and no slot was waited for.

Depths two and three
--------------------

From release 1.7, at depths of two and three, the aligner also takes a
chunk while its ready register is clear if the chunk completes no beat and
closes no payload (``quiet_take``), since such a chunk writes nothing into
the merge buffer. Two registers allow this only where no waiting flush can
meet the chunk in the merge stage and the slot limit of section ECO 5
allows a take:

* ``quiet_ready`` is loaded like ready, without the room rule. At a depth of
  two it is cleared while a flush is pending with the merge buffer full,
  and after the take of a spilling fourth end unless the buffer is empty
  behind its first beat.
* ``spill_ready`` (depth two) is set after the take of a spilling fourth end
  with one other beat in the buffer. The chunk is then taken if that beat
  pops in the same cycle, so the second beat still goes a cycle later.

A chunk taken right behind a spilling fourth end enters an empty payload,
so it merges into an empty beat while the flush writes the partial
register's old value. The design's assertions check that no chunk in the
merge stage writes a beat in a flush cycle, that none meets a waiting flush
and that one meeting a flush has no byte of the partial register.

Words come at most one every two ``clk_sw`` cycles, so a chunk that reaches
the aligner while a close's beats are still on their way is a one-word
packet or the tail that an eop word releases after its full chunk. With a
free switch such a chunk either fits the room rule or completes no beat, so
it is taken when it arrives. The take now depends on the chunk's byte
count and end, and at a depth of two on the packing queue's pop, as well as
on the registers. The room rule, the link rate of
section ECO 6 and the bound of section ECO 5 on closed payloads on their way
are unchanged, because a quiet take writes no beat and closes no payload.
The outbound slot model (section ECO 5) keeps the registered rule and does
not model quiet takes.

A chunk that completes a beat still waits for room. At depths two and three
a one-byte fourth end that reaches the aligner one cycle after a tail that
completes a beat therefore closes its payload a cycle later than at depth
six, and its header beat leaves at the 18th ``clk_sw`` edge after its word
instead of the 17th. Whether packets share a payload does not change,
because the chunk that waits is the close.

Depths four to six
------------------

From four entries up the sum of the room rule, 1 + 1 + 2, fits while the
buffer is otherwise empty, so only the cycle after a spilling fourth end is
closed to the chunk behind it. The payload is empty in that cycle, with no
end carried, so a chunk of fewer than 32 bytes completes no beat and closes
no payload. From release 1.7 the aligner takes such a chunk there. A
register ``behind_spill`` is set in that cycle where the fourth end was
taken with slot room, the same held count of the cycle before that the
ready register reads:

``behind_spill`` <= ``take`` & ``two_beats`` & ``slot_room``

``ready_any`` = ``ready`` | (``behind_spill`` & !``chunk_count[5]``)

``ready_any`` takes the place of the ready register in the take, the
timeout and ``chunk_ready``. The timeout is unchanged by it, because the
payload is empty in that cycle. The take in that cycle depends on the
chunk's byte count as well as on the registers. The room rule, the link
rate, the slot limit of section ECO 5 and the bound on closed payloads on
their way are unchanged, because such a take writes no beat and closes no
payload. The outbound slot model does not model this take either.

A chunk behind a close can still wait at these depths where the merge
buffer holds beats that reads of a backlog keep from the banks, which needs
the switch to have held payloads back.

Mapping
-------

At the depth of six the change is made per port on five spare cells of
section Spare cells, found by query beside the aligner's ready register.
Each register drives QN, the complement of its value.

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output
   * - ``NAND2x1`` and ``INVx2``
     - ``rotated_two``'s data input, ECO 5's slot room net
     - the next ``behind_spill``
   * - ``SDFHx1``, on a ``clk_sw`` leaf, scan pins tied low
     - the next ``behind_spill``
     - ``behind_spill`` inverted
   * - ``INVx2``
     - ``chunk_count[5]`` inverted
     - ``chunk_count[5]``
   * - ``OA21x2``
     - A1 ``behind_spill`` inverted, A2 ``chunk_count[5]``, B ready inverted
     - ``ready_any`` inverted

Every load of the ready register's QN moves to the ``OA21x2``'s output but
the scan path (on port 1 through a hold cell), so shifting passes through no
new gate. The ``behind_spill`` flip-flops are outside the scan chains, like
ECO 6's. No cell is added, removed, resized or moved, and the fill is
unchanged. The slot room net does not feed ``ready_any`` directly, because
it comes from the held registers at the banks and would reach the take
about 200 ps after the ready register, on a path that runs on through
``chunk_ready`` to the gearbox and the link's ready.

Targets of ECO 7
----------------

No cell added, removed, resized or moved against ECO 6's final layout, and
at most twice the ECO stage's count of nets rerouted; the outbound path
bench's closing runs behind every kind of close passing at depths two to
six, which fail on release 1.6 at two and three and on the RTL without the
change at four to six (``close_follow``); the outbound aligner's bench
passing at two to six entries with pops stalled; the bench's ``overrun``
case and the close timeouts of 32 and 64 cycles as in release 1.6; worst
setup at or above release 1.3's +41.4 ps and hold met in every mode at SS
and FF; the routed netlist proved equal to the RTL with the patches of
ECO 1, ECO 4, ECO 5, ECO 6 and ECO 7.

Flat implementation
===================

The block is implemented as one level. A port is about 25,000 instances,
well inside one layout and one sign-off run, and the skew between
``clk_sw`` and the PCLK trees at the transfer registers is easiest to meet
with all the trees built in one database. Flat timing across a hierarchy
therefore does not apply, and the IR-drop limit is not shared out between
levels.
