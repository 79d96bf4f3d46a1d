Reset crossing trials
=====================

Sign-off's crossing check failed on ``reset/rst_sw_n`` in every layout so far. Each trial changed
the reset generator, and the check was run alone on a placed layout
(``signoff run --only crossings``) or as part of the second layout's partial sign-off.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - reset generator
     - crossings listed
     - registers named as first stages
   * - one PCLK synchronizer behind an AND of ``lkN_rst_n`` and ``rst_sw_n`` (first layout)
     - 77
     - ``u_lk_rx_if.capture_valid``, ``crc_err``, ``ready`` and the ``u_lk_tx_if`` registers
   * - one synchronizer per pin on each PCLK, ORed (second layout, commit c5a864b)
     - 2,037
     - every register reset by ``rst`` or ``rst_cfg``, starting with the sequencer
   * - no PCLK synchronizer, the core synchronizers ORed into each PCLK domain (placed trial)
     - not kept
     - ``u_lk_rx_if.crc_err`` of both ports
   * - the present generator: core synchronizers, release held to a PCLK edge and passed through
       one register on each PCLK (placed trial, commit 5646a32)
     - 15
     - ``u_unpack_queue.retire`` of port 0

.. code-block:: text

   fail reset/rst_sw_n: rst_sw_n to u_port0.u_unpack_queue.retire: stage 1 of 2
        (u_port0.u_unpack_queue.retire) must feed one flip-flop of its own clock and nothing else

A separate synchronizer for one pin on each of several related clocks made the check treat the
whole synchronous-reset fan-out as unsynchronized, so the PCLK domains now take their resets from
the core clock synchronizers, which a timed path allows because both PCLKs are divided from
``clk_sw``. The register that the check still names changes from one netlist to the next while
many registers of the same structure (a synchronous reset from ``rst`` and one register input)
pass, so the cause is not established. The item stays in the pending list. The present generator
also gives every PCLK register a reset edge before release, which removes the spurious
``lkN_rx_crc_err`` pulse that gate simulation showed from a random start; that has not yet been
run on a routed netlist.
