Runs
====

Every run below is of the full-size design in ``func_gen2x2``, with four threads. Setup and hold
are the layout tool's own figures at the slow and the fast corner (estimated wires up to global
routing, extracted wires at the final stage), except where the sign-off run is named. Area is cell
and macro area. Overflow is that of global routing, and DRC is the router's violation count at the
end of detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 28 14 9 11 9 9 8 12

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - placement, before the clock stage
     - place
     - +21.6
     - 0
     - -41.9
     - 0
     -
     - 19,574
   * - first clock tree (see clock_tree_trials)
     - cts
     - -206.3
     - -171,297
     - -321.9
     -
     -
     - 20,689
   * - divider path held, SRAM buffers
     - cts
     - -97.5
     - -2,359
     - -232.4
     -
     -
     - 20,564
   * - builder's pclk trees, routed
     - detailed_route
     - -49.6
     - -4,673
     - -201.6
     - 0
     - 0
     - 21,229
   * - first whole layout
     - final
     - +8.5
     - 0
     - -202.4
     - 0
     - 0
     - 20,952
   * - first whole layout, whole sign-off (see first_signoff)
     - sign-off
     - +65.0
     -
     - -205.2
     -
     - 0
     - 20,756
   * - second layout (new reset generator, dividers out of the chains, M5 straps at 2.7 um)
     - final
     - +6.1
     - 0
     - -138.4
     - 0
     - 0
     - 21,078
   * - second layout, partial sign-off (slack, electrical, clocks, crossings, rtl, ir)
     - sign-off
     - met
     -
     - -55.6
     -
     -
     -
   * - placed trials of the reset generator (see reset_crossing)
     - place
     -
     -
     -
     -
     -
     -
   * - third layout, present RTL, flow as the second (see hold_closure)
     - final
     - -6.4
     - -9.7
     - -64.1
     -
     - 0
     - 21,218
   * - third layout, clock path on SLVT, chains ordered by leaf
     - final
     - +0.1
     - 0
     - -21.9
     - 0
     - 0
     - 20,855
   * - third layout, same, partial sign-off (slack, electrical)
     - sign-off
     - met
     -
     - -33.1 (scan_shift)
     -
     -
     -
   * - fourth layout, delay cells for hold, SRAM clock feeds by arrival
     - final
     - -10.3
     - -12.1
     - +0.9
     - 0
     - 0
     - 20,160
   * - fourth layout, partial sign-off (slack, electrical)
     - sign-off
     - met
     -
     - -32.0 (scan_shift)
     -
     -
     -
   * - fifth layout, hold of the west inputs in scan shift
     - final
     - -4.0
     - -4.0
     - +2.0
     - 0
     - 0
     - 20,194
   * - fifth layout, whole sign-off, SIGNOFF PASS (see whole_signoff)
     - sign-off
     - +45.4
     - 0
     - +9.6
     -
     - 0
     - 19,999
   * - release 1.0, clean checkout, fixed outline, SIGNOFF PASS with the release bars (see release)
     - sign-off
     - +45.4
     - 0
     - +9.6
     -
     - 0
     - 19,999
   * - ECO 1, spare registers started at their transmit registers, changed nets routed alone
       (see eco1)
     - route
     - -909
     -
     - -83
     - 0
     - about 4,400
     -
   * - ECO 1, the same with every signal net routed again (see eco1)
     - route
     - -374
     - -110,551
     - -6.2
     - 0
     - 0
     -
   * - ECO 1 layout, spare registers at the input logic, registered selects, repair on the
       routed layout (see eco1)
     - final
     - -40.6
     -
     - -6.1
     - 0
     - 0
     - 20,581
   * - ECO 1 layout, sign-off of every check but the logic proofs, simulation and decks,
       recorded (see eco1)
     - sign-off
     - +38.5
     - 0
     - +7.7
     -
     - 0
     - 20,581
   * - release 1.1, clean clone, ECO 1 on the release 1.0 database, SIGNOFF OPEN on clocks (see
       release11)
     - sign-off
     - +38.5
     - 0
     - +7.7
     -
     - 0
     - 20,581
   * - release 1.1, clean clone, ECO 1 with its clock leaves shared out by place, SIGNOFF PASS
       with the release bars (see release11)
     - sign-off
     - +36.5
     - 0
     - +9.3
     -
     - 0
     - 20,589
   * - ECO 1 clock balance, try A: feed copies and copy sizes by arrival, place stage on
       estimates (see eco1_balance)
     - place
     -
     -
     -
     -
     -
     -
   * - ECO 1 clock balance, try B: spare gates clocked from copies of released buffers chosen by
       arrival, place stage on estimates (see eco1_balance)
     - place
     -
     -
     -
     -
     -
     -
   * - ECO 1 clock balance, try C: delay stages in front of the spare gates, leaf sizes, ready
       registers on released leaves (see eco1_balance)
     - final
     - -44.5
     - -780.5
     - +3.0
     - 0
     - 0
     - 20,583
   * - ECO 1 clock balance, try C, sign-off of frozen, parasitics, electrical, slack and clocks
       (see eco1_balance)
     - sign-off
     - +32.8
     - 0
     - +9.6
     -
     - 0
     - 20,583
   * - ECO 1 balanced layout, whole sign-off without the release bars, recorded (see
       eco1_balance)
     - sign-off
     - +32.8
     - 0
     - +9.6
     -
     - 0
     - 20,583
   * - release 1.2, clean clone, ECO 1 with its balanced clock leaves, SIGNOFF PASS with the
       release bars, project checks 6 of 6 (see release12)
     - sign-off
     - +32.8
     - 0
     - +9.6
     -
     - 0
     - 20,583
   * - ECO 2 try 1: hold cells out with a 4 ps margin, no threshold swaps, sign-off of slack and
       electrical (see eco2)
     - sign-off
     - +32.4
     - 0
     - -7.9
     -
     - 0
     - 20,211
   * - ECO 2 try 2: scan shift in the tables, 10 ps margin, 1,500 swaps; sign-off of slack and
       electrical; ``sw1_rx_data[55]`` at +99.97 (see eco2)
     - sign-off
     - +41.2
     - 0
     - +5.3
     -
     - 0
     -
   * - ECO 2 try 3: east inputs aimed at 115 ps; ``sw1_rx_data[55]`` at +95.7 (see eco2)
     - sign-off
     - +40.5
     - 0
     - +5.4
     -
     - 0
     -
   * - ECO 2 try 4: faster flavours only on the east paths; sign-off of slack and electrical (see
       eco2)
     - sign-off
     - +41.4
     - 0
     - +5.8
     -
     - 0
     - 
   * - ECO 2 layout (try 4), whole sign-off without the release bars, recorded; SIGNOFF OPEN on the
       leakage goal (see eco2)
     - sign-off
     - +41.4
     - 0
     - +5.8
     -
     - 0
     - 20,278
   * - release 1.3, clean clone, ECO 2; sign-off with the release bars FAIL on the open leakage goal
       alone, 29 passed, project checks 6 of 6 (see release13)
     - sign-off
     - +41.4
     - 0
     - +5.8
     -
     - 0
     - 20,278
   * - ECO 3 try 1: 82 spare clusters, spare flip-flops on the nearest register's leaf; whole
       sign-off, recorded; FAIL on the setup goal (+39.4 ps, the east inputs' reference register
       moved) and the nets routed again (see eco3)
     - sign-off
     - +39.4
     - 0
     - +5.1
     -
     - 0
     - 20,412
   * - ECO 3 try 2: ungated leaves for spare flip-flops, ``sw0_tx_ready``'s repair buffer bypassed;
       whole sign-off, recorded; FAIL on clock slew at TT (65.6 ps) at one leaf with four spares
       (see eco3)
     - sign-off
     - +52.1
     - 0
     - +5.2
     -
     - 0
     - 20,412
   * - ECO 3 try 3: one spare flip-flop a leaf, within 20 um; whole sign-off, recorded; SIGNOFF PASS
       (see eco3)
     - sign-off
     - +53.1
     - 0
     - +5.2
     -
     - 0
     - 20,401
   * - ECO 4 on ECO 3's final layout: one spare AND a port, 8 nets; whole sign-off, recorded;
       SIGNOFF PASS (see eco4)
     - sign-off
     - +52.8
     - 0
     - +5.1
     -
     - 0
     - 20,401
   * - release 1.4, clean clone, ECO 3 and ECO 4; SIGNOFF PASS u3a-eco3, and SIGNOFF PASS u3a-eco4
       with the release bars, project checks 6 of 6 (see release14)
     - sign-off
     - +52.8
     - 0
     - +5.1
     -
     - 0
     - 20,401
   * - ECO 5 try 1 on ECO 4's final layout: OA21 beside the held registers, AND2 behind the ready
       gate; the stage's own timing (see eco5)
     - final
     - +38.0
     - 0
     - +23.7
     -
     - 0
     - 20,401
   * - ECO 5 try 2: the AND2 at the ready gate's input with the most slack, 16 nets (18 rerouted);
       whole sign-off, recorded; SIGNOFF PASS (see eco5)
     - sign-off
     - +51.4
     - 0
     - +5.1
     -
     - 0
     - 20,401
   * - release 1.5, clean clone, ECO 5 on releases 1.0 to 1.4 rebuilt; SIGNOFF PASS u3a-eco5 with
       the release bars, project checks 6 of 6 (see release15)
     - sign-off
     - +51.4
     - 0
     - +5.1
     -
     - 0
     - 20,401
   * - ECO 6 try 1 on ECO 5's final layout: copies from the synchronizers' first stages; whole
       sign-off stopped after crossings, slew and equivalence failed (see eco6)
     - sign-off
     - +51.3
     - 0
     -
     -
     - 0
     - 20,401
   * - ECO 6 try 2: copies from the second stages without inverters; stopped after the netlist
       runs failed (see eco6)
     - final
     - +60.3
     - 0
     - +4.2
     -
     - 0
     - 20,401
   * - ECO 6 try 3: inverters before the copies, 32 nets (34 rerouted); whole sign-off, recorded;
       SIGNOFF PASS u3a-eco6 (see eco6)
     - sign-off
     - +51.7
     - 0
     - +5.7
     -
     - 0
     - 20,401
   * - ECO 6 try 4: try 3 with each port's configuration write through a spare OR2, 40 nets (45
       rerouted); whole sign-off, recorded; SIGNOFF PASS u3a-eco6 (see eco6)
     - sign-off
     - +51.4
     - 0
     - +5.7
     -
     - 0
     - 20,401
   * - release 1.6, clean clone, ECO 6 on releases 1.0 to 1.5 rebuilt; SIGNOFF PASS u3a-eco6 with
       the release bars, project checks 6 of 6 (see release16)
     - sign-off
     - +51.4
     - 0
     - +5.7
     -
     - 0
     - 20,401
   * - ECO 7 on ECO 6's final layout, unchanged (netlist equal at depth six, DEF by checksum):
       whole sign-off in a clean clone, recorded; SIGNOFF PASS u3a-eco7 (see eco7, release17)
     - sign-off
     - +51.4
     - 0
     - +5.7
     -
     - 0
     - 20,401
   * - release 1.7 candidate f309d15, clean clone, releases 1.0 to 1.6 rebuilt with the new
       constraints comment, ECO 7 on ECO 6's unchanged layout; SIGNOFF PASS u3a-eco7 with the
       release bars, project checks 6 of 6; replaced by the ECO 7 layout below
     - sign-off
     - +51.4
     - 0
     - +5.7
     -
     - 0
     - 20,401
   * - ECO 7 try 2 at depth six: ready_any without the slot room, chunk_count[5] through
       synthesis's inverter, 10 nets; sign-off's slack check only (see eco7)
     - final
     - +18.0
     - 0
     - +5.1
     -
     - 0
     - 20,401
   * - ECO 7 try 3: behind_spill on a spare flip-flop, chunk_count[5] through a spare INVx2, 22
       nets (24 rerouted); whole sign-off, recorded; SIGNOFF PASS u3a-eco7 (see eco7)
     - sign-off
     - +45.7
     - 0
     - +5.1
     -
     - 0
     - 20,401
   * - release 1.7, clean clone on a new machine, releases 1.0 to 1.6 rebuilt, ECO 7 in metal on
       ECO 6's final layout, DEF equal to the development build's; SIGNOFF PASS u3a-eco7 with the
       release bars, project checks 6 of 6 (see release17)
     - sign-off
     - +45.7
     - 0
     - +5.1
     -
     - 0
     - 20,401
