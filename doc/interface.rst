=============
u3a Interface
=============

The ``u3a`` block has two USB3 link ports on the west edge (``lk0_`` and
``lk1_``), two transport switch ports on the east edge (``sw0_`` and
``sw1_``), the core clock and the resets, and the test pins on the north
edge. Port N of the link side and port N of the switch side belong to the
same adapter port, and the two adapter ports share no state. In the tables
below, N is 0 or 1.

Pins
====

Clock, reset and test pins
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - pin
     - dir
     - width
     - timing
     - meaning
   * - ``clk_sw``
     - in
     - 1
     - clock
     - Core clock, 1.25 GHz. Both PCLKs are divided from it.
   * - ``rst_sw_n``
     - in
     - 1
     - asynchronous
     - Switch-side reset, active low. Asserted asynchronously, released
       through a synchronizer.
   * - ``lkN_rst_n``
     - in
     - 1
     - asynchronous
     - Link-side reset of port N, active low. Asserted asynchronously,
       released through a synchronizer.
   * - ``scan_clk``
     - in
     - 1
     - clock
     - Scan clock, 200 MHz, used only when ``test_mode`` is high.
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` for every register and SRAM and bypasses the
       reset synchronizers. Held low in functional operation.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Shift enable of the scan chains and test enable of every clock gate.
   * - ``scan_in[15:0]``
     - in
     - 16
     - ``scan_clk``
     - Scan chain inputs.
   * - ``scan_out[15:0]``
     - out
     - 16
     - ``scan_clk``
     - Scan chain outputs. Tied low in the RTL and driven by the chains
       that the layout flow stitches.

West link port N
----------------

Every west signal is timed against the forwarded clock ``lkN_pclk``. Inputs
are sampled and outputs are launched at its rising edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - pin
     - dir
     - width
     - meaning
   * - ``lkN_pclk``
     - out
     - 1
     - Forwarded PCLK, 625 MHz at Gen 2x2 and 312.5 MHz at Gen 2x1.
   * - ``lkN_rx_data``
     - in
     - 32
     - Packet bytes from the link layer, first byte in bits 7:0.
   * - ``lkN_rx_valid``
     - in
     - 1
     - The link layer offers a word.
   * - ``lkN_rx_sop``
     - in
     - 1
     - First word of a packet.
   * - ``lkN_rx_eop``
     - in
     - 1
     - Last word of a packet.
   * - ``lkN_rx_bytes``
     - in
     - 2
     - Valid bytes in the last word, 0 meaning 4. Ignored on other words.
   * - ``lkN_rx_kind``
     - in
     - 2
     - Packet kind, taken from the sop word.
   * - ``lkN_rx_ready``
     - out
     - 1
     - The adapter takes a word at this edge. Registered.
   * - ``lkN_rx_crc_err``
     - out
     - 1
     - One-cycle pulse for each packet that failed its check. Registered.
   * - ``lkN_tx_data``
     - out
     - 32
     - Packet bytes to the link layer, first byte in bits 7:0.
   * - ``lkN_tx_valid``
     - out
     - 1
     - The adapter offers a word.
   * - ``lkN_tx_sop``
     - out
     - 1
     - First word of a packet.
   * - ``lkN_tx_eop``
     - out
     - 1
     - Last word of a packet.
   * - ``lkN_tx_bytes``
     - out
     - 2
     - Valid bytes in the last word, 0 meaning 4.
   * - ``lkN_tx_kind``
     - out
     - 2
     - Packet kind, the same on every word of a packet.
   * - ``lkN_tx_bad``
     - out
     - 1
     - On the eop word, the packet failed its CRC-32 check at the sending
       adapter, or was cut there by a link-side reset, and must be
       discarded. Low on other words.
   * - ``lkN_tx_ready``
     - in
     - 1
     - The link layer takes a word at this edge.

East switch port N
------------------

Every east signal is timed against ``clk_sw``. Each input is captured in a
register at the pin, except ``swN_tx_ready``, which holds the transmit
registers in the same cycle. Each output comes from a register at the pin.
``swN_rx_ready``, ``swN_rx_credit`` and ``swN_tx_valid`` are also gated by
the ``rst_sw_n`` synchronizer, so that they fall as soon as the pin is
asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - pin
     - dir
     - width
     - meaning
   * - ``swN_rx_data``
     - in
     - 256
     - Beats from the switch, header beat first.
   * - ``swN_rx_valid``
     - in
     - 1
     - The switch offers a beat.
   * - ``swN_rx_last``
     - in
     - 1
     - Last beat of a payload or configuration packet.
   * - ``swN_rx_ready``
     - out
     - 1
     - High whenever the clk_sw domain is out of reset. Registered.
   * - ``swN_rx_credit``
     - out
     - 1
     - One-cycle pulse, one receive credit granted to the switch.
   * - ``swN_tx_data``
     - out
     - 256
     - Beats to the switch, header beat first.
   * - ``swN_tx_valid``
     - out
     - 1
     - The adapter offers a beat.
   * - ``swN_tx_last``
     - out
     - 1
     - Last beat of a payload.
   * - ``swN_tx_ready``
     - in
     - 1
     - The switch takes a beat at this edge.
   * - ``swN_tx_credit``
     - in
     - 1
     - One-cycle pulse, one transmit credit granted by the switch.

Handshakes
==========

A word or beat moves at a rising edge of its clock at which valid and ready
are both high. The rules below hold on both directions of both ports.

* A ready output of the adapter (``lkN_rx_ready``, ``swN_rx_ready``) comes
  from a register, gated by the reset of its domain. The adapter takes the
  offered word at every edge at which the ready output is high, including
  the edge at which the register falls, so the sender may decide from the
  ready that it sees in the same cycle.
* A ready input (``lkN_tx_ready``, ``swN_tx_ready``) acts in the same cycle.
  When it is low at an edge, the adapter holds valid and the other outputs
  of that interface unchanged through the edge.
* Once the adapter raises ``lkN_tx_valid`` or ``swN_tx_valid``, the word or
  beat stays on the pins until it is taken. Only a reset of the logic behind
  the port withdraws it.
* On ``swN_tx`` valid stays high from the edge that takes a header beat
  through the edge that takes the payload's last beat, and may be low only
  between payloads. On ``lkN_tx`` valid may be low between the words of a
  packet, whenever the inbound aligner waits for data, for example for a
  bank read or for a record from the boundary store (see Order and
  conflicts). The u3a Specification, section Throughput, gives when it
  can be low with payloads queued.
* While ``lkN_tx_valid`` is low, ``lkN_tx_data``, ``lkN_tx_sop``,
  ``lkN_tx_eop``, ``lkN_tx_bytes``, ``lkN_tx_kind`` and ``lkN_tx_bad`` keep
  the values of the last word offered. A reset of port N's PCLK domain
  clears the five flags at its first ``lkN_pclk`` edge, and they stay 0
  until the next word is offered. ``lkN_tx_data`` has no meaning from that
  edge until the next word is offered.
* While ``swN_tx_valid`` is low, ``swN_tx_data`` and ``swN_tx_last`` have no
  meaning.
* ``lkN_rx_crc_err`` and ``swN_rx_credit`` are low outside their pulses.
  ``lkN_rx_crc_err`` and the flags of ``lkN_tx`` are reset only at
  ``lkN_pclk`` edges, so after power-on they have no defined value before
  the first of them.
* The adapter does not require a sender to hold a word that was not taken.
  ``lkN_rx_valid`` and ``swN_rx_valid`` may change at any edge.
* No port accepts or offers a transfer while the logic behind it is in
  reset. ``swN_rx_ready`` and ``swN_tx_valid`` are low while the clk_sw
  domain is in reset. ``lkN_rx_ready`` and ``lkN_tx_valid`` are low while
  port N's PCLK domain is in reset. They are gated by that reset directly,
  so they fall as soon as it is asserted and stay low through the first
  ``lkN_pclk`` edge after it is released. No credit pulse is given during a
  reset.

With a backlog of full payloads and ``swN_tx_ready`` held high, a payload
and its header leave ``swN_tx`` every 9 cycles (``FIGURE payload_cycles``).
A stall of ``swN_tx_ready`` costs the port no cycle beyond the stall itself.
Counted from the edge that takes the header beat through the edge that
takes the last beat, a full payload takes exactly 9 cycles plus the number
of cycles inside it in which ``swN_tx_ready`` is low, whether or not its
header beat waited for ready. The testbench checks this in every cycle of
every run. The first full payload whose header beat has waited 16 cycles or
more with ``swN_tx_ready`` low takes 9 cycles in the workload run (``FIGURE
payload_cycles_after_hold``), and every such payload of every run takes 9
(``FIGURE max_payload_cycles_after_hold``). In release 1.0 such a payload
took up to 13 cycles, because the read of the packing banks restarted after
the stall and a write that had waited through it took the banks first.

Packets on the link ports
=========================

A packet is a sequence of 32-bit words. Its first word has sop, its last word
has eop, and a one-word packet has both. ``bytes`` on the eop word gives the
valid bytes of that word (0 meaning 4). Every earlier word carries four
bytes. The kind is taken from the sop word and must be the same on every
word of the packet.

.. list-table::
   :header-rows: 1
   :widths: 8 22 28 42

   * - kind
     - name
     - length
     - outbound check
   * - 0
     - header packet
     - exactly 16 bytes
     - CRC-16 over bytes 0 to 11, CRC-5 over the link control word
   * - 1
     - data payload packet
     - 5 bytes or more
     - CRC-32 over every byte but the last four
   * - 2, 3
     - other packets
     - 1 byte or more
     - none

The checks and their polynomials are defined in the u3a Specification,
section Packet kinds and checks. The adapter does not check an upper length.

Outbound (``lkN_rx``)
---------------------

* A header packet that fails its length, CRC-16 or CRC-5 check is dropped
  whole and does not reach the switch port.
* A data payload packet that fails its CRC-32 check, or is shorter than 5
  bytes, is forwarded unchanged, CRC bytes included, and its end is marked
  bad in the header beat of the payload that holds its last byte.
* Packets of kinds 2 and 3 are forwarded unchecked. Only a cut packet (a
  link-side reset or a sop while open) is marked bad.
* ``lkN_rx_crc_err`` pulses once for each packet that fails its check (a
  header packet dropped or a data payload packet marked bad), within 8
  ``lkN_pclk`` cycles of its eop word. A packet cut by a link-side reset or
  by a sop while open gives no pulse, and a pulse still pending when a
  link-side reset starts is dropped.
* A payload that is not filled closes once no word of the port has reached
  the outbound aligner for the close timeout: 32 ``clk_sw`` cycles at Gen
  2x2 and 64 at Gen 2x1 from release 1.4 (64 at both rates in earlier
  releases). At the pins, with a credit held and ``swN_tx_ready`` high, a
  one-byte packet alone on an idle port leaves as the header beat of its
  payload on ``swN_tx``, which moves at the 49th ``clk_sw`` edge (Gen 2x2)
  or the 81st (Gen 2x1) after the ``lkN_pclk`` edge that takes its word at
  ``lkN_rx``, against the 17th when the same packet is the fourth end of a
  payload and closes it at once (the 18th at merge depths of two and three
  where the fourth end reaches the aligner one cycle after a chunk that
  completes a beat). These figures hold for a chunk released
  by an eop word, which waits for its verdict. A full chunk that the next
  word of its packet releases reaches the aligner one cycle sooner after
  that word, unless that word is the eop word, so a full payload closed by
  such a chunk leaves at the 16th edge after that word, and a timeout
  after it comes at the 48th or 80th. An eop word that releases a full
  chunk of its packet passes its own chunk on one cycle after that chunk,
  so a timeout after it comes at the 50th or 82nd edge. A rate change
  while the timer runs acts as the u3a Specification, section ECO 4,
  states.
* A valid word that arrives while no packet is open and has no sop is
  discarded.
* ``lkN_rx_ready`` falls when the outbound path has no room left, which a
  full packing queue waiting for transmit credits causes. A stall of
  ``swN_tx`` does not hold the link back while fewer payloads are held
  than the limit of the next bullet, because waiting writes then take the
  banks.
* From release 1.5 the outbound path also stops while 24 or more payloads
  (32 - ``MERGE_ENTRIES`` - 2 at other merge depths) have their last beat
  in the packing queue and are not yet completely taken on ``swN_tx``. Up
  to ``MERGE_ENTRIES`` + 1 further payloads (7) that were already closed
  when the stop began still enter the queue. The path then takes no word
  beyond the few that its buffers hold, so ``lkN_rx_ready`` falls, and
  the open payload does not close however long the wait. With every
  transmit credit withheld, between that limit and 31 payloads are sent
  once credits return, in order, each with its own header.
* The stop ends at the earliest at the second edge after the edge at
  which the switch takes the last beat of a payload that brings the count
  below the limit, and later if the merge buffer is still full. In the
  cycle that this edge begins, the open payload closes by the timeout if
  its timer has run out and no word of the port reaches the aligner in
  that cycle.
  Words taken at ``lkN_rx`` reach the aligner as 32-byte chunks or at a
  packet's end, so a word taken during the wait that does not complete a
  chunk or a packet does not stop the close. Where the
  timeout and the freed slot meet in one cycle and a word does reach the
  aligner, the word joins the open payload and the timer starts again, so
  packets further apart than the timeout can share a payload after such a
  wait. Releases 1.0 to 1.4 kept closing payloads while every slot was
  held and could send a payload with the header of a later one (see the
  u3a Integration Notes, section Erratum of releases 1.0 to 1.4).
* The link layer must not send a sop while a packet is open. If it does,
  the adapter ends the open packet as a link-side reset would (bad for
  kinds 1 to 3, a header packet dropped) and starts the new packet.

Inbound (``lkN_tx``)
--------------------

* Each packet is delivered with sop on its first word, eop on its last,
  ``bytes`` on the eop word, its kind on every word and ``lkN_tx_bad`` on
  the eop word equal to the bad flag of its end. Bytes of an eop word beyond
  ``bytes`` carry no meaning.
* Payload padding is never delivered.
* Packets are delivered in the order of their bytes in the payload stream,
  and payloads in the order in which they were taken from ``swN_rx``.
* A payload whose ``seg0_start`` is 0 continues the packet that the previous
  payload left open. If no packet is open on the inbound side, the bytes up
  to and including the first end of that payload are discarded. This
  resynchronizes the port after a reset of the far side.
* A payload whose ``seg0_start`` is 1 while a packet is open ends the open
  packet at once, with ``lkN_tx_bad`` on an eop word. The words up to that
  eop word carry the bytes of the packet not yet delivered (up to 31), and
  the eop word holds one byte of no meaning instead when the bytes
  received so far fill whole 32-byte chunks. This follows a switch-side
  reset of the far adapter in mid-packet.

Transport payloads
==================

A payload is one header beat followed by 1 to 8 data beats, with last on
the final data beat. A configuration packet is a single header beat with
last set. Bits 1:0 of the first beat after a last (or after reset) give its
type.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - type
     - beat
   * - 0
     - Header beat of a data payload.
   * - 1
     - Configuration packet, when last is set. Without last the beat is
       not applied and is discarded with the beats that follow, up to and
       including the one with last.
   * - 2, 3
     - Reserved. On ``swN_rx`` the beat is discarded together with every
       beat up to and including the one with last.

Header beat of a data payload
-----------------------------

Bits not listed are zero on transmit and ignored on receive.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 1:0
     - ``type``
     - 0
   * - 9:2
     - ``byte_count`` - 1
     - Valid bytes in the payload, 1 to 256.
   * - 10
     - ``seg0_start``
     - Byte 0 of the payload is the first byte of a packet.
   * - 13:11
     - ``end_count``
     - Packets that end in this payload, 0 to 4.
   * - 21:14
     - ``kinds``
     - Two bits for each packet that starts in this payload, in byte order.
       Start 0 is in bits 15:14. Unused fields are zero.
   * - 57:22
     - ``ends``
     - End k in bits 22+9k+8 to 22+9k, as {bad, offset}, in byte order.
       ``offset`` is the index of the packet's last byte in this payload.
       ``bad`` marks a packet that failed its check or was cut by a
       link-side reset. Unused fields are zero.

Start 0 is byte 0 when ``seg0_start`` is 1. After that, one start follows
each end whose offset is not ``byte_count`` - 1, at the byte after that end.
A payload therefore holds at most 4 ends and 4 starts.

Data beats
----------

Data beat b of a payload holds payload bytes 32b to 32b+31, byte j of the
beat in bits 8j+7 to 8j. The payload has ceil(``byte_count`` / 32) data
beats. The bytes after the last valid one are zero on transmit and ignored
on receive. The switch must send exactly that number of data beats. On
``swN_rx`` a data header beat with last set is discarded, and data beats
after the eighth are discarded. If fewer beats arrive than the byte count
needs, the missing bytes are delivered with values of no meaning. A record
that breaks the header format (ends out of byte order, or an offset past
the byte count) gives undefined packets on ``lkN_tx``, but the port does not
stall.

Configuration packet
--------------------

A configuration packet needs no credit and no slot, and is always accepted.
Bits not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 1:0
     - ``type``
     - 1
   * - 2
     - ``set_rate``
     - Load the rate select from bit 3.
   * - 3
     - ``rate``
     - 0 Gen 2x2 (625 MHz), 1 Gen 2x1 (312.5 MHz).
   * - 4
     - ``set_pool``
     - Load the inbound pool size from bits 6:5.
   * - 6:5
     - ``split``
     - Lane split, see the registers below. 3 is reserved and leaves the
       pool unchanged.

Registers
=========

The registers below are architectural. They are set only by configuration
packets and by reset, and have no other access path. Each port has its own
set.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 16 48

   * - register
     - width
     - reset value
     - reset by
     - meaning
   * - rate select
     - 1
     - 0 (Gen 2x2)
     - power-on only
     - PCLK rate of the port, and from release 1.4 the close timeout of
       its outbound payloads. Loaded by a configuration packet with
       ``set_rate``.
   * - pool size
     - 6
     - 16
     - power-on only
     - Receive credits that the adapter keeps granted to the switch.
       Loaded by a configuration packet with ``set_pool``.
   * - credits in use
     - 6
     - 0
     - ``rst_sw_n``
     - Receive credits granted on ``swN_rx_credit`` and not yet retired.
   * - transmit credits
     - 6
     - 0
     - ``rst_sw_n``
     - Credits held for ``swN_tx``. Incremented by each ``swN_tx_credit``
       pulse, decremented at each header beat sent.

Power-on means that ``rst_sw_n``, ``lk0_rst_n`` and ``lk1_rst_n`` are all
asserted together. Resets count as asserted together while their
synchronizers hold them, until the second ``clk_sw`` edge after each
release, so a reset asserted before the second ``clk_sw`` edge after
another's release overlaps it.

.. list-table:: Pool size by lane split
   :header-rows: 1
   :widths: 12 44 44

   * - split
     - lane split
     - pool size
   * - 0
     - 80 Gb/s each way
     - 16
   * - 1
     - 120 Gb/s inbound, 40 Gb/s outbound
     - 24
   * - 2
     - 40 Gb/s inbound, 120 Gb/s outbound
     - 8
   * - 3
     - reserved
     - unchanged

The pool size applies to the receive direction only. Only the receiver of
payloads applies a pool change. For ``swN_tx`` the adapter counts the pulses
that the switch gives and needs no pool size of its own.

Credits
=======

Receive credits (``swN_rx_credit``)
-----------------------------------

Each receive credit promises one free payload slot. In each clk_sw cycle the
adapter first retires one credit if a slot was emptied (its payload has been
read completely by the inbound aligner), and then grants one credit if the
credits in use are fewer than the pool size. A grant is a one-cycle pulse on
``swN_rx_credit``. At most one pulse is given in a cycle. A payload whose
bytes are all discarded (``seg0_start`` 0 with no packet open and no end
before its last byte) empties its slot when the inbound aligner takes its
record, which can be before its data beats arrive.

A shrink of the pool takes effect as payloads are consumed, because the
adapter withholds credits until the credits in use fall below the new size.
A credit already granted is never revoked. Growth takes effect at once, at
one pulse per cycle.

After a reset of the clk_sw domain the credits in use are 0, so pool-size
pulses follow in consecutive cycles. The first of them is registered in the
first cycle after the domain leaves reset and is on the pin one edge later,
at the same edge at which ``swN_rx_ready`` rises.

A data payload that arrives while all 32 slots hold unread payloads is
discarded whole. A payload that arrives with no credit outstanding but a
free slot is accepted, and the credits in use stay at 0 when its slot is
retired. Neither can happen while the switch keeps to its credits.

Transmit credits (``swN_tx_credit``)
------------------------------------

The adapter starts a payload on ``swN_tx`` only while it holds at least one
transmit credit, and spends the credit at the header beat. The transmit
credit counter holds up to 63, so the switch must not have more than 63
credits outstanding to the adapter. The counter is cleared by ``rst_sw_n``.
The switch must clear its own count of this port's credits at the same time
and grant its pool afresh afterwards. After ``rst_sw_n`` the adapter counts
``swN_tx_credit`` pulses from the fourth ``clk_sw`` edge after the release,
and a pulse sampled at an earlier edge is lost.

Order and conflicts
===================

The table gives the outcome wherever two requests meet on one resource in
the same cycle, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - Packing banks, read for ``swN_tx`` against a write from the
       outbound aligner
     - The read goes first, and the beat waits in the bank write register
       and the aligner's merge buffer until a cycle without a read. A read
       is never displaced. ``sw_tx`` reads only for a beat that has a place
       in its two spare registers, so reads leave a cycle free at every
       header beat of a backlog and stop two cycles into a stall of
       ``swN_tx_ready``. While the merge buffer is full the aligner takes no
       chunk. A read and a write never address the same slot, because the
       aligner writes only the open payload and ``swN_tx`` reads only closed
       ones.
   * - Unpacking banks, write from ``swN_rx`` against a read for the
       inbound aligner
     - The write goes first. The read waits for a cycle with no write,
       which the header beat of every payload provides.
   * - Cut-through against a queued beat
     - A beat is taken from the bank write register as it is written only
       while the unpacking queue holds no unread beat. Otherwise it is read
       back after every older beat. Bytes are delivered in arrival order in
       both cases. The bank write register serves only the beat written
       last, and the banks are not read for the beat that it holds. A beat
       that the aligner has not finished when the next beat is written is
       read back in the first cycle with no write in which the aligner needs
       it. While data beats arrive back to back, the next header beat gives
       the first such cycle.
   * - Boundary store, write of a record against a read of another
     - The write goes first and the read waits one cycle. A record is read
       from the store only after both of its words are written. On the
       inbound side the record of the payload received last is also held in
       a register, and the aligner takes it from there while it waits on
       that slot, so that the first data beat can be cut through. If the
       aligner is still reading the payload before it when that record
       arrives, the record is copied for the aligner, so the headers that
       follow do not hold it up. A record further back is read from the
       store in cycles with no write. Payloads of one data beat sent back to
       back write the store in every cycle and delay such a record until
       the switch pauses.
   * - Configuration packet against traffic
     - A configuration packet can arrive only between payloads, and is
       applied without waiting for queued payloads. It takes no slot and
       no credit and never stalls ``swN_rx``.
   * - Credit retirement against a pool change
     - Both act in the order of the credit rule. A configuration packet
       taken at edge k loads the rate select and the pool size at edge k+1,
       and the grant registered at edge k+2 is the first that uses the new
       size.
   * - Transmit credit pulse against a header beat sent in the same cycle
     - Both apply, and the counter is unchanged. The pulse is captured at
       the pin and counted at the next edge, so a pulse sampled at edge t
       can put a header beat on ``swN_tx`` at edge t+2, taken at edge t+3
       at the earliest.
   * - Rate change against a transfer on ``lkN``
     - The PCLK pauses low during the switch. Words move only at
       ``lkN_pclk`` edges, so none is lost or repeated, and the switch
       ports are not affected. A rate change requested during a switch is
       carried out after it. A configuration packet that requests the
       current rate has no effect.
   * - Two ports
     - The two adapter ports share no data path, credit or register. Any
       order between them is free.

Resets and traffic in flight
============================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - outcome at the ports
   * - Power-on: ``rst_sw_n``, ``lk0_rst_n`` and ``lk1_rst_n`` all asserted
     - Everything is reset. Both rate selects return to Gen 2x2 and both
       pool sizes to 16.
   * - ``rst_sw_n`` alone
     - Both queues of both ports are emptied, payloads in flight are
       discarded and both credit counters are cleared. Both PCLK domains
       are reset too, so ``lkN_rx_ready`` and ``lkN_tx_valid`` fall at once.
       Rate selects and pool sizes are kept, so both PCLKs keep running at
       their rates. After release the adapter grants its configured pool
       again and holds no transmit credit. An inbound packet cut by the
       reset is not completed, and the next word on ``lkN_tx`` is a sop. An
       outbound packet cut by the reset is lost, and words that the link
       layer offers after the reset without a sop are discarded.
   * - ``lkN_rst_n`` alone
     - Port N's PCLK domain is reset, so ``lkN_rx_ready`` and
       ``lkN_tx_valid`` fall at once and stay low through the first
       ``lkN_pclk`` edge after release. Every word taken before the reset
       is still delivered. The packet whose eop was not taken ends bad right
       after its last byte taken (kinds 1, 2 and 3), and a header packet
       without its eop is dropped. ``lkN_rx_ready`` may stay low after the
       release while a backed-up outbound path still holds that end. From
       the second ``clk_sw`` edge after the assertion through the third
       after the release, the inbound path goes on reading the queue at up
       to 32 bytes a ``clk_sw`` cycle, and the rest of the packet being
       delivered on ``lkN_tx`` and every packet that it reads are
       discarded at the link side. The first word after release is the sop
       of the next packet that reaches the link side after release.
       Queues, credits, rate select and pool size are kept, and the other
       port and the switch ports carry on.
   * - ``test_mode`` high
     - The reset synchronizers are bypassed, and every reset of the block
       follows ``rst_sw_n`` directly. ``lk0_rst_n`` and ``lk1_rst_n`` have
       no effect. ``lkN_pclk`` follows ``scan_clk``. The registers take the
       reset at ``scan_clk`` edges, so ``rst_sw_n`` must stay low across at
       least one of them. Functional operation after test mode starts with
       power-on, because the clock dividers, the rate switch sequencers and
       every other register keep the state that test mode left.

Each reset pin has a two-stage synchronizer on ``clk_sw``, whose output is
asserted as soon as the pin falls and released at the second ``clk_sw`` edge
after the pin rises. That output gates the ready, valid and credit outputs.
The clk_sw domain takes a registered copy of it, which is asserted at the
first ``clk_sw`` edge after the pin falls and released at the third after the
pin rises. After ``rst_sw_n`` is released, the clk_sw domain leaves reset at
the third ``clk_sw`` edge, and ``swN_rx_ready`` and the first
``swN_rx_credit`` pulse rise together at the fourth. The PCLK domains take
their resets from the synchronizer outputs themselves. After they let go,
the PCLK domain of port N stays in reset through the next ``lkN_pclk`` edge,
leaves it at the second, and ``lkN_rx_ready`` rises at the third, unless the
outbound path has no room. A release that falls within the setup window of
a synchronizer can add one edge. The clk side of a link reset
(``lkN_rst_n``) follows its pin by the same ``clk_sw`` edges.
