module u3a_crc_step #(
  parameter int              WIDTH     = 32,
  parameter logic [WIDTH-1:0] POLY     = 32'hEDB88320,
  parameter int              DATA_BITS = 32
) (
  input  logic [WIDTH-1:0]     state,
  input  logic [DATA_BITS-1:0] data,
  output logic [WIDTH-1:0]     next
);

  localparam int TERM_BITS = WIDTH + DATA_BITS;

  // runs the bit-serial update on dependency sets, so that each result bit
  // becomes one xor of state bits (low part) and data bits (high part)
  function automatic logic [TERM_BITS-1:0] term(int result_bit);
    logic [TERM_BITS-1:0] depends [WIDTH];
    logic [TERM_BITS-1:0] feedback;
    for (int i = 0; i < WIDTH; i++) begin
      depends[i] = TERM_BITS'(1) << i;
    end
    for (int k = 0; k < DATA_BITS; k++) begin
      feedback = depends[0] ^ (TERM_BITS'(1) << (WIDTH + k));
      for (int i = 0; i < WIDTH - 1; i++) begin
        depends[i] = POLY[i] ? depends[i + 1] ^ feedback : depends[i + 1];
      end
      depends[WIDTH - 1] = POLY[WIDTH - 1] ? feedback : '0;
    end
    return depends[result_bit];
  endfunction

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    localparam logic [TERM_BITS-1:0] TERM = term(i);
    assign next[i] = ^({data, state} & TERM);
  end

endmodule
