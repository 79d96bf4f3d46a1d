Closure checks before the release
=================================

The fifth layout signed off with its outline derived from each netlist. This record covers
the work that holds that closure up for the release: the outline fixed and checked, the
instance count stated as it is, the bench's gaps closed, and the checks that the project
added, each seen to fail once.

Fixed outline
-------------

The die of 227.610 x 153.900 um (core 223.290 x 149.580 um) now stands in the flow's settings,
and the specification's limits carry its area as a goal. The flow rebuilt from synthesis to
GDS with the fixed outline gave a floorplan, placed and final DEF identical to the fifth
layout's. A partial sign-off of lock, placement and goals on that build passed the lock and the
die-area goal (``die_area_um2=35029``).

The floorplan check reports the starting utilization that the netlist gives in the fixed
outline, and fails outside 54% plus or minus half a point or on a die that is not the fixed
one. On the fifth layout:

.. code-block:: text

   starting utilization 0.5399 of a 223.290 x 149.580 um core (18033.1 um2 of cells and macros)
   die 227.610 x 153.900 um, 35029.2 um2
   17197 passed, 0 failed

With 3,000 BUFx2 cells added to the floorplan DEF, as a netlist that grew would give:

.. code-block:: text

   starting utilization 0.5465 of a 223.290 x 149.580 um core (18251.8 um2 of cells and macros)
   FAIL starting utilization 0.5465 is outside 0.54 +- 0.005

With a settings file whose core is 216.000 um wide, against the same layout:

.. code-block:: text

   FAIL floorplan die is 227.610 x 153.900 um, not the fixed outline
   FAIL placed die is 227.610 x 153.900 um, not the fixed outline

Instances
---------

No sizing depth reaches the planned 50,000 instances, and the README no longer marks that
estimate as met. The cell-mix check now splits the routed instances by kind from the
synthesized netlist's names. The specification's Hierarchy section gives the table. Of the
48,821 routed cells, 36,498 come from synthesis (332 of the 36,814 were removed or merged by
repair) and 12,323 were added by layout, 6,733 of them hold and delay cells.

LEF abstract
------------

``make check-abstract`` holds the hand-off LEF to the pin order file and to the pin table of
the integration notes. On the fifth layout's hand-off it passed 8,913 items. With one pin of
the LEF moved from M4 to M6:

.. code-block:: text

   FAIL pin sw0_tx_data[5] is on M6 in the LEF and on M4 in the pin order file
   FAIL LEF, east row sw0_tx_*: layers do not alternate at 2 pins, first ['sw0_tx_data[5]']
   8911 passed, 2 failed

Thirteen other bad inputs (a wrong count in the notes, a table without its count column, an
order that cannot be read, a 0.5 um gap in the M5 obstruction, a short VDD strap, an extra VSS
strap on M7, two bus bits swapped, a pin on the wrong edge, a pin 10 nm off, a missing pin
order file and a polygon in the LEF) each failed with their own message. The check found that
the abstract obstructs M8 and M9 over the whole block as well, that M4 pins are two or three
tracks apart and not one or two, and that two M4 pins stand side by side at the middle of the
west and east edges. The notes now say so.

Surviving mutants
-----------------

The last whole sign-off left four survivors. The mutant check was run again on the new bench,
with the same draw of mutants (``signoff run --only bench,mutants``).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - mutant
     - outcome
     - test or reason
   * - ``u3a_unpack_queue`` 64, ``!write_hit`` held at 1
     - caught
     - The ``cases`` run sends a beat that the bank write register gives up before the
       aligner has finished it. The interface now states that such a beat is read back in the
       first cycle with no write, which the next header gives, so the rest of the beat must
       come as late with one data beat between as with eight. Under the mutant it came 1
       cycle after the next header with 8 data beats between and 8 cycles with one.
   * - ``u3a_ib_boundary`` 79, ``!rec_take`` held at 0
     - caught
     - The ``cases`` run puts 4 and then 14 one-beat payloads behind a payload whose record
       arrives while the aligner still reads the one before. The interface now states that
       this record is copied for the aligner. Clean, the payload starts 18 cycles after the
       first either way. Under the mutant it started 26 and 46 cycles after.
   * - ``u_rstgen.u_cfg_mux`` test-mode select held at 1
     - survives
     - In test mode the power-on reset then stays asserted two more ``scan_clk`` edges after
       ``rst_sw_n`` rises, and only when both link resets are asserted too. In test mode
       ``lkN_pclk`` follows ``scan_clk`` and the dividers and sequencers do not show, and a
       configuration packet loads at the third edge at the earliest, after the extra reset
       has ended. Only two inputs show it: a ``rst_sw_n`` pulse with no ``scan_clk`` edge
       inside, and functional operation after test mode without power-on. The u3a Interface
       now excludes both (Resets and traffic in flight, ``test_mode`` high), because the
       registers take the reset only at ``scan_clk`` edges and test mode leaves every
       register's state behind.
   * - ``u3a_ib_aligner`` 240, ``packet_end && payload_end`` held at 0
     - survives
     - The check's netlist form of this mutant does not touch ``in_packet``. It changes only
       the next value of the aligner's ``beat`` register when a payload's last packet ends on
       byte 31 of a beat, and ``beat`` reaches only the unpacking banks' address, which is
       read only under ``beat_want``. In all twelve runs every output pin was the same in
       every cycle with and without it. ``beat`` differed in 1,632 cycles of the ``cases``
       run, 1,619 of them with the banks' ``ce_in`` low and 13 in write cycles, whose address
       comes from the bank write register. It is the class of change to a RAM's idle pins that
       the check itself sets aside elsewhere.

The ``cases`` run also has a directed case for the inbound rule that a payload starting a
packet while one is open ends the open packet bad, with bytes still held (37 bytes, 6 bytes
with sop and eop on the cut packet, 300 bytes over two payloads, 20 bytes after a lead packet
in the same payload) and with none held (64 bytes, which end on an extra eop word of one
byte). It checks every word delivered and the packet after it. It failed on two hand mutants
of a scratch copy of the inbound aligner:

.. code-block:: text

   port 0: packet ended by a start, packet ... kind 3 length 64: word 16 has sop 0 eop 0 bad 0 kind 3, expected 0 1 1 3
   port 0: packet ended by a start, packet ... kind 2 length 37: word 9 has sop 0 eop 1 bad 0 kind 2, expected 0 1 1 2

The bench's inbound reference model takes this rule for an error, so the case checks the words
itself with the model out of the loop.

Outputs in every cycle
----------------------

The bench now checks, in every run and every cycle that the interface defines: ``swN_tx`` and
``lkN_tx`` held while valid waits for ready, the ``lkN_tx`` data and flags held while valid is
low and the flags 0 after a PCLK domain reset, every ``swN_rx_credit`` pulse owed and the
whole pool granted once a port is quiet, and every ``lkN_rx_crc_err`` pulse belonging to a
failed packet within 8 ``lkN_pclk`` cycles of its eop. Each check failed on a hand mutant of a
scratch copy of the RTL:

.. code-block:: text

   port 1: sw_tx_valid fell before the beat was taken
   port 0: lk_tx word or flags changed while lk_tx_ready was low
   port 0: lk_tx data or flags changed while lk_tx_valid was low (000000003a after 001f892aba)
   port 0: lk_tx flags 0000010, not 0, after a reset and before the first word
   port 0: sw_rx_credit pulse with none owed, 17 granted since reset for 0 payloads and a pool of 16
   port 0: credits withheld, 15 granted since reset for 0 payloads and a pool of 16
   port 0: lk_rx_crc_err pulse with no failed packet owed
   port 0: no lk_rx_crc_err pulse within 8 lk_pclk cycles of the eop word of a failed packet

The bench before these checks passed the idle-data mutant, the flags-not-reset mutant and a
slot freed early in the workload. What they leave out: a slot freed after its last beat
arrived but before it was read, a grant late by less than the 128 quiet cycles, and the
packets that failed their check, which come from the bench's own outbound model.

The workload run prints the first full payload after a ``swN_tx_ready`` hold of 16 cycles or
more as ``FIGURE payload_cycles_after_hold``: 11 cycles on both ports. The other runs saw 9 to
13 (``queue`` 10 and 12, ``stalls`` seed 1 10, 13, 10, 9 and 10). While ``swN_tx`` is stalled
the held payload's first data beat is read again every cycle, which keeps the banks busy, so
the outbound aligner's writes wait. After the stall those writes take the banks, each lost
read costs 2 cycles, and a restart of the read pipeline adds 0 to 2. The u3a Interface gives
the figure and its cause.

Weaknesses that these runs showed, none a fault against the interface: a beat displaced from
the bank write register leaves a gap of about 6 cycles on ``lkN_tx`` though its data is on
chip; back-to-back one-beat payloads hold older boundary records until the switch pauses (gaps
of about 16 cycles); the banks are read again every cycle while ``swN_tx`` is stalled; the
displaced-beat case is valid at Gen 2x2 only and fails loudly at Gen 2x1; some waits of the
bench have no deadline, so a mutant that stops a port ends at the watchdog.
