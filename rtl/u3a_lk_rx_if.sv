module u3a_lk_rx_if (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst,
  input  logic        rst_link,
  input  logic        rst_pclk,
  input  logic        pclk_edge,

  input  logic [31:0] lk_rx_data,
  input  logic        lk_rx_valid,
  input  logic        lk_rx_sop,
  input  logic        lk_rx_eop,
  input  logic [1:0]  lk_rx_bytes,
  input  logic [1:0]  lk_rx_kind,
  output logic        lk_rx_ready,
  output logic        lk_rx_crc_err,

  output logic        arrive,
  output logic [31:0] arrive_data,
  output logic        arrive_sop,
  output logic        arrive_eop,
  output logic [1:0]  arrive_bytes,
  output logic [1:0]  arrive_kind,
  input  logic [2:0]  space,
  input  logic        crc_error
);

  // pclk side
  logic        capture_valid;
  logic [31:0] capture_data;
  logic        capture_sop;
  logic        capture_eop;
  logic [1:0]  capture_bytes;
  logic [1:0]  capture_kind;
  logic        ready;
  logic        crc_err;
  logic        room_one;
  logic        room_two;
  logic        error_flag;
  logic        take;

  assign take = lk_rx_valid & ready;

  always_ff @(posedge pclk) begin
    capture_data <= lk_rx_data;
    capture_sop <= lk_rx_sop;
    capture_eop <= lk_rx_eop;
    capture_bytes <= lk_rx_bytes;
    capture_kind <= lk_rx_kind;
  end

  // ready promises a word at the next edge, so a word taken now needs a
  // second free place
  always_ff @(posedge pclk) begin
    if (rst_pclk) begin
      capture_valid <= 1'b0;
      ready <= 1'b0;
      crc_err <= 1'b0;
    end else begin
      capture_valid <= take;
      ready <= take ? room_two : room_one;
      crc_err <= error_flag;
    end
  end

  assign lk_rx_ready = ready & !rst_pclk;
  assign lk_rx_crc_err = crc_err;

  // clk side takes each word in the cycle after its pclk edge
  logic after_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_edge <= 1'b0;
    end else begin
      after_edge <= pclk_edge;
    end
  end

  assign arrive = after_edge & capture_valid;
  assign arrive_data = capture_data;
  assign arrive_sop = capture_sop;
  assign arrive_eop = capture_eop;
  assign arrive_bytes = capture_bytes;
  assign arrive_kind = capture_kind;

  // registers that pclk samples change only at clk edges that are not pclk edges
  always_ff @(posedge clk) begin
    if (!pclk_edge) begin
      room_one <= space != 3'd0;
      room_two <= space > 3'd1;
    end
  end

  // one crc_err cycle per failed packet, cleared by a link reset
  logic [2:0] error_count;
  logic [2:0] error_total;

  assign error_total = error_count + 3'(crc_error);

  always_ff @(posedge clk) begin
    if (rst || rst_link) begin
      error_count <= '0;
      error_flag <= 1'b0;
    end else if (after_edge) begin
      error_flag <= error_total != 3'd0;
      error_count <= error_total - 3'(error_total != 3'd0);
    end else begin
      error_count <= error_total;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst) !(error_count == 3'd7 && crc_error))
    else $error("crc error count overflow");

endmodule
