diff --git a/model/u3a_model_pkg.sv b/model/u3a_model_pkg.sv
--- a/model/u3a_model_pkg.sv
+++ b/model/u3a_model_pkg.sv
@@ -8,6 +8,15 @@
   localparam int SLOT_COUNT    = 32;
   localparam int POOL_RESET    = 16;
 
+  // outbound slot limit
+  localparam int MERGE_ENTRIES = 6;
+  localparam int HELD_LIMIT    = SLOT_COUNT - MERGE_ENTRIES - 2;
+
+  // A payload whose last beat the switch takes at edge e frees its slot in the cycle after e,
+  // the held count drops at e+1 and the aligner's ready register is set at e+2, so a wait for
+  // that slot ends with a chunk or a close at edge e+3 at the latest.
+  localparam int SLOT_WAIT_LAG = 3;
+
   localparam bit [1:0] KIND_HEADER = 2'd0;
   localparam bit [1:0] KIND_DATA   = 2'd1;
 
@@ -373,6 +382,21 @@
     payload last_payload;
     longint last_wait;
 
+    // edges at which the switch took the last beat of the latest payloads since rst_sw_n
+    longint sent_cycles[$];
+    int slot_wait_joins;
+    int pin_waits;
+
+    // packets to follow, by id: the payload that holds each one's end and that payload's end count
+    int watch_payload[int unsigned];
+    int watch_ends[int unsigned];
+
+    // payloads whose every word was taken before mark_cycle, counted from mark_first on
+    longint mark_cycle;
+    int mark_first;
+    int mark_count;
+    bit mark_done;
+
     function new(int port);
       this.port = port;
       gap_min = CLOSE_TIMEOUT_GEN2X2 / 8;
@@ -513,6 +537,31 @@
       stream.delete();
       cursor = 0;
       gap_armed = 0;
+      sent_cycles.delete();
+    endfunction
+
+    // The aligner waits for a slot only while HELD_LIMIT closed payloads are held, so while the
+    // next payload is open that needs the payload HELD_LIMIT places back still unsent. Returns the
+    // last edge of such a wait, or -1 when fewer payloads have been sent since rst_sw_n.
+    function longint slot_wait_end();
+      if (sent_cycles.size() < HELD_LIMIT)
+        return -1;
+      return sent_cycles[sent_cycles.size() - HELD_LIMIT] + SLOT_WAIT_LAG;
+    endfunction
+
+    // A close by the timer is due at the pins from the cycle that took the last word before it plus
+    // the close timeout. Each cycle from then until the edge at which swN_tx took the last beat of
+    // the payload HELD_LIMIT places back, that edge excluded, counts as a wait for a slot.
+    function void add_pin_wait(longint word_cycle, int timeout, longint blocker);
+      if (blocker > word_cycle + timeout)
+        pin_waits += int'(blocker - word_cycle - timeout);
+    endfunction
+
+    function void start_mark(longint cycle);
+      mark_cycle = cycle;
+      mark_first = payloads_checked;
+      mark_count = 0;
+      mark_done = 0;
     endfunction
 
     // lkN_rst_n: packets near the reset may be cut or lost
@@ -577,15 +626,21 @@
     endfunction
 
     // one payload as taken on swN_tx
-    function void check_payload(payload observed, longint header_cycle);
+    function void check_payload(payload observed, longint header_cycle, longint sent_cycle);
       int starts[$];
       int start_index;
       int end_index;
       int at;
       bit timing_checks = header_cycle > checks_quiet_until;
       longint last_cycle;
+      longint wait_end = slot_wait_end();
+      longint blocker = wait_end < 0 ? -1 : wait_end - SLOT_WAIT_LAG;
       string where = $sformatf("payload %0d (%s)", payloads_checked, observed.describe());
 
+      sent_cycles.push_back(sent_cycle);
+      while (sent_cycles.size() > HELD_LIMIT)
+        void'(sent_cycles.pop_front());
+
       payloads_checked++;
       observed.start_offsets(starts);
 
@@ -680,15 +735,29 @@
           end
           if (full_length)
             note_offset(entry.packet, entry.start_offset);
+          if (watch_payload.exists(entry.packet.id)) begin
+            watch_payload[entry.packet.id] = payloads_checked - 1;
+            watch_ends[entry.packet.id] = observed.end_count;
+          end
           void'(stream.pop_front());
           cursor = 0;
           end_index++;
-          // a pause between two packets in one payload must stay under the idle timeout
+          // a pause between two packets in one payload must stay under the idle timeout, counted
+          // from the end of a wait for a slot where the aligner may have waited
           if (timing_checks && !entry.uncertain && stream.size() > 0 && stop < observed.byte_count - 1 && stream[0].word_cycle.size() > 0) begin
             longint pause = stream[0].word_cycle[0] - entry.word_cycle[$];
-            if (pause > timeout_ceiling(entry.word_cycle[$], stream[0].word_cycle[0]) + pause_margin)
-              error($sformatf("%s: packets %0d and %0d share a payload across a %0d cycle pause", where,
-                              entry.packet.id, stream[0].packet.id, pause));
+            longint limit = timeout_ceiling(entry.word_cycle[$], stream[0].word_cycle[0]) + pause_margin;
+            if (pause > limit) begin
+              if (wait_end < 0 || stream[0].word_cycle[0] - wait_end > limit)
+                error($sformatf("%s: packets %0d and %0d share a payload across a %0d cycle pause%s", where,
+                                entry.packet.id, stream[0].packet.id, pause,
+                                wait_end < 0 ? "" : $sformatf(", %0d cycles after the last wait for a slot could end",
+                                                              stream[0].word_cycle[0] - wait_end)));
+              else begin
+                slot_wait_joins++;
+                add_pin_wait(entry.word_cycle[$], timeout_ceiling(entry.word_cycle[$], stream[0].word_cycle[0]), blocker);
+              end
+            end
           end
         end else begin
           cursor += take;
@@ -705,11 +774,19 @@
         full_payloads++;
       end else begin
         timeout_payloads++;
+        add_pin_wait(last_cycle, timeout_ceiling(last_cycle, header_cycle), blocker);
         if (timing_checks && header_cycle - last_cycle < timeout_floor(last_cycle, header_cycle))
           error($sformatf("%s: sent %0d cycles after its last word, before the idle timeout", where, header_cycle - last_cycle));
-        if (timing_checks && rate_steady(RATE_GEN2X2, last_cycle, header_cycle))
+        // a close at the end of a wait for a slot needs no pause in the link
+        if (timing_checks && rate_steady(RATE_GEN2X2, last_cycle, header_cycle) && wait_end < last_cycle)
           arm_gap(last_cycle);
       end
+      if (mark_cycle > 0 && !mark_done && payloads_checked > mark_first) begin
+        if (last_cycle < mark_cycle)
+          mark_count++;
+        else
+          mark_done = 1;
+      end
       last_payload = observed;
       last_wait = header_cycle - last_cycle;
     endfunction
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
diff --git a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -24,11 +24,12 @@
 )
 
 # Runs taken only by name. close_timeout repeats the closing trials that end the
-# rate_switch run, alone. overrun fails on the released RTL, which writes the
-# records of payloads closed with every packing slot held over unsent ones.
+# rate_switch run, alone, overrun the overrun case of the credits run, and slot_cases
+# the credits run's cases of short packets, an idle link and payloads on their way at the slot limit.
 runs_by_name=(
   "+test=close_timeout +seed=1"
   "+test=overrun +seed=1"
+  "+test=slot_cases +seed=1"
 )
 
 case "$simulator" in
@@ -49,6 +50,7 @@
   for source in "$root"/tb/models/*.sv; do
     echo "$source"
   done
+  echo "$root/tb/u3a_tb_probe.sv"
   echo "$root/tb/u3a_tb.sv"
 } > "$files"
 
diff --git a/tb/u3a_tb.sv b/tb/u3a_tb.sv
--- a/tb/u3a_tb.sv
+++ b/tb/u3a_tb.sv
@@ -602,7 +602,7 @@
           fail($sformatf("port %0d: padding byte %0d of a payload on sw_tx is not zero", p, i));
           break;
         end
-      item.outbound.check_payload(observed, item.last_header_cycle);
+      item.outbound.check_payload(observed, item.last_header_cycle, cycle);
       item.payloads_received++;
       if (item.loopback) begin
         transfer copy = new();
@@ -674,13 +674,15 @@
   task automatic drive_switch(port_bench item, int p);
     bit offer = 1'b0;
 
-    // transmit credits: the switch buffer for this port
+    // transmit credits: the switch buffer for this port, and a budget of single grants while held
     sw_tx_credit[p] = 1'b0;
-    if (!item.switch_reset && !item.credit_hold && sw_rx_ready[p] === 1'b1) begin
+    if (!item.switch_reset && (!item.credit_hold || item.credit_budget > 0) && sw_rx_ready[p] === 1'b1) begin
       int buffered = item.replay_queue.size() + (item.tx_beats.size() > 0 ? 1 : 0);
       if (item.tx_credits + buffered < item.switch_pool && item.tx_credits < 63) begin
         sw_tx_credit[p] = 1'b1;
         item.tx_credits++;
+        if (item.credit_hold)
+          item.credit_budget--;
       end
     end
 
@@ -978,6 +980,7 @@
     $display("run %s, seed %0d, clk_sw period %0.3f ns", test, seed, period_ns);
     run_test(test);
     report_transmit();
+    report_slots();
     finish_run();
   end
 
diff --git a/tb/u3a_tb_outputs.svh b/tb/u3a_tb_outputs.svh
--- a/tb/u3a_tb_outputs.svh
+++ b/tb/u3a_tb_outputs.svh
@@ -38,6 +38,20 @@
              hold_cycles_worst[0] > hold_cycles_worst[1] ? hold_cycles_worst[0] : hold_cycles_worst[1]);
 endtask
 
+// the probe's figures exist in RTL runs only
+task automatic report_slots();
+  for (int p = 0; p < 2; p++) begin
+    $display("port %0d: %0d packets joined a payload after a wait for a slot", p, bench[p].outbound.slot_wait_joins);
+    if (!probe_bound)
+      continue;
+    $display("port %0d: at most %0d closed payloads not yet freed, all %0d packing slots held in %0d cycles",
+             p, probe_closed_most[p], SLOT_COUNT, probe_full_cycles[p]);
+    if (probe_closed_most[p] > SLOT_COUNT - 1)
+      fail($sformatf("port %0d: %0d closed payloads not yet freed, over the limit of %0d", p, probe_closed_most[p],
+                     SLOT_COUNT - 1));
+  end
+endtask
+
 task automatic check_stall_cover();
   for (int p = 0; p < 2; p++)
     for (int b = 0; b < 4; b++)
diff --git a/tb/u3a_tb_pkg.sv b/tb/u3a_tb_pkg.sv
--- a/tb/u3a_tb_pkg.sv
+++ b/tb/u3a_tb_pkg.sv
@@ -1,6 +1,12 @@
 package u3a_tb_pkg;
   import u3a_model_pkg::*;
 
+  // set by the slot probe of RTL runs, by port
+  bit probe_bound;
+  int probe_waits[2];
+  int probe_closed_most[2];
+  int probe_full_cycles[2];
+
   // a packet for the link layer to send, or stray words outside any packet
   class send_item;
     link_packet packet;
@@ -77,6 +83,7 @@
     int switch_pool;
     int tx_credits;
     bit credit_hold;
+    int credit_budget;
     int sw_stall_percent;
     int sw_long_percent;
     int sw_long_max;
diff --git a/tb/u3a_tb_probe.sv b/tb/u3a_tb_probe.sv
--- a/tb/u3a_tb_probe.sv
+++ b/tb/u3a_tb_probe.sv
@@ -0,0 +1,66 @@
+// Compiled for RTL runs only, because a netlist has none of the names that the bind reads.
+module u3a_tb_slot_probe
+  import u3a_model_pkg::*;
+(
+  input logic       clk,
+  input logic       rst,
+  input logic [7:0] fill,
+  input logic       idle_limit,
+  input logic       ready,
+  input logic       room_after,
+  input logic       split_close,
+  input logic [5:0] held,
+  input logic       record_valid,
+  input logic       slot_free
+);
+
+  int port;
+  int closed;
+  bit other_room;
+  logic [5:0] held_before;
+
+  initial begin
+    string path = $sformatf("%m");
+    port = 0;
+    for (int i = 0; i + 7 <= path.len(); i++)
+      if (path.substr(i, i + 6) == "u_port1")
+        port = 1;
+    u3a_tb_pkg::probe_bound = 1;
+  end
+
+  // sampled before the edge, so every value belongs to the cycle that ends here
+  always @(posedge clk) begin
+    if (rst) begin
+      closed = 0;
+      other_room = 0;
+      held_before = '0;
+    end else begin
+      // a close by the timer is due and only the slot limit keeps the ready register low
+      if (fill != 8'd0 && idle_limit && !ready && other_room && held_before >= 6'(HELD_LIMIT))
+        u3a_tb_pkg::probe_waits[port]++;
+
+      closed += int'(record_valid) - int'(slot_free);
+      if (closed > u3a_tb_pkg::probe_closed_most[port])
+        u3a_tb_pkg::probe_closed_most[port] = closed;
+      if (held == 6'(SLOT_COUNT))
+        u3a_tb_pkg::probe_full_cycles[port]++;
+
+      other_room = room_after && !split_close;
+      held_before = held;
+    end
+  end
+
+endmodule
+
+bind u3a_port u3a_tb_slot_probe u_slot_probe (
+  .clk          (clk),
+  .rst          (rst),
+  .fill         (u_ob_aligner.fill),
+  .idle_limit   (u_ob_aligner.idle_limit),
+  .ready        (u_ob_aligner.ready),
+  .room_after   (u_ob_aligner.room_after),
+  .split_close  (u_ob_aligner.take && u_ob_aligner.two_beats),
+  .held         (u_pack_queue.held),
+  .record_valid (ob_record_valid),
+  .slot_free    (ob_slot_free)
+);
diff --git a/tb/u3a_tb_tests.svh b/tb/u3a_tb_tests.svh
--- a/tb/u3a_tb_tests.svh
+++ b/tb/u3a_tb_tests.svh
@@ -112,6 +112,38 @@
     fail($sformatf("only %0d of 4 first-cycle accesses after rst_sw_n", first_access_total() - earlier));
 endtask
 
+// rst_sw_n while both aligners wait for a slot. More payloads than the limit must pass after
+// it, four one-byte packets each, so that no held count outlives the reset.
+task automatic slot_limit_switch_reset();
+  int earlier[2];
+  int accesses = first_access_total();
+  fork
+    hold_at_slot_limit(0, 2);
+    hold_at_slot_limit(1, 2);
+  join
+  align();
+  assert_switch_reset();
+  for (int p = 0; p < 2; p++) begin
+    bench[p].credit_hold = 0;
+    send_config(p, 1'b0, 1'b0, 1'b0, 2'd0);
+  end
+  cycles(12);
+  align();
+  release_switch_reset();
+  for (int p = 0; p < 2; p++) begin
+    earlier[p] = bench[p].outbound.payloads_checked;
+    repeat (MAX_ENDS * (HELD_LIMIT + 8))
+      bench[p].queue_packet(packet_builder::other(bench[p].next_id++, bench[p].traffic_rng, 2'd2, 1));
+  end
+  drain(8000);
+  if (first_access_total() - accesses < 4)
+    fail($sformatf("only %0d of 4 first-cycle accesses after rst_sw_n at the slot limit", first_access_total() - accesses));
+  for (int p = 0; p < 2; p++)
+    if (bench[p].outbound.payloads_checked - earlier[p] < HELD_LIMIT + 8)
+      fail($sformatf("port %0d: only %0d payloads on sw_tx after rst_sw_n at the slot limit", p,
+                     bench[p].outbound.payloads_checked - earlier[p]));
+endtask
+
 // rst_sw_n with one link reset is not power-on, so rates and pools stay
 task automatic switch_and_link_reset_pulse(int p, int length);
   align();
@@ -152,6 +184,8 @@
   switch_and_link_reset_pulse(0, 10);
   cycles(1000);
   drain(8000);
+  slot_limit_switch_reset();
+  drain(8000);
   check_credits("after rst_sw_n");
   if (bench[0].rate != 1'b0 || bench[1].rate != 1'b1)
     fail("rates changed across rst_sw_n");
@@ -244,6 +278,31 @@
   cycles(200);
 endtask
 
+// lk_rst_n while the aligner waits for a slot and a long packet is partly taken behind it. The
+// link may stay not ready after the release until the credits come back.
+task automatic slot_limit_link_reset(int p);
+  port_bench item = bench[p];
+  longint deadline;
+  hold_at_slot_limit(p, 0);
+  item.queue_packet(packet_builder::data_packet(item.next_id++, item.traffic_rng, 200, 1'b0));
+  cycles(300);
+  if (!item.outbound.open)
+    fail($sformatf("port %0d: no packet partly taken when lk_rst_n falls at the slot limit", p));
+  align();
+  assert_link_reset(p);
+  item.queue_packet(packet_builder::data_packet(item.next_id++, item.traffic_rng, 40, 1'b0));
+  cycles(20);
+  align();
+  release_link_reset(p);
+  cycles(300);
+  item.credit_hold = 0;
+  deadline = now_cycle() + 4000;
+  while (item.first_link_access_due && now_cycle() < deadline)
+    @(posedge clk_sw);
+  if (item.first_link_access_due)
+    fail($sformatf("port %0d: no word taken after lk_rst_n at the slot limit", p));
+endtask
+
 task automatic test_reset_link();
   power_on();
   traffic(1);
@@ -269,6 +328,11 @@
     link_reset_inside(p, 2'd2, 1);
   end
   drain(8000);
+  fork
+    slot_limit_link_reset(0);
+    slot_limit_link_reset(1);
+  join
+  drain(8000);
   check_credits("after the link resets");
   if (bench[1].rate != 1'b1)
     fail("port 1 left Gen 2x1 after its link reset");
@@ -704,6 +768,31 @@
   bench[p].credit.check_settled("after growth to 16 in flight");
 endtask
 
+// While the aligner waits for a slot, the inbound side holds a payload for every receive credit
+// of the largest pool, unread because the link is not ready, and a configuration packet sets
+// the current rate and the pool back to 16.
+task automatic slot_limit_inbound(int p);
+  port_bench item = bench[p];
+  link_packet packets[$];
+  send_config(p, 1'b0, 1'b0, 1'b1, 2'd1);
+  wait_configs(p);
+  cycles(40);
+  item.tx_hold = 1;
+  repeat (150)
+    packets.push_back(packet_builder::other(item.next_id++, item.traffic_rng, 2'(item.traffic_rng.range(2, 3)),
+                                            item.traffic_rng.range(1, 6)));
+  inject(p, packets, 8, 24, 0, 0);
+  hold_at_slot_limit(p, 2);
+  if (item.credit.held != 0 || item.inject_queue.size() == 0)
+    fail($sformatf("port %0d: the switch still holds %0d receive credits with %0d payloads to send", p,
+                   item.credit.held, item.inject_queue.size()));
+  send_config(p, 1'b1, item.rate, 1'b1, 2'd0);
+  wait_configs(p);
+  cycles(200);
+  item.tx_hold = 0;
+  item.credit_hold = 0;
+endtask
+
 task automatic test_credits();
   for (int p = 0; p < 2; p++)
     bench[p].loopback = 0;
@@ -716,10 +805,32 @@
   traffic(1);
   cycles(2000);
   drain(8000);
+  overrun_case();
+  fork
+    fourth_end_overrun(0);
+    fourth_end_overrun(1);
+  join
+  drain(8000);
+  fork
+    slot_wait_idle_end(0);
+    slot_wait_idle_end(1);
+  join
+  drain(8000);
+  fork
+    slot_stop_in_flight(0);
+    slot_stop_in_flight(1);
+  join
+  drain(8000);
+  fork
+    slot_limit_inbound(0);
+    slot_limit_inbound(1);
+  join
+  drain(8000);
   check_credits("after the credit run");
   for (int p = 0; p < 2; p++)
     if (bench[p].inbound.reserved < 2 || bench[p].inbound.resync_bytes == 0)
       fail($sformatf("port %0d: reserved beats or resynchronisation not exercised", p));
+  report_overrun_waits();
 endtask
 
 // each port switches rate three times while both ports carry traffic
@@ -750,6 +861,27 @@
       fail($sformatf("port %0d: shortest PCLK phase %0.3f ns", p, bench[p].shortest_phase));
   end
   close_timeout_trials();
+  fork
+    slot_limit_rate_switch(0);
+    slot_limit_rate_switch(1);
+  join
+  drain(8000);
+  check_credits("after the rate switches at the slot limit");
+endtask
+
+// a rate switch to Gen 2x1 while the aligner waits for a slot, then the credits come back
+task automatic slot_limit_rate_switch(int p);
+  int switches = bench[p].switches_done;
+  while (!bench[p].link_idle() || !bench[p].outbound.idle())
+    @(posedge clk_sw);
+  if (bench[p].rate)
+    set_rate(p, 1'b0);
+  hold_at_slot_limit(p, 2);
+  set_rate(p, 1'b1);
+  cycles(300);
+  if (bench[p].switches_done == switches)
+    fail($sformatf("port %0d: no rate switch while the aligner waited for a slot", p));
+  bench[p].credit_hold = 0;
 endtask
 
 // idle timeout at each rate and across rate changes, on both ports
@@ -1288,10 +1420,59 @@
                    p, delay[0], delay[1]));
 endtask
 
+// case outbound_overrun_record_slot, from the model check of the outbound slots: packets of 1 to
+// 60 bytes whose first words are 80 cycles apart, with no transmit credit from power-on and then
+// 60 credits. Each payload closed before the wait holds exactly its own packet.
+task automatic case_overrun_record_slot(int p);
+  port_bench item = bench[p];
+  int pool = item.switch_pool;
+  int low = 0;
+  int first;
+  int seen;
+  int quiet = 0;
+  longint deadline;
+  for (int n = 0; n < 60; n++) begin
+    item.queue_packet(packet_builder::other(item.next_id++, item.traffic_rng, 2'd3, n + 1));
+    item.queue_pause(40 - (n + 4) / 4);
+  end
+  repeat (6000) begin
+    @(posedge clk_sw);
+    if (lk_rx_ready[p] !== 1'b1)
+      low++;
+  end
+  if (low == 0)
+    fail($sformatf("port %0d: lk_rx_ready never fell behind the slot limit", p));
+  if (probe_bound && (probe_closed_most[p] < HELD_LIMIT || probe_closed_most[p] > SLOT_COUNT - 1))
+    fail($sformatf("port %0d: the aligner stopped with %0d closed payloads held, not %0d to %0d", p, probe_closed_most[p],
+                   HELD_LIMIT, SLOT_COUNT - 1));
+
+  item.switch_pool = 60;
+  item.credit_hold = 0;
+  first = item.outbound.payloads_checked;
+  seen = first;
+  deadline = now_cycle() + 20000;
+  while (quiet < 1000 && now_cycle() < deadline) begin
+    @(posedge clk_sw);
+    quiet = sw_tx_valid[p] === 1'b1 ? 0 : quiet + 1;
+    if (item.outbound.payloads_checked > seen) begin
+      payload last = item.outbound.last_payload;
+      if (seen - first < HELD_LIMIT && (last.byte_count != seen - first + 1 || last.end_count != 1 || !last.seg0_start))
+        fail($sformatf("port %0d: payload %0d, closed before the slot limit, is %s, not packet %0d alone", p,
+                       seen - first, last.describe(), seen - first));
+      seen = item.outbound.payloads_checked;
+    end
+  end
+  if (quiet < 1000 || !item.outbound.idle())
+    fail($sformatf("port %0d: %0d bytes not sent after the credits came back", p, item.outbound.pending_bytes()));
+  item.switch_pool = pool;
+endtask
+
 task automatic test_cases();
   for (int p = 0; p < 2; p++)
     bench[p].loopback = 0;
+  bench[0].credit_hold = 1;
   power_on();
+  case_overrun_record_slot(0);
   case_cut_through_order(0);
   case_pool_shrink_grow(0);
   case_record_from_header(0);
@@ -1400,29 +1581,298 @@
       fail($sformatf("port %0d: only %0d of 17 releases timed to the lk_pclk edge", p, bench[p].releases_timed));
 endtask
 
-// Short payloads closed by the timeout while the switch grants no transmit
-// credit, until every packing slot is held, then the credits come back. Every
-// payload must reach the switch whole and in order. This run is not in the
-// sign-off list: it fails on the released RTL, whose aligner writes the records
-// of payloads closed with all 32 slots held over records not yet sent.
-task automatic test_overrun();
-  for (int p = 0; p < 2; p++)
-    bench[p].loopback = 0;
-  power_on();
-  cycles(100);
+// One-byte packets while the switch grants no transmit credit, so that the timer closes a
+// payload for each until the aligner stops at the slot limit, then the credits come back.
+// Every payload must reach the switch whole and in order.
+task automatic overrun_stream(int packets, int pause);
   for (int p = 0; p < 2; p++) begin
     bench[p].credit_hold = 1;
-    repeat (60) begin
+    repeat (packets) begin
       bench[p].queue_packet(packet_builder::other(bench[p].next_id++, bench[p].traffic_rng, 2'd3, 1));
-      bench[p].queue_pause(40);
+      bench[p].queue_pause(pause);
     end
   end
-  cycles(6000);
-  for (int p = 0; p < 2; p++)
+  cycles(2 * (pause + 1) * packets + 1000);
+  foreach (bench[p])
+    bench[p].credit_hold = 0;
+  drain(8000);
+endtask
+
+// At 41 lk_pclk cycles a packet the limit acts between payloads, and at 17 with a payload open
+task automatic overrun_case();
+  overrun_stream(60, 40);
+  fork
+    hold_at_slot_limit(0, 4);
+    hold_at_slot_limit(1, 4);
+  join
+  foreach (bench[p])
     bench[p].credit_hold = 0;
   drain(8000);
 endtask
 
+// With transmit credits withheld, one-byte packets 17 lk_pclk cycles apart, each of which reaches
+// the aligner two (Gen 2x2) or four (Gen 2x1) cycles after the timer closed the payload before it,
+// before that close counts as held. The aligner thus stops at the slot limit with a payload open
+// and its close due. Packets that the adapter's own credits send come first, and extra packets wait
+// behind the limit. RTL runs confirm the wait from the slot probe.
+task automatic hold_at_slot_limit(int p, int extra);
+  port_bench item = bench[p];
+  int count = item.tx_credits + HELD_LIMIT + 1;
+  int waits = probe_waits[p];
+  item.credit_hold = 1;
+  repeat (count + extra) begin
+    item.queue_packet(packet_builder::other(item.next_id++, item.traffic_rng, 2'd3, 1));
+    item.queue_pause(16);
+  end
+  cycles((item.rate ? 68 : 34) * count + 400);
+  if (probe_bound && probe_waits[p] == waits)
+    fail($sformatf("port %0d: the aligner did not reach the slot limit with a close due", p));
+endtask
+
+// the figures come from the pins, and the slot probe of RTL runs only cross-checks them
+task automatic report_overrun_waits();
+  for (int p = 0; p < 2; p++) begin
+    if (bench[p].outbound.slot_wait_joins < 1)
+      fail($sformatf("port %0d: no packets joined a payload after a wait for a slot", p));
+    $display("FIGURE overrun_waits_port%0d %0d", p, bench[p].outbound.pin_waits);
+    if (bench[p].outbound.pin_waits < 1)
+      fail($sformatf("port %0d: no close by the timer was due while the payload %0d places back was unsent", p,
+                     HELD_LIMIT));
+    if (probe_bound) begin
+      $display("port %0d: the slot probe saw a close by the timer wait for a slot in %0d cycles", p, probe_waits[p]);
+      if (probe_waits[p] < 1)
+        fail($sformatf("port %0d: no close by the timer waited for a slot", p));
+    end
+  end
+endtask
+
+// Back-to-back short packets with every transmit credit withheld, so that payloads close by their
+// fourth end until the slot limit stops the link. Port 0 sends header packets and port 1 one-byte
+// packets of kinds 2 and 3. Each payload must reach the switch whole and with its own header.
+task automatic fourth_end_overrun(int p);
+  port_bench item = bench[p];
+  int first = item.outbound.payloads_checked;
+  int count = 4 * (item.tx_credits + SLOT_COUNT) + 40;
+  int fourth_ends = 0;
+  int seen;
+  int low = 0;
+  longint deadline;
+  item.credit_hold = 1;
+
+  // Every fifth packet of port 0 is a one-byte packet, because payloads of header packets alone all
+  // get the same record, and a record written over another would not show.
+  for (int n = 0; n < count; n++) begin
+    if (p == 0 && n % 5 != 4) begin
+      item.queue_packet(packet_builder::header(item.next_id++, item.traffic_rng, 0));
+    end else begin
+      bit [1:0] kind = 2'(item.traffic_rng.range(2, 3));
+      item.queue_packet(packet_builder::other(item.next_id++, item.traffic_rng, kind, 1));
+    end
+  end
+
+  // stopped link
+  seen = first;
+  deadline = now_cycle() + 8000;
+  while (low < 300 && now_cycle() < deadline) begin
+    @(posedge clk_sw);
+    low = lk_rx_ready[p] === 1'b1 ? 0 : low + 1;
+    if (item.outbound.payloads_checked > seen) begin
+      seen = item.outbound.payloads_checked;
+      if (item.outbound.last_payload.end_count == MAX_ENDS)
+        fourth_ends++;
+    end
+  end
+  if (low < 300)
+    fail($sformatf("port %0d: back-to-back short packets did not stop the link behind the slot limit", p));
+
+  item.credit_hold = 0;
+  while (!item.link_idle() || !item.outbound.idle()) begin
+    @(posedge clk_sw);
+    if (item.outbound.payloads_checked > seen) begin
+      seen = item.outbound.payloads_checked;
+      if (item.outbound.last_payload.end_count == MAX_ENDS)
+        fourth_ends++;
+    end
+    if (now_cycle() > deadline + 8000) begin
+      fail($sformatf("port %0d: %0d bytes of back-to-back short packets not sent", p, item.outbound.pending_bytes()));
+      break;
+    end
+  end
+  if (p == 0)
+    $display("port 0: %0d of %0d payloads of back-to-back header and one-byte packets closed by a fourth end", fourth_ends,
+             seen - first);
+  else
+    $display("port 1: %0d of %0d payloads of back-to-back one-byte packets closed by a fourth end", fourth_ends, seen - first);
+  if (fourth_ends < HELD_LIMIT)
+    fail($sformatf("port %0d: only %0d payloads of back-to-back short packets closed by a fourth end", p, fourth_ends));
+endtask
+
+// The wait ends on an idle link. The lone packet's payload must close in the cycle begun by the
+// second edge after the switch takes the freed payload's last beat, so a packet whose word is taken
+// from that edge on must go in a payload of its own.
+task automatic slot_wait_idle_end(int p);
+  port_bench item = bench[p];
+  link_packet later;
+  int unsigned waiting;
+  int sent;
+  longint freed;
+  longint taken;
+  longint deadline;
+  hold_at_slot_limit(p, 0);
+  waiting = item.next_id - 1;
+  cycles(300);
+  if (sw_tx_valid[p] === 1'b1 || !item.link_idle())
+    fail($sformatf("port %0d: the link or sw_tx was not idle during the wait for a slot", p));
+
+  // one credit, one payload out
+  sent = item.outbound.payloads_checked;
+  item.credit_budget = 1;
+  deadline = now_cycle() + 200;
+  while (item.outbound.payloads_checked == sent && now_cycle() < deadline)
+    @(posedge clk_sw);
+  if (item.outbound.payloads_checked != sent + 1) begin
+    fail($sformatf("port %0d: one credit gave %0d payloads", p, item.outbound.payloads_checked - sent));
+    item.credit_hold = 0;
+    return;
+  end
+  freed = item.outbound.sent_cycles[$];
+
+  later = packet_builder::other(item.next_id++, item.traffic_rng, 2'd2, 1);
+  item.outbound.watch_payload[waiting] = -1;
+  item.outbound.watch_payload[later.id] = -1;
+  item.queue_packet(later);
+  deadline = now_cycle() + 40;
+  while (!(item.outbound.stream.size() > 0 && item.outbound.stream[$].packet.id == later.id) && now_cycle() < deadline)
+    @(posedge clk_sw);
+  taken = item.outbound.stream.size() > 0 ? item.outbound.stream[$].word_cycle[0] : -1;
+  if (taken < freed + 2 || taken > freed + 8)
+    fail($sformatf("port %0d: the word after the wait was taken %0d cycles after the freed payload's last beat, not 2 to 8",
+                   p, taken - freed));
+
+  item.credit_hold = 0;
+  deadline = now_cycle() + 4000;
+  while ((!item.link_idle() || !item.outbound.idle()) && now_cycle() < deadline)
+    @(posedge clk_sw);
+  if (now_cycle() >= deadline)
+    fail($sformatf("port %0d: %0d bytes not sent after a wait that ended on an idle link", p, item.outbound.pending_bytes()));
+  if (item.outbound.watch_payload[waiting] < 0 || item.outbound.watch_ends[waiting] != 1
+      || item.outbound.watch_payload[later.id] != item.outbound.watch_payload[waiting] + 1
+      || item.outbound.watch_ends[later.id] != 1)
+    fail($sformatf("port %0d: after a wait that ended on an idle link, the waiting packet went in payload %0d with %0d ends and the next packet, taken %0d cycles after the freed payload's last beat, in payload %0d with %0d ends",
+                   p, item.outbound.watch_payload[waiting], item.outbound.watch_ends[waiting], taken - freed,
+                   item.outbound.watch_payload[later.id], item.outbound.watch_ends[later.id]));
+  item.outbound.watch_payload.delete();
+  item.outbound.watch_ends.delete();
+endtask
+
+// Full payloads fill the queue to the slot limit with credits withheld, and one-byte packets follow
+// back to back. Eight credits then drain full payloads while the aligner closes one-beat payloads
+// faster than the banks take writes, and the stop that follows begins with closed payloads still
+// in the merge buffer.
+task automatic slot_stop_in_flight(int p);
+  port_bench item = bench[p];
+  int most = probe_closed_most[p];
+  int full = item.tx_credits + HELD_LIMIT;
+  int low;
+  longint deadline;
+  item.credit_hold = 1;
+  while (full > 0) begin
+    int payloads = full > 4 ? 4 : full;
+    item.queue_packet(packet_builder::data_packet(item.next_id++, item.traffic_rng, PAYLOAD_BYTES * payloads - 4, 0));
+    full -= payloads;
+  end
+  repeat (600)
+    item.queue_packet(packet_builder::other(item.next_id++, item.traffic_rng, 2'd3, 1));
+
+  // first stop, with full payloads
+  low = 0;
+  deadline = now_cycle() + 12000;
+  while (low < 200 && now_cycle() < deadline) begin
+    @(posedge clk_sw);
+    low = lk_rx_ready[p] === 1'b1 ? 0 : low + 1;
+  end
+  if (low < 200)
+    fail($sformatf("port %0d: full payloads did not stop the link behind the slot limit", p));
+
+  // eight credits, then the second stop
+  probe_closed_most[p] = 0;
+  item.credit_budget = 8;
+  cycles(20);
+  low = 0;
+  deadline = now_cycle() + 4000;
+  while (low < 300 && now_cycle() < deadline) begin
+    @(posedge clk_sw);
+    low = lk_rx_ready[p] === 1'b1 ? 0 : low + 1;
+  end
+  if (low < 300 || item.credit_budget != 0)
+    fail($sformatf("port %0d: the link did not stop again after eight credits", p));
+
+  item.outbound.start_mark(now_cycle());
+  item.credit_hold = 0;
+  deadline = now_cycle() + 8000;
+  while ((!item.link_idle() || !item.outbound.idle()) && now_cycle() < deadline)
+    @(posedge clk_sw);
+  if (now_cycle() >= deadline)
+    fail($sformatf("port %0d: %0d bytes not sent after a stop with payloads on their way", p, item.outbound.pending_bytes()));
+  $display("port %0d: after a stop that began with closed payloads on their way, %0d payloads left that the link had sent before the credits returned",
+           p, item.outbound.mark_count);
+  if (item.outbound.mark_count < HELD_LIMIT)
+    fail($sformatf("port %0d: only %0d payloads waited at the slot limit, not %0d or more", p, item.outbound.mark_count,
+                   HELD_LIMIT));
+  item.outbound.mark_cycle = 0;
+  if (probe_bound) begin
+    $display("port %0d: the slot probe saw at most %0d closed payloads not yet freed in that stop", p, probe_closed_most[p]);
+    if (probe_closed_most[p] <= HELD_LIMIT || probe_closed_most[p] > SLOT_COUNT - 1)
+      fail($sformatf("port %0d: the stop with payloads on their way held %0d closed payloads, not %0d to %0d", p,
+                     probe_closed_most[p], HELD_LIMIT + 1, SLOT_COUNT - 1));
+    if (most > probe_closed_most[p])
+      probe_closed_most[p] = most;
+  end
+endtask
+
+task automatic test_overrun();
+  for (int p = 0; p < 2; p++)
+    bench[p].loopback = 0;
+  power_on();
+  cycles(100);
+  overrun_case();
+  report_overrun_waits();
+endtask
+
+// the three cases of the credits run around the slot limit, alone or one of them by +slot_case
+task automatic test_slot_cases();
+  string only = "all";
+  void'($value$plusargs("slot_case=%s", only));
+  for (int p = 0; p < 2; p++)
+    bench[p].loopback = 0;
+  power_on();
+  cycles(100);
+  if (only == "all" || only == "fourth_end") begin
+    fork
+      fourth_end_overrun(0);
+      fourth_end_overrun(1);
+    join
+    drain(8000);
+  end
+  if (only == "all" || only == "idle_end") begin
+    fork
+      slot_wait_idle_end(0);
+      slot_wait_idle_end(1);
+    join
+    drain(8000);
+  end
+  if (only == "all" || only == "in_flight") begin
+    fork
+      slot_stop_in_flight(0);
+      slot_stop_in_flight(1);
+    join
+    drain(8000);
+  end
+  for (int p = 0; p < 2; p++)
+    $display("port %0d: a close by the timer was due while the payload %0d places back was unsent in %0d cycles", p,
+             HELD_LIMIT, bench[p].outbound.pin_waits);
+endtask
+
 task automatic run_test(string name);
   case (name)
     "workload":    test_workload();
@@ -1437,6 +1887,7 @@
     "rate_switch": test_rate_switch();
     "close_timeout": test_close_timeout();
     "overrun":     test_overrun();
+    "slot_cases":  test_slot_cases();
     "cases":       test_cases();
     default:       fail({"unknown run ", name});
   endcase
diff --git a/tb/unit/ob_path.mk b/tb/unit/ob_path.mk
--- a/tb/unit/ob_path.mk
+++ b/tb/unit/ob_path.mk
@@ -1,6 +1,6 @@
 ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
 BUILD ?= $(ROOT)/build/unit
-OB_PATH_RUNS := stream stalls gen2x1 jitter crc small timeout link_reset switch_reset backlog rate_change
+OB_PATH_RUNS := stream stalls gen2x1 jitter crc small timeout link_reset switch_reset backlog rate_change slot_limit
 OB_PATH_SEEDS ?= 1 2 3
 
 # the simulator's command comes from the tools include, as SIMULATE(file list, top)
diff --git a/tb/unit/ob_path_tb.sv b/tb/unit/ob_path_tb.sv
--- a/tb/unit/ob_path_tb.sv
+++ b/tb/unit/ob_path_tb.sv
@@ -241,6 +241,7 @@
   logic                   pack_read_valid;
   logic                   payload_done;
   logic                   slot_free;
+  logic [5:0]             held_count;
   logic                   record_request;
   logic [5:0]             record_address;
   logic [RECORD_WORD_BITS-1:0] record_data;
@@ -333,6 +334,7 @@
     .rst             (rst),
     .scan_en         (scan_en),
     .rate_sel        (rate_sel),
+    .queue_held      (held_count),
     .chunk_valid     (chunk_valid),
     .chunk_ready     (chunk_ready),
     .chunk_data      (chunk_data),
@@ -366,7 +368,8 @@
     .read_data       (pack_read_data),
     .read_valid      (pack_read_valid),
     .payload_done    (payload_done),
-    .slot_free       (slot_free)
+    .slot_free       (slot_free),
+    .held_count      (held_count)
   );
 
   u3a_ob_boundary u_ob_boundary (
@@ -631,7 +634,7 @@
   int     size_closes = 0;
   int     end_closes = 0;
 
-  // timeouts that waited for room, whose count saw the rate change, and that
+  // timeouts that waited for room or a slot, whose count saw the rate change, and that
   // saw it while the count waited at the Gen 2x2 stop
   logic   count_rate = RATE_GEN2X2;
   bit     waiting = 1'b0;
@@ -641,6 +644,7 @@
   int     timeouts_after_wait = 0;
   int     timeouts_after_change = 0;
   int     timeouts_after_wait_change = 0;
+  int     slot_limit_checks = 0;
 
   // the aligner writes the record of every close at the edge that ends its cycle
   bit     closed_now = 1'b0;
@@ -713,6 +717,21 @@
     count_rate = rate_sel;
   end
 
+  // slot limit, which the ready register applies to the held count of the cycle before
+  localparam int HELD_LIMIT = SLOT_COUNT - MERGE_ENTRIES - 2;
+
+  logic [5:0] held_before = '0;
+
+  always @(posedge clk) begin
+    if (!rst && chunk_ready && held_before >= 6'(HELD_LIMIT)) begin
+      fail($sformatf("aligner ready after a cycle with %0d slots held", held_before));
+    end
+    if (!rst && held_count == 6'(SLOT_COUNT)) begin
+      fail("every packing slot held");
+    end
+    held_before = rst ? '0 : held_count;
+  end
+
   // switch side
   bit           in_payload = 1'b0;
   logic [255:0] header;
@@ -952,29 +971,20 @@
     error_checking = 1'b1;
   endtask
 
-  // a full packing queue holds a due Gen 2x2 timeout back for room, and with
-  // change set the rate moves to Gen 2x1 meanwhile, so the count runs on to 63
+  // the slot limit holds a due Gen 2x2 timeout back, and with change set the rate moves to
+  // Gen 2x1 meanwhile, so the count runs on to 63
   task automatic held_timeout(input bit change);
-    int    cycles_waited = 0;
-    packet p;
+    int cycles_waited = 0;
     credits_held = 1'b1;
-    repeat (SLOT_COUNT + credits_given - headers_taken) begin
-      p = make_packet(2'd2, 1, 1'b0);
-      p.gap_before = CLOSE_TIMEOUT_GEN2X1;
-      plan_packet(p);
-    end
 
-    // the last chunk completes the beat that leaves no room, one beat in the
-    // bank write register and the rest in the merge buffer
-    p = make_packet(2'd2, 16, 1'b0);
-    p.gap_before = CLOSE_TIMEOUT_GEN2X1;
-    plan_packet(p);
-    plan_packet(make_packet(2'd3, BEAT_BYTES * (MERGE_ENTRIES - 1) + 20, 1'b0));
+    // payloads closed by their fourth end up to the limit, after those that the adapter's
+    // credits send, and one packet that opens the next payload before the limit acts
+    repeat (4 * (HELD_LIMIT + credits_given - headers_taken) + 1) plan_packet(make_packet(2'd2, 1, 1'b0));
     while (!waiting && cycles_waited < 20000) begin
       @(posedge clk);
       cycles_waited++;
     end
-    if (!waiting) fail("no timeout waited for room behind a full packing queue");
+    if (!waiting) fail("no timeout waited behind the slot limit");
 
     repeat (10) @(posedge clk);
     if (change) rate_sel <= RATE_GEN2X1;
@@ -985,6 +995,72 @@
     repeat (10) @(posedge clk);
   endtask
 
+  // Payloads closed by their fourth end up to the limit, and one packet more, which is taken in
+  // the cycles before the last close reaches the held count and stays open while the timer runs
+  // to its stop. With offer set, a packet behind it waits at the aligner's input. One slot is
+  // then freed: the ready register must rise at the second edge after the slot_free pulse, and
+  // in that cycle the payload closes, or the offered chunk joins it.
+  task automatic slot_limit_case(input bit offer);
+    longint deadline = cycle + 20000;
+    int     held_then;
+    int     edge_index;
+    bit     freed;
+
+    credits_held = 1'b1;
+    repeat (4 * HELD_LIMIT + 1) plan_packet(make_packet(2'd2, 1, 1'b0));
+    while (!(building.data.size() == 1 && idle == CLOSE_TIMEOUT_GEN2X2 - 1) && cycle < deadline) begin
+      @(posedge clk);
+    end
+    if (cycle >= deadline) begin
+      fail("no payload open with its timer at the stop behind the slot limit");
+      return;
+    end
+    if (offer) begin
+      plan_packet(make_packet(2'd3, 1, 1'b0));
+      while (!chunk_valid && cycle < deadline) begin
+        @(posedge clk);
+      end
+    end
+
+    // the wait
+    repeat (64) begin
+      @(posedge clk);
+      if (chunk_ready || record_valid || held_count < 6'(HELD_LIMIT) || building.data.size() != 1 || chunk_valid != offer) begin
+        fail($sformatf("slot wait broken: ready %0d, record %0d, %0d held, %0d bytes open, chunk offered %0d",
+                       chunk_ready, record_valid, held_count, building.data.size(), chunk_valid));
+      end
+    end
+
+    // one slot freed
+    credit_bank = 1;
+    credits_held = 1'b0;
+    freed = 1'b0;
+    edge_index = 0;
+    while (cycle < deadline) begin
+      @(posedge clk);
+      if (!freed) begin
+        freed = sw_tx_valid && sw_tx_ready && sw_tx_last;
+        held_then = int'(held_count);
+        if (chunk_ready) fail("aligner ready before a slot was freed");
+        continue;
+      end
+      edge_index++;
+      case (edge_index)
+        1: if (!slot_free || chunk_ready) fail("no slot_free pulse in the cycle after the last beat");
+        2: if (int'(held_count) != held_then - 1 || chunk_ready) fail($sformatf("held count %0d after the slot was freed, expected %0d with ready low", held_count, held_then - 1));
+        3: if (!chunk_ready || chunk_valid != offer) fail($sformatf("first ready cycle not at the second edge after slot_free (ready %0d, chunk offered %0d)", chunk_ready, chunk_valid));
+        4: begin
+          if (record_valid == offer) fail($sformatf("record_valid %0d after the first ready cycle with a chunk offered %0d", record_valid, offer));
+          if (offer && building.data.size() != 2) fail("the offered chunk did not join the open payload");
+        end
+        default: ;
+      endcase
+      if (edge_index == 4) break;
+    end
+    credits_held = 1'b1;
+    slot_limit_checks++;
+  endtask
+
   task automatic plan_more(input int count);
     repeat (count) plan_packet(random_packet());
   endtask
@@ -1097,6 +1173,11 @@
       "backlog": begin
         packet_total = 120;
       end
+      "slot_limit": begin
+        packet_total = 60;
+        gap_chance = 0;
+        pool = 0;
+      end
       "rate_change": begin
         packet_total = 80;
         idle_gap_chance = 30;
@@ -1124,6 +1205,22 @@
         rate_change_chance = 2;
         plan_more(packet_total);
       end
+      "slot_limit": begin
+        ready_forced = 1'b1;
+        for (int offer = 0; offer < 2; offer++) begin
+          slot_limit_case(offer[0]);
+          credits_held = 1'b0;
+          credit_bank = SLOT_COUNT;
+          wait_drained(40000);
+          // the adapter starts the next case with no transmit credit
+          pulse_switch_reset(4, 0);
+        end
+        if (slot_limit_checks != 2) fail("slot limit cases not completed");
+        ready_forced = 1'b0;
+        gap_chance = 20;
+        credit_bank = SLOT_COUNT;
+        plan_more(packet_total);
+      end
       "timeout": begin
         // single words whose chunks reach the aligner 28 to 40 cycles apart
         for (int gap = 12; gap <= 18; gap++) begin
@@ -1186,7 +1283,9 @@
         repeat (400) @(posedge clk);
         ready_blocked = 1'b1;
         longest_hold = 0;
-        repeat (4000) @(posedge clk);
+        // The stall lasts HELD_LIMIT - 6 payload times at the link's 2 bytes a cycle, so that the held
+        // count stays below the slot limit, which stops the link by design.
+        repeat ((HELD_LIMIT - 6) * PAYLOAD_BYTES / 2) @(posedge clk);
         if (longest_hold > 40) fail($sformatf("a stalled switch held the link back for %0d pclk cycles", longest_hold));
         ready_blocked = 1'b0;
         gap_chance = 20;
@@ -1204,7 +1303,7 @@
              packets_delivered, payloads_received, size_closes, end_closes, timeouts, errors_seen);
     if (packets_delivered == 0) fail("no packet delivered");
     if (rate_change_chance != 0) begin
-      $display("timeouts after waiting for room %0d, after a rate change %0d, after a change while waiting at Gen 2x2 %0d",
+      $display("timeouts after a wait %0d, after a rate change %0d, after a change while waiting at Gen 2x2 %0d",
                timeouts_after_wait, timeouts_after_change, timeouts_after_wait_change);
       if (timeouts_after_change == 0 || timeouts_after_wait_change == 0) fail("rate changes did not reach the idle timer");
     end
