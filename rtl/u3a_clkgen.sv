module u3a_clkgen (
  input  logic       clk_sw,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_cfg,
  input  logic [1:0] rate_sel,
  output logic       clk,
  output logic [1:0] pclk,
  output logic [1:0] pclk_edge,
  output logic [1:0] lk_pclk
);

  logic       div2_q;
  logic       div4_q;
  logic       phase2_q;
  logic       phase4_q;
  logic       clk_div2;
  logic       clk_div4;
  logic       div2_falls;
  logic       div4_falls;
  logic [1:0] div2_enable;
  logic [1:0] div4_enable;
  logic [1:0] target_leg;
  logic [1:0] gap_done;
  logic [1:0] running;
  logic [1:0] stop_leg;
  logic [1:0] start_leg;
  logic [1:0] leg0_clk;
  logic [1:0] leg1_clk;
  logic [1:0] gated_clk;
  logic [1:0] scan_delayed;
  logic [1:0] scan_pclk;

  // core clock
  u3a_clock_mux u_clk_mux (
    .clk0    (clk_sw),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk)
  );

  // dividers
  // div4_q toggles where div2_q rises, so both divided clocks rise together
  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      div2_q <= 1'b0;
      div4_q <= 1'b0;
    end else begin
      div2_q <= ~div2_q;
      div4_q <= div4_q ^ ~div2_q;
    end
  end

  // the generated clocks are defined on these buffers, never on the registers
  u3a_clock_buf u_div2_buf (
    .clk_in  (div2_q),
    .clk_out (clk_div2)
  );

  u3a_clock_buf u_div4_buf (
    .clk_in  (div4_q),
    .clk_out (clk_div4)
  );

  // divider phase for the core clock logic
  // The dividers are clocked from the root, well ahead of the tree's leaves, so the logic
  // that follows their phase reads a copy clocked on the tree. Reading the dividers
  // themselves would need about 250 ps of hold delay on every such path.
  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      phase2_q <= 1'b0;
      phase4_q <= 1'b0;
    end else begin
      phase2_q <= ~phase2_q;
      phase4_q <= phase4_q ^ ~phase2_q;
    end
  end

  assign div2_falls = phase2_q;
  assign div4_falls = phase4_q & ~phase2_q;

  // rate switch sequencers
  // an enable changes only at an edge where its own divided clock falls, and
  // the new leg starts no earlier than two cycles after the old one stopped
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      running[port] = div2_enable[port] | div4_enable[port];
      stop_leg[port] = running[port] & (rate_sel[port] != target_leg[port]) & (target_leg[port] ? div4_falls : div2_falls);
      start_leg[port] = ~running[port] & gap_done[port] & (target_leg[port] ? div4_falls : div2_falls);
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (rst_cfg) begin
        div2_enable[port] <= 1'b1;
        div4_enable[port] <= 1'b0;
        target_leg[port] <= 1'b0;
        gap_done[port] <= 1'b0;
      end else if (stop_leg[port]) begin
        div2_enable[port] <= 1'b0;
        div4_enable[port] <= 1'b0;
        target_leg[port] <= rate_sel[port];
        gap_done[port] <= 1'b0;
      end else if (start_leg[port]) begin
        div2_enable[port] <= ~target_leg[port];
        div4_enable[port] <= target_leg[port];
      end else if (!running[port]) begin
        gap_done[port] <= 1'b1;
      end
    end
  end

  // next edge rises on the gated output
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      pclk_edge[port] = test_mode | (~rst_cfg & ~phase2_q & (div2_enable[port] | (div4_enable[port] & ~phase4_q)));
    end
  end

  // port 0 clock mux
  u3a_clock_gate u_pclk0_leg0 (
    .clk     (clk_div2),
    .en      (div2_enable[0]),
    .test_en (scan_en),
    .gclk    (leg0_clk[0])
  );

  u3a_clock_gate u_pclk0_leg1 (
    .clk     (clk_div4),
    .en      (div4_enable[0]),
    .test_en (scan_en),
    .gclk    (leg1_clk[0])
  );

  u3a_clock_or u_pclk0_or (
    .clk0    (leg0_clk[0]),
    .clk1    (leg1_clk[0]),
    .clk_out (gated_clk[0])
  );

  // two delay cells on the scan leg stand in for the divider, its buffer, the
  // gate and the OR (about 200 ps at the slow corner), so that the pclk loads
  // stay in line with the core clock loads during shift
  u3a_delay_cell u_pclk0_scan_delay0 (
    .clk_in  (clk),
    .clk_out (scan_delayed[0])
  );

  u3a_delay_cell u_pclk0_scan_delay1 (
    .clk_in  (scan_delayed[0]),
    .clk_out (scan_pclk[0])
  );

  u3a_clock_mux u_pclk0_mux (
    .clk0    (gated_clk[0]),
    .clk1    (scan_pclk[0]),
    .sel     (test_mode),
    .clk_out (pclk[0])
  );

  u3a_clock_buf u_lk0_pclk_buf (
    .clk_in  (pclk[0]),
    .clk_out (lk_pclk[0])
  );

  // port 1 clock mux
  u3a_clock_gate u_pclk1_leg0 (
    .clk     (clk_div2),
    .en      (div2_enable[1]),
    .test_en (scan_en),
    .gclk    (leg0_clk[1])
  );

  u3a_clock_gate u_pclk1_leg1 (
    .clk     (clk_div4),
    .en      (div4_enable[1]),
    .test_en (scan_en),
    .gclk    (leg1_clk[1])
  );

  u3a_clock_or u_pclk1_or (
    .clk0    (leg0_clk[1]),
    .clk1    (leg1_clk[1]),
    .clk_out (gated_clk[1])
  );

  u3a_delay_cell u_pclk1_scan_delay0 (
    .clk_in  (clk),
    .clk_out (scan_delayed[1])
  );

  u3a_delay_cell u_pclk1_scan_delay1 (
    .clk_in  (scan_delayed[1]),
    .clk_out (scan_pclk[1])
  );

  u3a_clock_mux u_pclk1_mux (
    .clk0    (gated_clk[1]),
    .clk1    (scan_pclk[1]),
    .sel     (test_mode),
    .clk_out (pclk[1])
  );

  u3a_clock_buf u_lk1_pclk_buf (
    .clk_in  (pclk[1]),
    .clk_out (lk_pclk[1])
  );

  // checks
  // every pclk edge is two or more clk cycles from the next, which the link
  // interfaces rely on to move a word between the two clocks
  for (genvar port = 0; port < 2; port++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_cfg || test_mode) pclk_edge[port] |=> !pclk_edge[port])
      else $error("pclk edges closer than two clk cycles");
  end

endmodule
