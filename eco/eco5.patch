diff --git a/rtl/u3a_ob_aligner.sv b/rtl/u3a_ob_aligner.sv
--- a/rtl/u3a_ob_aligner.sv
+++ b/rtl/u3a_ob_aligner.sv
@@ -7,6 +7,7 @@
   input  logic                   rst,
   input  logic                   scan_en,
   input  logic                   rate_sel,
+  input  logic [5:0]             queue_held,
 
   input  logic                   chunk_valid,
   output logic                   chunk_ready,
@@ -395,11 +396,21 @@
   assign pending_after = (take & (beat_complete | close)) | timeout | (rotated_chunk & rotated_two);
   assign room_after = count_after + ROOM_BITS'(pending_after) + ROOM_BITS'(2) <= ROOM_BITS'(MERGE_ENTRIES);
 
+  // A close writes its record at once, but its beat reaches the queue's held count only after
+  // the rotate stage, the merge buffer and the bank write register, which together hold up to
+  // MERGE_ENTRIES + 1 closed payloads, and the count is one cycle old here. Stopping at
+  // SLOT_COUNT - MERGE_ENTRIES - 2 held slots keeps every closed payload within the 32 records.
+  localparam int HELD_LIMIT = SLOT_COUNT - MERGE_ENTRIES - 2;
+
+  logic slot_room;
+
+  assign slot_room = queue_held < 6'(HELD_LIMIT);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       ready <= 1'b0;
     end else begin
-      ready <= room_after & !(take & two_beats);
+      ready <= room_after & !(take & two_beats) & slot_room;
     end
   end
 
diff --git a/rtl/u3a_pack_queue.sv b/rtl/u3a_pack_queue.sv
--- a/rtl/u3a_pack_queue.sv
+++ b/rtl/u3a_pack_queue.sv
@@ -17,7 +17,8 @@
   output logic                 read_valid,
 
   output logic                 payload_done,
-  input  logic                 slot_free
+  input  logic                 slot_free,
+  output logic [5:0]           held_count
 );
 
   // bank write registers
@@ -176,6 +177,8 @@
     .rdata (read_data[255:192])
   );
 
+  assign held_count = held;
+
   // checks
   assert property (@(posedge clk) disable iff (rst) slot_free |-> held != 6'd0)
     else $error("slot freed with no payload held");
diff --git a/rtl/u3a_port.sv b/rtl/u3a_port.sv
--- a/rtl/u3a_port.sv
+++ b/rtl/u3a_port.sv
@@ -75,6 +75,7 @@
   logic [4:0]     ob_record_slot;
   logic           ob_record_valid;
   logic           ob_slot_free;
+  logic [5:0]     ob_queue_held;
   logic [2:0]     ob_space;
   logic           ob_word_abort;
   logic           ob_word_bad;
@@ -208,6 +209,7 @@
     .rst             (rst),
     .scan_en         (scan_en),
     .rate_sel        (rate_sel),
+    .queue_held      (ob_queue_held),
     .chunk_valid     (ob_chunk_valid),
     .chunk_ready     (ob_chunk_ready),
     .chunk_data      (ob_chunk_data),
@@ -241,7 +243,8 @@
     .read_data       (ob_pack_read_data),
     .read_valid      (ob_pack_read_valid),
     .payload_done    (ob_payload_done),
-    .slot_free       (ob_slot_free)
+    .slot_free       (ob_slot_free),
+    .held_count      (ob_queue_held)
   );
 
   u3a_ob_boundary u_ob_boundary (
