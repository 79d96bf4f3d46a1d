module clkgen_tb;

  localparam longint CLK_PS = 800;
  localparam int SETTLE_CYCLES = 32;
  localparam int SWITCHES_EACH_WAY = 3;

  logic       clk_sw = 1'b0;
  logic       scan_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       rst_cfg = 1'b1;
  logic [1:0] rate_sel = 2'b00;
  logic       clk;
  logic [1:0] pclk;
  logic [1:0] pclk_edge;
  logic [1:0] lk_pclk;

  logic       checking = 1'b1;
  int         errors = 0;
  int         stable [2] = '{0, 0};
  logic [1:0] rate_seen = 2'b00;
  int         switches [2][2] = '{'{0, 0}, '{0, 0}};

  u3a_clkgen dut (
    .clk_sw    (clk_sw),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_cfg   (rst_cfg),
    .rate_sel  (rate_sel),
    .clk       (clk),
    .pclk      (pclk),
    .pclk_edge (pclk_edge),
    .lk_pclk   (lk_pclk)
  );

  always #(CLK_PS / 2) clk_sw = ~clk_sw;
  always #2500 scan_clk = ~scan_clk;

  task automatic fail(input string text);
    errors++;
    $error("%0t ps: %s", $time, text);
  endtask

  always @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      stable[port] <= (rst_cfg || rate_sel[port] != rate_seen[port]) ? 0 : stable[port] + 1;
    end
    rate_seen <= rate_sel;
  end

  for (genvar port = 0; port < 2; port++) begin : monitor
    longint last_change = -1;
    longint last_rise = -1;
    longint steady_period = 0;
    longint stop_time = -1;
    logic   predicted;
    logic   div2_was;
    logic   div4_was;
    logic   div2_enable_was;
    logic   div4_enable_was;
    logic   running_was;

    // phases and periods seen at the forwarded pin
    always @(lk_pclk[port]) begin
      if (checking && last_change >= 0 && $time - last_change < CLK_PS) begin
        fail($sformatf("port %0d phase of %0d ps", port, $time - last_change));
      end
      last_change = $time;
      if (lk_pclk[port] && checking && !rst_cfg) begin
        if (last_rise >= 0 && stable[port] > SETTLE_CYCLES) begin
          if ($time - last_rise != (rate_sel[port] ? 4 : 2) * CLK_PS) begin
            fail($sformatf("port %0d period %0d ps at rate %0d", port, $time - last_rise, rate_sel[port]));
          end
        end
        if (last_rise >= 0 && ($time - last_rise == 2 * CLK_PS || $time - last_rise == 4 * CLK_PS)) begin
          if (steady_period != 0 && steady_period != $time - last_rise) begin
            switches[port][$time - last_rise == 4 * CLK_PS]++;
          end
          steady_period = $time - last_rise;
        end
        last_rise = $time;
      end
    end

    always @(posedge rst_cfg) begin
      last_rise = -1;
      steady_period = 0;
    end

    // pclk_edge against the gated output, and the enable rules
    always @(posedge clk) begin
      predicted = pclk_edge[port];
      div2_was = dut.div2_q;
      div4_was = dut.div4_q;
      div2_enable_was = dut.div2_enable[port];
      div4_enable_was = dut.div4_enable[port];
      running_was = dut.running[port];
      #1;
      if (checking && predicted != (pclk[port] && last_change == $time - 1)) begin
        fail($sformatf("port %0d pclk_edge %0b but pclk %s", port, predicted, pclk[port] ? "rose" : "did not rise"));
      end
      if (!rst_cfg && dut.div2_enable[port] != div2_enable_was && !div2_was) begin
        fail($sformatf("port %0d leg 0 enable changed where clk_div2 did not fall", port));
      end
      if (!rst_cfg && dut.div4_enable[port] != div4_enable_was && !(div4_was && !div2_was)) begin
        fail($sformatf("port %0d leg 1 enable changed where clk_div4 did not fall", port));
      end
      if (running_was && !dut.running[port]) begin
        stop_time = $time - 1;
      end
      if (!running_was && dut.running[port] && !rst_cfg) begin
        if (stop_time < 0 || $time - 1 - stop_time < 2 * CLK_PS) begin
          fail($sformatf("port %0d new leg enabled %0d ps after the old one stopped", port, $time - 1 - stop_time));
        end
      end
    end
  end

  task automatic set_rate(input int port, input logic rate);
    @(negedge clk_sw);
    rate_sel[port] = rate;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_sw);
  endtask

  initial begin
    wait_cycles(6);
    rst_cfg = 1'b0;
    wait_cycles(40);

    // port 0 alone
    for (int round = 0; round < 3; round++) begin
      set_rate(0, 1'b1);
      wait_cycles(40 + $urandom_range(0, 7));
      set_rate(0, 1'b0);
      wait_cycles(40 + $urandom_range(0, 7));
    end

    // port 1 alone
    for (int round = 0; round < 3; round++) begin
      set_rate(1, 1'b1);
      wait_cycles(40 + $urandom_range(0, 7));
      set_rate(1, 1'b0);
      wait_cycles(40 + $urandom_range(0, 7));
    end

    // both ports, overlapping at every offset within a slow period
    for (int offset = 0; offset < 8; offset++) begin
      set_rate(0, ~rate_sel[0]);
      wait_cycles(offset);
      set_rate(1, ~rate_sel[1]);
      wait_cycles(40 + $urandom_range(0, 7));
    end

    // requests that arrive during a switch
    for (int delay = 1; delay < 12; delay++) begin
      set_rate(0, ~rate_sel[0]);
      wait_cycles(delay);
      set_rate(0, ~rate_sel[0]);
      wait_cycles(delay % 4);
      set_rate(0, ~rate_sel[0]);
      wait_cycles(60);
    end

    // power-on reset in the middle of a switch
    set_rate(0, 1'b1);
    set_rate(1, 1'b1);
    wait_cycles(50);
    set_rate(0, 1'b0);
    wait_cycles(3);
    rst_cfg = 1'b1;
    rate_sel = 2'b00;
    wait_cycles(4);
    rst_cfg = 1'b0;
    wait_cycles(50);
    set_rate(1, 1'b1);
    wait_cycles(50);

    // test mode takes scan_clk everywhere
    checking = 1'b0;
    test_mode = 1'b1;
    wait_cycles(2);
    repeat (8) begin
      @(posedge scan_clk);
      #1;
      if (pclk != 2'b11 || lk_pclk != 2'b11 || pclk_edge != 2'b11) begin
        fail("pclk does not follow scan_clk in test mode");
      end
      @(negedge scan_clk);
      #1;
      if (pclk != 2'b00 || lk_pclk != 2'b00) begin
        fail("pclk does not follow scan_clk in test mode");
      end
    end

    for (int port = 0; port < 2; port++) begin
      $display("port %0d: %0d switches to Gen 2x1, %0d to Gen 2x2", port, switches[port][1], switches[port][0]);
      if (switches[port][0] < SWITCHES_EACH_WAY || switches[port][1] < SWITCHES_EACH_WAY) begin
        fail($sformatf("port %0d switched too few times", port));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog");
    $finish;
  end

endmodule
