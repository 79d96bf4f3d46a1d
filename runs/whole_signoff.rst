Whole sign-off of the fifth layout
==================================

The fifth layout (see hold_closure) went through the whole sign-off three times, each in
55 to 77 minutes with four jobs. The third run passed.

First run
---------

Run with ``--record`` at commit e513401. Every check of the design passed, and the run failed
only on its own bookkeeping:

.. code-block:: text

   FAIL  slack        63 of 64 items passed
           fail pending/hold/*: nothing fails under the pending row u3a:slack:hold/*: remove the row
   FAIL  gatesim      22 of 23 items passed
           fail pending/*: nothing fails under the pending row u3a:gatesim:*: remove the row
   OPEN  exceptions   2 of 3 items passed
           fail paths: 2 of 15 exceptions match no path in any mode: set_max_delay at
                constraints/functional.sdc:95, set_false_path at constraints/functional.sdc:102
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row u3a:record: remove the row

The exception item compared two versions of the functional constraints: the
``set_max_delay`` from the reset pins to the link's ready and valid pins, which matched no path
once the reset bypass stood in its own cells, was removed while the run went on, so some modes
read the file with it and some without, and each line number of the later part matched nothing
in the other version. The early check of CI had failed on the same line, and the line is gone.
The pending list was emptied.

Second run
----------

``make signoff`` at commit 765154b, on a rebuild of the same layout (identical DEF):

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  record       16 of 18 items passed
           fail exceptions: 13, recorded as 14 (within 0.02)
           fail max_delays_ns: 5.8, recorded as 9.56 (within 0.191)
   SIGNOFF FAIL u3a (not signed off): 28 passed; failed: record

   checks of final: 6 passed, 0 failed

The recorded figures were those of the first run, which still counted the removed exception.
The sdc, constrained and exceptions checks were run again with ``--record`` to renew them.

Figures of the second run:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - worst setup slack, every mode and corner
     - +45.4 ps (func_gen2x2 and func_gen2x1, SS, sw0_rx_data[26] to its capture register)
   * - worst hold slack, every mode and corner
     - +9.6 ps (FF)
   * - static IR drop, VDD and VSS
     - 1.63% and 1.54%, at a boundary store of port 1
   * - power on the workload
     - 151.3 mW
   * - mutants caught, all and control
     - 27 of 30 and 16 of 20
   * - synthesized cells, cell area, core area
     - 36,814, 8,412 um2, 33,400 um2

Third run
---------

``make signoff`` at commit c51af28, with the renewed record and the bench of 12 runs (the new
``reset_release`` run and the test-mode check of ``lkN_rx_crc_err``), on the same layout:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS u3a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Antennas are not applicable because the kit's LEF carries no antenna rules. The figures are
those of the second run. The mutant check caught 29 of 30 mutants of the whole design and 17 of
20 control mutants (3 more proved equivalent). These survive:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - mutant
     - why no test catches it
   * - ``u_rstgen.u_cfg_mux`` bypass select held on (``u3a_reset_mux``)
     - In test mode the power-on reset would follow the synchronized resets for two more
       ``scan_clk`` edges after ``rst_sw_n`` rises. A configuration packet needs three edges to
       load, and in test mode the divided clocks are not used, so the ports cannot show it.
   * - ``!write_hit`` held at 1 in the unpacking queue's read
     - Adds bank reads that no write meets and can hand the aligner the right beat a cycle
       early, in a backlog only. Timing only at the ports.
   * - ``!rec_take`` held at 0 in the inbound boundary copy
     - The record then comes from the register or the store, which holds both words by then.
       Later only with a queue that is not empty, where the latency bound does not apply.
   * - the end of a packet at the end of a payload does not clear ``in_packet`` (inbound aligner)
     - Applied by hand to the RTL it fails every run, so the survivor is the check's own form
       of the change in the netlist. Not resolved.


Two of these were later caught by new cases of the ``cases`` run, and the other two were given
their reasons from the specification (see closure).
