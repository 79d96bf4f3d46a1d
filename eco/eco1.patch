diff --git a/rtl/u3a_ob_aligner.sv b/rtl/u3a_ob_aligner.sv
index bb9e7f0..ce5d5aa 100644
--- a/rtl/u3a_ob_aligner.sv
+++ b/rtl/u3a_ob_aligner.sv
@@ -21,7 +21,6 @@ module u3a_ob_aligner
   output logic [BEAT_BITS-1:0]   beat_data,
   output logic                   beat_last,
   output logic                   beat_close_only,
-  output logic                   beat_urgent,
   input  logic                   beat_pop,
 
   output logic                   record_valid,
@@ -392,10 +391,8 @@ module u3a_ob_aligner
   always_ff @(posedge clk) begin
     if (rst) begin
       ready <= 1'b0;
-      beat_urgent <= 1'b0;
     end else begin
       ready <= room_after & !(take & two_beats);
-      beat_urgent <= !room_after;
     end
   end
 
diff --git a/rtl/u3a_pack_queue.sv b/rtl/u3a_pack_queue.sv
index 41b1f5b..01bdfd0 100644
--- a/rtl/u3a_pack_queue.sv
+++ b/rtl/u3a_pack_queue.sv
@@ -9,7 +9,6 @@ module u3a_pack_queue
   input  logic [BEAT_BITS-1:0] beat_data,
   input  logic                 beat_last,
   input  logic                 beat_close_only,
-  input  logic                 beat_urgent,
   output logic                 beat_pop,
 
   input  logic                 read_request,
@@ -41,10 +40,11 @@ module u3a_pack_queue
   logic        bank_we;
   logic [7:0]  bank_address;
 
-  // reads go first unless the merge buffer is full
-  assign write_go = staged & !staged_close_only & !slots_full & (!read_request | beat_urgent);
+  // A read always goes first and a waiting write takes the next cycle without one. sw_tx reads
+  // only for a beat that has a place, so a read is never lost and never repeated.
+  assign write_go = staged & !staged_close_only & !slots_full & !read_request;
   assign close_go = staged & staged_close_only;
-  assign read_go = read_request & !write_go;
+  assign read_go = read_request;
   assign payload_closing = (write_go | close_go) & staged_last;
   assign beat_pop = beat_valid & (!staged | write_go | close_go);
 
diff --git a/rtl/u3a_port.sv b/rtl/u3a_port.sv
index e32c384..fae8247 100644
--- a/rtl/u3a_port.sv
+++ b/rtl/u3a_port.sv
@@ -51,7 +51,6 @@ module u3a_port
   logic [BEAT_BITS-1:0] ob_beat_data;
   logic           ob_beat_last;
   logic           ob_beat_pop;
-  logic           ob_beat_urgent;
   logic           ob_beat_valid;
   logic           ob_chunk_bad;
   logic [5:0]     ob_chunk_count;
@@ -221,7 +220,6 @@ module u3a_port
     .beat_data       (ob_beat_data),
     .beat_last       (ob_beat_last),
     .beat_close_only (ob_beat_close_only),
-    .beat_urgent     (ob_beat_urgent),
     .beat_pop        (ob_beat_pop),
     .record_valid    (ob_record_valid),
     .record          (ob_record),
@@ -236,7 +234,6 @@ module u3a_port
     .beat_data       (ob_beat_data),
     .beat_last       (ob_beat_last),
     .beat_close_only (ob_beat_close_only),
-    .beat_urgent     (ob_beat_urgent),
     .beat_pop        (ob_beat_pop),
     .read_request    (ob_pack_read_request),
     .read_address    (ob_pack_read_address),
diff --git a/rtl/u3a_sw_tx.sv b/rtl/u3a_sw_tx.sv
index 21c7807..4858f7e 100644
--- a/rtl/u3a_sw_tx.sv
+++ b/rtl/u3a_sw_tx.sv
@@ -36,14 +36,29 @@ module u3a_sw_tx
   logic                   fetch_word;
   logic                   fetch_flight;
   logic                   sending;
-  logic [4:0]             send_slot;
   logic [2:0]             send_last_beat;
   logic [2:0]             load_beat;
-  logic [3:0]             read_beat;
-  logic                   flight_live;
-  logic [2:0]             flight_beat;
   logic                   fetch_done;
 
+  // spare registers, two beats in send order behind the transmit registers
+  logic [1:0]             spare_count;
+  logic                   spare_write;
+  logic                   spare_read;
+  logic [BEAT_BITS-1:0]   spare_data [2];
+
+  // Which beat the transmit registers take as data, registered and copied for each 64-bit slice,
+  // so that no select of the 256 inputs is worked out in the cycle that uses it.
+  logic [3:0]             take_spare0;
+  logic [3:0]             take_spare1;
+  logic [3:0]             take_read;
+
+  // read side, at most two beats ahead of the transmit registers
+  logic                   read_on;
+  logic [4:0]             read_slot;
+  logic [2:0]             read_beat;
+  logic [2:0]             read_last_beat;
+  logic                   next_started;
+
   // what the transmit registers take at this edge, if the switch lets them
   logic                 tx_load;
   logic                 header_ready;
@@ -52,15 +67,24 @@ module u3a_sw_tx
   logic                 load_data;
   logic                 last_data;
   logic [BEAT_BITS-1:0] header_beat;
+  // kept, so that the late header choice stays the last gate before the transmit registers
+  (* keep *) logic [BEAT_BITS-1:0] data_beat;
 
   assign tx_load = !tx_valid | sw_tx_ready;
-  assign header_ready = !sending & next_valid & (credits != 6'd0);
-  assign data_here = sending & flight_live & read_valid;
+  // The header waits until the read of the payload's first data beat has been issued, so that
+  // the beat follows it in the next cycle.
+  assign header_ready = !sending & next_valid & next_started & (credits != 6'd0);
+  assign data_here = sending & ((spare_count != 2'd0) | read_valid);
   assign load_header = tx_load & header_ready;
   assign load_data = tx_load & data_here;
   assign last_data = load_data & (load_beat == send_last_beat);
 
   assign header_beat = {{(BEAT_BITS - HDR_RECORD_MSB - 1){1'b0}}, next_record, TYPE_DATA};
+  for (genvar s = 0; s < 4; s++) begin : g_data
+    assign data_beat[64 * s +: 64] = ({64{take_spare0[s]}} & spare_data[0][64 * s +: 64])
+                                   | ({64{take_spare1[s]}} & spare_data[1][64 * s +: 64])
+                                   | ({64{take_read[s]}} & read_data[64 * s +: 64]);
+  end
 
   // swN_tx_ready holds these registers directly, with no register of its own
   always_ff @(posedge clk) begin
@@ -77,7 +101,7 @@ module u3a_sw_tx
   // down to four gate enables and the control registers
   logic [BEAT_BITS-1:0] tx_next;
 
-  assign tx_next = header_ready ? header_beat : read_data;
+  assign tx_next = header_ready ? header_beat : data_beat;
 
   for (genvar s = 0; s < 4; s++) begin : g_tx
     logic        tx_clock;
@@ -101,6 +125,28 @@ module u3a_sw_tx
   assign sw_tx_valid = tx_valid & !rst;
   assign sw_tx_last = tx_last;
 
+  // Every arriving beat is written into the free spare register, so that the gate enables come
+  // from registers alone. It is counted only if the transmit registers do not take it at once.
+  for (genvar e = 0; e < 2; e++) begin : g_spare
+    for (genvar s = 0; s < 4; s++) begin : g_slice
+      logic        spare_clock;
+      logic [63:0] spare_slice;
+
+      u3a_clock_gate u_gate (
+        .clk     (clk),
+        .en      (read_valid && spare_write == 1'(e)),
+        .test_en (scan_en),
+        .gclk    (spare_clock)
+      );
+
+      always_ff @(posedge spare_clock) begin
+        spare_slice <= read_data[64 * s +: 64];
+      end
+
+      assign spare_data[e][64 * s +: 64] = spare_slice;
+    end
+  end
+
   // credits
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -116,7 +162,6 @@ module u3a_sw_tx
   always_ff @(posedge clk) begin
     if (rst) begin
       sending <= 1'b0;
-      send_slot <= '0;
       send_last_beat <= '0;
       load_beat <= '0;
     end else begin
@@ -126,7 +171,6 @@ module u3a_sw_tx
         load_beat <= '0;
       end else if (last_data) begin
         sending <= 1'b0;
-        send_slot <= send_slot + 5'd1;
       end else if (load_data) begin
         load_beat <= load_beat + 3'd1;
       end
@@ -142,54 +186,76 @@ module u3a_sw_tx
     end
   end
 
-  // reads run one cycle ahead of the transmit registers. A read whose data
-  // they could not take is repeated, and the read behind it is dropped.
+  // A read is issued only for a beat that is sure of a place: the spare beats, the beat arriving
+  // now and the read issued last cycle, less a data beat taken now, must come to less than two.
+  // The read side moves on to the payload in the record register once its own reads are done.
   typedef struct packed {
     logic       request;
-    logic [3:0] beat;
+    logic [7:0] address;
+    logic       on;
     logic [4:0] slot;
-    logic       live;
+    logic [2:0] next_beat;
+    logic [2:0] last_beat;
+    logic       started;
+    logic [1:0] spare_count;
+    logic       spare_write;
+    logic       spare_read;
+    logic       take_spare0;
+    logic       take_spare1;
+    logic       take_read;
   } read_plan_t;
 
+  // kept, so that synthesis leaves the choice by the ready pin as the last step before the
+  // registers, and the pin's paths as short as the choice itself
   logic       next_valid_after;
-  read_plan_t plan_if_loaded;
-  read_plan_t plan_if_held;
+  (* keep *) read_plan_t plan_if_loaded;
+  (* keep *) read_plan_t plan_if_held;
   read_plan_t read_plan;
 
-  // the next read for either outcome of this cycle, so that the ready pin
-  // only selects between two plans worked out from registers
+  // the next reads and spare pointers for either outcome of this cycle, so
+  // that the ready pin only selects between two plans worked out from
+  // registers
   function automatic read_plan_t plan_reads(input logic load);
     read_plan_t plan;
-    logic       header_now;
     logic       data_now;
-    logic       last_now;
-    logic       reject_now;
-    logic       sending_next;
-    logic [2:0] last_beat_next;
-    logic [5:0] credits_next;
-    header_now = load & header_ready;
+    logic       header_now;
+    logic       start;
+    logic       ending;
+    logic [2:0] start_last_beat;
+    logic [2:0] in_use;
+    logic [2:0] beat;
+    logic       keep;
+    logic       take;
     data_now = load & data_here;
-    last_now = data_now & (load_beat == send_last_beat);
-    reject_now = flight_live & !data_now;
-    sending_next = (sending & !last_now) | header_now;
-    last_beat_next = header_now ? next_record[REC_COUNT_LSB + 7 -: 3] : send_last_beat;
-    credits_next = credits + 6'(credit_pulse) - 6'(header_now);
-    if (!sending_next) begin
-      plan.beat = 4'd0;
-    end else if (reject_now) begin
-      plan.beat = 4'(flight_beat);
-    end else if (read_request) begin
-      plan.beat = read_beat + 4'd1;
-    end else begin
-      plan.beat = read_beat;
-    end
-    if (sending_next) begin
-      plan.request = plan.beat <= 4'(last_beat_next);
-    end else begin
-      plan.request = ((next_valid & !header_now) | fetch_done) & (credits_next != 6'd0);
+    header_now = load & header_ready;
+    start = !read_on & next_valid & !next_started;
+    start_last_beat = next_record[REC_COUNT_LSB + 7 -: 3];
+    in_use = 3'(spare_count) + 3'(read_valid) + 3'(read_request) - 3'(data_now);
+    plan.request = (in_use < 3'd2) & (read_on | start);
+    beat = read_on ? read_beat : 3'd0;
+    plan.address = {read_slot, beat};
+    ending = read_on ? (read_beat == read_last_beat) : (start_last_beat == 3'd0);
+    plan.on = read_on;
+    plan.slot = read_slot;
+    plan.next_beat = read_beat;
+    plan.last_beat = read_last_beat;
+    if (plan.request) begin
+      plan.on = !ending;
+      plan.slot = read_slot + 5'(ending);
+      plan.next_beat = beat + 3'd1;
+      if (!read_on) begin
+        plan.last_beat = start_last_beat;
+      end
     end
-    plan.slot = send_slot + 5'(last_now);
-    plan.live = read_request & !reject_now;
+    plan.started = !header_now & (next_started | (plan.request & start));
+    keep = read_valid & !(data_now & (spare_count == 2'd0));
+    take = data_now & (spare_count != 2'd0);
+    plan.spare_count = spare_count + 2'(keep) - 2'(take);
+    plan.spare_write = spare_write ^ keep;
+    plan.spare_read = spare_read ^ take;
+    plan.take_spare0 = (plan.spare_count != 2'd0) & !plan.spare_read;
+    plan.take_spare1 = (plan.spare_count != 2'd0) & plan.spare_read;
+    plan.take_read = plan.spare_count == 2'd0;
     return plan;
   endfunction
 
@@ -202,16 +268,32 @@ module u3a_sw_tx
   always_ff @(posedge clk) begin
     if (rst) begin
       read_request <= 1'b0;
-      read_beat <= '0;
       read_address <= '0;
-      flight_live <= 1'b0;
-      flight_beat <= '0;
+      read_on <= 1'b0;
+      read_slot <= '0;
+      read_beat <= '0;
+      read_last_beat <= '0;
+      next_started <= 1'b0;
+      spare_count <= '0;
+      spare_write <= 1'b0;
+      spare_read <= 1'b0;
+      take_spare0 <= '0;
+      take_spare1 <= '0;
+      take_read <= '1;
     end else begin
       read_request <= read_plan.request;
-      read_beat <= read_plan.beat;
-      read_address <= {read_plan.slot, read_plan.beat[2:0]};
-      flight_live <= read_plan.live;
-      flight_beat <= read_beat[2:0];
+      read_address <= read_plan.address;
+      read_on <= read_plan.on;
+      read_slot <= read_plan.slot;
+      read_beat <= read_plan.next_beat;
+      read_last_beat <= read_plan.last_beat;
+      next_started <= read_plan.started;
+      spare_count <= read_plan.spare_count;
+      spare_write <= read_plan.spare_write;
+      spare_read <= read_plan.spare_read;
+      take_spare0 <= {4{read_plan.take_spare0}};
+      take_spare1 <= {4{read_plan.take_spare1}};
+      take_read <= {4{read_plan.take_read}};
     end
   end
 
@@ -254,8 +336,18 @@ module u3a_sw_tx
   end
 
   // checks
-  assert property (@(posedge clk) disable iff (rst) data_here |-> flight_beat == load_beat)
-    else $error("beat read out of order");
+  logic spare_keep;
+
+  assign spare_keep = read_valid & !(load_data & (spare_count == 2'd0));
+
+  assert property (@(posedge clk) disable iff (rst) read_request |=> read_valid)
+    else $error("bank read lost");
+  assert property (@(posedge clk) disable iff (rst) !(spare_keep && spare_count == 2'd2))
+    else $error("spare register overflow");
+  assert property (@(posedge clk) disable iff (rst)
+    take_read == {4{spare_count == 2'd0}} && take_spare1 == {4{spare_count != 2'd0 && spare_read}}
+    && take_spare0 == {4{spare_count != 2'd0 && !spare_read}})
+    else $error("transmit input selects disagree with the spare registers");
   assert property (@(posedge clk) disable iff (rst) !(credits == 6'd63 && credit_pulse && !load_header))
     else $error("transmit credit counter overflow");
 
diff --git a/tb/u3a_tb.sv b/tb/u3a_tb.sv
index 8cbe4ba..efb5d39 100644
--- a/tb/u3a_tb.sv
+++ b/tb/u3a_tb.sv
@@ -575,12 +575,10 @@ module u3a_tb;
         fail($sformatf("port %0d: payload started on sw_tx without a transmit credit", p));
       item.tx_credits--;
       item.tx_expected_beats = 1 + header.data_beats();
-      // back-to-back payloads out of a backlog, skipping the first, which refills the read pipeline after the hold
+      // back-to-back payloads out of a backlog, the first after the hold included
       if (item.cycles_window > 0) begin
         item.cycles_window--;
-        if (item.cycles_skip > 0)
-          item.cycles_skip--;
-        else if (item.last_payload_full && header.byte_count == PAYLOAD_BYTES) begin
+        if (item.last_payload_full && header.byte_count == PAYLOAD_BYTES) begin
           int spacing = int'(cycle - item.last_header_cycle);
           item.cycles_count++;
           if (spacing > item.cycles_worst)
@@ -589,6 +587,7 @@ module u3a_tb;
       end
       item.last_header_cycle = cycle;
       item.last_payload_full = header.byte_count == PAYLOAD_BYTES;
+      item.tx_payload_full = header.byte_count == PAYLOAD_BYTES;
     end
     item.tx_beats.push_back(beat);
     if ((item.tx_beats.size() == item.tx_expected_beats) != (sw_tx_last[p] === 1'b1))
@@ -658,6 +657,19 @@ module u3a_tb;
       item.receiving = null;
   endtask
 
+  // a planned stall starts on its beat of a full payload, at the earliest in
+  // the payload after that of the last planned stall
+  function automatic bit planned_stall(port_bench item, int p);
+    bit full;
+    if (item.stall_beats.size() == 0 || sw_tx_valid[p] !== 1'b1 || item.payloads_received <= item.stall_payload)
+      return 0;
+    if (item.tx_beats.size() == 0)
+      full = sw_tx_data[p][9:2] == 8'(PAYLOAD_BYTES - 1);
+    else
+      full = item.tx_payload_full;
+    return full && item.tx_beats.size() == item.stall_beats[0];
+  endfunction
+
   task automatic drive_switch(port_bench item, int p);
     bit offer = 1'b0;
 
@@ -677,6 +689,11 @@ module u3a_tb;
     end else if (item.sw_stall_left > 0) begin
       item.sw_stall_left--;
       sw_tx_ready[p] = 1'b0;
+    end else if (planned_stall(item, p)) begin
+      item.sw_stall_left = item.stall_lengths.pop_front() - 1;
+      void'(item.stall_beats.pop_front());
+      item.stall_payload = item.payloads_received;
+      sw_tx_ready[p] = 1'b0;
     end else if (item.switch_rng.chance(item.sw_long_percent)) begin
       item.sw_stall_left = item.switch_rng.range(16, item.sw_long_max);
       sw_tx_ready[p] = 1'b0;
@@ -920,7 +937,6 @@ module u3a_tb;
       backlog[p] = bench[p].outbound.pending_bytes() / PAYLOAD_BYTES - 2;
       bench[p].cycles_window = backlog[p] > 0 ? backlog[p] : 0;
       bench[p].last_payload_full = 0;
-      bench[p].cycles_skip = 2;
       bench[p].sw_hold = 0;
     end
     cycles(12 * hold_cycles / 100 + 200);
@@ -960,6 +976,7 @@ module u3a_tb;
     bench[1] = new(1, seed);
     $display("run %s, seed %0d, clk_sw period %0.3f ns", test, seed, period_ns);
     run_test(test);
+    report_transmit();
     finish_run();
   end
 
diff --git a/tb/u3a_tb_outputs.svh b/tb/u3a_tb_outputs.svh
index 712b724..5fe715e 100644
--- a/tb/u3a_tb_outputs.svh
+++ b/tb/u3a_tb_outputs.svh
@@ -6,6 +6,17 @@ bit switch_reset_seen[2];
 int hold_cycles_worst[2] = '{0, 0};
 int hold_cycles_count[2] = '{0, 0};
 
+// stalls of sw_tx_ready on a beat of a full payload with a backlog behind it,
+// by beat (header, first, middle, last data beat) and length (1, 2 to 15, 16 or more)
+int stall_cover[2][4][3];
+string stall_beat_names[4] = '{"header", "first data", "middle data", "last data"};
+
+// a broken transmit rule stops the run at once, after the bench has counted it
+task automatic fail_transmit(string text);
+  fail(text);
+  $error("%s", text);
+endtask
+
 task automatic report_hold_cycles();
   for (int p = 0; p < 2; p++)
     if (hold_cycles_count[p] == 0)
@@ -14,6 +25,27 @@ task automatic report_hold_cycles();
            hold_cycles_worst[0] > hold_cycles_worst[1] ? hold_cycles_worst[0] : hold_cycles_worst[1]);
 endtask
 
+// in every run, before the verdict
+task automatic report_transmit();
+  for (int p = 0; p < 2; p++) begin
+    string line = $sformatf("port %0d: sw_tx_ready stalls with a backlog of full payloads (1, 2 to 15, 16 or more cycles):", p);
+    for (int b = 0; b < 4; b++)
+      line = {line, $sformatf(" %s %0d %0d %0d,", stall_beat_names[b], stall_cover[p][b][0], stall_cover[p][b][1], stall_cover[p][b][2])};
+    $display("%s", line.substr(0, line.len() - 2));
+  end
+  if (hold_cycles_count[0] + hold_cycles_count[1] > 0)
+    $display("FIGURE max_payload_cycles_after_hold %0d",
+             hold_cycles_worst[0] > hold_cycles_worst[1] ? hold_cycles_worst[0] : hold_cycles_worst[1]);
+endtask
+
+task automatic check_stall_cover();
+  for (int p = 0; p < 2; p++)
+    for (int b = 0; b < 4; b++)
+      if (stall_cover[p][b][0] == 0 || stall_cover[p][b][2] == 0)
+        fail($sformatf("port %0d: no stall of sw_tx_ready of 1 cycle and of %0d or more on the %s beat of a full payload with a backlog",
+                       p, LONG_HOLD, stall_beat_names[b]));
+endtask
+
 for (genvar p = 0; p < 2; p++) begin : g_outputs
 
   // an output may change at once with a reset, so each checker notes the
@@ -124,11 +156,15 @@ for (genvar p = 0; p < 2; p++) begin : g_outputs
     int settled;
     bit rx_inside;
     bit [1:0] rx_type;
-    bit tx_inside;
     int hold_edges;
-    bit measuring;
+    bit payload_open;
+    bit payload_full;
+    bit payload_broken;
+    int payload_number;
     longint payload_start;
     int payload_hold;
+    int payload_beats;
+    int payload_stalls;
     int spent;
     held = 0;
     pool = POOL_RESET;
@@ -136,9 +172,9 @@ for (genvar p = 0; p < 2; p++) begin : g_outputs
     received = 0;
     settled = 0;
     rx_inside = 0;
-    tx_inside = 0;
     hold_edges = 0;
-    measuring = 0;
+    payload_open = 0;
+    payload_number = 0;
     forever begin
       longint cycle;
       logic [256:0] beat;
@@ -172,9 +208,8 @@ for (genvar p = 0; p < 2; p++) begin : g_outputs
         received = 0;
         settled = 0;
         rx_inside = 0;
-        tx_inside = 0;
         hold_edges = 0;
-        measuring = 0;
+        payload_open = 0;
         continue;
       end
 
@@ -224,29 +259,58 @@ for (genvar p = 0; p < 2; p++) begin : g_outputs
         fail($sformatf("port %0d: credits withheld, %0d granted since reset for %0d payloads and a pool of %0d",
                        p, granted, received, pool));
 
-      // first full payload after a long hold, from its header beat to its last beat
-      if (measuring && !ready) begin
-        measuring = 0;
-      end else if (measuring && valid && sw_tx_last[p] === 1'b1) begin
-        spent = int'(cycle - payload_start) + 1;
-        measuring = 0;
-        hold_cycles_count[p]++;
-        if (spent > hold_cycles_worst[p])
-          hold_cycles_worst[p] = spent;
-        $display("port %0d: first full payload after a hold of %0d cycles took %0d cycles", p, payload_hold, spent);
+      // stalls by beat and length, judged at the edge that takes the held beat
+      if (valid && ready && hold_edges > 0 && bench[p].outbound.pending_bytes() >= 3 * PAYLOAD_BYTES) begin
+        int beat;
+        bit full;
+        beat = !payload_open ? 0 : payload_beats == 1 ? 1 : sw_tx_last[p] === 1'b1 ? 3 : 2;
+        full = payload_open ? payload_full : sw_tx_data[p][9:2] == 8'(PAYLOAD_BYTES - 1);
+        if (full)
+          stall_cover[p][beat][hold_edges == 1 ? 0 : hold_edges < LONG_HOLD ? 1 : 2]++;
       end
-      if (valid && !ready) begin
-        hold_edges++;
-      end else begin
-        if (valid && !tx_inside && hold_edges >= LONG_HOLD && sw_tx_data[p][9:2] == 8'(PAYLOAD_BYTES - 1)) begin
-          measuring = 1;
-          payload_start = cycle;
-          payload_hold = hold_edges;
+
+      // a payload is closed before its header beat is sent, so from then on
+      // sw_tx_valid stays high and each cycle either takes a beat or is stalled
+      if (payload_open) begin
+        if (!ready)
+          payload_stalls++;
+        if (!valid && !payload_broken) begin
+          payload_broken = 1;
+          fail_transmit($sformatf("port %0d: sw_tx_valid low at cycle %0d inside payload %0d (header beat taken at cycle %0d, %0d beats taken)",
+                                  p, cycle, payload_number, payload_start, payload_beats));
         end
-        hold_edges = 0;
+        if (valid && ready) begin
+          payload_beats++;
+          if (sw_tx_last[p] === 1'b1) begin
+            spent = int'(cycle - payload_start) + 1;
+            payload_open = 0;
+            if (spent != payload_beats + payload_stalls)
+              fail_transmit($sformatf("port %0d: payload %0d of %0d data beats took %0d cycles at cycle %0d (header beat taken at cycle %0d), expected %0d with sw_tx_ready low in %0d of them",
+                                      p, payload_number, payload_beats - 1, spent, cycle, payload_start, payload_beats + payload_stalls, payload_stalls));
+
+            // first full payload after a long hold of its header beat, with no stall of its own
+            if (payload_full && payload_hold >= LONG_HOLD && payload_stalls == 0) begin
+              hold_cycles_count[p]++;
+              if (spent > hold_cycles_worst[p])
+                hold_cycles_worst[p] = spent;
+              $display("port %0d: first full payload after a hold of %0d cycles took %0d cycles", p, payload_hold, spent);
+              if (spent > PAYLOAD_CYCLES_LIMIT)
+                fail_transmit($sformatf("port %0d: payload %0d took %0d cycles after a hold of %0d cycles on its header beat (header beat taken at cycle %0d), limit %0d",
+                                        p, payload_number, spent, payload_hold, payload_start, PAYLOAD_CYCLES_LIMIT));
+            end
+          end
+        end
+      end else if (valid && ready && sw_tx_last[p] !== 1'b1) begin
+        payload_open = 1;
+        payload_full = sw_tx_data[p][9:2] == 8'(PAYLOAD_BYTES - 1);
+        payload_broken = 0;
+        payload_number++;
+        payload_start = cycle;
+        payload_hold = hold_edges;
+        payload_beats = 1;
+        payload_stalls = 0;
       end
-      if (valid && ready)
-        tx_inside = sw_tx_last[p] !== 1'b1;
+      hold_edges = valid && !ready ? hold_edges + 1 : 0;
     end
   end
 
diff --git a/tb/u3a_tb_pkg.sv b/tb/u3a_tb_pkg.sv
index 21fa714..4e7fa97 100644
--- a/tb/u3a_tb_pkg.sv
+++ b/tb/u3a_tb_pkg.sv
@@ -82,6 +82,9 @@ package u3a_tb_pkg;
     int sw_long_max;
     int sw_stall_left;
     bit sw_hold;
+    int stall_beats[$];
+    int stall_lengths[$];
+    int stall_payload;
     int rx_gap_percent;
     transfer config_queue[$];
     transfer inject_queue[$];
@@ -90,6 +93,7 @@ package u3a_tb_pkg;
     int beats_left;
     bit [255:0] tx_beats[$];
     int tx_expected_beats;
+    bit tx_payload_full;
     int payloads_received;
     int payloads_injected;
     int rx_beats_taken;
@@ -141,7 +145,6 @@ package u3a_tb_pkg;
     longint last_header_cycle;
     bit last_payload_full;
     int cycles_window;
-    int cycles_skip;
     int cycles_worst;
     int cycles_count;
 
@@ -158,6 +161,7 @@ package u3a_tb_pkg;
       short_percent = 50;
       long_percent = 15;
       switch_pool = 16;
+      stall_payload = -1;
       loopback = 1;
       next_id = 32'h1000_0000 * (port + 1);
       shortest_phase = 1.0e9;
diff --git a/tb/u3a_tb_tests.svh b/tb/u3a_tb_tests.svh
index 204e509..424bf08 100644
--- a/tb/u3a_tb_tests.svh
+++ b/tb/u3a_tb_tests.svh
@@ -294,8 +294,73 @@ task automatic test_stalls();
     set_rate(1, 1'b1);
   traffic(1);
   cycles(14000);
+  fork
+    planned_stalls(0);
+    planned_stalls(1);
+  join
   drain(30000);
   check_credits("after the stalls");
+  check_stall_cover();
+endtask
+
+// stalls of 1 and of 16 or more cycles on the header, first, middle and last
+// data beat of full payloads, each in a payload of its own, with a backlog
+// of long packets behind them
+task automatic planned_stalls(int p);
+  port_bench item = bench[p];
+  int beats[9] = '{0, 1, 4, 8, 0, 1, 4, 8, 0};
+  int lengths[9] = '{1, 1, 1, 1, 16, 16, 40, 40, 40};
+  int saved[9] = '{item.header_percent, item.other_percent, item.short_percent, item.long_percent,
+                   item.fault_percent, item.sw_stall_percent, item.sw_long_percent,
+                   item.tx_stall_percent, item.tx_long_percent};
+  longint deadline = now_cycle() + 12000;
+
+  // long packets only, and the link side drains freely so that credits come back
+  item.header_percent = 0;
+  item.other_percent = 0;
+  item.short_percent = 0;
+  item.long_percent = 100;
+  item.fault_percent = 0;
+  item.sw_stall_percent = 0;
+  item.sw_long_percent = 0;
+  item.tx_stall_percent = 0;
+  item.tx_long_percent = 0;
+  while (item.sw_stall_left > 0)
+    @(posedge clk_sw);
+
+  // backlog
+  item.sw_hold = 1;
+  while (item.outbound.pending_bytes() < 14 * PAYLOAD_BYTES && now_cycle() < deadline)
+    @(posedge clk_sw);
+  if (now_cycle() >= deadline)
+    fail($sformatf("port %0d: only %0d bytes queued for sw_tx behind a hold", p, item.outbound.pending_bytes()));
+  foreach (beats[i]) begin
+    item.stall_beats.push_back(beats[i]);
+    item.stall_lengths.push_back(lengths[i]);
+  end
+
+  // the payload held now is left alone, or its first stall would run on from the hold
+  align();
+  item.stall_payload = item.payloads_received;
+  item.sw_hold = 0;
+  while (item.stall_beats.size() > 0 && now_cycle() < deadline)
+    @(posedge clk_sw);
+  if (item.stall_beats.size() > 0) begin
+    fail($sformatf("port %0d: %0d planned stalls of sw_tx_ready not placed", p, item.stall_beats.size()));
+    item.stall_beats.delete();
+    item.stall_lengths.delete();
+  end
+  cycles(100);
+
+  item.header_percent = saved[0];
+  item.other_percent = saved[1];
+  item.short_percent = saved[2];
+  item.long_percent = saved[3];
+  item.fault_percent = saved[4];
+  item.sw_stall_percent = saved[5];
+  item.sw_long_percent = saved[6];
+  item.tx_stall_percent = saved[7];
+  item.tx_long_percent = saved[8];
 endtask
 
 // failed checks on short and long packets, looped back
diff --git a/tb/unit/ob_path_tb.sv b/tb/unit/ob_path_tb.sv
index 81b18dc..6d64c09 100644
--- a/tb/unit/ob_path_tb.sv
+++ b/tb/unit/ob_path_tb.sv
@@ -230,7 +230,6 @@ module ob_path_tb;
   logic [BEAT_BITS-1:0]   beat_data;
   logic                   beat_last;
   logic                   beat_close_only;
-  logic                   beat_urgent;
   logic                   beat_pop;
   logic                   record_valid;
   logic [RECORD_BITS-1:0] record;
@@ -336,7 +335,6 @@ module ob_path_tb;
     .beat_data       (beat_data),
     .beat_last       (beat_last),
     .beat_close_only (beat_close_only),
-    .beat_urgent     (beat_urgent),
     .beat_pop        (beat_pop),
     .record_valid    (record_valid),
     .record          (record),
@@ -351,7 +349,6 @@ module ob_path_tb;
     .beat_data       (beat_data),
     .beat_last       (beat_last),
     .beat_close_only (beat_close_only),
-    .beat_urgent     (beat_urgent),
     .beat_pop        (beat_pop),
     .read_request    (pack_read_request),
     .read_address    (pack_read_address),
