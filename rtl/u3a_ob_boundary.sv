module u3a_ob_boundary
  import u3a_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        record_valid,
  input  logic [RECORD_BITS-1:0]      record,
  input  logic [4:0]                  record_slot,

  input  logic                        read_request,
  input  logic [5:0]                  read_address,
  output logic [RECORD_WORD_BITS-1:0] read_data,
  output logic                        read_valid
);

  // the aligner holds the record until its next close, at least three
  // cycles later, so both words are written from its registers
  logic                        second_word;
  logic                        write;
  logic                        store_ce;
  logic [5:0]                  store_address;
  logic [RECORD_WORD_BITS-1:0] store_data;

  assign write = record_valid | second_word;
  assign store_ce = write | read_request;
  assign store_address = write ? {record_slot, second_word} : read_address;
  assign store_data = second_word ? record[RECORD_BITS-1:RECORD_WORD_BITS] : record[RECORD_WORD_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      second_word <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      second_word <= record_valid;
      read_valid <= read_request & !write;
    end
  end

  u3a_sram_64x28 u_store (
    .clk   (clk),
    .ce    (store_ce),
    .we    (write),
    .addr  (store_address),
    .wdata (store_data),
    .rdata (read_data)
  );

  // checks
  assert property (@(posedge clk) disable iff (rst) second_word |-> !record_valid)
    else $error("record closed while the previous one is written");

endmodule
