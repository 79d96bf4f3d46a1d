module u3a_ib_gearbox (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_link,

  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [4:0]   head_last,
  input  logic         head_sop,
  input  logic         head_eop,
  input  logic [1:0]   head_kind,
  input  logic         head_bad,
  output logic         head_pop,

  output logic         word_valid,
  output logic [31:0]  word_data,
  output logic         word_sop,
  output logic         word_eop,
  output logic [1:0]   word_bytes,
  output logic [1:0]   word_kind,
  output logic         word_bad,
  input  logic         word_ready
);

  logic [2:0] index;
  logic       drop;
  logic       last_word;
  logic       discard;
  logic       load;

  assign last_word = index == head_last[4:2];

  // while the link is in reset every chunk is dropped, and afterwards
  // chunks are dropped until the start of a packet
  assign discard = head_valid && (rst_link || (drop && !(head_sop && (index == 3'd0))));
  assign load = head_valid && !discard && (!word_valid || word_ready);
  assign head_pop = discard || (load && last_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      index <= 3'd0;
      drop <= 1'b1;
      word_valid <= 1'b0;
    end else if (rst_link) begin
      index <= 3'd0;
      drop <= 1'b1;
      word_valid <= 1'b0;
    end else begin
      if (discard) begin
        index <= 3'd0;
      end else if (load) begin
        index <= last_word ? 3'd0 : index + 3'd1;
        drop <= 1'b0;
      end

      if (load) begin
        word_valid <= 1'b1;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word_data <= head_data[index * 32 +: 32];
      word_sop <= head_sop && (index == 3'd0);
      word_eop <= head_eop && last_word;
      word_bytes <= last_word ? head_last[1:0] + 2'd1 : 2'd0;
      word_kind <= head_kind;
      word_bad <= head_bad && head_eop && last_word;
    end
  end

endmodule
