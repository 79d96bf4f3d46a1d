diff --git a/rtl/u3a_ob_aligner.sv b/rtl/u3a_ob_aligner.sv
--- a/rtl/u3a_ob_aligner.sv
+++ b/rtl/u3a_ob_aligner.sv
@@ -49,6 +49,8 @@ module u3a_ob_aligner
 
   // accept
   logic            ready;
+  logic            ready_any;
+  logic            quiet_take;
   logic            take;
   logic            timeout;
   logic [8:0]      total;
@@ -67,9 +69,9 @@ module u3a_ob_aligner
   logic            grown_seg0;
   record_t         closing;
 
-  assign take = chunk_valid & ready;
-  assign timeout = ready & !chunk_valid & (fill != 8'd0) & idle_limit;
-  assign chunk_ready = ready;
+  assign take = (chunk_valid & ready_any) | quiet_take;
+  assign timeout = ready_any & !chunk_valid & (fill != 8'd0) & idle_limit;
+  assign chunk_ready = ready_any | quiet_take;
 
   assign total = {1'b0, fill} + 9'(chunk_count);
   assign end_byte = {1'b0, fill} + 9'(chunk_end_index);
@@ -430,12 +432,72 @@ module u3a_ob_aligner
     end
   end
 
+  // The room rule and the cycle that a spilling fourth end keeps for its second beat can stop the
+  // chunk that follows a close, and its timer would then start late. A chunk that writes no beat
+  // needs no room, and behind a spilling fourth end it merges into an empty beat while the flush
+  // writes the partial register's old value. At depths of two and three such a chunk is taken in
+  // any cycle in which no waiting flush can meet it in the merge stage.
+  if (MERGE_ENTRIES < 4) begin : g_quiet_take
+    logic quiet_ready;
+    logic spill_ready;
+    logic flush_clear;
+    logic spill_clear;
+    logic spill_pop;
+
+    // At a depth of two the second beat of a spilling fourth end is sure to go two cycles after
+    // the take only while the buffer is empty behind the first beat, or holds one more beat that
+    // pops in the cycle between.
+    if (ROOM_MARGIN == 1) begin : g_flush_wait
+      assign flush_clear = !flush_next | (count_after != ROOM_BITS'(MERGE_ENTRIES));
+      assign spill_clear = count_after == '0;
+      assign spill_pop = spill_ready & beat_pop;
+    end else begin : g_flush_now
+      assign flush_clear = 1'b1;
+      assign spill_clear = 1'b1;
+      assign spill_pop = 1'b0;
+    end
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        quiet_ready <= 1'b0;
+        spill_ready <= 1'b0;
+      end else begin
+        quiet_ready <= flush_clear & (!(take & two_beats) | spill_clear) & slot_room;
+        spill_ready <= take & two_beats & (count_after == ROOM_BITS'(1)) & slot_room;
+      end
+    end
+
+    assign quiet_take = chunk_valid & (quiet_ready | spill_pop) & !beat_complete & !close;
+    assign ready_any = ready;
+  end else begin : g_ready_take
+    logic behind_spill;
+
+    // From four entries up the room rule keeps room behind a close, and only the cycle after a
+    // spilling fourth end is lost. The payload is empty then, so the chunk writes no beat unless
+    // it holds 32 bytes, and it is taken there where the slot limit allowed a take in the cycle
+    // before, as for the ready register.
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        behind_spill <= 1'b0;
+      end else begin
+        behind_spill <= take & two_beats & slot_room;
+      end
+    end
+
+    assign ready_any = ready | (behind_spill & !chunk_count[5]);
+    assign quiet_take = 1'b0;
+  end
+
   // checks
   assert property (@(posedge clk) disable iff (rst) beat_pop |-> beat_valid)
     else $error("merge buffer popped while empty");
   assert property (@(posedge clk) disable iff (rst) count_after <= ROOM_BITS'(MERGE_ENTRIES))
     else $error("merge buffer overflow");
-  assert property (@(posedge clk) disable iff (rst) flush |-> !rotated_chunk)
-    else $error("chunk merged in a flush cycle");
+  assert property (@(posedge clk) disable iff (rst) flush |-> !(rotated_chunk & rotated_write))
+    else $error("beat written by a chunk in a flush cycle");
+  assert property (@(posedge clk) disable iff (rst) (flush & !flush_go) |-> !rotated_chunk)
+    else $error("chunk merged while a flush waits");
+  assert property (@(posedge clk) disable iff (rst) (flush & rotated_chunk) |-> low_mask == '0)
+    else $error("chunk merged with a flushed partial beat");
 
 endmodule
diff --git a/tb/unit/ob_aligner_depth3.f b/tb/unit/ob_aligner_depth3.f
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_aligner_depth3.f
@@ -0,0 +1,2 @@
+-F ob_aligner.f
+ob_aligner_depth3_tb.sv
diff --git a/tb/unit/ob_aligner_depth3_tb.sv b/tb/unit/ob_aligner_depth3_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_aligner_depth3_tb.sv
@@ -0,0 +1,5 @@
+module ob_aligner_depth3_tb;
+
+  ob_aligner_tb #(.MERGE_ENTRIES(3)) bench ();
+
+endmodule
diff --git a/tb/unit/ob_aligner_depth4.f b/tb/unit/ob_aligner_depth4.f
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_aligner_depth4.f
@@ -0,0 +1,2 @@
+-F ob_aligner.f
+ob_aligner_depth4_tb.sv
diff --git a/tb/unit/ob_aligner_depth4_tb.sv b/tb/unit/ob_aligner_depth4_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_aligner_depth4_tb.sv
@@ -0,0 +1,5 @@
+module ob_aligner_depth4_tb;
+
+  ob_aligner_tb #(.MERGE_ENTRIES(4)) bench ();
+
+endmodule
diff --git a/tb/unit/ob_aligner_depth5.f b/tb/unit/ob_aligner_depth5.f
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_aligner_depth5.f
@@ -0,0 +1,2 @@
+-F ob_aligner.f
+ob_aligner_depth5_tb.sv
diff --git a/tb/unit/ob_aligner_depth5_tb.sv b/tb/unit/ob_aligner_depth5_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_aligner_depth5_tb.sv
@@ -0,0 +1,5 @@
+module ob_aligner_depth5_tb;
+
+  ob_aligner_tb #(.MERGE_ENTRIES(5)) bench ();
+
+endmodule
diff --git a/tb/unit/ob_aligner_spill.f b/tb/unit/ob_aligner_spill.f
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_aligner_spill.f
@@ -0,0 +1,5 @@
+../../rtl/u3a_pkg.sv
+../../rtl/u3a_clock_gate.sv
+../../rtl/u3a_ob_aligner.sv
+../models/asap7_cells.sv
+ob_aligner_spill_tb.sv
diff --git a/tb/unit/ob_aligner_spill_tb.sv b/tb/unit/ob_aligner_spill_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_aligner_spill_tb.sv
@@ -0,0 +1,235 @@
+// directed cases around the cycle after a spilling fourth end
+module ob_aligner_spill_tb;
+  import u3a_pkg::*;
+
+  parameter int MERGE_ENTRIES = 6;
+  localparam int HELD_LIMIT = SLOT_COUNT - MERGE_ENTRIES - 2;
+
+  logic clk = 0;
+  logic rst = 1;
+  always #400 clk = ~clk;
+  longint cycle = 0;
+  always @(posedge clk) cycle <= cycle + 1;
+
+  logic [5:0]             queue_held = '0;
+  logic                   chunk_valid = 0;
+  logic                   chunk_ready;
+  logic [BEAT_BITS-1:0]   chunk_data;
+  logic [5:0]             chunk_count;
+  logic [4:0]             chunk_end_index;
+  logic                   chunk_sop;
+  logic                   chunk_eop;
+  logic [1:0]             chunk_kind = 2'd2;
+  logic                   chunk_bad;
+  logic                   beat_valid;
+  logic [BEAT_BITS-1:0]   beat_data;
+  logic                   beat_last;
+  logic                   beat_close_only;
+  logic                   beat_pop;
+  logic                   record_valid;
+  logic [RECORD_BITS-1:0] record;
+  logic [4:0]             record_slot;
+  logic                   pop_enable = 0;
+
+  assign beat_pop = beat_valid & pop_enable;
+
+  u3a_ob_aligner #(.MERGE_ENTRIES(MERGE_ENTRIES)) dut (
+    .clk(clk), .rst(rst), .scan_en(1'b0), .rate_sel(RATE_GEN2X2), .queue_held(queue_held),
+    .chunk_valid(chunk_valid), .chunk_ready(chunk_ready), .chunk_data(chunk_data),
+    .chunk_count(chunk_count), .chunk_end_index(chunk_end_index), .chunk_sop(chunk_sop),
+    .chunk_eop(chunk_eop), .chunk_kind(chunk_kind), .chunk_bad(chunk_bad),
+    .beat_valid(beat_valid), .beat_data(beat_data), .beat_last(beat_last),
+    .beat_close_only(beat_close_only), .beat_pop(beat_pop),
+    .record_valid(record_valid), .record(record), .record_slot(record_slot));
+
+  // chunk plan: count, eop, mark (1 = the chunk whose take should see held rise)
+  int plan_count[$];
+  bit plan_eop[$];
+  bit plan_mark[$];
+  byte unsigned sent[$];
+  byte unsigned next_byte = 1;
+  bit current_mark = 0;
+  int errors = 0;
+  int extra_takes = 0;
+  int held_mode = 0;   // 1: held 23 -> 24 at the marked chunk's cycle -> 23 after; 2: 23 -> 23 -> 24
+  int marked_take_cycle = -1;
+
+  task automatic add(input int count, input bit eop, input bit mark = 0);
+    plan_count.push_back(count);
+    plan_eop.push_back(eop);
+    plan_mark.push_back(mark);
+  endtask
+
+  always @(posedge clk) begin
+    if (rst) begin
+      chunk_valid <= 0;
+    end else begin
+      if (chunk_valid && chunk_ready) begin
+        if (current_mark) marked_take_cycle = int'(cycle);
+        if (!dut.ready) begin
+          extra_takes++;
+          $display("cycle %0d: chunk of %0d bytes taken with ready low (rotated_two %0d, held %0d)",
+                   cycle, chunk_count, dut.rotated_two, queue_held);
+        end
+      end
+      if (!chunk_valid || chunk_ready) begin
+        if (plan_count.size() != 0) begin
+          int c;
+          bit e;
+          c = plan_count.pop_front();
+          e = plan_eop.pop_front();
+          current_mark = plan_mark.pop_front();
+          for (int i = 0; i < 32; i++) begin
+            if (i < c) begin
+              chunk_data[8 * i +: 8] <= next_byte;
+              sent.push_back(next_byte);
+              next_byte = (next_byte == 255) ? 1 : next_byte + 1;
+            end else begin
+              chunk_data[8 * i +: 8] <= 8'hEE;
+            end
+          end
+          chunk_valid <= 1;
+          chunk_count <= 6'(c);
+          chunk_end_index <= 5'(c - 1);
+          chunk_sop <= 0;
+          chunk_eop <= e;
+          chunk_bad <= 0;
+          // held count as the queue's register gives it
+          if (held_mode == 1) queue_held <= current_mark ? 6'(HELD_LIMIT) : 6'(HELD_LIMIT - 1);
+        end else begin
+          chunk_valid <= 0;
+          current_mark = 0;
+          if (held_mode == 1) queue_held <= 6'(HELD_LIMIT - 1);
+        end
+      end
+    end
+  end
+
+  // mode 2: held rises in the cycle right after the marked chunk's take
+  always @(posedge clk) begin
+    if (held_mode == 2) begin
+      queue_held <= (chunk_valid && chunk_ready && current_mark) ? 6'(HELD_LIMIT) : queue_held;
+    end
+  end
+
+  // slot rule as the ECO 5 derivation and the aligner bench state it: no ready after a cycle at the limit
+  logic [5:0] held_before = '0;
+  always @(posedge clk) begin
+    if (!rst && chunk_valid && chunk_ready && held_before >= 6'(HELD_LIMIT)) begin
+      $display("cycle %0d: SLOT RULE chunk taken after a cycle with %0d slots held", cycle, held_before);
+      errors++;
+    end
+    held_before <= queue_held;
+  end
+
+  // cycle trace, sampled just before each rising edge
+  always @(negedge clk) begin
+    if ($test$plusargs("trace") && !rst && cycle < 16) begin
+      $display("trace cycle %0d: held %0d, chunk_valid %0d count %0d eop %0d, ready %0d, rotated_two %0d, chunk_ready %0d, take %0d, two_beats %0d, fill %0d, flush %0d, write %0d",
+               cycle, queue_held, chunk_valid, chunk_count, chunk_eop, dut.ready, dut.rotated_two, chunk_ready, dut.take,
+               dut.two_beats, dut.fill, dut.flush, dut.write_valid);
+    end
+  end
+
+  // beats out and records: rebuild the byte stream
+  byte unsigned got[$];
+  byte unsigned beat_bytes[$];
+  int records[$];
+  int max_count = 0;
+  always @(posedge clk) begin
+    if (!rst) begin
+      if (dut.merge_count > max_count) max_count = dut.merge_count;
+      if (record_valid) records.push_back(int'(record[7:0]) + 1);
+      if (beat_pop) begin
+        if (!beat_close_only) for (int i = 0; i < 32; i++) beat_bytes.push_back(beat_data[8 * i +: 8]);
+        if (beat_last) begin
+          int n;
+          if (records.size() == 0) begin
+            $display("cycle %0d: beat_last with no record", cycle);
+            errors++;
+            n = 0;
+          end else n = records.pop_front();
+          for (int i = 0; i < n; i++) got.push_back(beat_bytes[i]);
+          beat_bytes.delete();
+        end
+      end
+    end
+  end
+
+  task automatic finish_check(input string name);
+    int bad = 0;
+    repeat (200) @(negedge clk);
+    if (got.size() != sent.size()) begin
+      $display("%s: %0d bytes out, %0d in", name, got.size(), sent.size());
+      errors++;
+    end
+    foreach (got[i]) if (i < sent.size() && got[i] != sent[i] && bad < 3) begin
+      $display("%s: byte %0d is %02x, expected %02x", name, i, got[i], sent[i]);
+      bad++;
+      errors++;
+    end
+    $display("%s: depth %0d, bytes %0d, takes with ready low %0d, most beats held %0d", name, MERGE_ENTRIES,
+             sent.size(), extra_takes, max_count);
+  endtask
+
+  initial begin
+    string which = "stall";
+    void'($value$plusargs("case=%s", which));
+    repeat (4) @(negedge clk);
+    rst = 0;
+
+    if (which == "stall") begin
+      // back-to-back payloads, each closed by a spilling fourth end with a short chunk right behind
+      pop_enable = 0;
+      repeat (12) begin
+        add(20, 1); add(3, 1); add(3, 1); add(8, 1);     // fourth end at 34 bytes, spills 2
+        add(3, 1); add(3, 1); add(3, 1); add(30, 1);     // next payload 9 + 30 = 39, spills 7
+      end
+      repeat (300) @(negedge clk);
+      pop_enable = 1;
+      finish_check("stall");
+    end else if (which == "stall_pulse") begin
+      // pops in bursts to shake the room rule around the spilling ends
+      repeat (20) begin
+        add(20, 1); add(3, 1); add(3, 1); add(8, 1);
+        add(3, 1); add(3, 1); add(31, 0); add(1, 1); add(2, 1); add(30, 1);
+      end
+      fork
+        begin
+          repeat (600) begin
+            @(negedge clk);
+            pop_enable = ($urandom_range(0, 3) == 0);
+          end
+          pop_enable = 1;
+        end
+      join
+      finish_check("stall_pulse");
+    end else if (which == "full_after") begin
+      // a full chunk right behind a spilling fourth end must wait for the flush
+      pop_enable = 1;
+      add(20, 1); add(3, 1); add(3, 1); add(8, 1); add(32, 0); add(5, 1);
+      finish_check("full_after");
+    end else if (which == "slot_drop") begin
+      // held is 23 before the spilling fourth end's take, 24 in its cycle, 23 again right after
+      held_mode = 1;
+      pop_enable = 1;
+      queue_held = 6'(HELD_LIMIT - 1);
+      add(20, 1); add(3, 1); add(3, 1); add(8, 1, 1); add(3, 1);
+      finish_check("slot_drop");
+    end else if (which == "slot_rise") begin
+      // held is 23 through the spilling fourth end's take and 24 right after it
+      held_mode = 2;
+      pop_enable = 1;
+      queue_held = 6'(HELD_LIMIT - 1);
+      add(20, 1); add(3, 1); add(3, 1); add(8, 1, 1); add(3, 1);
+      repeat (50) @(negedge clk);
+      $display("slot_rise: chunk still waiting %0d at cycle %0d (marked take at %0d)", chunk_valid, cycle,
+               marked_take_cycle);
+      held_mode = 0;
+      queue_held = 6'(HELD_LIMIT - 1);
+      finish_check("slot_rise");
+    end
+    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
+    $finish;
+  end
+endmodule
diff --git a/tb/unit/ob_path.mk b/tb/unit/ob_path.mk
--- a/tb/unit/ob_path.mk
+++ b/tb/unit/ob_path.mk
@@ -2,13 +2,18 @@ ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
 BUILD ?= $(ROOT)/build/unit
 OB_PATH_RUNS := stream stalls gen2x1 jitter crc small timeout link_reset switch_reset backlog rate_change slot_limit
 OB_PATH_DEPTH2_RUNS := link_rate length_sweep fourth_end close_spacing close_tail
+OB_PATH_CLOSE_RUNS := close_spill close_boundary close_sweep close_jitter close_follow
+OB_PATH_CLOSE_DEPTHS := 2 3 4 5 6
 OB_PATH_SEEDS ?= 1 2 3
 OB_ALIGNER_SEEDS ?= 1 2 3
+OB_ALIGNER_SPILL_CASES := stall stall_pulse full_after slot_drop slot_rise
+OB_ALIGNER_SPILL_DEPTHS := 4 5 6
 
 # the simulator's command comes from the tools include, as SIMULATE(file list, top)
 -include $(ROOT)/tools/simulate.mk
 
-.PHONY: ob-path ob-path-verilator ob-path-depth2 ob-path-depth2-verilator ob-aligner ob-aligner-verilator
+.PHONY: ob-path ob-path-verilator ob-path-depth2 ob-path-depth2-verilator ob-path-close ob-path-close-verilator
+.PHONY: ob-aligner ob-aligner-verilator ob-aligner-spill-verilator
 
 # a run passes only when its log ends in BENCH PASS with no failure before it
 define ob_path_verdict
@@ -22,7 +27,7 @@ cd $(ROOT) && for run in $(1); do for seed in $(OB_PATH_SEEDS); do \
   log=$(2)/$$run.$$seed.log; \
   $(3) +test=$$run +seed=$$seed > $$log 2>&1; \
   $(call ob_path_verdict,$$log); \
-  echo "$$run $$seed: $$(grep -E '^(packets|link|leave|FIGURE)' $$log | tr '\n' ' ')"; \
+  echo "$$run $$seed: $$(grep -E '^(packets|link|leave|close|FIGURE)' $$log | tr '\n' ' ')"; \
 done; done
 endef
 
@@ -67,12 +72,41 @@ ob-path-depth2-verilator:
 	$(call ob_path_verilator_build,ob_path_depth2_tb,ob_path_depth2.f,$(BUILD)/ob_path_depth2_verilator)
 	$(call ob_path_loop,$(OB_PATH_DEPTH2_RUNS),$(BUILD)/ob_path_depth2_verilator,$(BUILD)/ob_path_depth2_verilator/Vob_path_depth2_tb)
 
-# the aligner alone, at the port's depth and at two entries, where the second beat of a fourth end can wait
+# the closing rules after each kind of close, at every merge depth
+# each depth's lines end in an empty line, because foreach joins its results with a space
+define ob_path_close_depth
+mkdir -p $(BUILD)/ob_path_close_depth$(1)
+$(call ob_path_loop,$(OB_PATH_CLOSE_RUNS),$(BUILD)/ob_path_close_depth$(1),$(call SIMULATE,$(ROOT)/tb/unit/ob_path_depth$(1).f,ob_path_depth$(1)_tb))
+
+endef
+
+define ob_path_close_depth_verilator
+mkdir -p $(BUILD)/ob_path_close_depth$(1)_verilator
+$(call ob_path_verilator_build,ob_path_depth$(1)_tb,ob_path_depth$(1).f,$(BUILD)/ob_path_close_depth$(1)_verilator)
+$(call ob_path_loop,$(OB_PATH_CLOSE_RUNS),$(BUILD)/ob_path_close_depth$(1)_verilator,$(BUILD)/ob_path_close_depth$(1)_verilator/Vob_path_depth$(1)_tb)
+
+endef
+
+ob-path-close:
+	@test -n '$(value SIMULATE)' || { echo "SIMULATE is not defined in $(ROOT)/tools/simulate.mk"; exit 1; }
+	$(foreach depth,$(OB_PATH_CLOSE_DEPTHS),$(call ob_path_close_depth,$(depth)))
+
+ob-path-close-verilator:
+	$(foreach depth,$(OB_PATH_CLOSE_DEPTHS),$(call ob_path_close_depth_verilator,$(depth)))
+
+# the aligner alone, at the port's depth, at two entries, where the second beat of a fourth end can
+# wait, and at three to five
 ob-aligner:
 	@test -n '$(value SIMULATE)' || { echo "SIMULATE is not defined in $(ROOT)/tools/simulate.mk"; exit 1; }
 	mkdir -p $(BUILD)/ob_aligner $(BUILD)/ob_aligner_depth2
 	$(call ob_aligner_loop,$(BUILD)/ob_aligner,$(call SIMULATE,$(ROOT)/tb/unit/ob_aligner.f,ob_aligner_tb))
 	$(call ob_aligner_loop,$(BUILD)/ob_aligner_depth2,$(call SIMULATE,$(ROOT)/tb/unit/ob_aligner_depth2.f,ob_aligner_depth2_tb))
+	mkdir -p $(BUILD)/ob_aligner_depth3
+	$(call ob_aligner_loop,$(BUILD)/ob_aligner_depth3,$(call SIMULATE,$(ROOT)/tb/unit/ob_aligner_depth3.f,ob_aligner_depth3_tb))
+	mkdir -p $(BUILD)/ob_aligner_depth4
+	$(call ob_aligner_loop,$(BUILD)/ob_aligner_depth4,$(call SIMULATE,$(ROOT)/tb/unit/ob_aligner_depth4.f,ob_aligner_depth4_tb))
+	mkdir -p $(BUILD)/ob_aligner_depth5
+	$(call ob_aligner_loop,$(BUILD)/ob_aligner_depth5,$(call SIMULATE,$(ROOT)/tb/unit/ob_aligner_depth5.f,ob_aligner_depth5_tb))
 
 ob-aligner-verilator:
 	mkdir -p $(BUILD)/ob_aligner_verilator $(BUILD)/ob_aligner_depth2_verilator
@@ -80,3 +114,29 @@ ob-aligner-verilator:
 	$(call ob_aligner_loop,$(BUILD)/ob_aligner_verilator,$(BUILD)/ob_aligner_verilator/Vob_aligner_tb)
 	$(call ob_path_verilator_build,ob_aligner_depth2_tb,ob_aligner_depth2.f,$(BUILD)/ob_aligner_depth2_verilator,--assert)
 	$(call ob_aligner_loop,$(BUILD)/ob_aligner_depth2_verilator,$(BUILD)/ob_aligner_depth2_verilator/Vob_aligner_depth2_tb)
+	mkdir -p $(BUILD)/ob_aligner_depth3_verilator
+	$(call ob_path_verilator_build,ob_aligner_depth3_tb,ob_aligner_depth3.f,$(BUILD)/ob_aligner_depth3_verilator,--assert)
+	$(call ob_aligner_loop,$(BUILD)/ob_aligner_depth3_verilator,$(BUILD)/ob_aligner_depth3_verilator/Vob_aligner_depth3_tb)
+	mkdir -p $(BUILD)/ob_aligner_depth4_verilator
+	$(call ob_path_verilator_build,ob_aligner_depth4_tb,ob_aligner_depth4.f,$(BUILD)/ob_aligner_depth4_verilator,--assert)
+	$(call ob_aligner_loop,$(BUILD)/ob_aligner_depth4_verilator,$(BUILD)/ob_aligner_depth4_verilator/Vob_aligner_depth4_tb)
+	mkdir -p $(BUILD)/ob_aligner_depth5_verilator
+	$(call ob_path_verilator_build,ob_aligner_depth5_tb,ob_aligner_depth5.f,$(BUILD)/ob_aligner_depth5_verilator,--assert)
+	$(call ob_aligner_loop,$(BUILD)/ob_aligner_depth5_verilator,$(BUILD)/ob_aligner_depth5_verilator/Vob_aligner_depth5_tb)
+
+# directed cases in the cycle after a spilling fourth end, at the depths that take a chunk there
+define ob_aligner_spill_depth
+mkdir -p $(BUILD)/ob_aligner_spill_depth$(1)
+$(call ob_path_verilator_build,ob_aligner_spill_tb,ob_aligner_spill.f,$(BUILD)/ob_aligner_spill_depth$(1),--assert -GMERGE_ENTRIES=$(1))
+cd $(ROOT) && for case in $(OB_ALIGNER_SPILL_CASES); do \
+  log=$(BUILD)/ob_aligner_spill_depth$(1)/$$case.log; \
+  $(BUILD)/ob_aligner_spill_depth$(1)/Vob_aligner_spill_tb +case=$$case > $$log 2>&1; \
+  grep -qi 'error\|SLOT RULE\|expected\|bytes out' $$log && { grep -m 3 -i 'error\|SLOT RULE\|expected\|bytes out' $$log; exit 1; }; \
+  $(call ob_path_verdict,$$log); \
+  echo "spill depth $(1) $$case: $$(grep -E 'depth [0-9]' $$log | tr '\n' ' ')"; \
+done
+
+endef
+
+ob-aligner-spill-verilator:
+	$(foreach depth,$(OB_ALIGNER_SPILL_DEPTHS),$(call ob_aligner_spill_depth,$(depth)))
diff --git a/tb/unit/ob_path_depth3.f b/tb/unit/ob_path_depth3.f
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_path_depth3.f
@@ -0,0 +1,2 @@
+-F ob_path.f
+ob_path_depth3_tb.sv
diff --git a/tb/unit/ob_path_depth3_tb.sv b/tb/unit/ob_path_depth3_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_path_depth3_tb.sv
@@ -0,0 +1,5 @@
+module ob_path_depth3_tb;
+
+  ob_path_tb #(.MERGE_ENTRIES(3)) bench ();
+
+endmodule
diff --git a/tb/unit/ob_path_depth4.f b/tb/unit/ob_path_depth4.f
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_path_depth4.f
@@ -0,0 +1,2 @@
+-F ob_path.f
+ob_path_depth4_tb.sv
diff --git a/tb/unit/ob_path_depth4_tb.sv b/tb/unit/ob_path_depth4_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_path_depth4_tb.sv
@@ -0,0 +1,5 @@
+module ob_path_depth4_tb;
+
+  ob_path_tb #(.MERGE_ENTRIES(4)) bench ();
+
+endmodule
diff --git a/tb/unit/ob_path_depth5.f b/tb/unit/ob_path_depth5.f
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_path_depth5.f
@@ -0,0 +1,2 @@
+-F ob_path.f
+ob_path_depth5_tb.sv
diff --git a/tb/unit/ob_path_depth5_tb.sv b/tb/unit/ob_path_depth5_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_path_depth5_tb.sv
@@ -0,0 +1,5 @@
+module ob_path_depth5_tb;
+
+  ob_path_tb #(.MERGE_ENTRIES(5)) bench ();
+
+endmodule
diff --git a/tb/unit/ob_path_depth6.f b/tb/unit/ob_path_depth6.f
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_path_depth6.f
@@ -0,0 +1,2 @@
+-F ob_path.f
+ob_path_depth6_tb.sv
diff --git a/tb/unit/ob_path_depth6_tb.sv b/tb/unit/ob_path_depth6_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/unit/ob_path_depth6_tb.sv
@@ -0,0 +1,5 @@
+module ob_path_depth6_tb;
+
+  ob_path_tb #(.MERGE_ENTRIES(6)) bench ();
+
+endmodule
diff --git a/tb/unit/ob_path_tb.sv b/tb/unit/ob_path_tb.sv
--- a/tb/unit/ob_path_tb.sv
+++ b/tb/unit/ob_path_tb.sv
@@ -23,6 +23,18 @@ module ob_path_tb;
     int           pause_cycles;
     longint       taken_at;
     byte unsigned data[$];
+
+    // clk cycles from the word before, by word index, and the edges that took the words
+    int           lead[int];
+    longint       word_edges[$];
+
+    // chunks as the closing model at the pins places them
+    int           chunk_fill;
+    bit           chunk_full;
+    bit           chunk_seen;
+    longint       first_chunk_at;
+    longint       last_chunk_at;
+    longint       close_before;
   endclass
 
   class payload;
@@ -524,6 +536,109 @@ module ob_path_tb;
   int     errors_seen = 0;
   int     packets_delivered = 0;
   longint eop_edges[$];
+  packet  link_packets[$];
+
+  // Closing model at the pins, which sees only the edges that take the words. Chunk times are
+  // counted from the edge of the eop word that releases the chunk. A full chunk that a later
+  // word of its packet releases comes one cycle sooner, and the tail of an eop word that also
+  // releases a full chunk one cycle later. On an idle port a header beat leaves LEAVE_AFTER_CLOSE
+  // edges after the close.
+  localparam int LEAVE_AFTER_CLOSE = 17;
+
+  bit     pin_checking = 1'b0;
+  int     pin_bytes = 0;
+  int     pin_ends = 0;
+  bit     pin_seg0 = 1'b0;
+  longint pin_last = 0;
+  longint pin_last_close = 0;
+  int     pin_counts[$];
+  int     pin_end_counts[$];
+  bit     pin_seg0s[$];
+  bit     pin_spills[$];
+  longint pin_headers[$];
+  string  pin_reasons[$];
+  int     pin_payloads = 0;
+  longint pin_port_free = 0;
+  int     pin_busy_closes = 0;
+
+  function automatic void pin_close(input longint at, input string reason, input bit spill = 1'b0);
+    pin_last_close = at;
+    pin_spills.push_back(spill);
+    pin_counts.push_back(pin_bytes);
+    pin_end_counts.push_back(pin_ends);
+    pin_seg0s.push_back(pin_seg0);
+    pin_headers.push_back(at + LEAVE_AFTER_CLOSE);
+    pin_reasons.push_back(reason);
+    pin_bytes = 0;
+    pin_ends = 0;
+    pin_seg0 = 1'b0;
+  endfunction
+
+  // closes the open payload by the timeout once nothing can reach the aligner by its stop
+  function automatic void pin_settle(input longint now);
+    if (pin_bytes != 0 && now > pin_last + CLOSE_TIMEOUT_GEN2X2) begin
+      pin_close(pin_last + CLOSE_TIMEOUT_GEN2X2, "timeout");
+    end
+  endfunction
+
+  function automatic void pin_chunk(input packet p, input longint at, input int count, input bit eop);
+    pin_settle(at);
+    if (!p.chunk_seen) begin
+      p.first_chunk_at = at;
+      if (pin_bytes == 0) pin_seg0 = 1'b1;
+    end
+    p.chunk_seen = 1'b1;
+    p.last_chunk_at = at;
+    p.close_before = pin_last_close;
+    pin_last = at;
+
+    if (pin_bytes + count >= PAYLOAD_BYTES) begin
+      automatic int rest = pin_bytes + count - PAYLOAD_BYTES;
+      pin_bytes = PAYLOAD_BYTES;
+      if (eop && rest == 0) pin_ends++;
+      pin_close(at, "size");
+      pin_bytes = rest;
+      pin_ends = (eop && rest != 0) ? 1 : 0;
+    end else begin
+      automatic bit spill = (pin_bytes % 32) + count > 32;
+      pin_bytes += count;
+      if (eop) pin_ends++;
+      if (pin_ends == MAX_ENDS) pin_close(at, spill ? "fourth end with a spill" : "fourth end", spill);
+    end
+  endfunction
+
+  // a header packet goes on whole once it has passed, every other kind a chunk at a time
+  function automatic void pin_word(input packet p, input longint at, input int count, input bit eop);
+    bit released = 1'b0;
+    if (p.kind == KIND_HEADER) begin
+      if (eop && packet_good(p)) pin_chunk(p, at, p.data.size(), 1'b1);
+      return;
+    end
+    if (p.chunk_full) begin
+      pin_chunk(p, eop ? at : at - 1, 32, 1'b0);
+      p.chunk_full = 1'b0;
+      p.chunk_fill = 0;
+      released = eop;
+    end
+    p.chunk_fill += count;
+    if (eop) begin
+      pin_chunk(p, released ? at + 1 : at, p.chunk_fill, 1'b1);
+    end else if (p.chunk_fill == 32) begin
+      p.chunk_full = 1'b1;
+    end
+  endfunction
+
+  function automatic void pin_reset();
+    pin_bytes = 0;
+    pin_ends = 0;
+    pin_seg0 = 1'b0;
+    pin_counts.delete();
+    pin_end_counts.delete();
+    pin_seg0s.delete();
+    pin_spills.delete();
+    pin_headers.delete();
+    pin_reasons.delete();
+  endfunction
 
   function automatic void finish_packet(input packet p, input bit cut);
     bit good;
@@ -558,9 +673,12 @@ module ob_path_tb;
       return;
     end
     for (int i = 0; i < n; i++) open_packet.data.push_back(data[8 * i +: 8]);
+    open_packet.word_edges.push_back(clk_edge());
+    if (pin_checking) pin_word(open_packet, clk_edge(), n, eop);
     if (eop) begin
       open_packet.taken_at = clk_edge();
       eop_edges.push_back(open_packet.taken_at);
+      link_packets.push_back(open_packet);
       finish_packet(open_packet, 1'b0);
       open_packet = null;
     end
@@ -570,6 +688,7 @@ module ob_path_tb;
   bit link_quiet = 1'b0;
   bit reset_last_edge = 1'b1;
   int quiet_left = 0;
+  bit lead_started = 1'b0;
   int held_edges = 0;
   int longest_hold = 0;
   int held_total = 0;
@@ -592,6 +711,7 @@ module ob_path_tb;
       last_word_pclk = pclk_count;
       if (first_word_pclk < 0) first_word_pclk = pclk_count;
       word_index++;
+      lead_started = 1'b0;
       if (word_index == words_of(plan[0])) begin
         void'(plan.pop_front());
         word_index = 0;
@@ -622,10 +742,25 @@ module ob_path_tb;
       quiet_left = plan[0].pause_cycles;
       plan[0].pause_cycles = 0;
       lk_rx_valid <= 1'b0;
+    end else if (plan.size() != 0 && !lead_started && plan[0].lead.exists(word_index)
+                 && plan[0].lead[word_index] >= 4) begin
+      // idle edges of a planned lead, this one included
+      lead_started = 1'b1;
+      quiet_left = (plan[0].lead[word_index] - 2) / 2 - 1;
+      lk_rx_valid <= 1'b0;
     end else if (plan.size() != 0 && !link_quiet && !chance(gap_chance)) begin
       automatic packet p = plan[0];
       automatic int last = words_of(p) - 1;
       automatic int tail = p.data.size() - 4 * word_index;
+      automatic packet next = (word_index < last) ? p : ((plan.size() > 1) ? plan[1] : null);
+      automatic int next_word = (word_index < last) ? word_index + 1 : 0;
+
+      // An odd lead needs one pclk period of three cycles. It is the period that starts at the
+      // edge taking this word, because the generator loads a period's length at its first edge.
+      if (next != null && next.lead.exists(next_word) && next.lead[next_word] % 2 == 1) begin
+        pclk_stretch = 3;
+      end
+
       lk_rx_valid <= 1'b1;
       lk_rx_kind <= p.kind;
       lk_rx_sop <= !p.stray && word_index == 0;
@@ -858,6 +993,36 @@ module ob_path_tb;
       end
     end
 
+    // the closing rules, against the word times
+    if (pin_checking) begin
+      pin_settle(clk_edge() - LEAVE_AFTER_CLOSE);
+      pin_payloads++;
+      if (pin_counts.size() == 0) begin
+        fail($sformatf("payload %0d of %0d bytes, header at edge %0d, which the word times do not close", pin_payloads,
+                       count, header_edge));
+      end else begin
+        automatic int     want_count = pin_counts.pop_front();
+        automatic int     want_ends = pin_end_counts.pop_front();
+        automatic bit     want_seg0 = pin_seg0s.pop_front();
+        automatic longint want_header = pin_headers.pop_front();
+        automatic string  reason = pin_reasons.pop_front();
+        automatic bit     spill = pin_spills.pop_front();
+        automatic bit     idle_port = pin_port_free < want_header - LEAVE_AFTER_CLOSE;
+        automatic bit     header_wrong = idle_port ? header_edge != want_header : header_edge < want_header;
+
+        // The interface gives no leave time for a payload that a spilling fourth end closes,
+        // whose second beat is written a cycle after the first, nor for one that closes while
+        // the payload before it is still leaving, which can only make it later.
+        pin_busy_closes += !idle_port;
+        if (count != want_count || end_count != want_ends || seg0 != want_seg0 || (!spill && header_wrong)) begin
+          fail($sformatf("payload %0d: %0d bytes, %0d ends, seg0_start %0d, header at edge %0d, where the word times close %0d bytes, %0d ends, seg0_start %0d by %s with the header at edge %0d",
+                         pin_payloads, count, end_count, seg0, header_edge, want_count, want_ends, want_seg0, reason,
+                         want_header));
+        end
+      end
+      pin_port_free = clk_edge();
+    end
+
     // packets back out of the payload
     if (seg0) begin
       if (rebuilt != null) fail("seg0_start while a packet is open");
@@ -1202,6 +1367,317 @@ module ob_path_tb;
     $display("leave fourth end %0d to %0d", shortest, longest);
   endtask
 
+  // a packet whose first word is taken lead clk cycles after the word before it
+  function automatic packet placed_packet(input logic [1:0] kind, input int length, input int lead);
+    packet p = make_packet(kind, length, 1'b0);
+    p.lead[0] = lead;
+    return p;
+  endfunction
+
+  // every word of the placed packets taken at its lead, the first word of the first one aside,
+  // and every placed packet delivered
+  function automatic bit check_leads(input int first, input packet placed[$], input string name);
+    for (int k = 0; k < placed.size(); k++) begin
+      if (first + k >= link_packets.size()) begin
+        fail($sformatf("%s: packet %0d not taken", name, k));
+        return 1'b0;
+      end
+      for (int i = (k == 0) ? 1 : 0; i < link_packets[first + k].word_edges.size(); i++) begin
+        automatic longint previous = (i > 0) ? link_packets[first + k].word_edges[i - 1]
+                                             : link_packets[first + k - 1].word_edges[$];
+        automatic int     lead = placed[k].lead.exists(i) ? placed[k].lead[i] : 2;
+        if (link_packets[first + k].word_edges[i] - previous != longint'(lead)) begin
+          fail($sformatf("%s: word %0d of packet %0d taken %0d cycles after the word before it, planned %0d", name, i, k,
+                         link_packets[first + k].word_edges[i] - previous, lead));
+          return 1'b0;
+        end
+      end
+    end
+    if (payload_index.size() < first + placed.size()) begin
+      fail($sformatf("%s: %0d of %0d packets delivered", name, payload_index.size() - first, placed.size()));
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // payloads that the word times close and that did not come out
+  function automatic void pin_drained(input string name);
+    pin_settle(clk_edge() - LEAVE_AFTER_CLOSE);
+    if (pin_bytes != 0 || pin_counts.size() != 0) begin
+      fail($sformatf("%s: %0d payloads that the word times close not sent, %0d bytes still open", name,
+                     pin_counts.size(), pin_bytes));
+    end
+    pin_reset();
+  endfunction
+
+  function automatic bit shared(input int first, input int second);
+    if (first >= payload_index.size() || second >= payload_index.size()) return 1'b0;
+    return payload_index[first] == payload_index[second];
+  endfunction
+
+  // Packets P1 to P3 of kind 2 and the header packet P4 back to back, P4 the fourth end of a
+  // payload of 56 bytes plus the third packet's length, then C of 2 bytes taken c_lead cycles
+  // after P4 and D of 100 bytes 18 cycles after C. D's ninth word releases its first full chunk,
+  // which reaches the aligner 33 cycles after C's chunk, one past the timeout.
+  task automatic close_spill_case(input int third_length, input int c_lead, input string name);
+    int     first = planned;
+    packet  placed[$];
+    longint edge_e;
+    bit     spill = (40 + third_length) % 32 + 16 > 32;
+
+    placed.push_back(make_packet(2'd2, 20, 1'b0));
+    placed.push_back(make_packet(2'd2, 20, 1'b0));
+    placed.push_back(make_packet(2'd2, third_length, 1'b0));
+    placed.push_back(make_packet(KIND_HEADER, 16, 1'b0));
+    placed.push_back(placed_packet(2'd2, 2, c_lead));
+    placed.push_back(placed_packet(2'd2, 100, 18));
+    foreach (placed[k]) plan_packet(placed[k]);
+    wait_drained(4000);
+    repeat (60) @(posedge clk);
+    if (!check_leads(first, placed, name)) return;
+
+    edge_e = eop_edges[first + 3];
+    $display("leave %s: P4 at edge e, C at e+%0d, D's ninth word at e+%0d, P4 %0d C %0d D %0d, in payloads %0d %0d %0d",
+             name, eop_edges[first + 4] - edge_e, link_packets[first + 5].word_edges[8] - edge_e,
+             leave_cycles[first + 3], leave_cycles[first + 4], leave_cycles[first + 5], payload_index[first + 3],
+             payload_index[first + 4], payload_index[first + 5]);
+    if (!shared(first, first + 3)) fail($sformatf("%s: P1 to P4 not in one payload", name));
+    if (shared(first + 4, first + 5)) fail($sformatf("%s: C and D share a payload", name));
+    if (!spill) check_leave(first + 3, 17, $sformatf("P4 of %s", name));
+    check_leave(first + 4, 49, $sformatf("C of %s", name));
+    check_leave(first + 5, 50, $sformatf("D of %s", name));
+    pin_drained(name);
+  endtask
+
+  // Packets of 9, 10 and 10 bytes and a 36-byte packet whose eop word releases a full chunk and a
+  // four-byte tail, the tail a fourth end that spills into the next beat. B of 2 bytes follows on
+  // the next pclk edge, so its chunk reaches the aligner one cycle after the tail, and C of 1 byte
+  // is taken b_to_c cycles after B.
+  task automatic close_follow_case(input int b_to_c, input string name);
+    int    first = planned;
+    packet placed[$];
+    bit    apart = b_to_c > CLOSE_TIMEOUT_GEN2X2;
+
+    placed.push_back(make_packet(2'd2, 9, 1'b0));
+    placed.push_back(make_packet(2'd2, 10, 1'b0));
+    placed.push_back(make_packet(2'd2, 10, 1'b0));
+    placed.push_back(make_packet(2'd2, 36, 1'b0));
+    placed.push_back(placed_packet(2'd2, 2, 2));
+    placed.push_back(placed_packet(2'd2, 1, b_to_c));
+    foreach (placed[k]) plan_packet(placed[k]);
+    wait_drained(4000);
+    repeat (60) @(posedge clk);
+    if (!check_leads(first, placed, name)) return;
+
+    $display("leave %s: B %0d C %0d, in payloads %0d %0d %0d", name, leave_cycles[first + 4], leave_cycles[first + 5],
+             payload_index[first + 3], payload_index[first + 4], payload_index[first + 5]);
+    if (!shared(first, first + 3)) fail($sformatf("%s: the first four packets not in one payload", name));
+    if (shared(first + 3, first + 4)) fail($sformatf("%s: B joins the payload of the fourth end", name));
+    if (shared(first + 4, first + 5) && apart) fail($sformatf("%s: B and C share a payload", name));
+    if (!shared(first + 4, first + 5) && !apart) fail($sformatf("%s: B and C do not share a payload", name));
+    if (apart) check_leave(first + 4, 49, $sformatf("B of %s", name));
+    pin_drained(name);
+  endtask
+
+  // A packet P of 161 bytes whose words after its fourth full chunk come every 4 cycles, so its
+  // payload of 128 bytes closes by the timeout one cycle before the fifth full chunk, which P's
+  // eop word releases with a one-byte tail, reaches the aligner. The next packet Q of 65 bytes
+  // has its ninth word taken q_ninth cycles after P's eop word, and its first full chunk then
+  // reaches the aligner q_ninth - 2 cycles after P's tail.
+  task automatic close_boundary_case(input int q_ninth, input string name);
+    int     first = planned;
+    packet  placed[$];
+    packet  long_packet = make_packet(2'd2, 161, 1'b0);
+    longint edge_e;
+    bit     apart = q_ninth - 2 > CLOSE_TIMEOUT_GEN2X2;
+
+    for (int i = 33; i <= 40; i++) long_packet.lead[i] = 4;
+    placed.push_back(long_packet);
+    placed.push_back(placed_packet(2'd2, 65, q_ninth - 16));
+    foreach (placed[k]) plan_packet(placed[k]);
+    wait_drained(4000);
+    repeat (60) @(posedge clk);
+    if (!check_leads(first, placed, name)) return;
+
+    edge_e = eop_edges[first];
+    $display("leave %s: P at edge e, Q's ninth word at e+%0d, P %0d Q %0d, in payloads %0d %0d", name,
+             link_packets[first + 1].word_edges[8] - edge_e, leave_cycles[first], leave_cycles[first + 1],
+             payload_index[first], payload_index[first + 1]);
+    if (shared(first, first + 1) && apart) fail($sformatf("%s: P and Q share a payload", name));
+    if (!shared(first, first + 1) && !apart) fail($sformatf("%s: P and Q do not share a payload", name));
+    check_leave(first, apart ? 50 : 50 + q_ninth + 16, $sformatf("P of %s", name));
+    check_leave(first + 1, 50, $sformatf("Q of %s", name));
+    pin_drained(name);
+  endtask
+
+  // The sweep puts a payload closed by each kind of close ahead of a pair of packets. The first
+  // packet's last chunk reaches the aligner lag cycles after the close, and the second packet's
+  // first chunk spacing cycles after that, so the pair must share a payload exactly when the
+  // spacing is at most the timeout.
+  localparam int SWEEP_SHAPES = 10;
+
+  int sweep_cases = 0;
+  int sweep_shared = 0;
+
+  function automatic string shape_name(input int shape);
+    case (shape)
+      0: return "timeout";
+      1: return "timeout at a beat end";
+      2: return "timeout at a beat end, then a full chunk and tail";
+      3: return "timeout in mid-packet";
+      4: return "fourth end";
+      5: return "fourth end at a beat end";
+      6: return "fourth end with a spill";
+      7: return "full payload";
+      8: return "full payload and a tail";
+      default: return "full payload in mid-packet";
+    endcase
+  endfunction
+
+  function automatic int shape_first_lag(input int shape);
+    case (shape)
+      0, 1, 8: return 1;
+      9: return 3;
+      default: return 2;
+    endcase
+  endfunction
+
+  function automatic int shape_last_lag(input int shape);
+    case (shape)
+      0, 1: return 4;
+      8: return 1;
+      default: return 5;
+    endcase
+  endfunction
+
+  task automatic sweep_case(input int shape, input int lag, input int spacing, input bit long_second);
+    int     first = planned;
+    packet  placed[$];
+    packet  lead_in;
+    int     pair = 1;
+    int     tail_offset = 0;
+    string  name = $sformatf("%s, lag %0d, spacing %0d, %0d-byte second packet", shape_name(shape), lag, spacing,
+                             long_second ? 100 : 2);
+    longint closed_at;
+    longint first_at;
+    longint second_at;
+    bit     apart = spacing > CLOSE_TIMEOUT_GEN2X2;
+    bit     together;
+    string  outcome;
+
+    // the close and the first packet
+    case (shape)
+      0, 1: begin
+        placed.push_back(make_packet(2'd2, (shape == 0) ? 5 : 32, 1'b0));
+        placed.push_back(placed_packet(2'd3, 2, CLOSE_TIMEOUT_GEN2X2 + lag));
+      end
+      2: begin
+        placed.push_back(make_packet(2'd2, 32, 1'b0));
+        placed.push_back(placed_packet(2'd3, 33, 2));
+        placed[1].lead[8] = 15 + lag;
+        tail_offset = 1;
+      end
+      3: begin
+        lead_in = make_packet(2'd2, 161, 1'b0);
+        for (int i = 33; i <= 39; i++) lead_in.lead[i] = 4;
+        lead_in.lead[40] = 2 + lag;
+        placed.push_back(lead_in);
+        pair = 0;
+        tail_offset = 1;
+      end
+      4, 5, 6: begin
+        placed.push_back(make_packet(2'd2, 20, 1'b0));
+        placed.push_back(make_packet(2'd2, 20, 1'b0));
+        placed.push_back(make_packet(2'd2, 4 * (shape - 3), 1'b0));
+        placed.push_back(make_packet(KIND_HEADER, 16, 1'b0));
+        placed.push_back(placed_packet(2'd3, 2, lag));
+        pair = 4;
+      end
+      7: begin
+        placed.push_back(make_packet(2'd3, PAYLOAD_BYTES, 1'b0));
+        placed.push_back(placed_packet(2'd2, 2, lag));
+      end
+      8: begin
+        placed.push_back(make_packet(2'd3, PAYLOAD_BYTES + 1, 1'b0));
+        pair = 0;
+        tail_offset = 1;
+      end
+      default: begin
+        lead_in = make_packet(2'd3, PAYLOAD_BYTES + 8, 1'b0);
+        lead_in.lead[65] = lag - 1;
+        placed.push_back(lead_in);
+        pair = 0;
+      end
+    endcase
+
+    // the second packet
+    if (long_second) begin
+      placed.push_back(placed_packet(2'd2, 100, tail_offset + spacing - 15));
+    end else begin
+      placed.push_back(placed_packet(2'd3, 2, tail_offset + spacing));
+    end
+
+    foreach (placed[k]) plan_packet(placed[k]);
+    wait_drained(4000);
+    repeat (60) @(posedge clk);
+    if (!check_leads(first, placed, name)) return;
+
+    first_at = link_packets[first + pair].last_chunk_at;
+    second_at = link_packets[first + placed.size() - 1].first_chunk_at;
+    closed_at = link_packets[first + pair].close_before;
+    if (first_at - closed_at != longint'(lag) || second_at - first_at != longint'(spacing)) begin
+      fail($sformatf("%s: chunks placed %0d cycles after the close and %0d apart", name, first_at - closed_at,
+                     second_at - first_at));
+    end
+    together = shared(first + pair, first + placed.size() - 1);
+    sweep_cases++;
+    sweep_shared += together;
+    outcome = together ? "shared" : "apart";
+    $display("case %s: %s", name, outcome);
+    if (together && apart) fail($sformatf("%s: the pair shares a payload", name));
+    if (!together && !apart) fail($sformatf("%s: the pair does not share a payload", name));
+    pin_drained(name);
+  endtask
+
+  task automatic close_sweep();
+    for (int shape = 0; shape < SWEEP_SHAPES; shape++) begin
+      for (int lag = shape_first_lag(shape); lag <= shape_last_lag(shape); lag++) begin
+        for (int spacing = CLOSE_TIMEOUT_GEN2X2 - 4; spacing <= CLOSE_TIMEOUT_GEN2X2 + 4; spacing++) begin
+          sweep_case(shape, lag, spacing, 1'b0);
+          sweep_case(shape, lag, spacing, 1'b1);
+        end
+      end
+    end
+    $display("close sweep: %0d cases, %0d pairs shared a payload", sweep_cases, sweep_shared);
+  endtask
+
+  // Packets of every kind with pclk periods of 2 to 5 cycles, and idle gaps around the timeout
+  // before a third of them, each payload checked against the word times as it leaves.
+  task automatic close_jitter(input int count);
+    repeat (count) begin
+      automatic int    pick = int'(random_below(100));
+      automatic packet p;
+      if (pick < 20) begin
+        p = make_packet(KIND_HEADER, 16, chance(fault_chance));
+      end else if (pick < 35) begin
+        p = make_packet(KIND_DATA, 1 + int'(random_below(chance(20) ? 300 : 40)), chance(fault_chance));
+      end else begin
+        p = make_packet(2'(2 + random_below(2)), 1 + int'(random_below(chance(15) ? 300 : 12)), 1'b0);
+      end
+      if (chance(35)) p.gap_before = 6 + int'(random_below(8));
+      if (chance(10) && p.data.size() > 40) begin
+        p.pause_at = 1 + int'(random_below(p.data.size() / 4 - 1));
+        p.pause_cycles = 6 + int'(random_below(8));
+      end
+      plan_packet(p);
+    end
+    wait_drained(400000);
+    repeat (60) @(posedge clk);
+    pin_drained("jitter");
+    $display("close jitter: %0d payloads checked, %0d closed while the one before was leaving", pin_payloads,
+             pin_busy_closes);
+  endtask
+
   // Packets A, C and D of one byte, with C taken 34 cycles after A and D 33 after C. One pclk
   // period of three clk cycles gives the odd spacing. C reaches the aligner two cycles after A's
   // timeout, and D must not join C's payload.
@@ -1340,6 +1816,19 @@ module ob_path_tb;
         credit_delay = 0;
         ready_forced = 1'b1;
       end
+      "close_spill", "close_boundary", "close_sweep", "close_follow": begin
+        gap_chance = 0;
+        credit_delay = 0;
+        ready_forced = 1'b1;
+        pin_checking = 1'b1;
+      end
+      "close_jitter": begin
+        pclk_ratio = 0;
+        gap_chance = 0;
+        credit_delay = 0;
+        ready_forced = 1'b1;
+        pin_checking = 1'b1;
+      end
       default: begin
         fail($sformatf("unknown test %s", test));
       end
@@ -1469,6 +1958,30 @@ module ob_path_tb;
         repeat (100) @(posedge clk);
         close_tail();
       end
+      "close_spill": begin
+        repeat (100) @(posedge clk);
+        close_spill_case(12, 2, "spilling fourth end");
+        close_spill_case(4, 2, "fourth end without a spill");
+        close_spill_case(12, 4, "C one pclk edge later");
+      end
+      "close_follow": begin
+        repeat (100) @(posedge clk);
+        close_follow_case(33, "C one cycle past the timeout");
+        close_follow_case(32, "C at the timeout");
+      end
+      "close_boundary": begin
+        repeat (100) @(posedge clk);
+        close_boundary_case(35, "Q one cycle past the timeout");
+        close_boundary_case(34, "Q at the timeout");
+      end
+      "close_sweep": begin
+        repeat (100) @(posedge clk);
+        close_sweep();
+      end
+      "close_jitter": begin
+        repeat (100) @(posedge clk);
+        close_jitter(2500);
+      end
       default: begin
         plan_more(packet_total);
       end
