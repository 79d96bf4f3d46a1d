=====================
u3a Integration Notes
=====================

``u3a`` is delivered as a hard block for the USB3 tunnel adapters of the
host router. It sits with its link ports toward the two USB3 link layers on
the west and its switch ports toward the transport switch on the east, as
the router floorplan places them. The block takes ``clk_sw`` from the lane
PLL and makes both PCLKs itself, so the link layers are clocked by the
block and not by the chip's clock tree.

Pins
====

The supply pins are the block's M8 and M9 straps, which run across the
whole core (M8 east to west, M9 north to south) and which the chip grid
joins from above. Signal pins lie along the band between the two macro rows
on the east and west edges, and between the packing and unpacking banks of
port 0 on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - edge
     - layers
     - count
     - order
   * - west
     - M4
     - 1
     - ``clk_sw`` at the middle
   * - west
     - M4, M6
     - 84
     - ``lk0_*`` from the middle northward
   * - west
     - M4, M6
     - 84
     - ``lk1_*`` from the middle southward
   * - east
     - M4
     - 1
     - ``rst_sw_n`` at the middle
   * - east
     - M4, M6
     - 520
     - ``sw0_tx_*`` then ``sw0_rx_*`` from the middle northward
   * - east
     - M4, M6
     - 520
     - ``sw1_tx_*`` then ``sw1_rx_*`` from the middle southward
   * - north
     - M5, M7
     - 35
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_clk``, ``test_mode``,
       ``scan_en``, ``scan_out[0]`` to ``scan_out[15]`` from west to east

Within a row, pins follow the order of their names and, within a bus, bit 0
first, and their layers alternate from one pin to the next. Both link ports
therefore run in the same order, with ``lk0_pclk`` and ``lk1_pclk`` next to
``clk_sw``, and the transmit pins of both switch ports are next to the
middle of the east edge. The east and west pins lie only along the band
between the macro rows, so each port's switch pins share about 31 um of
edge. Neighbouring pins of one layer are one or two tracks apart on M6 and
two or three on M4. The chip's wiring to them should arrive on the same
layers and tracks.

Clocks
======

``clk_sw`` is the only functional clock input. Both dividers and both PCLK
muxes tap it at the root, ahead of the block's own ``clk_sw`` tree, which
is why ``clk_sw`` enters at the middle of the west edge. Each PCLK leaves
the block on ``lkN_pclk``, driven from its mux output by a clock buffer, and
the west port budgets are given against that pin. The link layer must clock
its interface registers from ``lkN_pclk`` and must keep running when the
clock pauses during a rate switch. The pause is 4 to 7 ``clk_sw`` cycles
(3,200 to 5,600 ps) of low level, and no PCLK phase is shorter than
800 ps.

``scan_clk`` is used only in ``scan_shift``. ``test_mode`` must be held
low in functional operation.

.. list-table:: Clocking by mode
   :header-rows: 1
   :widths: 16 22 30 32

   * - mode
     - case values
     - ``pclk0`` and ``pclk1``
     - forwarded clocks
   * - ``func_gen2x2``
     - ``test_mode`` 0, ``scan_en`` 0
     - Generated at each PCLK mux output from ``clk_div2`` (leg 0),
       1,600 ps. Leg 1 is stopped behind its clock gate.
     - ``pclk0_fwd`` and ``pclk1_fwd`` on ``lk0_pclk`` and ``lk1_pclk``,
       from ``pclk0`` and ``pclk1``.
   * - ``func_gen2x1``
     - ``test_mode`` 0, ``scan_en`` 0
     - Generated at each PCLK mux output from ``clk_div4`` (leg 1),
       3,200 ps. Leg 0 is stopped behind its clock gate.
     - As in ``func_gen2x2``.
   * - ``scan_shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - Not defined. ``scan_clk`` (5,000 ps) reaches every register and SRAM
       through the test muxes at the ``clk_sw`` root and ahead of each PCLK
       tree.
     - ``pclk0_fwd`` and ``pclk1_fwd`` from ``scan_clk``, with no data
       check at the pin.

``clk_div2`` and ``clk_div4`` are generated from ``clk_sw`` on the buffer
after each divider register in both functional modes. A chip mode with one
port at each rate is covered by the two functional modes, because the ports
share no path. The rate switch itself is not a timing mode. It is covered
by the netlist rate-switch simulation, in which no PCLK phase was shorter
than 800 ps.

Timing at the pins
==================

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - pins
     - reference
     - budget
   * - ``lkN_rx_*`` inputs
     - ``lkN_pclk`` at the pin
     - Valid at most 45% of the PCLK period after the rising edge (720 ps
       at Gen 2x2, 1,440 ps at Gen 2x1). May change 0 ps after the edge.
   * - ``lkN_tx_*`` and ``lkN_rx_ready``, ``lkN_rx_crc_err`` outputs
     - ``lkN_pclk`` at the pin
     - Valid 45% of the PCLK period before the next rising edge, held 60 ps
       after it.
   * - ``swN_*`` inputs and outputs
     - mean ``clk_sw`` arrival at the port registers
     - 400 ps input delay and 400 ps output delay, hold taken at 0 ps.
   * - test pins, and every pin in ``scan_shift``
     - ``scan_clk``
     - 40% of the ``scan_clk`` period for inputs and outputs.

Each budget assumes a ``BUFx4_ASAP7_75t_L`` driver on every input and a
5 fF load on every output.

.. list-table:: Worst slack at the pins of release 1.3 (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - pins
     - ``func_gen2x2`` setup, SS
     - ``func_gen2x1`` setup, SS
     - functional hold, FF
     - ``scan_shift`` hold, FF
   * - ``swN_*`` inputs
     - +41.4 (``sw0_tx_ready``)
     - +41.4
     - +11.2 (``sw1_rx_data[108]``)
     - +5.8
   * - ``swN_*`` outputs
     - +144.3 (``sw1_tx_data[239]``)
     - +144.3
     - +43.7 (``sw1_tx_data[44]``)
     - +43.0
   * - ``lkN_*`` inputs, ``lkN_rst_n`` included
     - +369.9 (``lk0_tx_ready``)
     - +627.4
     - +44.6 (``lk0_rx_data[29]``)
     - +14.5
   * - ``lkN_*`` outputs
     - +369.7 (``lk1_tx_data[5]``)
     - +1,249.7
     - +20.2 (``lk0_rx_crc_err``)
     - +87.3

The figures are flat timing of the routed ECO 2 layout with sign-off's
parasitics, as ``make check-handoff-sdc`` reported them per pin in the
release 1.3 run. The east data, valid and last inputs have at least
+106.8 ps of setup at SS. Release 1.2 had +32.8 ps at ``sw0_tx_ready``,
+43.0 ps at the worst east data input and +26.4 ps of hold at the east
inputs at FF, and release 1.0 +45.4 ps at the worst east input. ECO 2 took
out the hold cells that no check needed, so the hold slack at the pins is
lower than in release 1.2 (+20.2 ps at the west outputs against +66.2 ps),
but every pin meets hold in every mode at both corners. Setup in
``scan_shift`` has more than 450 ps at every pin. ``lkN_pclk`` leaves the
block 283 to 349 ps after ``clk_sw`` at SS and 172 to 210 ps at FF in the
functional modes. ``swN_tx_ready`` reaches the clock gates of the transmit
registers within the cycle, so the switch must drive it from a register.

Views and constraints
=====================

The block is timed in three modes, each with its own SDC: ``func_gen2x2``
(both ports at Gen 2x2), ``func_gen2x1`` (both ports at Gen 2x1) and
``scan_shift``. A chip mode with one port at each rate is covered by the two
functional modes, because the ports share no path. Setup is timed at the
slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast corners, with
5% derate and 10% on the SRAMs, whose views are typical only, so every
figure that rests on them is an estimate. ``make handoff`` writes the views
below into ``build/handoff`` from the signed-off layout; for releases 1.1
and 1.2, ``make release-eco`` writes them into ``build/eco1/handoff`` from the ECO
layout, with the manifest naming ECO 1, and for release 1.3 ``make
release-eco2`` writes them into ``build/eco2/handoff`` from the ECO 2 layout,
with the manifest naming both ECOs. It rebuilds
nothing: it stops unless the final stage is up to date, its GDS is newer
than its database and sign-off's parasitics are present.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - database, DEF and GDS
     - ``u3a.odb``, ``u3a.def`` and ``u3a.gds``: the routed block as it was
       signed off.
   * - LEF
     - Abstract with signal pins on M4 to M7 at the edges and the supply
       straps on M8 and M9 as pins. Every layer from M1 to M9 is obstructed
       over the whole block, so the chip routes no signal across it.
   * - Liberty
     - One view for each mode and corner (``u3a_func_gen2x2_slow.lib`` to
       ``u3a_scan_shift_fast.lib``). ``slow`` stands for the kit's SS corner
       (0.63 V, 100 C), at which setup and hold are timed, and ``fast`` for
       its FF corner (0.77 V, 0 C), at which hold is timed. Each is written in a session with that
       corner alone and sign-off's parasitics, from the stand-alone
       constraints without their driving cells. Early arcs stand in the
       timing groups with ``sdf_cond : "1'b1"``.
   * - netlist and SPEF
     - ``u3a.v`` and ``u3a.spef``, sign-off's extracted parasitics. ASAP7 has
       one set of extraction rules with one process corner, and sign-off's
       SS, TT and FF files are identical, so one SPEF serves every corner.
       The hand-off compares the three and writes one file a corner if they
       ever differ.
   * - SDC
     - ``u3a_MODE_CORNER.sdc``, stand-alone constraints of each mode and
       corner, read by any SDC reader. ``constraints/`` holds the mode files
       as sign-off read them, which need sign-off's SDC procedure.
   * - pin order
     - ``u3a_pins.tsv``: every pin with its direction, edge, layer and
       place. The supply pins are straps across the core.
   * - manifest
     - ``manifest.tsv``: every file with its size, SHA-256, what made it,
       the commit and whether the tree was clean, the build folder and time
       of the final stage, and sign-off's verdict.

The clocks and case values of each mode are given under Clocks. The leg
that a functional mode does not use is stopped behind its gate rather than
by case analysis on its enable, so that the clock gating checks of both
legs stay timed in every mode. In ``scan_shift`` every port is timed against
``scan_clk``.

The reset pins are asynchronous inputs. In the functional modes their paths
to the synchronizers are bounded to one ``clk_sw`` period, and they have no
hold check. A pin reaches the gated west ready and valid outputs only
through the set and clear arcs of its synchronizer, which static timing
does not take as paths, so the time from a reset pin to the fall of those
outputs is not timed.

Stand-alone constraints
-----------------------

The stand-alone files hold the clocks, generated clocks, case values,
exceptions with their reasons, west port delays, drivers, loads and derates
of the mode files, written out command by command. The mode files give the
east port delays against the mean ``clk_sw`` arrival at the block's
registers, which sign-off's SDC procedure finds on the routed tree as a reference
register. The stand-alone files give them as numbers against the ``clk_sw``
edge instead: the register's late arrival is added to each ``-max`` delay and
its early arrival to each ``-min`` delay, and both are taken off for output
delays, as the timer applies a reference pin. The arrivals differ by corner,
so there is one file for each mode and corner. They end with
``set_propagated_clock``, because the numbers assume the routed tree.

.. list-table::
   :header-rows: 1
   :widths: 22 12 42 12 12

   * - modes
     - corner
     - reference register (clock pin)
     - early (ps)
     - late (ps)
   * - functional
     - slow
     - ``u_port0.u_ib_aligner.carry[10]$_DFF_P_``
     - 258.511
     - 306.443
   * - functional
     - fast
     - ``u_port0.u_ib_gearbox.word_bad$_DFFE_PP_``
     - 168.102
     - 196.937
   * - ``scan_shift``
     - slow
     - ``u_port0.u_ib_aligner.carry[224]$_DFF_P_``
     - 385.687
     - 447.862
   * - ``scan_shift``
     - fast
     - ``u_port1.u_ob_aligner.ends[11]$_SDFFE_PP0P_``
     - 224.659
     - 260.734

The registers are those that sign-off chose. ``make check-handoff-sdc``
times each stand-alone file in plain OpenSTA against the mode file as
sign-off reads it, at every mode and corner, and passes only when the file
reads without a message, the timed endpoints are equal and the worst setup
and hold slacks agree within 1 ps.

Timing with the views
---------------------

Every arc of a view is related to the block's clock pin, ``clk_sw`` in the
functional modes and ``scan_clk`` in ``scan_shift``, and already holds the
block's derates, so the top must not derate the view again. Each forwarded
PCLK has an arc from that pin to ``lkN_pclk``, measured on the routed block
over input slew and pin load: a ``rising_edge`` arc of ``clk_sw`` in the
functional modes and a positive-unate arc of ``scan_clk`` in ``scan_shift``.
The top defines ``pclkN_fwd`` on the ``lkN_pclk`` pin of the instance with
``-source`` on its ``clk_sw`` pin and ``-divide_by`` R, where R is 2 at
Gen 2x2 and 4 at Gen 2x1. Because a PCLK edge comes only with every R-th
``clk_sw`` edge, the west pins then need multicycle paths of that ratio at
the top:

.. code-block:: tcl

   set_multicycle_path -setup R -end -from [get_clocks pclkN_fwd] -to [get_clocks clk_sw]
   set_multicycle_path -hold R-1 -end -from [get_clocks pclkN_fwd] -to [get_clocks clk_sw]
   set_multicycle_path -setup R -start -from [get_clocks clk_sw] -to [get_clocks pclkN_fwd]
   set_multicycle_path -hold R-1 -start -from [get_clocks clk_sw] -to [get_clocks pclkN_fwd]

In ``scan_shift`` each ``pclkN_fwd`` follows ``scan_clk`` itself and needs
no multicycle path.

The view writer takes the clock tree to the launching registers at its mean
on clock-to-output arcs, and leaves the derates off the arcs from an input
to an output (``rst_sw_n`` to ten outputs in ``scan_shift``). Its early arcs
at ``lkN_rx_ready`` and ``lkN_tx_valid`` were also up to 73 ps later than
the block's earliest arrival there. ``make handoff`` therefore moves every
delay table of an output arc to the block's own delay of that arc at one
slew and load of the table (0 ps at the input pin and 5 fF at the output),
wherever the writer's table was faster (late) or slower (early). The tables
moved by 4 to 73 ps. The writer also leaves out path exceptions with
``-through`` or ``-to``, so at those four outputs a view can be tighter
than the block.

Accuracy of the views
---------------------

``make check-views`` times each view as one instance under a top with the
block's ports and the port constraints of its stand-alone file (with the
multicycle paths above), and compares the setup and hold slack at every
east and west port and the ``lkN_pclk`` latencies with the flat timing of
the routed block in the same mode and corner. A view agrees with flat timing
within the bounds below. The margin is 3 ps plus the delay of the net at
that port. The view is written by the router's timer and read from tables
while the flat figures come from OpenSTA, and the two differ by up to
1.9 ps on the 170 to 520 ps of clock tree to ``lkN_pclk``. The view also
takes the net at its pin as a load where flat timing drives its wire,
which can cost up to that net's own delay. Four in five ports have a net
delay under 5 ps, and the longest (``lk0_tx_ready`` and ``sw1_rx_data[23]``) have 34.4 and 33.3 ps at SS. S is
half the early to late spread of the clock at the port registers: 24.0 ps
at SS and 14.4 ps at FF in the functional modes, 31.1 and 18.0 ps in
``scan_shift``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - pins
     - view slack minus flat slack
     - because
   * - east inputs and outputs, ``lkN_pclk`` latency
     - within the margin
     - both time the same paths from the same clock pin
   * - west inputs and outputs
     - from -(2 S + margin) to +margin
     - flat timing takes back the pessimism of the clock path that the
       forwarded PCLK shares with the block's registers, which the view
       cannot see
   * - ``lkN_rx_ready``, ``lkN_tx_valid``
     - up to +margin, any amount below
     - the view keeps the paths that the exception to these pins removes

At the top, a path through a view is therefore never more optimistic than
flat timing by more than the margin of its port, under 8 ps at four in five
pins. Where a west pin is near its limit, flat timing of the block recovers
up to 2 S.

Requirements on the neighbours
==============================

Link layer
----------

* Each packet starts with sop and ends with eop, with ``bytes`` on the eop
  word and the same kind on every word.
* No sop is sent while a packet is open. A word without sop while no packet
  is open is discarded by the block.
* A header packet is exactly 16 bytes with its CRC-16 and CRC-5, and a data
  payload packet ends with its CRC-32, as the u3a Specification defines.
* A packet delivered with ``lkN_tx_bad`` on its eop word must be
  discarded.
* ``lkN_rst_n`` resets the block's side of that link only. It does not
  change the rate.

Transport switch
----------------

* Payloads and configuration packets follow the formats of the u3a
  Interface, with exactly ceil(``byte_count`` / 32) data beats after each
  data header.
* A data payload is sent on ``swN_rx`` only against a credit pulsed on
  ``swN_rx_credit``. The switch counts the pulses and does not apply pool
  sizes of its own to this direction.
* Credits on ``swN_tx_credit`` are granted as one-cycle pulses, with at
  most 63 outstanding.
* The switch resets its own credit state for each adapter port together
  with ``rst_sw_n``, and only then. Its count of the receive credits that
  the block granted and its count of the transmit credits that it granted
  both return to 0, and after the reset it grants its pool afresh. The
  block counts ``swN_tx_credit`` pulses from the fourth ``clk_sw`` edge
  after the release of ``rst_sw_n``, and a pulse sampled at an earlier
  edge is lost.
* A payload that the switch started or committed before ``rst_sw_n`` is
  dropped, and the next transfer after the reset starts with a header beat.
* Pulses on ``swN_rx_credit`` are ignored while ``rst_sw_n`` is asserted.
  The switch must count them again from the fifth ``clk_sw`` edge after
  the release, at which it samples the first pulse.
* ``swN_tx_ready`` may fall in any cycle, and the block then holds its
  beat. ``swN_tx_valid`` may be low between the beats of a payload, and the
  switch must accept such gaps.

Configuration packets
---------------------

The router's control adapter sends configuration packets through the switch
on ``swN_rx``. A packet with ``set_rate`` must be sent when the link layer of
that port has negotiated its rate, and one with ``set_pool`` when the lane
split changes. Configuration packets need no credit and can be sent between
any two payloads. The rate select and pool size keep their values through
``rst_sw_n`` and ``lkN_rst_n`` and return to Gen 2x2 and 16 only at
power-on, so the control adapter must send them again after a power-on
reset if other values are needed.

Resets
======

Power-on is signalled by asserting ``rst_sw_n``, ``lk0_rst_n`` and
``lk1_rst_n`` together while ``clk_sw`` runs. Only then are the dividers,
the PCLK sequencers, the rate selects and the pool sizes reset. The PCLKs
stop low by the second ``clk_sw`` edge after all three are asserted. They
start at Gen 2x2, with their first rising edge at the fourth ``clk_sw`` edge
after the first of the three is released. ``clk_sw`` must run through every
reset, because each reset is released through a two-stage synchronizer
clocked by it, and the core clock logic takes it only at ``clk_sw`` edges.

Each reset alone may be asserted at any time, and its release needs no
order against the others. Each synchronizer holds its reset until the second
``clk_sw`` edge after the release, so a reset asserted before then overlaps
it. A reset sequence that must not be a power-on leaves at least three
``clk_sw`` cycles between the release of one reset and the assertion that
would make all three asserted, two for the synchronizer and one for a release
that falls within its setup window.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - resets
     - keeps
   * - ``rst_sw_n``
     - Both ports' clk_sw logic: both queues, payloads in flight and both
       credit counters. Both PCLK domains too, so ``lkN_rx_ready`` and
       ``lkN_tx_valid`` fall at once.
     - Rate selects and pool sizes, so both PCLKs keep their rates. After
       release the block grants its configured pool again on
       ``swN_rx_credit`` and holds no transmit credit.
   * - ``lkN_rst_n``
     - Port N's PCLK domain. ``lkN_rx_ready`` and ``lkN_tx_valid`` fall at
       once and stay low through the first ``lkN_pclk`` edge after release.
     - Queues, credits, rate select and pool size. The other port and the
       switch ports carry on, and ``lkN_pclk`` keeps its rate.

``swN_rx_ready`` and the first ``swN_rx_credit`` pulse rise at the fourth
``clk_sw`` edge after ``rst_sw_n`` is released, and ``lkN_rx_ready`` rises
at the third ``lkN_pclk`` edge after the PCLK domain's synchronizer lets go,
unless the outbound path has no room. The outcome for packets in flight is
given in the u3a Interface, section Resets and traffic in flight.

Test
====

In ``scan_shift``, ``test_mode`` and ``scan_en`` are high and ``scan_clk``
runs at up to 200 MHz. ``rst_sw_n`` then resets the whole block directly. The
16 chains run from ``scan_in[i]`` to ``scan_out[i]``. ASAP7's scan
flip-flop has only an inverted output, so the data inverts at each stage of
a chain, and the pattern source must allow for it.

Spare cells and metal fixes
===========================

From release 1.4 the layout holds 82 clusters of spare cells, 1,118 spares
and 164 tie cells in all, placed by ECO 3 (u3a Specification, section Spare
cells). A cluster stands in every part of the band and of the channels
that holds logic, and one more beside each port's ``port_cfg``,
``crc_check``, ``sw_rx`` and ``sw_tx`` and beside the clock generator.
Every standard cell of the band is within 25 um (x plus y) of a spare of
every logic kind, and every standard cell of the block within 60 um. 52
clusters have a spare flip-flop, within 45 um of every cell of the band.
``make spare-cells`` lists each cluster's place and the distances from the
ECO 3 layout, and ``build/eco3/flow/spares/spare_cells.tsv`` lists every
spare with its cluster and place.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - names
     - meaning
   * - ``spare_K_KINDi``
     - Spare ``i`` of kind ``KIND`` in cluster ``K``: ``inv``, ``buf``,
       ``nand``, ``nor``, ``and``, ``or``, ``aoi``, ``oai``, ``ao``, ``oa``,
       ``flop``.
   * - ``spare_K_tieJ``, net ``spare_K_lowJ``
     - Tie cell ``J`` of cluster ``K`` and the net on which it holds up to
       16 spare inputs low.

A spare is free while all its inputs are on a ``spare_K_low`` net and its
output is open. A metal fix moves the spare's inputs from that net to the
logic, connects its output, and routes the changed nets only, as ECO 4
does for the close timeout and ECO 5 for the slot limit. The spares are RVT
and of small drive, so a fix on a path with little setup to spare should be
timed before it is taken. ECO 5 shows the usual way round that: a term
ANDed into a register's next value enters at the input of its last gate
with the most slack, not behind the gate.
A spare flip-flop (``SDFHx1``) is already on an ungated leaf of the
``clk_sw`` tree, one spare to a leaf, with its data, scan input and scan
enable low. A fix that uses one keeps
the clock tree as it is, but the new register stays outside the scan
chains unless the same fix stitches it into one. Every spare is under
``dont_touch``.

A fix made at chip level changes this block's netlist, its Liberty views
(where it touches a path to a pin) and its GDS, but not its LEF, pins or
pin order, so the chip floorplan and routing around the block stay as they
are.

Estimates
=========

The SRAM macros have a typical Liberty view only. Sign-off derates them by
10% at every corner, and every figure that rests on them is an estimate:
the slack of each path into or out of a macro, the SRAM clock arrivals and
the hold buffers in front of the macro pins, the block's Liberty views (the
macro paths reach the pins only through registers, so the port arcs do not
rest on them), the power figure and the IR drop, for which the macros are
taken at 4 mW for each 256x64 and 1 mW for each 64x28.

Erratum of releases 1.0 to 1.4
==============================

Releases 1.0 to 1.4 can send a payload on ``swN_tx`` with the header of a
later payload, so that the far adapter cuts its bytes into wrong packets.
Release 1.5 removes the fault (u3a Specification, section ECO 5).

The fault needs both of the following on one port:

* the switch withholds transmit credits (or holds ``swN_tx_ready`` low)
  until the port's 32 packing slots hold closed payloads
* the link layer goes on sending, so that the outbound aligner closes two
  or more payloads while no slot is free, by the close timeout or by a
  fourth packet end (back-to-back short packets need no timeout).

Each such close writes a boundary record over that of a payload not yet
sent. With one-byte packets every 40 cycles at Gen 2x2 and every credit
withheld, payload 22 of each port left with 4 ends over a one-byte packet.
Back-to-back header packets at Gen 2x2 fill the 32 slots in about 1,000
``clk_sw`` cycles (0.8 us) of withheld credits.

A chip that uses one of these releases must make sure that no port ever
has 32 payloads waiting for transmit credits or ``swN_tx_ready`` while its
link layer sends. Where the switch's credit policy cannot rule that out,
the release must be replaced by release 1.5, whose aligner stops at 24
held slots, so that no record is written over an unsent one whatever the
switch does.

Erratum of releases 1.0 to 1.5
==============================

Releases 1.0 to 1.5 have two faults that release 1.6 removes (u3a
Specification, section ECO 6).

* A link reset can stop a port's inbound path for good. The core clock
  logic took the synchronized link reset as it was asserted, between clock
  edges, and the inbound aligner counts the chunks that a link reset
  discards. If ``lkN_rst_n`` falls while the inbound path delivers packets,
  the bits of that count can take the discard at different edges, and the
  port may never again offer a word on ``lkN_tx`` or a pulse on
  ``swN_rx_credit``, or lose merge entries, or later chunks. Only
  ``rst_sw_n`` recovers it. Zero-delay simulation cannot show the fault, and
  it needs no other condition than inbound traffic at the moment of the
  reset. A chip that uses one of these releases must assert ``rst_sw_n``
  whenever it asserts a link reset with inbound traffic, or use release 1.6.
* A build with ``MERGE_ENTRIES`` of 2 holds the link back for one PCLK cycle
  in every packet of 32k + 1 to 32k + 4 bytes (at 33 bytes the link runs at
  0.9 of its rate), and can close a payload one cycle late or put a packet
  that arrived more than the close timeout after the one before it into
  its payload. The released layout, at a depth of six, does not have this
  fault.

Release 1.6 clears the core clock logic one ``clk_sw`` edge later after a
reset pin falls and releases it one edge later than release 1.5 did, so
``swN_rx_ready`` and the first ``swN_rx_credit`` pulse rise at the fourth
``clk_sw`` edge after ``rst_sw_n`` is released, where they rose at the
third. The reset pins still take ``swN_rx_ready``, ``swN_rx_credit``,
``swN_tx_valid``, ``lkN_rx_ready`` and ``lkN_tx_valid`` low at once.

Erratum of releases 1.0 to 1.6
==============================

A chunk that reaches the outbound aligner right after a close can be taken
a cycle late, so its close timer starts a cycle late and a packet whose word
is taken 33 ``clk_sw`` cycles after its own joins its payload, where the
closing rules keep them apart. No byte is lost or reordered. The packet
leaves with the later one, up to one close timeout after the time that the
u3a Interface gives, and the pair takes one header beat and one credit
where two were due.

* At merge depths of two and three the chunk waits for room behind a
  spilling fourth end, behind a timeout's close marker with a full chunk
  pending, and in the cycle right after a spilling take.
* At every depth, the released six among them, a one-word packet taken at
  the ``lkN_pclk`` edge after an eop word that releases a full chunk and
  then a tail that is the payload's fourth end and spills into the next
  beat waits a cycle.

Release 1.7 removes both cases at every depth, in metal at the released
depth of six (u3a Specification, section ECO 7).

Known weaknesses
================

* The time from a reset pin to the fall of the west ready and valid outputs
  is not timed (Views and constraints). It is one synchronizer's set or
  clear arc and the gate behind it, well under a ``clk_sw`` cycle, but no
  sign-off figure covers it.
* ECO 1 (releases 1.1 and 1.2) added two spare registers of 256 bits to
  each port's ``sw_tx`` in the space around the released cells, so a stall
  of ``swN_tx_ready`` no longer costs a cycle. The spare registers and their
  logic stand among the released cells of the band, and their scan
  flip-flops are stitched into hops of the released chains, which are now
  901 to 903 long. Their clock comes through copies of the released clock
  buffers and 22 delay stages, balanced against the released tree in
  release 1.2.
* Antennas are not judged, because the kit's LEF has no antenna rules.
* Two mutants of the design survive the testbench. The test-mode select of
  the power-on reset bypass shows only for inputs that the u3a Interface
  excludes (a ``rst_sw_n`` pulse with no ``scan_clk`` edge, and functional
  operation after test mode without power-on). The other changes only the
  unpacking banks' address while the banks are idle.
* The views are calibrated at one slew and load of each output table, for
  the ``BUFx4_ASAP7_75t_L`` driver and 5 fF load of the budgets, and the
  reset and test pins are not compared with flat timing.
* ECO 2 (release 1.3) took out 4,515 hold cells and gave 1,436 cells
  another threshold flavour in the same footprint, from slack tables of the
  open timer with 10 ps of hold kept at every changed cell. Its plan
  foretold delays from the kit's tables, so its figures were confirmed by
  sign-off and not by the plan; the flow itself does not time the routed
  ECO before fill.
* The east data, valid and last inputs now have at least 100 ps of setup
  at SS, but ``swN_tx_ready`` still has the block's worst setup (it drives
  the hold of the transmit registers within the cycle). A chip that
  delivers it later than the 400 ps budget will miss setup there first.
* ECO 2's leakage goal (10% below release 1.2's) is not met: the macros'
  Liberty views give 96.4% of the block's leakage at TT.
* From release 1.5 a port's link is held back once 24 payloads wait for
  transmit credits, where earlier releases took data until all 32 slots
  were held. With credits withheld for long, the packing queue therefore
  holds 24 to 31 payloads, not 32 (Erratum of releases 1.0 to 1.4).
* With ECO 5's limit the packing queue never holds 32 payloads, so its own
  write stop (``slots_full``) can no longer act. Sign-off's mutant that
  removes that stop survives, where release 1.4's ``reset_release`` run
  caught it, and no test can reach it through the pins.
* From release 1.6 a reset pin clears the core clock logic only at the
  second ``clk_sw`` edge after it falls. Until then that logic runs on with
  its east outputs gated off. ``sw_rx`` may then capture a beat that the
  switch holds on ``swN_rx`` but, with ``swN_rx_ready`` low, does not
  count as transferred. The reset discards it at the next edge, and a
  configuration packet so captured never reaches the rate select or the
  pool sizes.
* The four spare flip-flops that release 1.6 uses for the clocked resets
  and the power-on register, and the two that release 1.7 uses for
  ``behind_spill``, are outside the scan chains, like the synchronizers.
* The bench's ``overrun_waits`` figures are counted at the pins, since
  sign-off's bench must not reach inside the design. They show that a wait
  for a slot was possible, not that one happened. The project's own bench
  runs count the waits themselves with a probe inside each port.
* The east inputs are timed against the ``clk_sw`` register nearest the
  mean clock arrival, so any change to the tree's sinks (as ECO 3's spare
  flip-flops) can move their setup by up to about 2.5 ps with no data path
  changed (u3a Specification, section Spare cells). ECO 3 bypassed one
  repair buffer on ``sw0_tx_ready``'s worst path to keep a margin.
* Only 52 of the 82 spare clusters hold a flip-flop, since most registers
  of the aligners are behind clock gates. After ECO 4 and ECO 5 the
  nearest free ``AND2x2`` lies up to 31.5 um from a cell of the band (25.4
  um after ECO 4 alone), because ECO 4 and ECO 5 used four of them near the
  outbound aligners. ``AO22`` with one input pair tied serves as an AND
  gate within 29.0 um. After ECO 7, 28 spares are used and 1,090 are free,
  and the nearest free ``INVx2`` and ``OA21x2`` lie up to 25.7 and 26.4 um
  from a cell of the band (``make spare-cells-eco7``).
