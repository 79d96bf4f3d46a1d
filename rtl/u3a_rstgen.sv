module u3a_rstgen (
  input  logic       clk,
  input  logic [1:0] pclk,
  input  logic [1:0] pclk_edge,
  input  logic       test_mode,
  input  logic       rst_sw_n,
  input  logic       lk0_rst_n,
  input  logic       lk1_rst_n,
  output logic       rst,
  output logic [1:0] rst_link,
  output logic       rst_cfg,
  output logic [1:0] rst_pclk
);

  logic       switch_sync;
  logic [1:0] link_sync;
  logic [1:0] pclk_held;
  logic [1:0] pclk_stage;
  logic [1:0] pclk_seen;
  logic [1:0] pclk_sync;
  logic       cfg_sync;
  logic       test_rst;

  // core clock domain
  u3a_reset_sync u_switch_sync (
    .clk    (clk),
    .arst_n (rst_sw_n),
    .rst    (switch_sync)
  );

  u3a_reset_sync u_link0_sync (
    .clk    (clk),
    .arst_n (lk0_rst_n),
    .rst    (link_sync[0])
  );

  u3a_reset_sync u_link1_sync (
    .clk    (clk),
    .arst_n (lk1_rst_n),
    .rst    (link_sync[1])
  );

  // pclk domains
  // Both pclks are divided from the core clock, so the core clock synchronizers
  // assert the pclk domain resets at once. The release waits until a pclk edge
  // has passed after the synchronizers let go (pclk_seen), falls only at a core
  // clock edge that is not a pclk edge, and then leaves through one register on
  // each pclk. The ready and valid pins so stay low through the first pclk edge
  // after a reset ends, and zero-delay simulation releases at the same pclk
  // edge as silicon.
  always_ff @(posedge clk) begin
    pclk_seen[0] <= !(switch_sync | link_sync[0]) & (pclk_seen[0] | pclk_edge[0]);
    pclk_seen[1] <= !(switch_sync | link_sync[1]) & (pclk_seen[1] | pclk_edge[1]);
  end

  always_ff @(posedge clk) begin
    pclk_held[0] <= switch_sync | link_sync[0] | (pclk_held[0] & (pclk_edge[0] | !pclk_seen[0]));
    pclk_held[1] <= switch_sync | link_sync[1] | (pclk_held[1] & (pclk_edge[1] | !pclk_seen[1]));
  end

  always_ff @(posedge pclk[0]) begin
    pclk_stage[0] <= pclk_held[0];
  end

  always_ff @(posedge pclk[1]) begin
    pclk_stage[1] <= pclk_held[1];
  end

  // rst_cfg is formed from the synchronized resets, not from the pins, because
  // a gate on the pins can pulse as one reset is released and another asserted,
  // and that pulse would reset the dividers
  assign cfg_sync = switch_sync & link_sync[0] & link_sync[1];

  // test mode bypass
  assign test_rst = ~rst_sw_n;
  assign pclk_sync[0] = switch_sync | link_sync[0] | pclk_held[0] | pclk_stage[0];
  assign pclk_sync[1] = switch_sync | link_sync[1] | pclk_held[1] | pclk_stage[1];

  u3a_reset_mux u_cfg_mux (
    .func_rst  (cfg_sync),
    .test_rst  (test_rst),
    .test_mode (test_mode),
    .rst       (rst_cfg)
  );

  u3a_reset_mux u_switch_mux (
    .func_rst  (switch_sync),
    .test_rst  (test_rst),
    .test_mode (test_mode),
    .rst       (rst)
  );

  u3a_reset_mux u_link0_mux (
    .func_rst  (link_sync[0]),
    .test_rst  (test_rst),
    .test_mode (test_mode),
    .rst       (rst_link[0])
  );

  u3a_reset_mux u_link1_mux (
    .func_rst  (link_sync[1]),
    .test_rst  (test_rst),
    .test_mode (test_mode),
    .rst       (rst_link[1])
  );

  u3a_reset_mux u_pclk0_mux (
    .func_rst  (pclk_sync[0]),
    .test_rst  (test_rst),
    .test_mode (test_mode),
    .rst       (rst_pclk[0])
  );

  u3a_reset_mux u_pclk1_mux (
    .func_rst  (pclk_sync[1]),
    .test_rst  (test_rst),
    .test_mode (test_mode),
    .rst       (rst_pclk[1])
  );

  // checks
  // the core clock terms of a pclk reset change it only while it is held otherwise
  for (genvar port = 0; port < 2; port++) begin : g_check
    assert property (@(posedge clk) disable iff (test_mode) $fell(switch_sync | link_sync[port] | pclk_held[port]) |-> pclk_stage[port])
      else $error("pclk reset released by a core clock term");
    assert property (@(posedge clk) disable iff (test_mode) $rose(pclk_held[port]) |-> $past(switch_sync | link_sync[port]))
      else $error("pclk reset asserted by a core clock edge");
  end

endmodule
