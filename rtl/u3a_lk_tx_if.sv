module u3a_lk_tx_if (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_link,
  input  logic        pclk,
  input  logic        rst_pclk,
  input  logic        pclk_edge,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_sop,
  input  logic        word_eop,
  input  logic [1:0]  word_bytes,
  input  logic [1:0]  word_kind,
  input  logic        word_bad,
  output logic        word_ready,

  output logic [31:0] lk_tx_data,
  output logic        lk_tx_valid,
  output logic        lk_tx_sop,
  output logic        lk_tx_eop,
  output logic [1:0]  lk_tx_bytes,
  output logic [1:0]  lk_tx_kind,
  output logic        lk_tx_bad,
  input  logic        lk_tx_ready
);

  // transfer register, changed only at clk edges that are not pclk edges
  logic        transfer_valid;
  logic [31:0] transfer_data;
  logic        transfer_sop;
  logic        transfer_eop;
  logic [1:0]  transfer_bytes;
  logic [1:0]  transfer_kind;
  logic        transfer_bad;
  logic        after_edge;
  logic        taken;
  logic        consumed;
  logic        held;

  logic        flush;

  // taken is a pclk register, so it is read only in the cycle after a pclk edge
  assign consumed = after_edge && taken;
  assign held = transfer_valid && !consumed;
  assign word_ready = !pclk_edge && !held && !flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_edge <= 1'b0;
    end else begin
      after_edge <= pclk_edge;
    end
  end

  // a reset seen at a pclk edge empties the transfer register at the next edge
  always_ff @(posedge clk) begin
    flush <= rst || rst_link || (flush && pclk_edge);
  end

  always_ff @(posedge clk) begin
    if (!pclk_edge) begin
      if (rst || rst_link || flush) begin
        transfer_valid <= 1'b0;
      end else if (word_valid && word_ready) begin
        transfer_valid <= 1'b1;
      end else if (consumed) begin
        transfer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_ready) begin
      transfer_data <= word_data;
      transfer_sop <= word_sop;
      transfer_eop <= word_eop;
      transfer_bytes <= word_bytes;
      transfer_kind <= word_kind;
      transfer_bad <= word_bad;
    end
  end

  // output registers at the pins, held by lk_tx_ready
  logic out_valid;
  logic take;

  assign take = transfer_valid && (!out_valid || lk_tx_ready);
  assign lk_tx_valid = out_valid && !rst_pclk;

  always_ff @(posedge pclk) begin
    if (rst_pclk) begin
      out_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      out_valid <= take || (out_valid && !lk_tx_ready);
      taken <= take;
    end
  end

  always_ff @(posedge pclk) begin
    if (take) begin
      lk_tx_data <= transfer_data;
    end
  end

  // framing outputs are reset so that no control pin is unknown before the
  // first word
  always_ff @(posedge pclk) begin
    if (rst_pclk) begin
      lk_tx_sop <= 1'b0;
      lk_tx_eop <= 1'b0;
      lk_tx_bytes <= 2'd0;
      lk_tx_kind <= 2'd0;
      lk_tx_bad <= 1'b0;
    end else if (take) begin
      lk_tx_sop <= transfer_sop;
      lk_tx_eop <= transfer_eop;
      lk_tx_bytes <= transfer_bytes;
      lk_tx_kind <= transfer_kind;
      lk_tx_bad <= transfer_bad;
    end
  end

endmodule
