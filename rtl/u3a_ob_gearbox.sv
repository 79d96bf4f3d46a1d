module u3a_ob_gearbox
  import u3a_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 word_valid,
  output logic                 word_ready,
  input  logic [31:0]          word_data,
  input  logic                 word_sop,
  input  logic                 word_eop,
  input  logic [1:0]           word_bytes,
  input  logic [1:0]           word_kind,
  input  logic                 word_bad,
  input  logic                 word_abort,

  output logic                 chunk_valid,
  input  logic                 chunk_ready,
  output logic [BEAT_BITS-1:0] chunk_data,
  output logic [5:0]           chunk_count,
  output logic [4:0]           chunk_end_index,
  output logic                 chunk_sop,
  output logic                 chunk_eop,
  output logic [1:0]           chunk_kind,
  output logic                 chunk_bad
);

  logic [3:0] words;
  logic [3:0] base;
  logic       blocked;
  logic       open;
  logic       full;
  logic       header;
  logic       item;
  logic       cut;
  logic       ending;
  logic       hold_back;
  logic       oversize;
  logic       write_word;
  logic       drop;
  logic       offer;
  logic [2:0] lane;

  // lanes in use once this cycle's chunk has been handed over
  assign base = (chunk_valid && chunk_ready) ? 4'd0 : words;
  assign blocked = chunk_valid & !chunk_ready;
  assign open = base != 4'd0;
  assign full = base == 4'd8;
  assign header = chunk_kind == KIND_HEADER;
  assign lane = base[2:0];

  assign item = word_valid & !blocked;

  // a sop that finds a packet open ends that packet first, as a reset would
  assign cut = item & !word_abort & word_sop & open;
  assign ending = item & (word_abort | word_sop) & open;

  // a full chunk goes on only with the next word of its packet, so an open
  // packet always keeps a byte here for a link reset to end
  assign hold_back = item & !word_abort & !word_sop & full & !header;
  assign oversize = item & !word_abort & !word_sop & full & header;
  assign write_word = item & !word_abort & !cut & !full;

  assign drop = (ending & header) | ((write_word | oversize) & word_eop & word_kind == KIND_HEADER & word_bad);
  assign offer = hold_back | (ending & !header) | (write_word & word_eop & !drop);

  assign word_ready = !blocked & !cut & !hold_back;

  always_ff @(posedge clk) begin
    if (rst) begin
      words <= '0;
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= blocked | offer;
      if (drop) begin
        words <= '0;
      end else if (write_word) begin
        words <= base + 4'd1;
      end else begin
        words <= base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      chunk_count <= 6'({lane, 2'b00}) + ((word_eop && word_bytes != 2'd0) ? 6'(word_bytes) : 6'd4);
      chunk_end_index <= {lane, word_eop ? word_bytes - 2'd1 : 2'd3};
      chunk_eop <= word_eop;
      chunk_bad <= word_eop & word_bad;
      if (lane == 3'd0) begin
        chunk_sop <= word_sop;
        chunk_kind <= word_kind;
      end
    end else if (ending) begin
      chunk_eop <= 1'b1;
      chunk_bad <= 1'b1;
    end
  end

  // lanes
  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic        lane_clock;
    logic [31:0] lane_data;

    u3a_clock_gate u_gate (
      .clk     (clk),
      .en      (write_word && lane == 3'(i)),
      .test_en (scan_en),
      .gclk    (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_data <= word_data;
    end

    assign chunk_data[32 * i +: 32] = lane_data;
  end

endmodule
