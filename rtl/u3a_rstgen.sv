module u3a_rstgen (
  input  logic       clk,
  input  logic [1:0] pclk,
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
  logic [1:0] pclk_link_sync;
  logic [1:0] pclk_switch_sync;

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

  // pclk domains, asserted by either pin
  // each pin has a synchronizer of its own in each pclk domain, so that no
  // raw reset passes through a gate to a synchronizer
  u3a_reset_sync u_pclk0_link_sync (
    .clk    (pclk[0]),
    .arst_n (lk0_rst_n),
    .rst    (pclk_link_sync[0])
  );

  u3a_reset_sync u_pclk0_switch_sync (
    .clk    (pclk[0]),
    .arst_n (rst_sw_n),
    .rst    (pclk_switch_sync[0])
  );

  u3a_reset_sync u_pclk1_link_sync (
    .clk    (pclk[1]),
    .arst_n (lk1_rst_n),
    .rst    (pclk_link_sync[1])
  );

  u3a_reset_sync u_pclk1_switch_sync (
    .clk    (pclk[1]),
    .arst_n (rst_sw_n),
    .rst    (pclk_switch_sync[1])
  );

  // rst_cfg is formed from the synchronized resets, not from the pins, because
  // a gate on the pins can pulse as one reset is released and another asserted,
  // and that pulse would reset the dividers
  assign rst_cfg = test_mode ? ~rst_sw_n : (switch_sync & link_sync[0] & link_sync[1]);

  // test mode bypass
  assign rst = test_mode ? ~rst_sw_n : switch_sync;
  assign rst_link[0] = test_mode ? ~rst_sw_n : link_sync[0];
  assign rst_link[1] = test_mode ? ~rst_sw_n : link_sync[1];
  assign rst_pclk[0] = test_mode ? ~rst_sw_n : (pclk_link_sync[0] | pclk_switch_sync[0]);
  assign rst_pclk[1] = test_mode ? ~rst_sw_n : (pclk_link_sync[1] | pclk_switch_sync[1]);

endmodule
