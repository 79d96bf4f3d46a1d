`timescale 1ns/1ps

module u3a_xcheck_tb;
  localparam real PERIOD = 0.8;
  localparam real DRIVE_DELAY = 0.1;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int CREDITS_HELD = 8;

  logic clk_sw = 1'b0;
  logic rst_sw_n = 1'b0;
  logic lk_rst_n = 1'b0;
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
    .scan_clk       (1'b0),
    .rst_sw_n       (rst_sw_n),
    .lk0_rst_n      (lk_rst_n),
    .lk1_rst_n      (lk_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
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

  always #(PERIOD / 2.0) clk_sw = ~clk_sw;

  bit checking;
  bit sending = 1'b1;
  bit rate_due[2];
  int unknown_cycles;
  int last_unknown_cycle;
  realtime last_rise[2];
  realtime pclk_period[2];
  int checked_cycles;
  int words_sent[2];
  int words_received[2];
  int packets_sent[2];
  int payloads_looped[2];

  // every output but the data buses (lkN_tx_data, swN_tx_data and scan_out)
  function automatic bit control_unknown(int p, output string names);
    names = "";
    if ($isunknown(lk_pclk[p])) names = {names, " pclk"};
    if ($isunknown(lk_rx_ready[p])) names = {names, " rx_ready"};
    if ($isunknown(lk_rx_crc_err[p])) names = {names, " rx_crc_err"};
    if ($isunknown(lk_tx_valid[p])) names = {names, " tx_valid"};
    if ($isunknown(lk_tx_sop[p])) names = {names, " tx_sop"};
    if ($isunknown(lk_tx_eop[p])) names = {names, " tx_eop"};
    if ($isunknown(lk_tx_bytes[p])) names = {names, " tx_bytes"};
    if ($isunknown(lk_tx_kind[p])) names = {names, " tx_kind"};
    if ($isunknown(lk_tx_bad[p])) names = {names, " tx_bad"};
    if ($isunknown(sw_rx_ready[p])) names = {names, " sw_rx_ready"};
    if ($isunknown(sw_rx_credit[p])) names = {names, " sw_rx_credit"};
    if ($isunknown(sw_tx_valid[p])) names = {names, " sw_tx_valid"};
    if ($isunknown(sw_tx_last[p])) names = {names, " sw_tx_last"};
    return names != "";
  endfunction

  // sampled between edges, where zero-delay outputs have settled
  always @(negedge clk_sw) begin
    if (checking) begin
      checked_cycles++;
      for (int p = 0; p < 2; p++) begin
        string names;
        if (control_unknown(p, names)) begin
          unknown_cycles++;
          last_unknown_cycle = int'($realtime / PERIOD);
          if (unknown_cycles <= 20)
            $display("cycle %0d: port %0d has unknown%s", int'($realtime / PERIOD), p, names);
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port

    // link layer sending packets of kind 2, which pass unchecked, and never stalling
    initial begin
      int length;
      int word_index;
      int words;
      lk_rx_valid[p] = 1'b0;
      lk_rx_sop[p] = 1'b0;
      lk_rx_eop[p] = 1'b0;
      lk_rx_bytes[p] = 2'd0;
      lk_rx_kind[p] = 2'd2;
      lk_rx_data[p] = '0;
      lk_tx_ready[p] = 1'b1;
      wait (checking);
      forever begin
        @(posedge lk_pclk[p]);
        pclk_period[p] = $realtime - last_rise[p];
        last_rise[p] = $realtime;
        if (lk_tx_valid[p] === 1'b1)
          words_received[p]++;
        if (lk_rx_valid[p] === 1'b1 && lk_rx_ready[p] === 1'b1) begin
          words_sent[p]++;
          word_index++;
          if (word_index == words) begin
            packets_sent[p]++;
            word_index = 0;
            words = 0;
          end
        end
        #(DRIVE_DELAY);
        if (words == 0 && sending) begin
          length = 1 + (packets_sent[p] * 37 + p * 11) % 90;
          words = (length + 3) / 4;
        end
        lk_rx_valid[p] = words != 0;
        lk_rx_sop[p] = word_index == 0;
        lk_rx_eop[p] = word_index == words - 1;
        lk_rx_bytes[p] = 2'(length);
        lk_rx_data[p] = {8'(packets_sent[p]), 8'(word_index), 8'(p), 8'h5a};
      end
    end

    // switch looping payloads back from sw_tx to sw_rx within the receive credits
    initial begin
      logic [256:0] beats[$];
      int complete;
      int rx_credits;
      int tx_credits_given;
      int headers_sent;
      bit in_payload;
      bit config_beat;
      bit header_next;
      sw_rx_valid[p] = 1'b0;
      sw_rx_last[p] = 1'b0;
      sw_rx_data[p] = '0;
      sw_tx_ready[p] = 1'b1;
      sw_tx_credit[p] = 1'b0;
      header_next = 1'b1;
      forever begin
        @(posedge clk_sw);
        if (sw_tx_valid[p] === 1'b1 && sw_tx_ready[p] === 1'b1) begin
          if (header_next)
            headers_sent++;
          header_next = sw_tx_last[p] === 1'b1;
          beats.push_back({sw_tx_last[p], sw_tx_data[p]});
          if (sw_tx_last[p] === 1'b1)
            complete++;
        end
        if (sw_rx_credit[p] === 1'b1)
          rx_credits++;
        if (sw_rx_valid[p] === 1'b1 && sw_rx_ready[p] === 1'b1) begin
          if (config_beat) begin
            rate_due[p] = 1'b0;
          end else begin
            in_payload = sw_rx_last[p] !== 1'b1;
            if (!in_payload) begin
              payloads_looped[p]++;
              complete--;
            end
            void'(beats.pop_front());
          end
        end
        #(DRIVE_DELAY);
        sw_tx_credit[p] = checking && tx_credits_given - headers_sent < CREDITS_HELD;
        if (sw_tx_credit[p])
          tx_credits_given++;
        config_beat = !in_payload && rate_due[p];
        if (config_beat) begin
          sw_rx_data[p] = 256'h0d;
          sw_rx_last[p] = 1'b1;
          sw_rx_valid[p] = 1'b1;
        end else if (in_payload || (complete > 0 && rx_credits > 0)) begin
          if (!in_payload)
            rx_credits--;
          sw_rx_data[p] = beats[0][255:0];
          sw_rx_last[p] = beats[0][256];
          sw_rx_valid[p] = 1'b1;
          in_payload = 1'b1;
        end else begin
          sw_rx_valid[p] = 1'b0;
          sw_rx_last[p] = 1'b0;
        end
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk_sw);
  endtask

  int errors;

  task automatic check_period(realtime expected);
    for (int p = 0; p < 2; p++) begin
      if (pclk_period[p] < expected - 0.001 || pclk_period[p] > expected + 0.001) begin
        errors++;
        $display("port %0d: PCLK period %0.3f ns, expected %0.3f ns", p, pclk_period[p], expected);
      end
    end
  endtask

  initial begin

    // power-on reset
    cycles(RESET_CYCLES);
    #(DRIVE_DELAY);
    rst_sw_n = 1'b1;
    lk_rst_n = 1'b1;
    cycles(SETTLE_CYCLES);
    checking = 1'b1;

    // traffic at Gen 2x2, then at Gen 2x1 after a configuration packet on each port
    cycles(2000);
    check_period(2.0 * PERIOD);
    rate_due = '{1'b1, 1'b1};
    wait (!rate_due[0] && !rate_due[1]);
    cycles(3000);
    check_period(4.0 * PERIOD);
    sending = 1'b0;
    cycles(3000);

    for (int p = 0; p < 2; p++) begin
      $display("port %0d: %0d packets of %0d words sent, %0d words received, %0d payloads looped back",
               p, packets_sent[p], words_sent[p], words_received[p], payloads_looped[p]);
      if (words_sent[p] == 0 || words_received[p] != words_sent[p]) begin
        errors++;
        $display("port %0d: traffic did not come back whole", p);
      end
    end
    if (unknown_cycles > 0) begin
      errors++;
      $display("last unknown control output at cycle %0d", last_unknown_cycle);
    end
    if (errors > 0) begin
      $display("XCHECK FAIL: %0d of %0d checked cycles with an unknown control output", unknown_cycles, checked_cycles * 2);
      $error("unknown control outputs");
    end else begin
      $display("XCHECK PASS: %0d cycles with every control output known", checked_cycles);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 40000);
    $display("XCHECK FAIL: time-out");
    $error("time-out");
    $finish;
  end
endmodule
