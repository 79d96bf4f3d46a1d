ECO 1
=====

ECO 1 removes the cycles that ``swN_tx`` lost after a stall of ``swN_tx_ready``. In release 1.0 the
first full payload after a hold took up to 13 cycles against the steady 9 (11 in the workload
run), because ``sw_tx`` rewound its read of the packing banks and read the held beat again in
every cycle of the stall, so the aligner's writes waited through it and then pushed the reads
back. The change and its reasons are in the specification's ECO 1 section and the review table
(E1 to E8); this record covers how the change was made on the release 1.0 layout and what
failed on the way.

Change
------

The patch ``eco/eco1.patch`` changes ``u3a_sw_tx`` (two spare registers of 256 bits, reads
issued only for a beat that has a place, a header taken only once its first data read is out,
registered selects of the transmit input copied per 64-bit slice), ``u3a_pack_queue`` (a write
takes only a cycle without a read) and ``u3a_ob_aligner`` and ``u3a_port`` (the urgent flag
removed), and the bench: a check in every cycle that ``swN_tx_valid`` stays high from a header
beat through the last beat, a count of 9 plus the stall cycles for every payload, the bound of 9
on every payload after a hold, and a backlog phase in ``+test=stalls`` that places stalls of 1
and 16 or more cycles on the header, first, middle and last beat. The unit bench of the
outbound path loses its ``beat_urgent`` connection.

How the layout took it on
-------------------------

The ECO stages start from the release 1.0 database that make rebuilds, after checking that its
final DEF is the one of release 1.0 (sha256 ``275e19f1...``). The patched copy is synthesized as
the release is; the router's netlist update then takes on that netlist, brought first to the
released scan form. The netlist stage lists every register whose logic changes, by group and
reason, and stopped twice on changes that had none until their reasons were written (the merge
buffer's pop, which follows the new write arbitration, and the record fetch, which the header
rule touches).

What failed on the way, in the order it was met:

* The netlist update given the synthesized netlist as it is took 13,355 scan cells back to plain
  flip-flops and tied the scan outputs low. ``flow/eco_target.tcl`` now gives it the netlist in
  the released scan form, after which it kept every released scan connection.
* The released bench failed the first plan on the workload run with ``full payloads left every
  10 cycles from a backlog``: a header sent in the cycle that issued its first read was followed
  by a cycle with valid low. The review found the same case (E3), and the header now waits for
  its first read.
* With the spare registers started at their transmit registers, the read data nets ran from the
  banks across the band to the east, and the incremental route stopped near 4,400 violations in
  one column of the band. Started at the input logic of their bit, where the released logic of
  that bit stood, the spare registers left the read data its released span, the placed wire
  length fell from 621 to 518 mm, and the route closed.
* Repairs on placement estimates chased paths of release 1.0 that the estimates put 100 to
  300 ps short of their routed timing, and added 1,600 cells. The repairs now hold every released
  cell and net, and setup and hold are repaired on the routed layout with extracted parasitics.
* A group of new flip-flops appended at a chain's end moved the end away from its ``scan_out``
  pin and broke the pin's functional budget; a group inserted into a hop put a long wire on the
  hop's first flip-flop, whose output also drives its functional logic (``u_ib_aligner.rotated``
  lost 95 ps). Groups now go into hops of their own clock root with a buffer at each end.
* The synthesized choice of the transmit input put the late header select through two gates
  before the transmit registers, and its selects of 256 loads were worked out in the cycle that
  used them. The RTL now registers the selects, copied per slice, and keeps the header choice as
  the last gate, as in release 1.0; the ready pin's plans are kept so that the pin's choice stays
  the last step.
* New registers that the ready pin reaches were hung on late leaves of the tree, and hold repair
  then put up to 260 ps of delay cells on paths that had to meet the pin's 400 ps setup budget.
  They now take the leaves of the released registers that the pin reaches.

What the script did
-------------------

Figures of the ECO run of release 1.2 (``make eco1`` at commit 9df17a0, four threads), whose
clock step is the one of ``runs/eco1_balance.rst``; the same run in the development build gave
the same layout. Release 1.1's run is in ``runs/release11.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - target
     - 14,444 registers as the released scan cells; 1,076 new flip-flops; 28 released chain
       members removed by the patch and bridged
   * - netlist
     - 2,888 cells added, 226 removed, 4 released cells given another function and place, 546
       rewired; every changed register with its reason
   * - place
     - 98 copies of the transmit gates' clock buffers and 4 feed copies of the released drivers
       of their model gates, the 1,024 spare bits shared out over the 74 leaf copies by place, 22
       delay stages in front of 12 of the 16 spare gates, the 52 new registers of the ready pin's
       window on 16 released leaves, 25 scan enable leaves under one root, 1,076 new flip-flops
       into 16 chains (901 to 903 long) with a buffer at each end of a group; 3,074 new cells
       moved 2.0 um on average and 21.1 um at most to legal places
   * - repair
     - limits and setup of the new logic on placement estimates: 192 cells inserted, 761 resized
       (most of them new cells taking another threshold voltage), 23 removed
   * - route
     - 4,012 nets routed again, none left without a wire, no violation
   * - repair_routed
     - 171 cells inserted and 25 resized on extracted parasitics
   * - repair_scan
     - 57 hold buffers on scan inputs in scan shift
   * - final
     - fill, no violation left by the router's check

The router's timer read the final layout at -44.5 ps setup and +3.0 ps hold in ``func_gen2x2``,
while sign-off's timing of the same layout passes every mode and corner (+32.8 ps and +9.6 ps):
the router's estimate of these paths is the more pessimistic.

Sign-off
--------

The release 1.1 run (``runs/release11.rst``) gave ``SIGNOFF PASS u3a-eco1: 30 passed`` with the
release bars. Frozen passed with no change to ports, pins, pin order or outline, and none to the
clock tree but the listed additions and removals; the goals passed with 3,536 cells added, 226
removed, 4 resized and 4 moved (the four cells that the netlist update gave another function),
and 5,970 nets routed again. The bounds of the goals come from the stage counts: the netlist
change's 2,888 cells, about 160 cells of placement (clock copies, scan enable tree, scan group
buffers) and at most 550 of repair; no released cell but those four may change cell or place. Equivalence (``equiv``) proves the routed netlist against the resynthesized
patched netlist in functional operation; ``rtl`` compares it with the patched RTL and proves all
but 51 of 45,294 compare points, bits of ``u_portN.u_crc_check.crc16``, which rest on 20,000
random cycles, as in release 1.0 (45 of 42,132 there).

The clock items of sign-off, two attempts
-----------------------------------------

The first release run left two items of sign-off's clock check open. The copies of the transmit
gates' leaf buffers took the spare bits of their originals' registers; those spare registers
stand at the transmit input logic, so a copy's leaf spanned 47 um at the median against 21 um for
the released leaves, and gave 69.1 ps of clock slew at TT against 60 on 144 pins. The new
registers of the ready pin's window sat 13 to a copy of a released leaf and came 41.4 ps after the
mean of the port registers against 40. Both changes below aimed at those two items of sign-off,
the slew and the port skew; neither aimed at the project's insertion and skew figures.

* Every copy one size up, against the slew: the router's estimate of clk_sw skew fell from 91 to
  84 ps, but a released scan hop (``u_ib_aligner.merge_mask[25]`` to ``[9]``) missed hold by 1.3
  ps at FF in sign-off, from the heavier loads on the parent clock nets. That run was stopped
  before its clock check ended.
* Shared out by place, against the slew and the port skew: the spare bits of a gate go to its
  leaf copies by place, as many to each as its original clocks (median span 30 um), a copy that
  still spans over 40 um is one size up (14 of 83), the ready pin's new registers sit at most
  eight to a copy one size up, and in scan shift the repair may buffer a released scan input.
  Sign-off's clock check then passed every item, with setup +36.5 ps and hold +9.3 ps, and the
  release 1.1 run was made from it.

The project's own clock check still missed in release 1.1: ``clk_sw`` insertion 354.1 ps against
350 and skew 87.9 ps against 80 at SS (361.8 and 98.2 before the change), and skew within
``scan_clk`` 87.9 ps. Its cause and the change that closed it for release 1.2 (337.5 ps and
53.5 ps) are in ``runs/eco1_balance.rst``: the spare gates and the ready pin's leaf copies had
loaded released clock nets, and the spare branches came early.

Open in the first release run: the clock check's slew at the spare registers (69.1 ps against 60 at TT, 144 pins) and the
port skew of three new registers (41.4 ps against 40), and the project's clock figures (``clk_sw``
insertion 361.8 ps against 350 and skew 98.2 ps against 80 at SS). All come from the copies of
the clock buffers: a copy drives spare registers that stand at the transmit input logic,
farther apart than the transmit registers of its original, and the registers of the ready pin's
window sat 13 to a copy.

The equivalence checker that CI runs on the released flow proved the routed ECO netlist of
release 1.2 equal to a reference synthesized from the patched RTL, in functional operation
(``scan_en`` and ``test_mode`` at 0, the three resets applied first, ``scan_out`` taken off both,
the 20 macros compared at their pins): ``make eco-equiv`` in the development build at commit
9df17a0 ended ``EQUIVALENT (exit 0)`` in 51 s with nothing undecided. Eight values that the
patched RTL leaves unknown (``u_portN.u_ob_aligner.beat_data``, ``beat_last`` and
``beat_close_only``, and two in the top module that the reference names ``Const`` and ``Index``)
could take any value, as the reference listed them. Scan shift and capture are not part of that
proof; the scan shift simulation covers shift.

Not checked: release 1.0's whole sign-off was not repeated (its inputs are unchanged and its
final DEF is rebuilt identically).
