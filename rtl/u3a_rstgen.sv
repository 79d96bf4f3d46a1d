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
  assign rst_cfg = test_mode ? ~rst_sw_n : (switch_sync & link_sync[0] & link_sync[1]);

  // test mode bypass
  assign rst = test_mode ? ~rst_sw_n : switch_sync;
  assign rst_link[0] = test_mode ? ~rst_sw_n : link_sync[0];
  assign rst_link[1] = test_mode ? ~rst_sw_n : link_sync[1];
  assign rst_pclk[0] = test_mode ? ~rst_sw_n : (switch_sync | link_sync[0] | pclk_held[0] | pclk_stage[0]);
  assign rst_pclk[1] = test_mode ? ~rst_sw_n : (switch_sync | link_sync[1] | pclk_held[1] | pclk_stage[1]);

endmodule
