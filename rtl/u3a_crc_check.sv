module u3a_crc_check
  import u3a_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_link,
  input  logic        scan_en,

  input  logic        arrive,
  input  logic [31:0] arrive_data,
  input  logic        arrive_sop,
  input  logic        arrive_eop,
  input  logic [1:0]  arrive_bytes,
  input  logic [1:0]  arrive_kind,
  output logic [2:0]  space,
  output logic        crc_error,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        word_sop,
  output logic        word_eop,
  output logic [1:0]  word_bytes,
  output logic [1:0]  word_kind,
  output logic        word_bad,
  output logic        word_abort
);

  localparam int          DEPTH       = 4;
  localparam logic [31:0] CRC32_CHECK = 32'hDEBB20E3;

  // framing
  logic       open;
  logic [1:0] open_kind;
  logic [2:0] open_words;
  logic       load;

  assign load = arrive & (arrive_sop | open);

  always_ff @(posedge clk) begin
    if (rst || rst_link) begin
      open <= 1'b0;
      open_kind <= '0;
      open_words <= '0;
    end else if (load) begin
      open <= !arrive_eop;
      if (arrive_sop) begin
        open_kind <= arrive_kind;
        open_words <= 3'd1;
      end else if (!open_words[2]) begin
        open_words <= open_words + 3'd1;
      end
    end
  end

  // check stage
  logic        check_valid;
  logic [31:0] check_data;
  logic        check_sop;
  logic        check_eop;
  logic [1:0]  check_bytes;
  logic [1:0]  check_kind;
  logic [2:0]  check_index;
  logic        check_clock;

  u3a_clock_gate u_check_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_data <= arrive_data;
    check_sop <= arrive_sop;
    check_eop <= arrive_eop;
    check_bytes <= arrive_bytes;
    check_kind <= arrive_sop ? arrive_kind : open_kind;
    check_index <= arrive_sop ? 3'd0 : open_words;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= load;
    end
  end

  // crc-32 over every byte, four bytes a step
  logic [31:0] crc32;
  logic [31:0] crc32_seed;
  logic [31:0] crc32_after [4];

  assign crc32_seed = check_sop ? 32'hFFFFFFFF : crc32;

  u3a_crc_step #(.WIDTH(32), .POLY(32'hEDB88320), .DATA_BITS(8)) u_crc32_byte1 (
    .state (crc32_seed),
    .data  (check_data[7:0]),
    .next  (crc32_after[1])
  );

  u3a_crc_step #(.WIDTH(32), .POLY(32'hEDB88320), .DATA_BITS(16)) u_crc32_byte2 (
    .state (crc32_seed),
    .data  (check_data[15:0]),
    .next  (crc32_after[2])
  );

  u3a_crc_step #(.WIDTH(32), .POLY(32'hEDB88320), .DATA_BITS(24)) u_crc32_byte3 (
    .state (crc32_seed),
    .data  (check_data[23:0]),
    .next  (crc32_after[3])
  );

  u3a_crc_step #(.WIDTH(32), .POLY(32'hEDB88320), .DATA_BITS(32)) u_crc32_byte4 (
    .state (crc32_seed),
    .data  (check_data),
    .next  (crc32_after[0])
  );

  always_ff @(posedge clk) begin
    if (check_valid) begin
      crc32 <= crc32_after[check_eop ? check_bytes : 2'd0];
    end
  end

  // crc-16 over header bytes 0 to 11
  logic [15:0] crc16;
  logic [15:0] crc16_seed;
  logic [15:0] crc16_after;

  assign crc16_seed = check_sop ? 16'hFFFF : crc16;

  u3a_crc_step #(.WIDTH(16), .POLY(16'hD008), .DATA_BITS(32)) u_crc16 (
    .state (crc16_seed),
    .data  (check_data),
    .next  (crc16_after)
  );

  always_ff @(posedge clk) begin
    if (check_valid && check_index < 3'd3) begin
      crc16 <= crc16_after;
    end
  end

  // crc-5 of the link control word in header bytes 14 and 15
  logic [4:0] crc5_after;
  logic       header_good;

  u3a_crc_step #(.WIDTH(5), .POLY(5'h14), .DATA_BITS(11)) u_crc5 (
    .state (5'h1F),
    .data  (check_data[26:16]),
    .next  (crc5_after)
  );

  assign header_good = (check_index == 3'd3)
      && (check_bytes == 2'd0)
      && ((crc16 ^ 16'hFFFF) == check_data[15:0])
      && ((crc5_after ^ 5'h1F) == check_data[31:27]);

  // verdict, in the cycle after the eop word
  logic       verdict_due;
  logic [1:0] verdict_kind;
  logic       verdict_short;
  logic       verdict_header_good;
  logic [1:0] verdict_entry;
  logic       verdict_bad;
  logic [1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_due <= 1'b0;
    end else begin
      verdict_due <= check_valid & check_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid && check_eop) begin
      verdict_kind <= check_kind;
      verdict_short <= check_index == 3'd0;
      verdict_header_good <= header_good;
      verdict_entry <= write_pointer;
    end
  end

  assign verdict_bad = (verdict_kind == KIND_HEADER && !verdict_header_good)
      || (verdict_kind == KIND_DATA && (verdict_short || crc32 != CRC32_CHECK));
  assign crc_error = verdict_due & verdict_bad;

  // the end marker of a link reset follows the last word taken before it
  logic abort_pending;
  logic push_abort;
  logic push_word;
  logic pop;
  logic [2:0] count;
  logic [1:0] read_pointer;

  assign push_word = check_valid;
  assign push_abort = abort_pending & !load & !check_valid & ((count != 3'(DEPTH)) | pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= 1'b0;
    end else begin
      abort_pending <= rst_link | (abort_pending & !push_abort);
    end
  end

  // buffer toward the gearbox
  logic [31:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_sop;
  logic [DEPTH-1:0] entry_eop;
  logic [1:0]  entry_bytes [DEPTH];
  logic [1:0]  entry_kind [DEPTH];
  logic [DEPTH-1:0] entry_bad;
  logic [DEPTH-1:0] entry_abort;
  logic [DEPTH-1:0] entry_ready;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [31:0] data;
    logic [1:0]  bytes;

    u3a_clock_gate u_gate (
      .clk     (clk),
      .en      (push_word && write_pointer == 2'(e)),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= check_data;
      bytes <= check_bytes;
    end

    assign entry_data[e] = data;
    assign entry_bytes[e] = bytes;
  end

  always_ff @(posedge clk) begin
    if (push_word || push_abort) begin
      entry_sop[write_pointer] <= check_sop & push_word;
      entry_eop[write_pointer] <= check_eop & push_word;
      entry_kind[write_pointer] <= check_kind;
      entry_abort[write_pointer] <= push_abort;
    end
  end

  // an eop entry waits for its verdict, which comes one cycle after the push
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_ready <= '0;
    end else begin
      if (push_word || push_abort) begin
        entry_ready[write_pointer] <= !(check_eop & push_word);
      end
      if (verdict_due) begin
        entry_ready[verdict_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_word || push_abort) begin
      entry_bad[write_pointer] <= 1'b0;
    end
    if (verdict_due) begin
      entry_bad[verdict_entry] <= verdict_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_word || push_abort) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push_word | push_abort) - 3'(pop);
    end
  end

  assign word_valid = (count != 3'd0) & entry_ready[read_pointer];
  assign pop = word_valid & word_ready;
  assign word_data = entry_data[read_pointer];
  assign word_sop = entry_sop[read_pointer];
  assign word_eop = entry_eop[read_pointer];
  assign word_bytes = entry_bytes[read_pointer];
  assign word_kind = entry_kind[read_pointer];
  assign word_bad = entry_bad[read_pointer];
  assign word_abort = entry_abort[read_pointer];

  // places left for words that the link may still hand over
  logic [3:0] held;

  assign held = 4'(count) + 4'(push_word | push_abort) - 4'(pop) + 4'(load);
  assign space = (rst || rst_link || abort_pending || held >= 4'(DEPTH)) ? 3'd0 : 3'(4'(DEPTH) - held);

  // checks
  assert property (@(posedge clk) disable iff (rst) arrive |=> !arrive)
    else $error("words arrive in consecutive clk cycles");
  assert property (@(posedge clk) disable iff (rst) push_word |-> (count != 3'(DEPTH) || pop))
    else $error("word buffer overflow");

endmodule
