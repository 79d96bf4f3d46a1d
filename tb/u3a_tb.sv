`timescale 1ns/1ps

module u3a_tb;
  import u3a_model_pkg::*;
  import u3a_tb_pkg::*;

  localparam real DRIVE_DELAY = 0.1;
  localparam real SETTLE_DELAY = 0.05;
  localparam real TOLERANCE = 0.001;
  localparam int LATENCY_LIMIT_FAST = 11;
  localparam int LATENCY_LIMIT_SLOW = 15;
  localparam int PAYLOAD_CYCLES_LIMIT = 9;
  localparam int CRC_PULSE_WINDOW = 8;
  localparam real SCAN_PERIOD = 5.0;

  real period_ns = 0.8;
  string test = "workload";
  string switch_fault = "none";
  int seed = 1;
  longint timeout_cycles = 400000;
  int error_count;
  bit checks_on;
  bit finished;
  bit scan_phase;
  realtime switch_release_time;

  port_bench bench[2];

  // pins
  logic clk_sw = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_sw_n = 1'b1;
  logic lk_rst_n[2] = '{1'b1, 1'b1};
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire         lk_pclk[2];
  logic [31:0] lk_rx_data[2];
  logic        lk_rx_valid[2];
  logic        lk_rx_sop[2];
  logic        lk_rx_eop[2];
  logic [1:0]  lk_rx_bytes[2];
  logic [1:0]  lk_rx_kind[2];
  wire         lk_rx_ready[2];
  wire         lk_rx_crc_err[2];
  wire [31:0]  lk_tx_data[2];
  wire         lk_tx_valid[2];
  wire         lk_tx_sop[2];
  wire         lk_tx_eop[2];
  wire [1:0]   lk_tx_bytes[2];
  wire [1:0]   lk_tx_kind[2];
  wire         lk_tx_bad[2];
  logic        lk_tx_ready[2];

  logic [255:0] sw_rx_data[2];
  logic         sw_rx_valid[2];
  logic         sw_rx_last[2];
  wire          sw_rx_ready[2];
  wire          sw_rx_credit[2];
  wire [255:0]  sw_tx_data[2];
  wire          sw_tx_valid[2];
  wire          sw_tx_last[2];
  logic         sw_tx_ready[2];
  logic         sw_tx_credit[2];

  u3a dut (
    .clk_sw         (clk_sw),
    .scan_clk       (scan_clk),
    .rst_sw_n       (rst_sw_n),
    .lk0_rst_n      (lk_rst_n[0]),
    .lk1_rst_n      (lk_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lk0_pclk       (lk_pclk[0]),
    .lk0_rx_data    (lk_rx_data[0]),
    .lk0_rx_valid   (lk_rx_valid[0]),
    .lk0_rx_sop     (lk_rx_sop[0]),
    .lk0_rx_eop     (lk_rx_eop[0]),
    .lk0_rx_bytes   (lk_rx_bytes[0]),
    .lk0_rx_kind    (lk_rx_kind[0]),
    .lk0_rx_ready   (lk_rx_ready[0]),
    .lk0_rx_crc_err (lk_rx_crc_err[0]),
    .lk0_tx_data    (lk_tx_data[0]),
    .lk0_tx_valid   (lk_tx_valid[0]),
    .lk0_tx_sop     (lk_tx_sop[0]),
    .lk0_tx_eop     (lk_tx_eop[0]),
    .lk0_tx_bytes   (lk_tx_bytes[0]),
    .lk0_tx_kind    (lk_tx_kind[0]),
    .lk0_tx_bad     (lk_tx_bad[0]),
    .lk0_tx_ready   (lk_tx_ready[0]),
    .lk1_pclk       (lk_pclk[1]),
    .lk1_rx_data    (lk_rx_data[1]),
    .lk1_rx_valid   (lk_rx_valid[1]),
    .lk1_rx_sop     (lk_rx_sop[1]),
    .lk1_rx_eop     (lk_rx_eop[1]),
    .lk1_rx_bytes   (lk_rx_bytes[1]),
    .lk1_rx_kind    (lk_rx_kind[1]),
    .lk1_rx_ready   (lk_rx_ready[1]),
    .lk1_rx_crc_err (lk_rx_crc_err[1]),
    .lk1_tx_data    (lk_tx_data[1]),
    .lk1_tx_valid   (lk_tx_valid[1]),
    .lk1_tx_sop     (lk_tx_sop[1]),
    .lk1_tx_eop     (lk_tx_eop[1]),
    .lk1_tx_bytes   (lk_tx_bytes[1]),
    .lk1_tx_kind    (lk_tx_kind[1]),
    .lk1_tx_bad     (lk_tx_bad[1]),
    .lk1_tx_ready   (lk_tx_ready[1]),
    .sw0_rx_data    (sw_rx_data[0]),
    .sw0_rx_valid   (sw_rx_valid[0]),
    .sw0_rx_last    (sw_rx_last[0]),
    .sw0_rx_ready   (sw_rx_ready[0]),
    .sw0_rx_credit  (sw_rx_credit[0]),
    .sw0_tx_data    (sw_tx_data[0]),
    .sw0_tx_valid   (sw_tx_valid[0]),
    .sw0_tx_last    (sw_tx_last[0]),
    .sw0_tx_ready   (sw_tx_ready[0]),
    .sw0_tx_credit  (sw_tx_credit[0]),
    .sw1_rx_data    (sw_rx_data[1]),
    .sw1_rx_valid   (sw_rx_valid[1]),
    .sw1_rx_last    (sw_rx_last[1]),
    .sw1_rx_ready   (sw_rx_ready[1]),
    .sw1_rx_credit  (sw_rx_credit[1]),
    .sw1_tx_data    (sw_tx_data[1]),
    .sw1_tx_valid   (sw_tx_valid[1]),
    .sw1_tx_last    (sw_tx_last[1]),
    .sw1_tx_ready   (sw_tx_ready[1]),
    .sw1_tx_credit  (sw_tx_credit[1])
  );

  // reporting

  function automatic longint now_cycle();
    return longint'($floor($realtime / period_ns));
  endfunction

  task automatic fail(string text);
    error_count++;
    $display("BENCH FAIL at %0.1f ns (cycle %0d): %s", $realtime, now_cycle(), text);
    if (error_count >= 20)
      finish_run();
  endtask

  task automatic collect(port_bench item);
    while (item.outbound.errors.size() > 0)
      fail(item.outbound.errors.pop_front());
    while (item.inbound.errors.size() > 0)
      fail(item.inbound.errors.pop_front());
    while (item.credit.errors.size() > 0)
      fail(item.credit.errors.pop_front());
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    for (int p = 0; p < 2; p++) begin
      $display("port %0d: %0d words sent, %0d words received, %0d payloads out (%0d full, %0d by timeout), %0d payloads in, %0d bad-CRC pulses, %0d rate switches, shortest PCLK phase %0.3f ns",
               p, bench[p].words_sent, bench[p].words_received, bench[p].outbound.payloads_checked,
               bench[p].outbound.full_payloads, bench[p].outbound.timeout_payloads, bench[p].payloads_injected,
               bench[p].crc_pulses, bench[p].switches_done, bench[p].shortest_phase);
    end
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_sw = ~clk_sw;
  end

  initial begin
    forever begin
      #(period_ns * 1000.0);
      if (now_cycle() > timeout_cycles) begin
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
    end
  end

  // ports

  for (genvar p = 0; p < 2; p++) begin : g_port

    // PCLK phases and periods at the pin
    always @(lk_pclk[p]) begin
      port_bench item;
      realtime now;
      realtime low_phase;
      realtime high_phase;
      realtime period;
      realtime nominal;
      item = bench[p];
      now = $realtime;
      if (item != null && checks_on && !$isunknown(lk_pclk[p])) begin
        if (lk_pclk[p]) begin
          if (item.pclk_seen) begin
            low_phase = now - item.last_fall;
            period = now - item.last_rise;
            nominal = item.rate ? 4.0 * period_ns : 2.0 * period_ns;
            if (low_phase < item.shortest_phase)
              item.shortest_phase = low_phase;
            if (low_phase < period_ns - TOLERANCE)
              fail($sformatf("port %0d: PCLK low phase of %0.3f ns", p, low_phase));
            if (item.switching) begin
              if (item.last_period > nominal - TOLERANCE && item.last_period < nominal + TOLERANCE
                  && period > nominal - TOLERANCE && period < nominal + TOLERANCE) begin
                item.switching = 0;
                item.switches_done++;
              end
            end else if (item.rise_count >= 2 && (period < nominal - TOLERANCE || period > nominal + TOLERANCE)) begin
              fail($sformatf("port %0d: PCLK period %0.3f ns at Gen 2x%0d", p, period, item.rate ? 1 : 2));
            end
            item.last_period = period;
          end
          item.last_rise = now;
          item.last_rise_cycle = now_cycle();
          item.rise_count++;
          if (item.last_fall > 0)
            item.pclk_seen = 1;
        end else begin
          if (item.rise_count > 0) begin
            high_phase = now - item.last_rise;
            if (high_phase < item.shortest_phase)
              item.shortest_phase = high_phase;
            if (high_phase < period_ns - TOLERANCE)
              fail($sformatf("port %0d: PCLK high phase of %0.3f ns", p, high_phase));
          end
          item.last_fall = now;
        end
      end
    end

    // link layer, clocked by the forwarded PCLK
    initial begin
      port_bench item;
      lk_rx_valid[p] = 1'b0;
      lk_rx_sop[p] = 1'b0;
      lk_rx_eop[p] = 1'b0;
      lk_rx_bytes[p] = 2'd0;
      lk_rx_kind[p] = 2'd0;
      lk_rx_data[p] = '0;
      lk_tx_ready[p] = 1'b0;
      wait (bench[p] != null);
      item = bench[p];
      forever begin
        bit [31:0] word;
        bit sop;
        bit eop;
        bit [1:0] count;
        bit [1:0] kind;
        bit taken_rx;
        bit taken_tx;
        bit out_reset;
        @(posedge lk_pclk[p]);
        if (finished)
          break;
        if (scan_phase)
          continue;
        item.pclk_edges++;
        out_reset = item.link_reset || item.pclk_reset_window;

        // outputs known once the PCLK domain has left reset, since its registers reset only at PCLK edges
        if (checks_on && !out_reset) begin
          if ($isunknown(lk_rx_ready[p]) || $isunknown(lk_tx_valid[p]) || $isunknown(lk_rx_crc_err[p]))
            fail($sformatf("port %0d: unknown ready, valid or crc_err on the link port", p));
          if (lk_tx_valid[p] === 1'b1 && $isunknown({lk_tx_data[p], lk_tx_sop[p], lk_tx_eop[p], lk_tx_bytes[p], lk_tx_kind[p], lk_tx_bad[p]}))
            fail($sformatf("port %0d: unknown bits in a word offered on lk_tx", p));
        end

        // nothing moves while the PCLK domain is in reset, which lasts through the
        // second lk_pclk edge after the synchronizers let go
        if (out_reset) begin
          if (item.link_reset || item.switch_reset)
            item.pclk_reset_edges = 0;
          else if (now_cycle() > item.sync_free_cycle)
            item.pclk_reset_edges++;
          if (lk_rx_ready[p] !== 1'b0)
            fail($sformatf("port %0d: lk_rx_ready high at lk_pclk edge %0d after the synchronizers let go, while the PCLK domain is in reset",
                           p, item.pclk_reset_edges));
          if (lk_tx_valid[p] !== 1'b0)
            fail($sformatf("port %0d: lk_tx_valid high at lk_pclk edge %0d after the synchronizers let go, while the PCLK domain is in reset",
                           p, item.pclk_reset_edges));
          if (item.pclk_reset_edges >= 3) begin
            item.pclk_reset_window = 0;
            item.rise_due = item.rise_expected;
          end
        end else if (item.rise_due) begin
          item.rise_due = 0;
          item.releases_timed++;
          if (checks_on && lk_rx_ready[p] !== 1'b1)
            fail($sformatf("port %0d: lk_rx_ready did not rise at the third lk_pclk edge after the synchronizers let go", p));
        end

        // words from the link layer
        taken_rx = lk_rx_valid[p] === 1'b1 && lk_rx_ready[p] === 1'b1;
        if (taken_rx) begin
          bit pulse;
          if (item.first_link_access_due) begin
            item.first_link_access_due = 0;
            item.first_accesses++;
          end
          pulse = item.outbound.accept_word(lk_rx_data[p], lk_rx_sop[p], lk_rx_eop[p], lk_rx_bytes[p],
                                            lk_rx_kind[p], now_cycle(), item.sending.packet.id);
          if (pulse) begin
            item.crc_pending.push_back(item.pclk_edges);
            item.crc_expected++;
          end
          item.words_sent++;
          item.word_index++;
          item.word_offered = 0;
          if (item.word_index >= item.word_count(item.sending))
            item.sending = null;
        end else if (item.first_link_access_due && lk_rx_ready[p] === 1'b1) begin
          fail($sformatf("port %0d: no word offered in the first cycle after a reset", p));
          item.first_link_access_due = 0;
        end

        // CRC error pulses, judged once the PCLK domain has left reset, since
        // PCLK is stopped through power-on and crc_err keeps its start value until its first edge
        if (lk_rx_crc_err[p] === 1'b1 && !out_reset) begin
          item.crc_pulses++;
          if (item.crc_pending.size() > 0)
            void'(item.crc_pending.pop_front());
          else if (!item.crc_lenient)
            fail($sformatf("port %0d: lk_rx_crc_err pulse with no failed packet", p));
        end
        if (item.crc_pending.size() > 0 && item.pclk_edges - item.crc_pending[0] > CRC_PULSE_WINDOW + 1) begin
          if (!item.crc_lenient)
            fail($sformatf("port %0d: no lk_rx_crc_err pulse within %0d PCLK cycles of a failed packet", p, CRC_PULSE_WINDOW));
          void'(item.crc_pending.pop_front());
        end
        if (item.crc_lenient && item.pclk_edges > item.crc_lenient_until && !item.link_reset && !item.switch_reset) begin
          item.crc_lenient = 0;
          item.crc_pending.delete();
        end

        // words to the link layer
        taken_tx = lk_tx_valid[p] === 1'b1 && lk_tx_ready[p] === 1'b1;
        if (taken_tx) begin
          item.words_received++;
          if (item.keep_words)
            item.keep_word(lk_tx_data[p], lk_tx_sop[p], lk_tx_eop[p], lk_tx_bytes[p], lk_tx_kind[p], lk_tx_bad[p], now_cycle());
          if (!item.model_off)
            item.inbound.take_word(lk_tx_data[p], lk_tx_sop[p], lk_tx_eop[p], lk_tx_bytes[p], lk_tx_kind[p], lk_tx_bad[p]);
        end
        check_tx_hold(item, p);
        collect(item);

        #(DRIVE_DELAY);

        // link layer reset drops what it was sending
        if (item.abandon) begin
          item.abandon = 0;
          item.sending = null;
          item.word_offered = 0;
        end

        if (!lk_rst_n[p] || item.link_hold) begin
          lk_rx_valid[p] = 1'b0;
        end else begin
          if (!item.word_offered) begin
            if (item.sending == null) begin
              item.sending = item.next_item();
              item.word_index = 0;
            end
            if (item.sending != null && item.sending.pause > 0) begin
              item.sending.pause--;
              if (item.sending.pause == 0)
                item.sending = null;
            end else if (item.sending != null && (item.first_link_access_due || !item.link_rng.chance(item.link_gap_percent))) begin
              item.word_offered = 1;
            end
          end
          if (item.word_offered) begin
            item.word_of(item.sending, item.word_index, word, sop, eop, count, kind);
            lk_rx_data[p] = word;
            lk_rx_sop[p] = sop;
            lk_rx_eop[p] = eop;
            lk_rx_bytes[p] = count;
            lk_rx_kind[p] = kind;
            lk_rx_valid[p] = 1'b1;
          end else begin
            lk_rx_valid[p] = 1'b0;
            lk_rx_sop[p] = 1'b0;
            lk_rx_eop[p] = 1'b0;
          end
        end

        // stalls of the receiving link layer
        if (item.tx_hold) begin
          lk_tx_ready[p] = 1'b0;
        end else if (item.tx_stall_left > 0) begin
          item.tx_stall_left--;
          lk_tx_ready[p] = 1'b0;
        end else if (item.link_rng.chance(item.tx_long_percent)) begin
          item.tx_stall_left = item.link_rng.range(8, item.tx_long_max);
          lk_tx_ready[p] = 1'b0;
        end else begin
          lk_tx_ready[p] = !item.link_rng.chance(item.tx_stall_percent);
        end
      end
    end

    // transport switch, clocked by clk_sw
    initial begin
      port_bench item;
      sw_rx_valid[p] = 1'b0;
      sw_rx_last[p] = 1'b0;
      sw_rx_data[p] = '0;
      sw_tx_ready[p] = 1'b0;
      sw_tx_credit[p] = 1'b0;
      wait (bench[p] != null);
      item = bench[p];
      forever begin
        longint cycle;
        bit taken_tx;
        bit taken_rx;
        bit quiet;
        int latency;
        @(posedge clk_sw);
        if (finished)
          break;
        if (scan_phase)
          continue;
        cycle = now_cycle();
        quiet = item.switch_reset || item.clk_reset_window;

        if (checks_on) begin
          if ($isunknown(sw_rx_ready[p]) || $isunknown(sw_rx_credit[p]) || $isunknown(sw_tx_valid[p]))
            fail($sformatf("port %0d: unknown ready, credit or valid on the switch port", p));
          if (sw_tx_valid[p] === 1'b1 && $isunknown({sw_tx_data[p], sw_tx_last[p]}))
            fail($sformatf("port %0d: unknown bits in a beat offered on sw_tx", p));
          if (item.pclk_seen && !item.switching && cycle - item.last_rise_cycle > (item.rate ? 5 : 3))
            fail($sformatf("port %0d: PCLK stopped", p));
          if (item.switching && cycle > item.switch_deadline) begin
            fail($sformatf("port %0d: rate switch not finished in time", p));
            item.switching = 0;
          end
        end

        // clk domain reset: nothing moves, no credit
        if (checks_on && quiet && cycle > item.clk_reset_assert_cycle + 2) begin
          if (sw_rx_ready[p] === 1'b1) begin
            if (item.switch_reset)
              fail($sformatf("port %0d: sw_rx_ready high during rst_sw_n", p));
          end else begin
            if (sw_tx_valid[p] !== 1'b0)
              fail($sformatf("port %0d: sw_tx_valid high while the clk domain is in reset", p));
            if (sw_rx_credit[p] !== 1'b0)
              fail($sformatf("port %0d: credit pulse while the clk domain is in reset", p));
          end
        end
        if (item.clk_reset_window && !item.switch_reset && sw_rx_ready[p] === 1'b1) begin
          item.clk_reset_window = 0;
          item.grant_checking = 1;
          item.grant_start = cycle;
          item.grant_seen = 0;
          item.grant_expected = item.credit.pool;
          if (sw_rx_credit[p] !== 1'b1)
            fail($sformatf("port %0d: first credit pulse not at the edge at which sw_rx_ready rises", p));
          if ($ceil(($realtime - switch_release_time) / period_ns - TOLERANCE) != 4.0)
            fail($sformatf("port %0d: sw_rx_ready rose %0.0f clk_sw edges after the release of rst_sw_n, expected 3", p,
                           $ceil(($realtime - switch_release_time) / period_ns - TOLERANCE) - 1.0));
          if (item.first_rx_access_due) begin
            item.first_rx_access_due = 0;
            if (sw_rx_valid[p] === 1'b1)
              item.first_accesses++;
            else
              fail($sformatf("port %0d: no beat offered on sw_rx in the first cycle after reset", p));
          end
        end else if (checks_on && !quiet && sw_rx_ready[p] !== 1'b1) begin
          fail($sformatf("port %0d: sw_rx_ready low outside reset", p));
        end

        quiet = item.switch_reset || item.clk_reset_window;

        // initial grant: the pool in consecutive cycles
        if (item.grant_checking) begin
          if (sw_rx_credit[p] === 1'b1)
            item.grant_seen++;
          else
            fail($sformatf("port %0d: initial grant broken after %0d of %0d pulses", p, item.grant_seen, item.grant_expected));
          if (item.grant_seen >= item.grant_expected || sw_rx_credit[p] !== 1'b1)
            item.grant_checking = 0;
        end

        // receive credits
        if (sw_rx_credit[p] === 1'b1 && !quiet)
          item.credit.pulse(cycle);

        // beats from the adapter
        taken_tx = sw_tx_valid[p] === 1'b1 && sw_tx_ready[p] === 1'b1 && !quiet;
        check_sw_hold(item, p, quiet);
        if (taken_tx)
          take_sw_beat(item, p, cycle);

        // beats to the adapter
        taken_rx = sw_rx_valid[p] === 1'b1 && sw_rx_ready[p] === 1'b1;
        if (taken_rx)
          take_rx_beat(item, p, cycle);

        // inbound latency
        if (item.latency_armed && lk_tx_valid[p] === 1'b1) begin
          latency = int'(cycle - 1 - item.latency_start);
          item.latency_armed = 0;
          item.latency_count[item.rate]++;
          if (latency > item.latency_worst[item.rate])
            item.latency_worst[item.rate] = latency;
          $display("port %0d: inbound latency %0d cycles at Gen 2x%0d", p, latency, item.rate ? 1 : 2);
        end
        collect(item);

        #(DRIVE_DELAY);
        drive_switch(item, p);
      end
    end
  end

  // link port checks

  bit        tx_stalled[2];
  bit [37:0] tx_stalled_word[2];
  bit        tx_stalled_bad[2];

  task automatic check_tx_hold(port_bench item, int p);
    bit [37:0] word = {lk_tx_data[p], lk_tx_sop[p], lk_tx_eop[p], lk_tx_bytes[p], lk_tx_kind[p]};
    if (tx_stalled[p] && !(item.link_reset || item.switch_reset || item.pclk_reset_window)) begin
      if (lk_tx_valid[p] !== 1'b1)
        fail($sformatf("port %0d: lk_tx word withdrawn before it was taken", p));
      else if (word !== tx_stalled_word[p] || lk_tx_bad[p] !== tx_stalled_bad[p])
        fail($sformatf("port %0d: lk_tx word changed while lk_tx_ready was low", p));
    end
    tx_stalled[p] = lk_tx_valid[p] === 1'b1 && lk_tx_ready[p] !== 1'b1;
    tx_stalled_word[p] = word;
    tx_stalled_bad[p] = lk_tx_bad[p];
  endtask

  // switch port checks

  bit         sw_stalled[2];
  bit [256:0] sw_stalled_beat[2];

  task automatic check_sw_hold(port_bench item, int p, bit quiet);
    bit [256:0] beat = {sw_tx_last[p], sw_tx_data[p]};
    if (sw_stalled[p] && !quiet) begin
      if (sw_tx_valid[p] !== 1'b1)
        fail($sformatf("port %0d: sw_tx beat withdrawn before it was taken", p));
      else if (beat !== sw_stalled_beat[p])
        fail($sformatf("port %0d: sw_tx beat changed while sw_tx_ready was low", p));
    end
    sw_stalled[p] = sw_tx_valid[p] === 1'b1 && sw_tx_ready[p] !== 1'b1 && !quiet;
    sw_stalled_beat[p] = beat;
  endtask

  task automatic take_sw_beat(port_bench item, int p, longint cycle);
    bit [255:0] beat = sw_tx_data[p];
    if (item.tx_beats.size() == 0) begin
      payload header = new();
      header.decode_header(beat);
      if (sw_tx_last[p] === 1'b1)
        fail($sformatf("port %0d: last set on a header beat of sw_tx", p));
      if (item.tx_credits <= 0)
        fail($sformatf("port %0d: payload started on sw_tx without a transmit credit", p));
      item.tx_credits--;
      item.tx_expected_beats = 1 + header.data_beats();
      // back-to-back payloads out of a backlog, skipping the first, which refills the read pipeline after the hold
      if (item.cycles_window > 0) begin
        item.cycles_window--;
        if (item.cycles_skip > 0)
          item.cycles_skip--;
        else if (item.last_payload_full && header.byte_count == PAYLOAD_BYTES) begin
          int spacing = int'(cycle - item.last_header_cycle);
          item.cycles_count++;
          if (spacing > item.cycles_worst)
            item.cycles_worst = spacing;
        end
      end
      item.last_header_cycle = cycle;
      item.last_payload_full = header.byte_count == PAYLOAD_BYTES;
    end
    item.tx_beats.push_back(beat);
    if ((item.tx_beats.size() == item.tx_expected_beats) != (sw_tx_last[p] === 1'b1))
      fail($sformatf("port %0d: last on beat %0d of a payload of %0d beats", p, item.tx_beats.size(), item.tx_expected_beats));
    if (sw_tx_last[p] === 1'b1 || item.tx_beats.size() >= item.tx_expected_beats) begin
      payload observed = new();
      observed.decode_header(item.tx_beats[0]);
      for (int i = 0; i < observed.byte_count; i++)
        observed.data.push_back(item.tx_beats[1 + i / BEAT_BYTES][8 * (i % BEAT_BYTES) +: 8]);
      for (int i = observed.byte_count; i < BEAT_BYTES * observed.data_beats(); i++)
        if (item.tx_beats[1 + i / BEAT_BYTES][8 * (i % BEAT_BYTES) +: 8] != 8'h00) begin
          fail($sformatf("port %0d: padding byte %0d of a payload on sw_tx is not zero", p, i));
          break;
        end
      item.outbound.check_payload(observed, item.last_header_cycle, item.rate == 1'b0 && !item.switching);
      item.payloads_received++;
      if (item.loopback) begin
        transfer copy = new();
        copy.beats = item.tx_beats;
        copy.item = observed;
        copy.needs_credit = 1;
        item.replay_queue.push_back(copy);
      end
      item.tx_beats.delete();
    end
  endtask

  task automatic take_rx_beat(port_bench item, int p, longint cycle);
    if (item.receiving == null) begin
      fail($sformatf("port %0d: the bench offered a beat it does not hold", p));
      return;
    end
    if (item.beats_left == item.receiving.beats.size()) begin
      bit [255:0] head = item.receiving.beats[0];
      if (item.receiving.is_config) begin
        if (head[1:0] == TYPE_CONFIG) begin
          item.config_cycle = cycle;
          if (head[4])
            item.credit.set_pool(head[6:5], cycle);
          if (head[2] && head[3] != item.rate) begin
            item.rate = head[3];
            item.switching = 1;
            item.switch_deadline = cycle + 48;
          end else if (head[2] && item.switching) begin
            item.switch_deadline = cycle + 64;
          end
        end else begin
          item.inbound.reserved++;
        end
      end else begin
        item.credit.spend();
        item.receiving.header_cycle = cycle;
        if (!item.model_off)
          item.inbound.take_payload(item.receiving.item, cycle);
        item.payloads_injected++;
        if (item.receiving.measure) begin
          if (lk_tx_valid[p] !== 1'b0)
            fail($sformatf("port %0d: latency measurement did not start from an idle link port", p));
          item.latency_armed = 1;
          item.latency_start = cycle;
        end
      end
    end
    item.beats_left--;
    item.rx_beats_taken++;
    if (item.beats_left == 0)
      item.receiving = null;
  endtask

  task automatic drive_switch(port_bench item, int p);
    bit offer = 1'b0;

    // transmit credits: the switch buffer for this port
    sw_tx_credit[p] = 1'b0;
    if (!item.switch_reset && !item.credit_hold && sw_rx_ready[p] === 1'b1) begin
      int buffered = item.replay_queue.size() + (item.tx_beats.size() > 0 ? 1 : 0);
      if (item.tx_credits + buffered < item.switch_pool && item.tx_credits < 63) begin
        sw_tx_credit[p] = 1'b1;
        item.tx_credits++;
      end
    end

    // stalls of sw_tx
    if (item.switch_reset || item.sw_hold) begin
      sw_tx_ready[p] = 1'b0;
    end else if (item.sw_stall_left > 0) begin
      item.sw_stall_left--;
      sw_tx_ready[p] = 1'b0;
    end else if (item.switch_rng.chance(item.sw_long_percent)) begin
      item.sw_stall_left = item.switch_rng.range(16, item.sw_long_max);
      sw_tx_ready[p] = 1'b0;
    end else begin
      sw_tx_ready[p] = !item.switch_rng.chance(item.sw_stall_percent);
    end

    // next beat on sw_rx
    if (!item.switch_reset && sw_rx_ready[p] === 1'b1) begin
      if (item.receiving == null) begin
        if (item.config_queue.size() > 0) begin
          item.receiving = item.config_queue.pop_front();
        end else if (item.credit.held > 0) begin
          if (item.inject_queue.size() > 0)
            item.receiving = item.inject_queue.pop_front();
          else if (item.replay_queue.size() > 0)
            item.receiving = item.replay_queue.pop_front();
        end
        if (item.receiving != null)
          item.beats_left = item.receiving.beats.size();
      end
      if (item.receiving != null) begin
        bit gap = item.beats_left < item.receiving.beats.size() && item.switch_rng.chance(item.rx_gap_percent);
        if (item.first_rx_access_due)
          gap = 0;
        offer = !gap;
      end
    end
    if (offer) begin
      int index = item.receiving.beats.size() - item.beats_left;
      sw_rx_data[p] = item.receiving.beats[index];
      sw_rx_last[p] = item.beats_left == 1;
      sw_rx_valid[p] = 1'b1;
    end else begin
      sw_rx_valid[p] = 1'b0;
      sw_rx_last[p] = 1'b0;
    end
  endtask

  // resets

  task automatic assert_switch_reset();
    rst_sw_n = 1'b0;
    for (int p = 0; p < 2; p++) begin
      bench[p].switch_reset = 1;
      bench[p].clk_reset_window = 1;
      bench[p].clk_reset_assert_cycle = now_cycle();
      bench[p].pclk_reset_window = 1;
      bench[p].crc_lenient = 1;
      bench[p].crc_pending.delete();
      bench[p].grant_checking = 0;
      bench[p].latency_armed = 0;
      sw_stalled[p] = 0;
      tx_stalled[p] = 0;
    end
    #(SETTLE_DELAY);
    for (int p = 0; p < 2; p++) begin
      if (checks_on && (lk_rx_ready[p] !== 1'b0 || lk_tx_valid[p] !== 1'b0))
        fail($sformatf("port %0d: lk_rx_ready or lk_tx_valid did not fall at once with rst_sw_n", p));
      bench[p].outbound.switch_reset();
      bench[p].outbound.checks_quiet_until = now_cycle() + 400;
      bench[p].inbound.switch_reset();
      // a switch that keeps its count across the reset breaks the credit flow, and the checker must say so
      if (switch_fault != "keep_count")
        bench[p].credit.switch_reset();
      bench[p].tx_credits = 0;
      bench[p].replay_queue.delete();
      bench[p].inject_queue.delete();
      bench[p].receiving = null;
      bench[p].tx_beats.delete();
      sw_rx_valid[p] = 1'b0;
      sw_tx_credit[p] = 1'b0;
    end
  endtask

  task automatic release_switch_reset();
    rst_sw_n = 1'b1;
    switch_release_time = $realtime;
    for (int p = 0; p < 2; p++) begin
      bench[p].switch_reset = 0;
      bench[p].sync_free_cycle = now_cycle() + 2;
      bench[p].pclk_reset_edges = 0;
      bench[p].rise_expected = !bench[p].link_reset;
      bench[p].crc_lenient_until = bench[p].pclk_edges + 16;
      bench[p].first_rx_access_due = 1;
      bench[p].first_link_access_due = 1;
    end
  endtask

  task automatic assert_link_reset(int p);
    port_bench item = bench[p];
    lk_rst_n[p] = 1'b0;
    item.link_reset = 1;
    item.pclk_reset_window = 1;
    item.crc_lenient = 1;
    item.crc_pending.delete();
    item.abandon = 1;
    item.latency_armed = 0;
    tx_stalled[p] = 0;
    #(SETTLE_DELAY);
    if (checks_on && (lk_rx_ready[p] !== 1'b0 || lk_tx_valid[p] !== 1'b0))
      fail($sformatf("port %0d: lk_rx_ready or lk_tx_valid did not fall at once with lk_rst_n", p));
    item.outbound.link_reset(now_cycle(), 24);
    item.outbound.checks_quiet_until = now_cycle() + 400;
    lk_rx_valid[p] = 1'b0;
  endtask

  task automatic release_link_reset(int p);
    port_bench item = bench[p];
    lk_rst_n[p] = 1'b1;
    item.link_reset = 0;
    item.sync_free_cycle = now_cycle() + 2;
    item.pclk_reset_edges = 0;
    item.rise_expected = item.link_release_exact;
    item.crc_lenient_until = item.pclk_edges + 16;
    item.inbound.link_reset(now_cycle() + 16);
    item.first_link_access_due = item.send_queue.size() > 0 || item.auto_traffic;
  endtask

  // test steps

  task automatic cycles(int count);
    repeat (count) @(posedge clk_sw);
  endtask

  // the reset pins fall after time zero, so that every asynchronous reset sees an edge
  task automatic power_on();
    #(DRIVE_DELAY);
    rst_sw_n = 1'b0;
    lk_rst_n[0] = 1'b0;
    lk_rst_n[1] = 1'b0;
    for (int p = 0; p < 2; p++) begin
      bench[p].switch_reset = 1;
      bench[p].clk_reset_window = 1;
      bench[p].clk_reset_assert_cycle = 0;
      bench[p].link_reset = 1;
    end
    cycles(24);
    #(DRIVE_DELAY);
    rst_sw_n = 1'b1;
    lk_rst_n[0] = 1'b1;
    lk_rst_n[1] = 1'b1;
    for (int p = 0; p < 2; p++) begin
      bench[p].switch_reset = 0;
      bench[p].link_reset = 0;
      bench[p].pclk_reset_window = 1;
      bench[p].sync_free_cycle = now_cycle() + 2;
      bench[p].pclk_reset_edges = 0;
      bench[p].rise_expected = 1;
    end
    switch_release_time = $realtime;
    checks_on = 1;
    wait (sw_rx_ready[0] === 1'b1 && sw_rx_ready[1] === 1'b1);
    cycles(40);
    for (int p = 0; p < 2; p++)
      if (!bench[p].pclk_seen)
        fail($sformatf("port %0d: no PCLK after power-on", p));
  endtask

  task automatic send_config(int p, bit set_rate, bit rate, bit set_pool, bit [1:0] split);
    transfer item = new();
    item.beats.push_back(config_beat(set_rate, rate, set_pool, split));
    item.is_config = 1;
    bench[p].config_queue.push_back(item);
  endtask

  task automatic send_reserved(int p, int data_beats);
    transfer item = new();
    bit [255:0] head = '0;
    head[1:0] = 2'(bench[p].switch_rng.range(2, 3));
    head[9:2] = 8'hff;
    item.beats.push_back(head);
    for (int b = 0; b < data_beats; b++)
      item.beats.push_back({8{bench[p].switch_rng.next()[31:0]}});
    item.is_config = 1;
    bench[p].config_queue.push_back(item);
  endtask

  task automatic set_rate(int p, bit rate);
    send_config(p, 1'b1, rate, 1'b0, 2'd0);
    while (bench[p].config_queue.size() > 0 || bench[p].receiving != null)
      @(posedge clk_sw);
    cycles(2);
    while (bench[p].switching)
      @(posedge clk_sw);
  endtask

  task automatic drain(int limit);
    longint deadline = now_cycle() + limit;
    for (int p = 0; p < 2; p++)
      bench[p].auto_traffic = 0;
    forever begin
      bit idle = 1;
      cycles(16);
      for (int p = 0; p < 2; p++) begin
        port_bench item = bench[p];
        if (!item.link_idle() || !item.outbound.idle() || !item.switch_idle() || !item.inbound.idle()
            || lk_tx_valid[p] === 1'b1 || sw_tx_valid[p] === 1'b1)
          idle = 0;
      end
      if (idle)
        break;
      if (now_cycle() > deadline) begin
        for (int p = 0; p < 2; p++) begin
          port_bench item = bench[p];
          fail($sformatf("port %0d did not drain: link %0d, stream %0d bytes, switch %0d, inbound %0d packets",
                         p, !item.link_idle(), item.outbound.pending_bytes(), !item.switch_idle(), item.inbound.expected.size()));
        end
        break;
      end
    end
    cycles(64);
  endtask

  task automatic check_credits(string when);
    for (int p = 0; p < 2; p++) begin
      bench[p].credit.check_settled(when);
      collect(bench[p]);
    end
  endtask

  task automatic traffic(bit enable);
    for (int p = 0; p < 2; p++)
      bench[p].auto_traffic = enable;
  endtask

  // backlog on sw_tx, then payloads back to back with ready high
  task automatic measure_backlog(int hold_cycles);
    int backlog[2];
    int headers[2];
    int others[2];
    for (int p = 0; p < 2; p++) begin
      headers[p] = bench[p].header_percent;
      others[p] = bench[p].other_percent;
      bench[p].header_percent = 5;
      bench[p].other_percent = 5;
      bench[p].sw_hold = 1;
    end
    cycles(hold_cycles);
    for (int p = 0; p < 2; p++) begin
      backlog[p] = bench[p].outbound.pending_bytes() / PAYLOAD_BYTES - 2;
      bench[p].cycles_window = backlog[p] > 0 ? backlog[p] : 0;
      bench[p].last_payload_full = 0;
      bench[p].cycles_skip = 2;
      bench[p].sw_hold = 0;
    end
    cycles(12 * hold_cycles / 100 + 200);
    for (int p = 0; p < 2; p++) begin
      if (bench[p].cycles_count < 4)
        fail($sformatf("port %0d: backlog gave only %0d back-to-back payloads to measure", p, bench[p].cycles_count));
      else if (bench[p].cycles_worst > PAYLOAD_CYCLES_LIMIT)
        fail($sformatf("port %0d: full payloads left every %0d cycles from a backlog", p, bench[p].cycles_worst));
      bench[p].cycles_window = 0;
      bench[p].header_percent = headers[p];
      bench[p].other_percent = others[p];
    end
  endtask

  function automatic int payload_cycles_figure();
    return bench[0].cycles_worst > bench[1].cycles_worst ? bench[0].cycles_worst : bench[1].cycles_worst;
  endfunction

  // inbound payloads that the bench builds itself
  task automatic inject(int p, link_packet packets[$], int smallest, int largest, bit resync_head, bit measure_first);
    payload items[$];
    payload_cutter::cut(packets, bench[p].switch_rng, smallest, largest, resync_head, items);
    foreach (items[i])
      bench[p].inject_queue.push_back(bench[p].data_transfer(items[i], measure_first && i == 0));
  endtask

  `include "u3a_tb_outputs.svh"
  `include "u3a_tb_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    void'($value$plusargs("switch_fault=%s", switch_fault));
    bench[0] = new(0, seed);
    bench[1] = new(1, seed);
    $display("run %s, seed %0d, clk_sw period %0.3f ns", test, seed, period_ns);
    run_test(test);
    finish_run();
  end

endmodule
