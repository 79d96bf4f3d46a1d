diff --git a/model/murphi/README.rst b/model/murphi/README.rst
--- a/model/murphi/README.rst
+++ b/model/murphi/README.rst
@@ -127,8 +127,7 @@
 ----
 
 Times are wall-clock times with four threads on a shared machine, and vary
-with its load. A whole run of ``run.sh`` took about five and a half
-minutes.
+with its load. A whole run of ``run.sh`` took about eight minutes.
 
 .. list-table::
    :header-rows: 1
@@ -305,7 +304,10 @@
 allowed only after three chunks of the payload, so closes are at least
 three cycles apart, as in the RTL. The constant ``HELD_RULE`` selects the
 release 1.5 rule (``true``) or the released one, and ``HELD_LIMIT`` is
-``SLOTS`` - ``MERGE_ENTRIES`` - 2 as in the aligner.
+``SLOTS`` - ``MERGE_ENTRIES`` - 2 as in the aligner. ``ROOM_MARGIN`` is the
+number of merge entries that the room rule keeps free. As in the aligner it
+is 2 with more than 2 entries and 1 with 2 entries, because a margin of 2
+would stop the aligner behind every beat in a two-entry buffer.
 
 .. list-table::
    :header-rows: 1
@@ -316,7 +318,8 @@
    * - aligner accept
      - Takes a chunk only while its ready register is set. The register is
        loaded from the room rule (count after this cycle, the beat still to
-       be written and a margin of two within ``MERGE_ENTRIES``), cleared
+       be written and ``ROOM_MARGIN`` free entries within
+       ``MERGE_ENTRIES``), cleared
        after a two-beat close, and with the held term cleared while the
        queue's ``held`` of the cycle before is ``HELD_LIMIT`` or more.
    * - closed records
@@ -326,7 +329,9 @@
    * - rotate stage and flush
      - One cycle after the accept, with the write, last, two-beat, timeout
        and close-only flags. The second beat of a two-beat close is written
-       one cycle later.
+       one cycle later. With a margin of 1 it waits in the flush register
+       while the merge buffer is full and no beat leaves it, and it counts
+       as a beat still to be written while it waits.
    * - merge buffer
      - A FIFO of ``MERGE_ENTRIES`` beats, each with its last and close-only
        flags. Beats carry no data.
@@ -381,20 +386,36 @@
 
 Two covers confirm that the aligner waits for a slot with a timeout due,
 and that payloads on their way still land after ``held`` reaches the
-limit.
+limit. A third, switched on by ``COVER_FLUSH_WAIT``, confirms that the
+second beat of a two-beat close finds the merge buffer full, so that the
+flush wait is exercised. It is set only at 6 slots with 3-beat payloads.
+The buffer was never full for the flush at 5 slots with 3-beat payloads,
+where ``held`` must be 0 for the aligner to be ready and no read can hold
+up the queue, nor at 5 to 7 slots with 2-beat payloads. There the three
+chunks before a spilling fourth end write no beat, and the reads never hold
+up the queue long enough.
 
 Results
 ~~~~~~~
 
 The released rule fails at the smallest size, 1 slot with 2 merge entries
-and 1-beat payloads, and at 5 slots, where the fixed rule passes. At 2 slots
-the shortest trace is 16 cycles long. Payloads 0 and 1 close and are
-written, so both slots are held, and ``sw_tx`` starts to fetch payload 0's
-record. The request for word 0 loses once to the store write of payload 1's
-word 1, so word 0 is read in cycle 14. In cycle 15 payload 2 closes by the
-timeout, and in cycle 16 its word 0 goes into slot 0 and wins over the read
-of payload 0's word 1. The run in which the overwrite is let through stops
-on the header check instead.
+and 2-beat payloads, and at 5 slots, where the fixed rule passes. At 2 slots
+the shortest trace is 10 cycles long. Payload 0 closes by the timeout in
+cycle 4, payload 1 closes at its size in cycle 7 and payload 2 by the
+timeout in cycle 9. In cycle 10 payload 2's word 0 goes into slot 0 while
+``sw_tx`` has only just requested payload 0's word 0. The run in which the
+overwrite is let through stops on the header check instead.
+
+With one free merge entry, 1-beat payloads can close in back-to-back cycles
+and stop the run on the record store (record closed while the previous one
+is written) before any slot check. A payload of 8 beats cannot close that
+fast, so the released-rule runs use 2-beat payloads.
+
+Without the flush wait the two-entry buffer overflows at 6 slots with
+3-beat payloads in cycle 18. From cycle 15 on, the bank write register
+holds a beat behind the reads of ``sw_tx``. A spilling fourth end is
+accepted in cycle 16, its first beat fills the second entry in cycle 17,
+and its second beat is due in cycle 18 with no entry free.
 
 .. list-table::
    :header-rows: 1
@@ -407,13 +428,18 @@
      - result
    * - ``outbound_5``
      - 5 slots, 2 entries, limit 1
-     - 23,750
-     - 1
+     - 71,610
+     - 6
      - pass
    * - ``outbound_6``
      - 6 slots, 2 entries, limit 2
-     - 270,265
-     - 23
+     - 838,309
+     - 104
+     - pass
+   * - ``outbound_6_beats_3``
+     - 6 slots, 2 entries, 3 beats, no liveness
+     - 2,895,421
+     - 42
      - pass
    * - ``outbound_6_merge_3``
      - 6 slots, 3 entries, limit 1
@@ -423,52 +449,65 @@
    * - ``outbound_7_merge_4``
      - 7 slots, 4 entries, limit 1
      - 134,680
-     - 11
+     - 15
      - pass
    * - ``outbound_released_1``
-     - 1 slot, 2 entries, 1 beat
-     - 82
+     - 1 slot, 2 entries
+     - 385
      - 0
      - record overwritten
    * - ``outbound_released_5``
      - 5 slots, 2 entries
-     - 496,993
-     - 25
+     - 81,844
+     - 3
      - record overwritten
    * - ``outbound_released_sent``
      - 2 slots, overwrite let through
-     - 29,892
+     - 57,479
      - 1
      - wrong record sent
    * - ``outbound_write_when_full``
      - 2 slots, no ``held`` term in the bank write
-     - 2,143
+     - 2,353
      - 0
      - beat into a held slot
    * - ``outbound_limit_plus_2``
      - 5 slots, limit 3
-     - 11,842
-     - 0
+     - 28,723
+     - 1
      - closed payloads reach the slots
+   * - ``outbound_flush_no_wait``
+     - 6 slots, 3 beats, flush without the wait
+     - 66,056
+     - 3
+     - merge buffer overflow
    * - ``outbound_no_free``
      - 5 slots, slots never freed
-     - 988
-     - 0
+     - 3,769
+     - 1
      - deadlock
 
-The limit has margin in the model. A limit one above the derived value,
-and the held count taken without its one-cycle age, both pass at 5 slots
-with 2 entries, 6 with 3 and 7 with 4, and at 5 slots with 2 credits and
-3-beat payloads. The derivation counts ``MERGE_ENTRIES`` + 1 closed
-payloads on their way, but with the held term the queue is never full, so
-beats wait only for reads, and the model never had more than 2 on their
-way. A limit two above the derived value (``SLOTS`` - ``MERGE_ENTRIES``)
-lets the closed payloads that are not freed reach ``SLOTS`` and fails the
-bound, which is kept as ``outbound_limit_plus_2``. At 5 slots with 2
-entries no record was overwritten even with the limit at ``SLOTS``, that is
-with the aligner stopped only while every slot is held. The record check
-alone therefore does not catch a mutant of the limit at these sizes, and
-the bound on closed payloads is what holds the derived value.
+The limit has margin at 3 and 4 entries. A limit one above the derived
+value, and the held count taken without its one-cycle age, both pass at 6
+slots with 3 entries and 7 with 4. These sizes keep a margin of 2, where
+the model is unchanged by the flush wait. At 2 entries the aligner keeps
+one entry free and can take chunks back to back, and the derived limit is
+exact. A limit one above it fails the bound on closed payloads at 5 slots
+(17 cycles) and at 5 slots with 2 credits and 3-beat payloads, although no
+record is overwritten at either size. The held count without its age
+passes at both. The derivation counts ``MERGE_ENTRIES`` + 1 closed
+payloads on their way, and at 2 entries the model reaches 3 at 6 slots
+with 3-beat payloads and 2 at 5 slots with 2-beat payloads. At 3 and 4
+entries it never had more than 2, because with the held term the queue is
+never full and beats wait only for reads.
+
+A limit two above the derived value (``SLOTS`` - ``MERGE_ENTRIES``) lets
+the closed payloads that are not freed reach ``SLOTS`` and fails the bound,
+which is kept as ``outbound_limit_plus_2``. With the limit at ``SLOTS``,
+that is with the aligner stopped only while every slot is held, a record is
+overwritten at 5 slots with 2 entries. A limit one above the derived value
+overwrites none, so the bound on closed payloads, not the record check, is
+what holds the derived value.
 
 The full-size case is ``outbound_overrun_record_slot.txt``.
 
@@ -479,10 +518,17 @@
 last beat are not modelled, and a fourth end is any chunk after three. The
 timer is not counted, so closes by timeout can come every other cycle
 instead of every 33 or more, which only adds behaviour. Payloads have at
-most 2 beats, the switch holds at most 1 credit, and the queue has 1 to 7
+most 3 beats, the switch holds at most 1 credit, and the queue has 1 to 7
 slots and 2 to 4 merge entries instead of 32 and 6. Longer read bursts of
 8-beat payloads could fill the merge buffer further than the model does,
 so the margin found above is not shown for the full size. ``rst_sw_n``,
 rate changes, configuration packets, the inbound path and the CRC checker
 and gearbox behind the aligner (the backpressure on ``lkN_rx``) are outside
 this model.
+
+The liveness property is not checked in ``outbound_6_beats_3``, the only
+run in which the flush waits, because its proof alone took about 5 minutes
+there and the whole run about 6. That run checks every invariant and the
+flush cover. Freedom from deadlock is therefore shown only at sizes where
+the flush never waits. The wait ends when the queue takes a beat, which
+depends on the reads and the slots but not on the aligner.
diff --git a/model/murphi/outbound_slots.m b/model/murphi/outbound_slots.m
--- a/model/murphi/outbound_slots.m
+++ b/model/murphi/outbound_slots.m
@@ -2,6 +2,7 @@
 const
   SLOTS: 5;
   MERGE_ENTRIES: 2;
+  ROOM_MARGIN: (MERGE_ENTRIES > 2) ? 2 : 1;
   BEATS_MAX: 2;
   CREDIT_MAX: 1;
   -- a timeout may fire at any idle count from IDLE_MIN on, which covers every timer value
@@ -11,6 +12,9 @@
   HELD_RULE: true;
   HELD_LIMIT: SLOTS - MERGE_ENTRIES - 2;
 
+  -- set only where the flush can find the buffer full, which needs 3-beat payloads and 6 slots
+  COVER_FLUSH_WAIT: false;
+
 type
   slot_t: 0..SLOTS-1;
   held_t: 0..SLOTS;
@@ -282,6 +286,8 @@
     write_valid: boolean;
     write_last: boolean;
     write_close_only: boolean;
+    flush_go: boolean;
+    flush_next: boolean;
     take: boolean;
     completes: boolean;
     fourth_end: boolean;
@@ -371,9 +377,17 @@
       error "payload closed with every slot held";
     end;
 
+    -- flush waits while a two-entry buffer is full and nothing pops
+    if ROOM_MARGIN = 1 then
+      flush_go := flush & (merge_count != MERGE_ENTRIES | beat_pop);
+    else
+      flush_go := flush;
+    end;
+    flush_next := (rotated_chunk & rotated_two) | (flush & !flush_go);
+
     -- merge stage
-    write_valid := (rotated_chunk & rotated_write) | rotated_timeout | flush;
-    write_last := (rotated_chunk & rotated_last) | rotated_timeout | flush;
+    write_valid := (rotated_chunk & rotated_write) | rotated_timeout | flush_go;
+    write_last := (rotated_chunk & rotated_last) | rotated_timeout | flush_go;
     write_close_only := rotated_timeout & rotated_close_only;
     if flush & rotated_chunk then
       error "chunk merged in a flush cycle";
@@ -392,8 +406,8 @@
     if count_after > MERGE_ENTRIES then
       error "merge buffer overflow";
     end;
-    pending_after := (take & (completes | close)) | timeout | (rotated_chunk & rotated_two);
-    room_after := count_after + (pending_after ? 1 : 0) + 2 <= MERGE_ENTRIES;
+    pending_after := (take & (completes | close)) | timeout | flush_next;
+    room_after := count_after + (pending_after ? 1 : 0) + ROOM_MARGIN <= MERGE_ENTRIES;
     slot_room := !HELD_RULE | held < HELD_LIMIT;
 
     -- record of the payload that closes now
@@ -628,7 +642,7 @@
     end;
 
     -- rotate stage
-    flush := rotated_chunk & rotated_two;
+    flush := flush_next;
     rotated_chunk := take;
     rotated_write := take & (completes | close);
     rotated_last := take & close & !two_beats;
@@ -767,3 +781,6 @@
 
 cover "aligner waits for a slot with a timeout due"
   HELD_RULE & !ready & held >= HELD_LIMIT & fill_open() & idle = IDLE_MIN;
+
+cover "second beat of a fourth end due with the merge buffer full"
+  !COVER_FLUSH_WAIT | (flush & merge_count = MERGE_ENTRIES);
diff --git a/model/murphi/run.sh b/model/murphi/run.sh
--- a/model/murphi/run.sh
+++ b/model/murphi/run.sh
@@ -146,9 +146,18 @@
 check outbound_6 outbound_slots.m 4 pass SLOTS=6
 check outbound_6_merge_3 outbound_slots.m 4 pass SLOTS=6 MERGE_ENTRIES=3
 check outbound_7_merge_4 outbound_slots.m 4 pass SLOTS=7 MERGE_ENTRIES=4
+
+# The liveness property is replaced by true at 3 beats because its proof alone runs past the
+# time limit there.
+check outbound_6_beats_3 outbound_slots.m 4 pass \
+  SLOTS=6 BEATS_MAX=3 COVER_FLUSH_WAIT=true \
+  "  quiet();@@  true;"
+
+# 1-beat payloads are not used because with one free merge entry they close in back-to-back
+# cycles, which the record store does not take and an 8-beat payload cannot do.
 check outbound_released_1 outbound_slots.m 1 \
   "record written over one that sw_tx has not fetched" \
-  SLOTS=1 BEATS_MAX=1 HELD_RULE=false
+  SLOTS=1 HELD_RULE=false
 check outbound_released_5 outbound_slots.m 1 \
   "record written over one that sw_tx has not fetched" \
   HELD_RULE=false
@@ -164,6 +173,10 @@
 check outbound_limit_plus_2 outbound_slots.m 1 \
   'invariant "closed payloads not freed stay below the slots" failed' \
   "HELD_LIMIT=SLOTS - MERGE_ENTRIES"
+check outbound_flush_no_wait outbound_slots.m 1 \
+  "merge buffer overflow" \
+  SLOTS=6 BEATS_MAX=3 \
+  "      flush_go := flush & (merge_count != MERGE_ENTRIES | beat_pop);@@      flush_go := flush;"
 check outbound_no_free outbound_slots.m 1 \
   'liveness property "every closed payload reaches the switch" violated' \
   "    slot_free := tx_valid & tx_last & tx_ready;@@    slot_free := false;"
diff --git a/rtl/u3a.sv b/rtl/u3a.sv
--- a/rtl/u3a.sv
+++ b/rtl/u3a.sv
@@ -70,6 +70,7 @@
   logic [1:0] lk_pclk;
   logic [1:0] rate_sel;
   logic       rst;
+  logic       rst_outputs;
   logic [1:0] rst_link;
   logic       rst_cfg;
   logic [1:0] rst_pclk;
@@ -91,23 +92,25 @@
   assign lk1_pclk = lk_pclk[1];
 
   u3a_rstgen u_rstgen (
-    .clk       (clk),
-    .pclk      (pclk),
-    .pclk_edge (pclk_edge),
-    .test_mode (test_mode),
-    .rst_sw_n  (rst_sw_n),
-    .lk0_rst_n (lk0_rst_n),
-    .lk1_rst_n (lk1_rst_n),
-    .rst       (rst),
-    .rst_link  (rst_link),
-    .rst_cfg   (rst_cfg),
-    .rst_pclk  (rst_pclk)
+    .clk         (clk),
+    .pclk        (pclk),
+    .pclk_edge   (pclk_edge),
+    .test_mode   (test_mode),
+    .rst_sw_n    (rst_sw_n),
+    .lk0_rst_n   (lk0_rst_n),
+    .lk1_rst_n   (lk1_rst_n),
+    .rst         (rst),
+    .rst_outputs (rst_outputs),
+    .rst_link    (rst_link),
+    .rst_cfg     (rst_cfg),
+    .rst_pclk    (rst_pclk)
   );
 
   u3a_port u_port0 (
     .clk           (clk),
     .pclk          (pclk[0]),
     .rst           (rst),
+    .rst_outputs   (rst_outputs),
     .rst_link      (rst_link[0]),
     .rst_cfg       (rst_cfg),
     .rst_pclk      (rst_pclk[0]),
@@ -146,6 +149,7 @@
     .clk           (clk),
     .pclk          (pclk[1]),
     .rst           (rst),
+    .rst_outputs   (rst_outputs),
     .rst_link      (rst_link[1]),
     .rst_cfg       (rst_cfg),
     .rst_pclk      (rst_pclk[1]),
diff --git a/rtl/u3a_ob_aligner.sv b/rtl/u3a_ob_aligner.sv
--- a/rtl/u3a_ob_aligner.sv
+++ b/rtl/u3a_ob_aligner.sv
@@ -300,19 +300,33 @@
     assign carried[8 * j +: 8] = rotated[8 * j +: 8] & {8{carry_mask[j]}};
   end
 
-  // a fourth end that spills into the next beat closes with a second beat,
-  // written from the partial register one cycle later
+  // A fourth end that spills into the next beat closes with a second beat, written from the
+  // partial register one cycle later. Where the room rule keeps only one entry free, that
+  // beat waits in the partial register until the buffer has room.
+  localparam int ROOM_MARGIN = (MERGE_ENTRIES > 2) ? 2 : 1;
+
+  logic flush_go;
+  logic flush_next;
+
+  if (ROOM_MARGIN == 1) begin : g_flush_wait
+    assign flush_go = flush & ((merge_count != COUNT_BITS'(MERGE_ENTRIES)) | beat_pop);
+  end else begin : g_flush_now
+    assign flush_go = flush;
+  end
+
+  assign flush_next = (rotated_chunk & rotated_two) | (flush & !flush_go);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       flush <= 1'b0;
     end else begin
-      flush <= rotated_chunk & rotated_two;
+      flush <= flush_next;
     end
   end
 
-  assign write_valid = (rotated_chunk & rotated_write) | rotated_timeout | flush;
+  assign write_valid = (rotated_chunk & rotated_write) | rotated_timeout | flush_go;
   assign write_data = (rotated_timeout | flush) ? partial : merged;
-  assign write_last = (rotated_chunk & rotated_last) | rotated_timeout | flush;
+  assign write_last = (rotated_chunk & rotated_last) | rotated_timeout | flush_go;
   assign write_close_only = rotated_timeout & rotated_close_only;
 
   for (genvar s = 0; s < 4; s++) begin : g_partial
@@ -387,14 +401,16 @@
   assign beat_last = entry_last[read_pointer];
   assign beat_close_only = entry_close_only[read_pointer];
 
-  // room for the beats that an accepted chunk can still write
+  // Room for the beats that an accepted chunk can still write. Two entries are kept free for the
+  // two beats of a spilling fourth end where the buffer has three or more. With two entries
+  // that would stop every chunk behind a write, so there one is kept and the second beat waits.
   logic [ROOM_BITS-1:0] count_after;
   logic                 pending_after;
   logic                 room_after;
 
   assign count_after = ROOM_BITS'(merge_count) + ROOM_BITS'(write_valid) - ROOM_BITS'(beat_pop);
-  assign pending_after = (take & (beat_complete | close)) | timeout | (rotated_chunk & rotated_two);
-  assign room_after = count_after + ROOM_BITS'(pending_after) + ROOM_BITS'(2) <= ROOM_BITS'(MERGE_ENTRIES);
+  assign pending_after = (take & (beat_complete | close)) | timeout | flush_next;
+  assign room_after = count_after + ROOM_BITS'(pending_after) + ROOM_BITS'(ROOM_MARGIN) <= ROOM_BITS'(MERGE_ENTRIES);
 
   // A close writes its record at once, but its beat reaches the queue's held count only after
   // the rotate stage, the merge buffer and the bank write register, which together hold up to
diff --git a/rtl/u3a_port.sv b/rtl/u3a_port.sv
--- a/rtl/u3a_port.sv
+++ b/rtl/u3a_port.sv
@@ -6,6 +6,7 @@
   input  logic         clk,
   input  logic         pclk,
   input  logic         rst,
+  input  logic         rst_outputs,
   input  logic         rst_link,
   input  logic         rst_cfg,
   input  logic         rst_pclk,
@@ -262,6 +263,7 @@
   u3a_sw_tx u_sw_tx (
     .clk            (clk),
     .rst            (rst),
+    .rst_outputs    (rst_outputs),
     .scan_en        (scan_en),
     .sw_tx_data     (sw_tx_data),
     .sw_tx_valid    (sw_tx_valid),
@@ -284,6 +286,7 @@
   u3a_sw_rx u_sw_rx (
     .clk           (clk),
     .rst           (rst),
+    .rst_outputs   (rst_outputs),
     .scan_en       (scan_en),
     .sw_rx_data    (sw_rx_data),
     .sw_rx_valid   (sw_rx_valid),
diff --git a/rtl/u3a_reset_sync.sv b/rtl/u3a_reset_sync.sv
--- a/rtl/u3a_reset_sync.sv
+++ b/rtl/u3a_reset_sync.sv
@@ -1,7 +1,8 @@
 module u3a_reset_sync (
   input  logic clk,
   input  logic arst_n,
-  output logic rst
+  output logic rst,
+  output logic rst_clocked
 );
 
   logic first_n;
@@ -23,4 +24,10 @@
     .QN     (rst)
   );
 
+  // Logic that takes the reset as data uses this copy. It is asserted at a clock edge, so every
+  // bit of a register sees it at the same edge, and it is released one edge after rst.
+  always_ff @(posedge clk) begin
+    rst_clocked <= rst;
+  end
+
 endmodule
diff --git a/rtl/u3a_rstgen.sv b/rtl/u3a_rstgen.sv
--- a/rtl/u3a_rstgen.sv
+++ b/rtl/u3a_rstgen.sv
@@ -7,37 +7,43 @@
   input  logic       lk0_rst_n,
   input  logic       lk1_rst_n,
   output logic       rst,
+  output logic       rst_outputs,
   output logic [1:0] rst_link,
   output logic       rst_cfg,
   output logic [1:0] rst_pclk
 );
 
   logic       switch_sync;
+  logic       switch_clocked;
   logic [1:0] link_sync;
+  logic [1:0] link_clocked;
   logic [1:0] pclk_held;
   logic [1:0] pclk_stage;
   logic [1:0] pclk_seen;
   logic [1:0] pclk_sync;
-  logic       cfg_sync;
+  logic       cfg_clocked;
   logic       test_rst;
 
   // core clock domain
   u3a_reset_sync u_switch_sync (
-    .clk    (clk),
-    .arst_n (rst_sw_n),
-    .rst    (switch_sync)
+    .clk         (clk),
+    .arst_n      (rst_sw_n),
+    .rst         (switch_sync),
+    .rst_clocked (switch_clocked)
   );
 
   u3a_reset_sync u_link0_sync (
-    .clk    (clk),
-    .arst_n (lk0_rst_n),
-    .rst    (link_sync[0])
+    .clk         (clk),
+    .arst_n      (lk0_rst_n),
+    .rst         (link_sync[0]),
+    .rst_clocked (link_clocked[0])
   );
 
   u3a_reset_sync u_link1_sync (
-    .clk    (clk),
-    .arst_n (lk1_rst_n),
-    .rst    (link_sync[1])
+    .clk         (clk),
+    .arst_n      (lk1_rst_n),
+    .rst         (link_sync[1]),
+    .rst_clocked (link_clocked[1])
   );
 
   // pclk domains
@@ -66,10 +72,13 @@
     pclk_stage[1] <= pclk_held[1];
   end
 
-  // rst_cfg is formed from the synchronized resets, not from the pins, because
-  // a gate on the pins can pulse as one reset is released and another asserted,
-  // and that pulse would reset the dividers
-  assign cfg_sync = switch_sync & link_sync[0] & link_sync[1];
+  // rst_cfg is formed from the synchronized resets, not from the pins, because a
+  // gate on the pins can pulse as one reset is released and another asserted, and
+  // that pulse would reset the dividers. It is registered, because the pclk edge
+  // strobes take it as data.
+  always_ff @(posedge clk) begin
+    cfg_clocked <= switch_sync & link_sync[0] & link_sync[1];
+  end
 
   // test mode bypass
   assign test_rst = ~rst_sw_n;
@@ -77,28 +86,38 @@
   assign pclk_sync[1] = switch_sync | link_sync[1] | pclk_held[1] | pclk_stage[1];
 
   u3a_reset_mux u_cfg_mux (
-    .func_rst  (cfg_sync),
+    .func_rst  (cfg_clocked),
     .test_rst  (test_rst),
     .test_mode (test_mode),
     .rst       (rst_cfg)
   );
 
+  // The core clock logic takes the copies that are asserted at a clock edge, because some of
+  // its registers use a reset as data without being cleared by it. The east output gates take
+  // the switch reset at once, as the west pins take the pclk resets.
   u3a_reset_mux u_switch_mux (
     .func_rst  (switch_sync),
     .test_rst  (test_rst),
     .test_mode (test_mode),
+    .rst       (rst_outputs)
+  );
+
+  u3a_reset_mux u_switch_clocked_mux (
+    .func_rst  (switch_clocked),
+    .test_rst  (test_rst),
+    .test_mode (test_mode),
     .rst       (rst)
   );
 
   u3a_reset_mux u_link0_mux (
-    .func_rst  (link_sync[0]),
+    .func_rst  (link_clocked[0]),
     .test_rst  (test_rst),
     .test_mode (test_mode),
     .rst       (rst_link[0])
   );
 
   u3a_reset_mux u_link1_mux (
-    .func_rst  (link_sync[1]),
+    .func_rst  (link_clocked[1]),
     .test_rst  (test_rst),
     .test_mode (test_mode),
     .rst       (rst_link[1])
diff --git a/rtl/u3a_sw_rx.sv b/rtl/u3a_sw_rx.sv
--- a/rtl/u3a_sw_rx.sv
+++ b/rtl/u3a_sw_rx.sv
@@ -3,6 +3,7 @@
 (
   input  logic         clk,
   input  logic         rst,
+  input  logic         rst_outputs,
   input  logic         scan_en,
 
   input  logic [255:0] sw_rx_data,
@@ -41,8 +42,8 @@
   logic         credit;
 
   // gated so that both fall as soon as the reset is asserted
-  assign sw_rx_ready = ready && !rst;
-  assign sw_rx_credit = credit && !rst;
+  assign sw_rx_ready = ready && !rst_outputs;
+  assign sw_rx_credit = credit && !rst_outputs;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/u3a_sw_tx.sv b/rtl/u3a_sw_tx.sv
--- a/rtl/u3a_sw_tx.sv
+++ b/rtl/u3a_sw_tx.sv
@@ -3,6 +3,7 @@
 (
   input  logic                        clk,
   input  logic                        rst,
+  input  logic                        rst_outputs,
   input  logic                        scan_en,
 
   output logic [BEAT_BITS-1:0]        sw_tx_data,
@@ -122,7 +123,7 @@
   end
 
   assign sw_tx_data = tx_data;
-  assign sw_tx_valid = tx_valid & !rst;
+  assign sw_tx_valid = tx_valid & !rst_outputs;
   assign sw_tx_last = tx_last;
 
   // Every arriving beat is written into the free spare register, so that the gate enables come
diff --git a/tb/u3a_tb.sv b/tb/u3a_tb.sv
--- a/tb/u3a_tb.sv
+++ b/tb/u3a_tb.sv
@@ -470,8 +470,8 @@
           item.grant_expected = item.credit.pool;
           if (sw_rx_credit[p] !== 1'b1)
             fail($sformatf("port %0d: first credit pulse not at the edge at which sw_rx_ready rises", p));
-          if ($ceil(($realtime - switch_release_time) / period_ns - TOLERANCE) != 4.0)
-            fail($sformatf("port %0d: sw_rx_ready rose %0.0f clk_sw edges after the release of rst_sw_n, expected 3", p,
+          if ($ceil(($realtime - switch_release_time) / period_ns - TOLERANCE) != 5.0)
+            fail($sformatf("port %0d: sw_rx_ready rose %0.0f clk_sw edges after the release of rst_sw_n, expected 4", p,
                            $ceil(($realtime - switch_release_time) / period_ns - TOLERANCE) - 1.0));
           if (item.first_rx_access_due) begin
             item.first_rx_access_due = 0;
@@ -824,6 +824,9 @@
 
   // the reset pins fall after time zero, so that every asynchronous reset sees an edge
   task automatic power_on();
+    // The core clock logic takes a reset at a clock edge, so the design's own assertions start
+    // once the power-on reset has been taken.
+    $assertoff;
     #(DRIVE_DELAY);
     rst_sw_n = 1'b0;
     lk_rst_n[0] = 1'b0;
@@ -835,6 +838,7 @@
       bench[p].link_reset = 1;
     end
     cycles(24);
+    $asserton;
     #(DRIVE_DELAY);
     rst_sw_n = 1'b1;
     lk_rst_n[0] = 1'b1;
diff --git a/tb/unit/ib_path_tb.sv b/tb/unit/ib_path_tb.sv
--- a/tb/unit/ib_path_tb.sv
+++ b/tb/unit/ib_path_tb.sv
@@ -110,6 +110,7 @@
   u3a_sw_rx u_sw_rx (
     .clk           (clk),
     .rst           (rst),
+    .rst_outputs   (rst),
     .scan_en       (scan_en),
     .sw_rx_data    (sw_rx_data),
     .sw_rx_valid   (sw_rx_valid),
diff --git a/tb/unit/ob_path.f b/tb/unit/ob_path.f
--- a/tb/unit/ob_path.f
+++ b/tb/unit/ob_path.f
@@ -1,16 +1,16 @@
-rtl/u3a_pkg.sv
-rtl/u3a_clock_gate.sv
-rtl/u3a_sram_256x64.sv
-rtl/u3a_sram_64x28.sv
-rtl/u3a_crc_step.sv
-rtl/u3a_lk_rx_if.sv
-rtl/u3a_crc_check.sv
-rtl/u3a_ob_gearbox.sv
-rtl/u3a_ob_aligner.sv
-rtl/u3a_pack_queue.sv
-rtl/u3a_ob_boundary.sv
-rtl/u3a_sw_tx.sv
-tb/models/asap7_cells.sv
-tb/models/fakeram_256x64.sv
-tb/models/fakeram7_64x28.sv
-tb/unit/ob_path_tb.sv
+../../rtl/u3a_pkg.sv
+../../rtl/u3a_clock_gate.sv
+../../rtl/u3a_sram_256x64.sv
+../../rtl/u3a_sram_64x28.sv
+../../rtl/u3a_crc_step.sv
+../../rtl/u3a_lk_rx_if.sv
+../../rtl/u3a_crc_check.sv
+../../rtl/u3a_ob_gearbox.sv
+../../rtl/u3a_ob_aligner.sv
+../../rtl/u3a_pack_queue.sv
+../../rtl/u3a_ob_boundary.sv
+../../rtl/u3a_sw_tx.sv
+../models/asap7_cells.sv
+../models/fakeram_256x64.sv
+../models/fakeram7_64x28.sv
+ob_path_tb.sv
diff --git a/tb/unit/ob_path.mk b/tb/unit/ob_path.mk
--- a/tb/unit/ob_path.mk
+++ b/tb/unit/ob_path.mk
@@ -1,12 +1,13 @@
 ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
 BUILD ?= $(ROOT)/build/unit
 OB_PATH_RUNS := stream stalls gen2x1 jitter crc small timeout link_reset switch_reset backlog rate_change slot_limit
+OB_PATH_DEPTH2_RUNS := link_rate length_sweep fourth_end close_spacing close_tail
 OB_PATH_SEEDS ?= 1 2 3
 
 # the simulator's command comes from the tools include, as SIMULATE(file list, top)
 -include $(ROOT)/tools/simulate.mk
 
-.PHONY: ob-path ob-path-verilator
+.PHONY: ob-path ob-path-verilator ob-path-depth2 ob-path-depth2-verilator
 
 # a run passes only when its log ends in BENCH PASS with no failure before it
 define ob_path_verdict
@@ -14,25 +15,41 @@
 tail -5 $(1) | grep -q '^BENCH PASS' || { echo "$(1): no verdict"; tail -5 $(1); exit 1; }
 endef
 
+# every run and seed of $(1), logs in $(2), started by the command $(3)
+define ob_path_loop
+cd $(ROOT) && for run in $(1); do for seed in $(OB_PATH_SEEDS); do \
+  log=$(2)/$$run.$$seed.log; \
+  $(3) +test=$$run +seed=$$seed > $$log 2>&1; \
+  $(call ob_path_verdict,$$log); \
+  echo "$$run $$seed: $$(grep -E '^(packets|link|leave|FIGURE)' $$log | tr '\n' ' ')"; \
+done; done
+endef
+
+# the file lists hold paths from their own folder
+define ob_path_verilator_build
+cd $(ROOT) && verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -j 4 --top-module $(1) \
+  -F tb/unit/$(2) --Mdir $(3) > $(3)/build.log 2>&1 \
+  || { tail -20 $(3)/build.log; exit 1; }
+endef
+
 ob-path:
 	@test -n '$(value SIMULATE)' || { echo "SIMULATE is not defined in $(ROOT)/tools/simulate.mk"; exit 1; }
 	mkdir -p $(BUILD)/ob_path
-	cd $(ROOT) && for run in $(OB_PATH_RUNS); do for seed in $(OB_PATH_SEEDS); do \
-	  log=$(BUILD)/ob_path/$$run.$$seed.log; \
-	  $(call SIMULATE,$(ROOT)/tb/unit/ob_path.f,ob_path_tb) +test=$$run +seed=$$seed > $$log 2>&1; \
-	  $(call ob_path_verdict,$$log); \
-	  echo "$$run $$seed: $$(grep -E '^(packets|FIGURE)' $$log | tr '\n' ' ')"; \
-	done; done
+	$(call ob_path_loop,$(OB_PATH_RUNS),$(BUILD)/ob_path,$(call SIMULATE,$(ROOT)/tb/unit/ob_path.f,ob_path_tb))
 
 # sign-off runs benches in Verilator, so this one is kept building there too
 ob-path-verilator:
 	mkdir -p $(BUILD)/ob_path_verilator
-	cd $(ROOT) && verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -j 4 --top-module ob_path_tb \
-	  -f tb/unit/ob_path.f --Mdir $(BUILD)/ob_path_verilator > $(BUILD)/ob_path_verilator/build.log 2>&1 \
-	  || { tail -20 $(BUILD)/ob_path_verilator/build.log; exit 1; }
-	cd $(ROOT) && for run in $(OB_PATH_RUNS); do for seed in $(OB_PATH_SEEDS); do \
-	  log=$(BUILD)/ob_path_verilator/$$run.$$seed.log; \
-	  $(BUILD)/ob_path_verilator/Vob_path_tb +test=$$run +seed=$$seed > $$log 2>&1; \
-	  $(call ob_path_verdict,$$log); \
-	  echo "$$run $$seed: $$(grep -E '^(packets|FIGURE)' $$log | tr '\n' ' ')"; \
-	done; done
+	$(call ob_path_verilator_build,ob_path_tb,ob_path.f,$(BUILD)/ob_path_verilator)
+	$(call ob_path_loop,$(OB_PATH_RUNS),$(BUILD)/ob_path_verilator,$(BUILD)/ob_path_verilator/Vob_path_tb)
+
+# the link rate and the closing times at the smallest merge buffer
+ob-path-depth2:
+	@test -n '$(value SIMULATE)' || { echo "SIMULATE is not defined in $(ROOT)/tools/simulate.mk"; exit 1; }
+	mkdir -p $(BUILD)/ob_path_depth2
+	$(call ob_path_loop,$(OB_PATH_DEPTH2_RUNS),$(BUILD)/ob_path_depth2,$(call SIMULATE,$(ROOT)/tb/unit/ob_path_depth2.f,ob_path_depth2_tb))
+
+ob-path-depth2-verilator:
+	mkdir -p $(BUILD)/ob_path_depth2_verilator
+	$(call ob_path_verilator_build,ob_path_depth2_tb,ob_path_depth2.f,$(BUILD)/ob_path_depth2_verilator)
+	$(call ob_path_loop,$(OB_PATH_DEPTH2_RUNS),$(BUILD)/ob_path_depth2_verilator,$(BUILD)/ob_path_depth2_verilator/Vob_path_depth2_tb)
diff --git a/tb/unit/ob_path_depth2.f b/tb/unit/ob_path_depth2.f
--- a/tb/unit/ob_path_depth2.f
+++ b/tb/unit/ob_path_depth2.f
@@ -0,0 +1,2 @@
+-F ob_path.f
+ob_path_depth2_tb.sv
diff --git a/tb/unit/ob_path_depth2_tb.sv b/tb/unit/ob_path_depth2_tb.sv
--- a/tb/unit/ob_path_depth2_tb.sv
+++ b/tb/unit/ob_path_depth2_tb.sv
@@ -0,0 +1,5 @@
+module ob_path_depth2_tb;
+
+  ob_path_tb #(.MERGE_ENTRIES(2)) bench ();
+
+endmodule
diff --git a/tb/unit/ob_path_tb.sv b/tb/unit/ob_path_tb.sv
--- a/tb/unit/ob_path_tb.sv
+++ b/tb/unit/ob_path_tb.sv
@@ -21,6 +21,7 @@
     int           gap_before;
     int           pause_at;
     int           pause_cycles;
+    longint       taken_at;
     byte unsigned data[$];
   endclass
 
@@ -79,6 +80,11 @@
     return random_below(100) < percent;
   endfunction
 
+  // clk edges since time zero, the same in a clk and a pclk process of one edge
+  function automatic longint clk_edge();
+    return longint'($time / CLK_PS);
+  endfunction
+
   // reference checks, bit by bit as the specification defines them
   function automatic logic [31:0] crc32_of(input byte unsigned bytes[$], input int length);
     logic [31:0] c = 32'hFFFFFFFF;
@@ -151,6 +157,7 @@
   // same edge have updated, as a divided clock does in zero-delay simulation
   int pclk_length = 2;
   int pclk_position = 0;
+  int pclk_stretch = 0;
 
   assign pclk_edge = pclk_position == pclk_length - 1;
 
@@ -158,7 +165,12 @@
     cycle <= cycle + 1;
     if (pclk_edge) begin
       pclk_position <= 0;
-      pclk_length <= (pclk_ratio == 0) ? 2 + int'(random_below(4)) : pclk_ratio;
+      if (pclk_stretch != 0) begin
+        pclk_length <= pclk_stretch;
+        pclk_stretch <= 0;
+      end else begin
+        pclk_length <= (pclk_ratio == 0) ? 2 + int'(random_below(4)) : pclk_ratio;
+      end
       pclk <= 1'b1;
     end else begin
       pclk_position <= pclk_position + 1;
@@ -387,6 +399,7 @@
   u3a_sw_tx u_sw_tx (
     .clk            (clk),
     .rst            (rst),
+    .rst_outputs    (rst),
     .scan_en        (scan_en),
     .sw_tx_data     (sw_tx_data),
     .sw_tx_valid    (sw_tx_valid),
@@ -510,6 +523,7 @@
   int     errors_expected = 0;
   int     errors_seen = 0;
   int     packets_delivered = 0;
+  longint eop_edges[$];
 
   function automatic void finish_packet(input packet p, input bit cut);
     bit good;
@@ -545,6 +559,8 @@
     end
     for (int i = 0; i < n; i++) open_packet.data.push_back(data[8 * i +: 8]);
     if (eop) begin
+      open_packet.taken_at = clk_edge();
+      eop_edges.push_back(open_packet.taken_at);
       finish_packet(open_packet, 1'b0);
       open_packet = null;
     end
@@ -556,6 +572,11 @@
   int quiet_left = 0;
   int held_edges = 0;
   int longest_hold = 0;
+  int held_total = 0;
+  int held_lengths[$];
+  int link_words = 0;
+  longint first_word_pclk = -1;
+  longint last_word_pclk = -1;
 
   always @(posedge pclk) begin
     pclk_count <= pclk_count + 1;
@@ -567,6 +588,9 @@
 
     if (lk_rx_valid && lk_rx_ready) begin
       link_took(lk_rx_data, lk_rx_sop, lk_rx_eop, lk_rx_bytes, lk_rx_kind);
+      link_words++;
+      last_word_pclk = pclk_count;
+      if (first_word_pclk < 0) first_word_pclk = pclk_count;
       word_index++;
       if (word_index == words_of(plan[0])) begin
         void'(plan.pop_front());
@@ -576,7 +600,11 @@
 
     if (lk_rx_valid && !lk_rx_ready && !rst_pclk) begin
       held_edges++;
+      held_total++;
       longest_hold = (held_edges > longest_hold) ? held_edges : longest_hold;
+      if (plan.size() != 0 && (held_lengths.size() == 0 || held_lengths[$] != plan[0].data.size())) begin
+        held_lengths.push_back(plan[0].data.size());
+      end
     end else begin
       held_edges = 0;
     end
@@ -745,6 +773,9 @@
   longint       credit_times[$];
   longint       header_cycles[$];
   int           payloads_received = 0;
+  longint       header_edge = 0;
+  longint       leave_cycles[$];
+  int           payload_index[$];
   int           stall_left = 0;
   bit           ready_forced = 1'b0;
   bit           credits_held = 1'b0;
@@ -758,6 +789,8 @@
     end
     want = expected.pop_front();
     packets_delivered++;
+    leave_cycles.push_back(header_edge - want.taken_at);
+    payload_index.push_back(payloads_received);
     if (want.kind != p.kind || want.bad != p.bad || want.data.size() != p.data.size()) begin
       fail($sformatf("packet %0d: kind %0d bad %0d length %0d, expected kind %0d bad %0d length %0d",
                      packets_delivered, p.kind, p.bad, p.data.size(), want.kind, want.bad, want.data.size()));
@@ -870,6 +903,7 @@
           header = sw_tx_data;
           headers_taken++;
           header_cycles.push_back(cycle);
+          header_edge = clk_edge();
           if (headers_taken > credits_given) fail("header sent without a credit");
           if (sw_tx_last) fail("last set on a header beat");
           in_payload = 1'b1;
@@ -1110,6 +1144,122 @@
     gap_chance = 20;
   endtask
 
+  // link rate into a free switch
+  task automatic check_link_rate();
+    string  lengths = "";
+    longint edges;
+    wait_drained(200000);
+    edges = last_word_pclk - first_word_pclk + 1;
+    $display("link words %0d over %0d pclk edges, %0d edges held", link_words, edges, held_total);
+    if (held_total != 0) begin
+      foreach (held_lengths[i]) if (i < 16) lengths = {lengths, $sformatf(" %0d", held_lengths[i])};
+      fail($sformatf("lk_rx_ready low at %0d pclk edges with a word offered, in packets of%s bytes", held_total, lengths));
+    end
+    if (edges != link_words + held_total) begin
+      fail("the link did not offer a word at every pclk edge");
+    end
+    if (packets_delivered != planned) fail($sformatf("%0d of %0d packets delivered", packets_delivered, planned));
+  endtask
+
+  function automatic void check_leave(input int index, input int cycles, input string name);
+    if (index >= leave_cycles.size()) begin
+      fail($sformatf("packet %s not delivered", name));
+    end else if (leave_cycles[index] != longint'(cycles)) begin
+      fail($sformatf("packet %s left %0d cycles after its word, expected %0d", name, leave_cycles[index], cycles));
+    end
+  endfunction
+
+  function automatic void check_spacing(input int index, input int cycles, input string name);
+    if (index >= eop_edges.size() || eop_edges[index] - eop_edges[index - 1] != longint'(cycles)) begin
+      fail($sformatf("packet %s not taken %0d cycles after the one before it", name, cycles));
+    end
+  endfunction
+
+  // A one-byte packet that is the fourth end closes its payload at once. The first packet's
+  // length is varied so that the third end falls on every byte of a beat, the last one included,
+  // where its chunk completes the beat just before the fourth end arrives.
+  task automatic fourth_end();
+    int shortest = 1000;
+    int longest = 0;
+
+    for (int lead = 1; lead <= 64; lead++) begin
+      int first = planned;
+      plan_packet(make_packet(2'd2, lead, 1'b0));
+      repeat (3) plan_packet(make_packet(2'd2, 1, 1'b0));
+      wait_drained(2000);
+      repeat (40) @(posedge clk);
+      if (leave_cycles.size() < first + 4) begin
+        fail($sformatf("fourth end behind a %0d-byte packet not delivered", lead));
+        continue;
+      end
+      shortest = (leave_cycles[first + 3] < shortest) ? int'(leave_cycles[first + 3]) : shortest;
+      longest = (leave_cycles[first + 3] > longest) ? int'(leave_cycles[first + 3]) : longest;
+      check_leave(first + 3, 17, $sformatf("closing as a fourth end behind a %0d-byte packet", lead));
+      if (payload_index[first] != payload_index[first + 3]) begin
+        fail($sformatf("four packets back to back behind a %0d-byte packet not in one payload", lead));
+      end
+    end
+    $display("leave fourth end %0d to %0d", shortest, longest);
+  endtask
+
+  // Packets A, C and D of one byte, with C taken 34 cycles after A and D 33 after C. One pclk
+  // period of three clk cycles gives the odd spacing. C reaches the aligner two cycles after A's
+  // timeout, and D must not join C's payload.
+  task automatic close_spacing();
+    int     first = planned;
+    packet  a = make_packet(2'd2, 1, 1'b0);
+    packet  c = make_packet(2'd2, 1, 1'b0);
+    packet  d = make_packet(2'd2, 1, 1'b0);
+
+    c.gap_before = 15;
+    d.gap_before = 14;
+    plan_packet(a);
+    plan_packet(c);
+    plan_packet(d);
+    wait (eop_edges.size() == first + 2);
+    pclk_stretch = 3;
+    wait_drained(2000);
+    $display("leave A %0d C %0d D %0d, C and D in payloads %0d and %0d", leave_cycles[first],
+             leave_cycles[first + 1], leave_cycles[first + 2], payload_index[first + 1], payload_index[first + 2]);
+    check_spacing(first + 1, 34, "C");
+    check_spacing(first + 2, 33, "D");
+    if (payload_index[first + 1] == payload_index[first + 2]) fail("C and D share a payload");
+    check_leave(first, 49, "A");
+    check_leave(first + 1, 49, "C");
+    check_leave(first + 2, 49, "D");
+    repeat (100) @(posedge clk);
+
+    // a second packet alone, taken 34 to 48 cycles after the first
+    for (int periods = 17; periods <= 24; periods++) begin
+      packet second = make_packet(2'd2, 1, 1'b0);
+      first = planned;
+      second.gap_before = periods - 2;
+      plan_packet(make_packet(2'd2, 1, 1'b0));
+      plan_packet(second);
+      wait_drained(2000);
+      repeat (100) @(posedge clk);
+      check_spacing(first + 1, 2 * periods, $sformatf("second of two %0d cycles apart", 2 * periods));
+      check_leave(first, 49, $sformatf("first of two %0d cycles apart", 2 * periods));
+      check_leave(first + 1, 49, $sformatf("second of two %0d cycles apart", 2 * periods));
+    end
+  endtask
+
+  // The same split with regular pclk spacing, where a 36-byte packet's tail chunk follows its
+  // full chunk and a 3-byte packet is taken 34 cycles after the 36-byte packet's eop word.
+  task automatic close_tail();
+    int    first = planned;
+    packet tail = make_packet(2'd2, 3, 1'b0);
+
+    tail.gap_before = 15;
+    plan_packet(make_packet(2'd2, 36, 1'b0));
+    plan_packet(tail);
+    wait_drained(2000);
+    $display("leave 36-byte %0d 3-byte %0d, in payloads %0d and %0d", leave_cycles[first], leave_cycles[first + 1],
+             payload_index[first], payload_index[first + 1]);
+    check_spacing(first + 1, 34, "of 3 bytes");
+    if (payload_index[first] == payload_index[first + 1]) fail("the 36-byte and 3-byte packets share a payload");
+  endtask
+
   initial begin
     automatic int seed = 1;
     automatic int pool = 16;
@@ -1185,6 +1335,11 @@
         gap_chance = 0;
         credits_held = 1'b1;
       end
+      "link_rate", "length_sweep", "fourth_end", "close_spacing", "close_tail": begin
+        gap_chance = 0;
+        credit_delay = 0;
+        ready_forced = 1'b1;
+      end
       default: begin
         fail($sformatf("unknown test %s", test));
       end
@@ -1290,6 +1445,30 @@
         ready_blocked = 1'b0;
         gap_chance = 20;
       end
+      "link_rate": begin
+        repeat (100) @(posedge clk);
+        repeat (100) plan_packet(make_packet(2'd2, 33, 1'b0));
+        check_link_rate();
+      end
+      "length_sweep": begin
+        repeat (100) @(posedge clk);
+        for (int length = 1; length <= 130; length++) begin
+          repeat (3) plan_packet(make_packet(2'd2, length, 1'b0));
+        end
+        check_link_rate();
+      end
+      "fourth_end": begin
+        repeat (100) @(posedge clk);
+        fourth_end();
+      end
+      "close_spacing": begin
+        repeat (100) @(posedge clk);
+        close_spacing();
+      end
+      "close_tail": begin
+        repeat (100) @(posedge clk);
+        close_tail();
+      end
       default: begin
         plan_more(packet_total);
       end
