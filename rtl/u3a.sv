module u3a (
  input  logic          clk_sw,
  input  logic          rst_sw_n,
  output logic          lk0_pclk,
  input  logic          lk0_rst_n,
  input  logic [31:0]   lk0_rx_data,
  input  logic          lk0_rx_valid,
  input  logic          lk0_rx_sop,
  input  logic          lk0_rx_eop,
  input  logic [1:0]    lk0_rx_bytes,
  input  logic [1:0]    lk0_rx_kind,
  output logic          lk0_rx_ready,
  output logic          lk0_rx_crc_err,
  output logic [31:0]   lk0_tx_data,
  output logic          lk0_tx_valid,
  output logic          lk0_tx_sop,
  output logic          lk0_tx_eop,
  output logic [1:0]    lk0_tx_bytes,
  output logic [1:0]    lk0_tx_kind,
  output logic          lk0_tx_bad,
  input  logic          lk0_tx_ready,
  output logic          lk1_pclk,
  input  logic          lk1_rst_n,
  input  logic [31:0]   lk1_rx_data,
  input  logic          lk1_rx_valid,
  input  logic          lk1_rx_sop,
  input  logic          lk1_rx_eop,
  input  logic [1:0]    lk1_rx_bytes,
  input  logic [1:0]    lk1_rx_kind,
  output logic          lk1_rx_ready,
  output logic          lk1_rx_crc_err,
  output logic [31:0]   lk1_tx_data,
  output logic          lk1_tx_valid,
  output logic          lk1_tx_sop,
  output logic          lk1_tx_eop,
  output logic [1:0]    lk1_tx_bytes,
  output logic [1:0]    lk1_tx_kind,
  output logic          lk1_tx_bad,
  input  logic          lk1_tx_ready,
  input  logic [255:0]  sw0_rx_data,
  input  logic          sw0_rx_valid,
  input  logic          sw0_rx_last,
  output logic          sw0_rx_ready,
  output logic          sw0_rx_credit,
  output logic [255:0]  sw0_tx_data,
  output logic          sw0_tx_valid,
  output logic          sw0_tx_last,
  input  logic          sw0_tx_ready,
  input  logic          sw0_tx_credit,
  input  logic [255:0]  sw1_rx_data,
  input  logic          sw1_rx_valid,
  input  logic          sw1_rx_last,
  output logic          sw1_rx_ready,
  output logic          sw1_rx_credit,
  output logic [255:0]  sw1_tx_data,
  output logic          sw1_tx_valid,
  output logic          sw1_tx_last,
  input  logic          sw1_tx_ready,
  input  logic          sw1_tx_credit,
  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic       clk;
  logic [1:0] pclk;
  logic [1:0] pclk_edge;
  logic [1:0] lk_pclk;
  logic [1:0] rate_sel;
  logic       rst;
  logic [1:0] rst_link;
  logic       rst_cfg;
  logic [1:0] rst_pclk;

  u3a_clkgen u_clkgen (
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

  assign lk0_pclk = lk_pclk[0];
  assign lk1_pclk = lk_pclk[1];

  u3a_rstgen u_rstgen (
    .clk       (clk),
    .pclk      (pclk),
    .pclk_edge (pclk_edge),
    .test_mode (test_mode),
    .rst_sw_n  (rst_sw_n),
    .lk0_rst_n (lk0_rst_n),
    .lk1_rst_n (lk1_rst_n),
    .rst       (rst),
    .rst_link  (rst_link),
    .rst_cfg   (rst_cfg),
    .rst_pclk  (rst_pclk)
  );

  u3a_port u_port0 (
    .clk           (clk),
    .pclk          (pclk[0]),
    .rst           (rst),
    .rst_link      (rst_link[0]),
    .rst_cfg       (rst_cfg),
    .rst_pclk      (rst_pclk[0]),
    .pclk_edge     (pclk_edge[0]),
    .rate_sel      (rate_sel[0]),
    .scan_en       (scan_en),
    .lk_rx_data    (lk0_rx_data),
    .lk_rx_valid   (lk0_rx_valid),
    .lk_rx_sop     (lk0_rx_sop),
    .lk_rx_eop     (lk0_rx_eop),
    .lk_rx_bytes   (lk0_rx_bytes),
    .lk_rx_kind    (lk0_rx_kind),
    .lk_rx_ready   (lk0_rx_ready),
    .lk_rx_crc_err (lk0_rx_crc_err),
    .lk_tx_data    (lk0_tx_data),
    .lk_tx_valid   (lk0_tx_valid),
    .lk_tx_sop     (lk0_tx_sop),
    .lk_tx_eop     (lk0_tx_eop),
    .lk_tx_bytes   (lk0_tx_bytes),
    .lk_tx_kind    (lk0_tx_kind),
    .lk_tx_bad     (lk0_tx_bad),
    .lk_tx_ready   (lk0_tx_ready),
    .sw_rx_data    (sw0_rx_data),
    .sw_rx_valid   (sw0_rx_valid),
    .sw_rx_last    (sw0_rx_last),
    .sw_rx_ready   (sw0_rx_ready),
    .sw_rx_credit  (sw0_rx_credit),
    .sw_tx_data    (sw0_tx_data),
    .sw_tx_valid   (sw0_tx_valid),
    .sw_tx_last    (sw0_tx_last),
    .sw_tx_ready   (sw0_tx_ready),
    .sw_tx_credit  (sw0_tx_credit)
  );

  u3a_port u_port1 (
    .clk           (clk),
    .pclk          (pclk[1]),
    .rst           (rst),
    .rst_link      (rst_link[1]),
    .rst_cfg       (rst_cfg),
    .rst_pclk      (rst_pclk[1]),
    .pclk_edge     (pclk_edge[1]),
    .rate_sel      (rate_sel[1]),
    .scan_en       (scan_en),
    .lk_rx_data    (lk1_rx_data),
    .lk_rx_valid   (lk1_rx_valid),
    .lk_rx_sop     (lk1_rx_sop),
    .lk_rx_eop     (lk1_rx_eop),
    .lk_rx_bytes   (lk1_rx_bytes),
    .lk_rx_kind    (lk1_rx_kind),
    .lk_rx_ready   (lk1_rx_ready),
    .lk_rx_crc_err (lk1_rx_crc_err),
    .lk_tx_data    (lk1_tx_data),
    .lk_tx_valid   (lk1_tx_valid),
    .lk_tx_sop     (lk1_tx_sop),
    .lk_tx_eop     (lk1_tx_eop),
    .lk_tx_bytes   (lk1_tx_bytes),
    .lk_tx_kind    (lk1_tx_kind),
    .lk_tx_bad     (lk1_tx_bad),
    .lk_tx_ready   (lk1_tx_ready),
    .sw_rx_data    (sw1_rx_data),
    .sw_rx_valid   (sw1_rx_valid),
    .sw_rx_last    (sw1_rx_last),
    .sw_rx_ready   (sw1_rx_ready),
    .sw_rx_credit  (sw1_rx_credit),
    .sw_tx_data    (sw1_tx_data),
    .sw_tx_valid   (sw1_tx_valid),
    .sw_tx_last    (sw1_tx_last),
    .sw_tx_ready   (sw1_tx_ready),
    .sw_tx_credit  (sw1_tx_credit)
  );

  // the chains are stitched after placement
  assign scan_out = '0;

endmodule
