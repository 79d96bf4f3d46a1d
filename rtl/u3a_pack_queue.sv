module u3a_pack_queue
  import u3a_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_last,
  input  logic                 beat_close_only,
  input  logic                 beat_urgent,
  output logic                 beat_pop,

  input  logic                 read_request,
  input  logic [7:0]           read_address,
  output logic [BEAT_BITS-1:0] read_data,
  output logic                 read_valid,

  output logic                 payload_done,
  input  logic                 slot_free
);

  // bank write registers
  logic        staged;
  logic        staged_last;
  logic        staged_close_only;
  logic [63:0] write_data_bank0;
  logic [63:0] write_data_bank1;
  logic [63:0] write_data_bank2;
  logic [63:0] write_data_bank3;
  logic [7:0]  write_address;
  logic [5:0]  held;
  logic [5:0]  held_next;
  logic        slots_full;
  logic        write_go;
  logic        close_go;
  logic        read_go;
  logic        payload_closing;
  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  bank_address;

  // reads go first unless the merge buffer is full
  assign write_go = staged & !staged_close_only & !slots_full & (!read_request | beat_urgent);
  assign close_go = staged & staged_close_only;
  assign read_go = read_request & !write_go;
  assign payload_closing = (write_go | close_go) & staged_last;
  assign beat_pop = beat_valid & (!staged | write_go | close_go);

  assign bank_ce = write_go | read_go;
  assign bank_we = write_go;
  assign bank_address = write_go ? write_address : read_address;

  logic bank0_clock;
  logic bank1_clock;
  logic bank2_clock;
  logic bank3_clock;

  u3a_clock_gate u_bank0_gate (
    .clk     (clk),
    .en      (beat_pop),
    .test_en (scan_en),
    .gclk    (bank0_clock)
  );

  u3a_clock_gate u_bank1_gate (
    .clk     (clk),
    .en      (beat_pop),
    .test_en (scan_en),
    .gclk    (bank1_clock)
  );

  u3a_clock_gate u_bank2_gate (
    .clk     (clk),
    .en      (beat_pop),
    .test_en (scan_en),
    .gclk    (bank2_clock)
  );

  u3a_clock_gate u_bank3_gate (
    .clk     (clk),
    .en      (beat_pop),
    .test_en (scan_en),
    .gclk    (bank3_clock)
  );

  always_ff @(posedge bank0_clock) begin
    write_data_bank0 <= beat_data[63:0];
  end

  always_ff @(posedge bank1_clock) begin
    write_data_bank1 <= beat_data[127:64];
  end

  always_ff @(posedge bank2_clock) begin
    write_data_bank2 <= beat_data[191:128];
  end

  always_ff @(posedge bank3_clock) begin
    write_data_bank3 <= beat_data[255:192];
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      staged_last <= beat_last;
      staged_close_only <= beat_close_only;
    end
  end

  // closed payloads that sw_tx has not yet sent, which leave the open
  // payload's slot free while there are fewer than 32
  assign held_next = held + 6'(payload_closing) - 6'(slot_free);

  // a closing beat moves the write address to the next slot
  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
      write_address <= '0;
      held <= '0;
      slots_full <= 1'b0;
      payload_done <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (beat_pop) begin
        staged <= 1'b1;
      end else if (write_go || close_go) begin
        staged <= 1'b0;
      end
      if (payload_closing) begin
        write_address <= {write_address[7:3] + 5'd1, 3'd0};
      end else if (write_go) begin
        write_address <= write_address + 8'd1;
      end
      payload_done <= payload_closing;
      held <= held_next;
      slots_full <= held_next == 6'(SLOT_COUNT);
      read_valid <= read_go;
    end
  end

  // banks
  u3a_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_address),
    .wdata (write_data_bank0),
    .rdata (read_data[63:0])
  );

  u3a_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_address),
    .wdata (write_data_bank1),
    .rdata (read_data[127:64])
  );

  u3a_sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_address),
    .wdata (write_data_bank2),
    .rdata (read_data[191:128])
  );

  u3a_sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_address),
    .wdata (write_data_bank3),
    .rdata (read_data[255:192])
  );

  // checks
  assert property (@(posedge clk) disable iff (rst) slot_free |-> held != 6'd0)
    else $error("slot freed with no payload held");
  assert property (@(posedge clk) disable iff (rst) close_go |-> !slots_full)
    else $error("payload closed with every slot held");

endmodule
