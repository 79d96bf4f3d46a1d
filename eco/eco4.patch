diff --git a/model/u3a_model_pkg.sv b/model/u3a_model_pkg.sv
index 0aebd49..52a55ab 100644
--- a/model/u3a_model_pkg.sv
+++ b/model/u3a_model_pkg.sv
@@ -3,7 +3,8 @@ package u3a_model_pkg;
   localparam int BEAT_BYTES    = 32;
   localparam int PAYLOAD_BYTES = 256;
   localparam int MAX_ENDS      = 4;
-  localparam int CLOSE_TIMEOUT = 64;
+  localparam int CLOSE_TIMEOUT_GEN2X2 = 32;
+  localparam int CLOSE_TIMEOUT_GEN2X1 = 64;
   localparam int SLOT_COUNT    = 32;
   localparam int POOL_RESET    = 16;
 
@@ -13,6 +14,9 @@ package u3a_model_pkg;
   localparam bit [1:0] TYPE_DATA   = 2'd0;
   localparam bit [1:0] TYPE_CONFIG = 2'd1;
 
+  localparam bit RATE_GEN2X2 = 1'b0;
+  localparam bit RATE_GEN2X1 = 1'b1;
+
   typedef byte unsigned byte_queue_t[$];
 
   // checks of the outbound path
@@ -51,6 +55,10 @@ package u3a_model_pkg;
     return value ^ 5'h1f;
   endfunction
 
+  function automatic int close_timeout(bit rate);
+    return rate == RATE_GEN2X1 ? CLOSE_TIMEOUT_GEN2X1 : CLOSE_TIMEOUT_GEN2X2;
+  endfunction
+
   function automatic int pool_of_split(bit [1:0] split, int current);
     case (split)
       2'd0: return 16;
@@ -344,9 +352,13 @@ package u3a_model_pkg;
     longint gap_longest;
     int gap_words;
     int gap_min;
-    int hold_max;
+    int pause_margin;
     longint checks_quiet_until;
 
+    // rate select as the idle timer sees it, from the cycle given on
+    bit rate_values[$];
+    longint rate_cycles[$];
+
     bit [31:0] offsets_min_data;
     bit [31:0] offsets_max_data;
     bit [31:0] offsets_min_other;
@@ -357,16 +369,51 @@ package u3a_model_pkg;
     int cut_packets;
     int full_payloads;
 
+    // the payload checked last, and the cycles from its last word to its header beat
+    payload last_payload;
+    longint last_wait;
+
     function new(int port);
       this.port = port;
-      gap_min  = 8;
-      hold_max = CLOSE_TIMEOUT + 12;
+      gap_min = CLOSE_TIMEOUT_GEN2X2 / 8;
+      pause_margin = 12;
+      rate_values.push_back(RATE_GEN2X2);
+      rate_cycles.push_back(0);
     endfunction
 
     function void error(string text);
       errors.push_back($sformatf("port %0d outbound: %s", port, text));
     endfunction
 
+    function void set_rate(bit rate, longint cycle);
+      rate_values.push_back(rate);
+      rate_cycles.push_back(cycle);
+      while (rate_values.size() > 16) begin
+        void'(rate_values.pop_front());
+        void'(rate_cycles.pop_front());
+      end
+    endfunction
+
+    // whether the rate select held one value from cycle first through cycle last
+    function bit rate_steady(bit rate, longint first, longint last);
+      foreach (rate_cycles[i]) begin
+        longint held_until = i + 1 < rate_cycles.size() ? rate_cycles[i + 1] - 1 : last;
+        if (rate_values[i] != rate && held_until >= first && rate_cycles[i] <= last)
+          return 0;
+      end
+      return 1;
+    endfunction
+
+    // a timeout takes 64 cycles for certain only when Gen 2x1 held throughout,
+    // and 32 for certain only when Gen 2x2 did
+    function int timeout_floor(longint first, longint last);
+      return rate_steady(RATE_GEN2X1, first, last) ? CLOSE_TIMEOUT_GEN2X1 : CLOSE_TIMEOUT_GEN2X2;
+    endfunction
+
+    function int timeout_ceiling(longint first, longint last);
+      return rate_steady(RATE_GEN2X2, first, last) ? CLOSE_TIMEOUT_GEN2X2 : CLOSE_TIMEOUT_GEN2X1;
+    endfunction
+
     // returns 1 when the word ends a packet that must pulse lkN_rx_crc_err
     function bit accept_word(bit [31:0] word, bit sop, bit eop, bit [1:0] count, bit [1:0] kind,
                              longint cycle, int unsigned id);
@@ -431,8 +478,9 @@ package u3a_model_pkg;
       cut_packets++;
     endfunction
 
-    // a timeout close at Gen 2x2 needs a pause in the words between the
-    // payload's last byte and the end of the next chunk (8 words or the packet end)
+    // a timeout close at Gen 2x2 needs a skipped PCLK edge between the payload's
+    // last byte and the word that sends the next chunk on. A full chunk goes on
+    // only with the next word of its packet, so that is the ninth word or the packet end.
     function void gap_word(longint cycle, bit last);
       if (!gap_armed)
         return;
@@ -440,7 +488,7 @@ package u3a_model_pkg;
         gap_longest = cycle - gap_previous;
       gap_previous = cycle;
       gap_words++;
-      if (gap_words == 8 || last) begin
+      if (gap_words == 9 || last) begin
         gap_armed = 0;
         if (gap_longest < gap_min)
           error($sformatf("payload closed by timeout although no pause reached %0d cycles before the next chunk", gap_min));
@@ -529,7 +577,7 @@ package u3a_model_pkg;
     endfunction
 
     // one payload as taken on swN_tx
-    function void check_payload(payload observed, longint header_cycle, bit rate_fast);
+    function void check_payload(payload observed, longint header_cycle);
       int starts[$];
       int start_index;
       int end_index;
@@ -638,7 +686,7 @@ package u3a_model_pkg;
           // a pause between two packets in one payload must stay under the idle timeout
           if (timing_checks && !entry.uncertain && stream.size() > 0 && stop < observed.byte_count - 1 && stream[0].word_cycle.size() > 0) begin
             longint pause = stream[0].word_cycle[0] - entry.word_cycle[$];
-            if (pause > hold_max)
+            if (pause > timeout_ceiling(entry.word_cycle[$], stream[0].word_cycle[0]) + pause_margin)
               error($sformatf("%s: packets %0d and %0d share a payload across a %0d cycle pause", where,
                               entry.packet.id, stream[0].packet.id, pause));
           end
@@ -657,11 +705,13 @@ package u3a_model_pkg;
         full_payloads++;
       end else begin
         timeout_payloads++;
-        if (timing_checks && header_cycle - last_cycle < CLOSE_TIMEOUT)
+        if (timing_checks && header_cycle - last_cycle < timeout_floor(last_cycle, header_cycle))
           error($sformatf("%s: sent %0d cycles after its last word, before the idle timeout", where, header_cycle - last_cycle));
-        if (timing_checks && rate_fast)
+        if (timing_checks && rate_steady(RATE_GEN2X2, last_cycle, header_cycle))
           arm_gap(last_cycle);
       end
+      last_payload = observed;
+      last_wait = header_cycle - last_cycle;
     endfunction
   endclass
 
diff --git a/rtl/u3a_ob_aligner.sv b/rtl/u3a_ob_aligner.sv
index ce5d5aa..28ed870 100644
--- a/rtl/u3a_ob_aligner.sv
+++ b/rtl/u3a_ob_aligner.sv
@@ -6,6 +6,7 @@ module u3a_ob_aligner
   input  logic                   clk,
   input  logic                   rst,
   input  logic                   scan_en,
+  input  logic                   rate_sel,
 
   input  logic                   chunk_valid,
   output logic                   chunk_ready,
@@ -43,6 +44,7 @@ module u3a_ob_aligner
   logic [3:0][1:0] kinds;
   logic [4:0]      slot;
   logic [5:0]      idle_cycles;
+  logic            idle_limit;
 
   // accept
   logic            ready;
@@ -65,7 +67,7 @@ module u3a_ob_aligner
   record_t         closing;
 
   assign take = chunk_valid & ready;
-  assign timeout = ready & !chunk_valid & (fill != 8'd0) & (idle_cycles == 6'(CLOSE_TIMEOUT - 1));
+  assign timeout = ready & !chunk_valid & (fill != 8'd0) & idle_limit;
   assign chunk_ready = ready;
 
   assign total = {1'b0, fill} + 9'(chunk_count);
@@ -167,10 +169,15 @@ module u3a_ob_aligner
   end
 
   // idle timer
+  // The timer stops at 31 at Gen 2x2 and at 63 at Gen 2x1. Bit 5 reads as set at Gen 2x2, so a
+  // count already past 31 when the rate moves to Gen 2x2 runs on to 63.
+  assign idle_limit = (idle_cycles[4:0] == 5'(CLOSE_TIMEOUT_GEN2X2 - 1))
+                    & (idle_cycles[5] | (rate_sel == RATE_GEN2X2));
+
   always_ff @(posedge clk) begin
     if (rst || take || timeout) begin
       idle_cycles <= '0;
-    end else if (fill != 8'd0 && idle_cycles != 6'(CLOSE_TIMEOUT - 1)) begin
+    end else if (fill != 8'd0 && !idle_limit) begin
       idle_cycles <= idle_cycles + 6'd1;
     end
   end
diff --git a/rtl/u3a_pkg.sv b/rtl/u3a_pkg.sv
index aa09c73..266ad4e 100644
--- a/rtl/u3a_pkg.sv
+++ b/rtl/u3a_pkg.sv
@@ -7,7 +7,8 @@ package u3a_pkg;
   localparam int SLOT_COUNT    = 32;
   localparam int PAYLOAD_BYTES = 256;
   localparam int MAX_ENDS      = 4;
-  localparam int CLOSE_TIMEOUT = 64;
+  localparam int CLOSE_TIMEOUT_GEN2X2 = 32;
+  localparam int CLOSE_TIMEOUT_GEN2X1 = 64;
 
   // payload type, header bits 1:0
   localparam logic [1:0] TYPE_DATA   = 2'd0;
diff --git a/rtl/u3a_port.sv b/rtl/u3a_port.sv
index fae8247..c1232dd 100644
--- a/rtl/u3a_port.sv
+++ b/rtl/u3a_port.sv
@@ -207,6 +207,7 @@ module u3a_port
     .clk             (clk),
     .rst             (rst),
     .scan_en         (scan_en),
+    .rate_sel        (rate_sel),
     .chunk_valid     (ob_chunk_valid),
     .chunk_ready     (ob_chunk_ready),
     .chunk_data      (ob_chunk_data),
diff --git a/tb/run.sh b/tb/run.sh
index 5534a1a..039803b 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -23,6 +23,14 @@ runs=(
   "+test=cases +seed=1"
 )
 
+# Runs taken only by name. close_timeout repeats the closing trials that end the
+# rate_switch run, alone. overrun fails on the released RTL, which writes the
+# records of payloads closed with every packing slot held over unsent ones.
+runs_by_name=(
+  "+test=close_timeout +seed=1"
+  "+test=overrun +seed=1"
+)
+
 case "$simulator" in
   verilator|team|both) ;;
   *) echo "unknown simulator $simulator" >&2; exit 2 ;;
@@ -47,7 +55,7 @@ files="$build/u3a_tb.f"
 selected=()
 if [ $# -gt 0 ]; then
   for name in "$@"; do
-    for run in "${runs[@]}"; do
+    for run in "${runs[@]}" "${runs_by_name[@]}"; do
       label=$(echo "$run" | tr -d '+' | tr ' ' ',')
       case "$label" in "test=$name",*|"$name") selected+=("$run") ;; esac
     done
diff --git a/tb/u3a_tb.sv b/tb/u3a_tb.sv
index efb5d39..1e423ca 100644
--- a/tb/u3a_tb.sv
+++ b/tb/u3a_tb.sv
@@ -602,7 +602,7 @@ module u3a_tb;
           fail($sformatf("port %0d: padding byte %0d of a payload on sw_tx is not zero", p, i));
           break;
         end
-      item.outbound.check_payload(observed, item.last_header_cycle, item.rate == 1'b0 && !item.switching);
+      item.outbound.check_payload(observed, item.last_header_cycle);
       item.payloads_received++;
       if (item.loopback) begin
         transfer copy = new();
@@ -629,6 +629,7 @@ module u3a_tb;
             item.credit.set_pool(head[6:5], cycle);
           if (head[2] && head[3] != item.rate) begin
             item.rate = head[3];
+            item.outbound.set_rate(head[3], cycle + 1);
             item.switching = 1;
             item.switch_deadline = cycle + 48;
           end else if (head[2] && item.switching) begin
diff --git a/tb/u3a_tb_tests.svh b/tb/u3a_tb_tests.svh
index 424bf08..be65402 100644
--- a/tb/u3a_tb_tests.svh
+++ b/tb/u3a_tb_tests.svh
@@ -288,7 +288,7 @@ task automatic test_stalls();
     item.sw_long_percent = 1;
     item.sw_long_max = 300;
     item.rx_gap_percent = seed % 2 ? 10 : 40;
-    item.outbound.hold_max = 1 << 30;
+    item.outbound.pause_margin = 1 << 30;
   end
   if (seed % 2 == 0)
     set_rate(1, 1'b1);
@@ -424,7 +424,7 @@ task automatic lone_packet(int p, link_packet packet);
   bench[p].queue_packet(packet);
   while (bench[p].outbound.payloads_checked == earlier && now_cycle() <= start + 400)
     @(posedge clk_sw);
-  if (now_cycle() > start + 20 + packet.length() / 2 + CLOSE_TIMEOUT + 40)
+  if (now_cycle() > start + 20 + packet.length() / 2 + close_timeout(bench[p].rate) + 40)
     fail($sformatf("port %0d: lone %s left after %0d cycles", p, packet.describe(), now_cycle() - start));
   wait_inbound_idle(p);
 endtask
@@ -565,10 +565,11 @@ task automatic dropped_header_timing(int p);
   int dropped;
   bit joined = 0;
   bit split = 0;
+  int timeout_edges = CLOSE_TIMEOUT_GEN2X2 / 2;
   // the trials judge the closing themselves, so the model's timing checks are off
   bench[p].outbound.checks_quiet_until = 64'h7fff_ffff_ffff;
   for (int shifted = 0; shifted < 2; shifted++) begin
-    for (int pause = 28; pause <= 34; pause++) begin
+    for (int pause = timeout_edges - 4; pause <= timeout_edges + 2; pause++) begin
       timeout_trial(p, shifted, 0, pause, plain);
       timeout_trial(p, shifted, 1, pause, dropped);
       if (plain != dropped)
@@ -748,6 +749,152 @@ task automatic test_rate_switch();
     if (bench[p].shortest_phase < period_ns - TOLERANCE)
       fail($sformatf("port %0d: shortest PCLK phase %0.3f ns", p, bench[p].shortest_phase));
   end
+  close_timeout_trials();
+endtask
+
+// idle timeout at each rate and across rate changes, on both ports
+
+int close_figure[2][2];
+
+// one payload of one-byte fillers and a last one-byte packet on an idle link,
+// and the cycles from the last packet's word to the header beat of its payload.
+// With change_at above 0 a configuration packet flips the rate while the timer
+// runs. The cycles from a word to the aligner are not seen at the pins and lie
+// within the reference delay, so the change reaches the timer within half that
+// delay of change_at idle cycles, in the window returned.
+task automatic closing_trial(int p, int fillers, int reference, int change_at, output int delay,
+                             output int window_low, output int window_high);
+  port_bench item = bench[p];
+  link_packet last;
+  int earlier;
+  longint word_cycle;
+  longint change_cycle;
+  longint deadline;
+  delay = 0;
+  window_low = 0;
+  window_high = 0;
+
+  while (!item.link_idle() || !item.outbound.idle() || item.switching || sw_tx_valid[p] === 1'b1)
+    @(posedge clk_sw);
+  cycles(40);
+  earlier = item.outbound.payloads_checked;
+  repeat (fillers)
+    item.queue_packet(packet_builder::other(item.next_id++, item.traffic_rng, 2'd2, 1));
+  last = packet_builder::other(item.next_id++, item.traffic_rng, 2'd3, 1);
+  item.queue_packet(last);
+
+  // the word of the last packet
+  deadline = now_cycle() + 200;
+  while (!(item.outbound.stream.size() > 0 && item.outbound.stream[$].packet.id == last.id
+           && item.outbound.stream[$].complete) && now_cycle() < deadline)
+    @(posedge clk_sw);
+  if (now_cycle() >= deadline) begin
+    fail($sformatf("port %0d: the link did not send the packet of a closing trial", p));
+    return;
+  end
+  word_cycle = item.outbound.stream[$].word_cycle[$];
+
+  // the rate select loads at the edge after the configuration packet is taken
+  // and the timer sees it in the cycle that follows
+  if (change_at > 0) begin
+    change_cycle = word_cycle + change_at - 1 + reference / 2;
+    window_low = int'(change_cycle + 2 - word_cycle - reference);
+    window_high = int'(change_cycle - word_cycle);
+    while (now_cycle() < change_cycle - 1)
+      @(posedge clk_sw);
+    #(DRIVE_DELAY / 2.0);
+    if (now_cycle() != change_cycle - 1) begin
+      fail($sformatf("port %0d: the rate change came too late to place", p));
+      return;
+    end
+    send_config(p, 1'b1, !item.rate, 1'b0, 2'd0);
+  end
+
+  deadline = now_cycle() + 400;
+  while (item.outbound.payloads_checked == earlier && now_cycle() < deadline)
+    @(posedge clk_sw);
+  if (item.outbound.payloads_checked != earlier + 1 || item.outbound.last_payload.end_count != fillers + 1
+      || item.outbound.last_payload.byte_count != fillers + 1) begin
+    fail($sformatf("port %0d: a closing trial of %0d packets gave %0d payloads", p, fillers + 1,
+                   item.outbound.payloads_checked - earlier));
+    return;
+  end
+  if (change_at > 0 && item.config_cycle != change_cycle)
+    fail($sformatf("port %0d: the rate change was taken at cycle %0d, planned for %0d", p, item.config_cycle, change_cycle));
+  delay = int'(item.outbound.last_wait);
+endtask
+
+// a rate change while the timer runs, judged against the reference at the starting rate
+task automatic rate_change_case(int p, int reference, int change_at, int lowest, int highest, int expected);
+  string name = $sformatf("port %0d: Gen 2x%0d to Gen 2x%0d", p, bench[p].rate ? 1 : 2, bench[p].rate ? 2 : 1);
+  int delay;
+  int low;
+  int high;
+  closing_trial(p, 0, reference, change_at, delay, low, high);
+  $display("%s at %0d to %0d idle cycles: closed after %0d", name, low, high, delay - reference);
+  if (low < lowest || high > highest)
+    fail($sformatf("%s: the change could not be placed within %0d to %0d idle cycles", name, lowest, highest));
+  if (delay - reference != expected)
+    fail($sformatf("%s at %0d to %0d idle cycles: closed after %0d idle cycles, expected %0d", name, low, high,
+                   delay - reference, expected));
+endtask
+
+task automatic close_timeout_steps(int p);
+  int reference[2];
+  int delay;
+  int unused;
+
+  // a fourth end closes its payload in the cycle that takes its chunk, and every
+  // close leaves for sw_tx the same way, so the lone packet's delay less that of
+  // the same packet as a fourth end is the wait from its chunk to the close.
+  for (int rate = 0; rate < 2; rate++) begin
+    if (rate == 1)
+      set_rate(p, 1'b1);
+    closing_trial(p, 3, 0, 0, reference[rate], unused, unused);
+    closing_trial(p, 0, 0, 0, delay, unused, unused);
+    close_figure[p][rate] = delay - reference[rate];
+    $display("port %0d: Gen 2x%0d: lone packet after %0d cycles, fourth end after %0d", p, 2 - rate, delay, reference[rate]);
+  end
+
+  // a count below 31 stops there at Gen 2x2, one past it runs on to 63,
+  // and at Gen 2x1 every count runs on to 63
+  rate_change_case(p, reference[1], 20, 1, CLOSE_TIMEOUT_GEN2X2 - 1, CLOSE_TIMEOUT_GEN2X2);
+  set_rate(p, 1'b1);
+  rate_change_case(p, reference[1], 47, CLOSE_TIMEOUT_GEN2X2, CLOSE_TIMEOUT_GEN2X1 - 2, CLOSE_TIMEOUT_GEN2X1);
+  rate_change_case(p, reference[0], 20, 1, CLOSE_TIMEOUT_GEN2X2 - 1, CLOSE_TIMEOUT_GEN2X1);
+  while (bench[p].switching)
+    @(posedge clk_sw);
+endtask
+
+// the closing trials on both ports from Gen 2x2, with the switch model not
+// looping payloads back, and the figures of both rates
+task automatic close_timeout_trials();
+  int figure[2];
+  for (int p = 0; p < 2; p++) begin
+    bench[p].loopback = 0;
+    if (bench[p].rate)
+      set_rate(p, 1'b0);
+  end
+  fork
+    close_timeout_steps(0);
+    close_timeout_steps(1);
+  join
+  drain(4000);
+  check_credits("after the closing trials");
+  for (int rate = 0; rate < 2; rate++) begin
+    figure[rate] = close_figure[0][rate] > close_figure[1][rate] ? close_figure[0][rate] : close_figure[1][rate];
+    for (int p = 0; p < 2; p++)
+      if (close_figure[p][rate] != close_timeout(rate))
+        fail($sformatf("port %0d: idle timeout of %0d cycles at Gen 2x%0d, expected %0d", p, close_figure[p][rate],
+                       2 - rate, close_timeout(rate)));
+  end
+  $display("FIGURE close_timeout_gen2x2 %0d", figure[0]);
+  $display("FIGURE close_timeout_gen2x1 %0d", figure[1]);
+endtask
+
+task automatic test_close_timeout();
+  power_on();
+  close_timeout_trials();
 endtask
 
 // directed cases from the model check of the credit flow, on port 0
@@ -1253,6 +1400,29 @@ task automatic test_reset_release();
       fail($sformatf("port %0d: only %0d of 17 releases timed to the lk_pclk edge", p, bench[p].releases_timed));
 endtask
 
+// Short payloads closed by the timeout while the switch grants no transmit
+// credit, until every packing slot is held, then the credits come back. Every
+// payload must reach the switch whole and in order. This run is not in the
+// sign-off list: it fails on the released RTL, whose aligner writes the records
+// of payloads closed with all 32 slots held over records not yet sent.
+task automatic test_overrun();
+  for (int p = 0; p < 2; p++)
+    bench[p].loopback = 0;
+  power_on();
+  cycles(100);
+  for (int p = 0; p < 2; p++) begin
+    bench[p].credit_hold = 1;
+    repeat (60) begin
+      bench[p].queue_packet(packet_builder::other(bench[p].next_id++, bench[p].traffic_rng, 2'd3, 1));
+      bench[p].queue_pause(40);
+    end
+  end
+  cycles(6000);
+  for (int p = 0; p < 2; p++)
+    bench[p].credit_hold = 0;
+  drain(8000);
+endtask
+
 task automatic run_test(string name);
   case (name)
     "workload":    test_workload();
@@ -1265,6 +1435,8 @@ task automatic run_test(string name);
     "queue":       test_queue();
     "credits":     test_credits();
     "rate_switch": test_rate_switch();
+    "close_timeout": test_close_timeout();
+    "overrun":     test_overrun();
     "cases":       test_cases();
     default:       fail({"unknown run ", name});
   endcase
diff --git a/tb/unit/ob_path.mk b/tb/unit/ob_path.mk
index 7896333..4e9f162 100644
--- a/tb/unit/ob_path.mk
+++ b/tb/unit/ob_path.mk
@@ -1,6 +1,6 @@
 ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
 BUILD ?= $(ROOT)/build/unit
-OB_PATH_RUNS := stream stalls gen2x1 jitter crc small timeout link_reset switch_reset backlog
+OB_PATH_RUNS := stream stalls gen2x1 jitter crc small timeout link_reset switch_reset backlog rate_change
 OB_PATH_SEEDS ?= 1 2 3
 
 # the simulator's command comes from the tools include, as SIMULATE(file list, top)
diff --git a/tb/unit/ob_path_tb.sv b/tb/unit/ob_path_tb.sv
index 6d64c09..bb3b8a3 100644
--- a/tb/unit/ob_path_tb.sv
+++ b/tb/unit/ob_path_tb.sv
@@ -50,6 +50,7 @@ module ob_path_tb;
   int     idle_gap_chance = 0;
   int     pause_chance = 0;
   int     small_packets = 0;
+  int     rate_change_chance = 0;
 
   int     errors = 0;
   longint cycle = 0;
@@ -318,10 +319,20 @@ module ob_path_tb;
     .chunk_bad       (chunk_bad)
   );
 
+  // rate select, which only the idle timer reads in this chain
+  logic rate_sel = RATE_GEN2X2;
+
+  always @(posedge clk) begin
+    if (rate_change_chance != 0 && chance(rate_change_chance)) begin
+      rate_sel <= !rate_sel;
+    end
+  end
+
   u3a_ob_aligner #(.MERGE_ENTRIES(MERGE_ENTRIES)) u_ob_aligner (
     .clk             (clk),
     .rst             (rst),
     .scan_en         (scan_en),
+    .rate_sel        (rate_sel),
     .chunk_valid     (chunk_valid),
     .chunk_ready     (chunk_ready),
     .chunk_data      (chunk_data),
@@ -620,13 +631,32 @@ module ob_path_tb;
   int     size_closes = 0;
   int     end_closes = 0;
 
+  // timeouts that waited for room, whose count saw the rate change, and that
+  // saw it while the count waited at the Gen 2x2 stop
+  logic   count_rate = RATE_GEN2X2;
+  bit     waiting = 1'b0;
+  bit     waited = 1'b0;
+  bit     rate_changed = 1'b0;
+  bit     changed_waiting = 1'b0;
+  int     timeouts_after_wait = 0;
+  int     timeouts_after_change = 0;
+  int     timeouts_after_wait_change = 0;
+
+  // the aligner writes the record of every close at the edge that ends its cycle
+  bit     closed_now = 1'b0;
+
   function automatic void close_model();
     closed.push_back(building);
     building = new;
     idle = 0;
+    closed_now = 1'b1;
   endfunction
 
   always @(posedge clk) begin
+    if (!rst && record_valid !== closed_now) begin
+      fail($sformatf("record_valid %0d where the closing model has %0d", record_valid, closed_now));
+    end
+    closed_now = 1'b0;
     if (rst) begin
       building = new;
       closed.delete();
@@ -652,12 +682,35 @@ module ob_path_tb;
       end
       idle = 0;
     end else if (building.data.size() != 0) begin
-      idle++;
-      if (idle >= CLOSE_TIMEOUT && chunk_ready && !chunk_valid) begin
+      // idle counts the timer, which stops at 31 at Gen 2x2 and at 63 at Gen 2x1;
+      // a count already past 31 runs on to 63 at Gen 2x2
+      automatic int stop = (idle > CLOSE_TIMEOUT_GEN2X2 - 1 || rate_sel == RATE_GEN2X1)
+                           ? CLOSE_TIMEOUT_GEN2X1 - 1 : CLOSE_TIMEOUT_GEN2X2 - 1;
+      if (rate_sel != count_rate) begin
+        rate_changed = 1'b1;
+        changed_waiting |= waiting;
+      end
+      waiting = 1'b0;
+      if (idle == stop && chunk_ready && !chunk_valid) begin
         timeouts++;
+        timeouts_after_wait += waited;
+        timeouts_after_change += rate_changed;
+        timeouts_after_wait_change += changed_waiting;
         close_model();
+      end else if (idle != stop) begin
+        idle++;
+      end else begin
+        waited = 1'b1;
+        waiting = stop == CLOSE_TIMEOUT_GEN2X2 - 1;
       end
     end
+    if (idle == 0) begin
+      waiting = 1'b0;
+      waited = 1'b0;
+      rate_changed = 1'b0;
+      changed_waiting = 1'b0;
+    end
+    count_rate = rate_sel;
   end
 
   // switch side
@@ -899,6 +952,39 @@ module ob_path_tb;
     error_checking = 1'b1;
   endtask
 
+  // a full packing queue holds a due Gen 2x2 timeout back for room, and with
+  // change set the rate moves to Gen 2x1 meanwhile, so the count runs on to 63
+  task automatic held_timeout(input bit change);
+    int    cycles_waited = 0;
+    packet p;
+    credits_held = 1'b1;
+    repeat (SLOT_COUNT + credits_given - headers_taken) begin
+      p = make_packet(2'd2, 1, 1'b0);
+      p.gap_before = CLOSE_TIMEOUT_GEN2X1;
+      plan_packet(p);
+    end
+
+    // the last chunk completes the beat that leaves no room, one beat in the
+    // bank write register and the rest in the merge buffer
+    p = make_packet(2'd2, 16, 1'b0);
+    p.gap_before = CLOSE_TIMEOUT_GEN2X1;
+    plan_packet(p);
+    plan_packet(make_packet(2'd3, BEAT_BYTES * (MERGE_ENTRIES - 1) + 20, 1'b0));
+    while (!waiting && cycles_waited < 20000) begin
+      @(posedge clk);
+      cycles_waited++;
+    end
+    if (!waiting) fail("no timeout waited for room behind a full packing queue");
+
+    repeat (10) @(posedge clk);
+    if (change) rate_sel <= RATE_GEN2X1;
+    repeat (10) @(posedge clk);
+    credits_held = 1'b0;
+    wait_drained(20000);
+    rate_sel <= RATE_GEN2X2;
+    repeat (10) @(posedge clk);
+  endtask
+
   task automatic plan_more(input int count);
     repeat (count) plan_packet(random_packet());
   endtask
@@ -1011,11 +1097,19 @@ module ob_path_tb;
       "backlog": begin
         packet_total = 120;
       end
+      "rate_change": begin
+        packet_total = 80;
+        idle_gap_chance = 30;
+        pause_chance = 30;
+        gap_chance = 0;
+        credits_held = 1'b1;
+      end
       default: begin
         fail($sformatf("unknown test %s", test));
       end
     endcase
     pclk_length = (pclk_ratio == 0) ? 2 : pclk_ratio;
+    rate_sel = (pclk_ratio == 4) ? RATE_GEN2X1 : RATE_GEN2X2;
 
     repeat (10) @(posedge clk);
     #(CLK_PS / 8);
@@ -1024,6 +1118,12 @@ module ob_path_tb;
     credit_bank = pool;
 
     case (test)
+      "rate_change": begin
+        held_timeout(1'b0);
+        held_timeout(1'b1);
+        rate_change_chance = 2;
+        plan_more(packet_total);
+      end
       "timeout": begin
         // single words whose chunks reach the aligner 28 to 40 cycles apart
         for (int gap = 12; gap <= 18; gap++) begin
@@ -1103,6 +1203,11 @@ module ob_path_tb;
     $display("packets %0d, payloads %0d (closed by size %0d, by the fourth end %0d, by timeout %0d), crc errors %0d",
              packets_delivered, payloads_received, size_closes, end_closes, timeouts, errors_seen);
     if (packets_delivered == 0) fail("no packet delivered");
+    if (rate_change_chance != 0) begin
+      $display("timeouts after waiting for room %0d, after a rate change %0d, after a change while waiting at Gen 2x2 %0d",
+               timeouts_after_wait, timeouts_after_change, timeouts_after_wait_change);
+      if (timeouts_after_change == 0 || timeouts_after_wait_change == 0) fail("rate changes did not reach the idle timer");
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
