module u3a_unpack_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         fill_open,
  input  logic [4:0]   fill_slot,
  input  logic [3:0]   fill_count,

  input  logic [7:0]   beat_addr,
  input  logic         beat_want,
  output logic         beat_valid,
  output logic [255:0] beat_data,

  input  logic         slot_done,
  output logic         retire
);

  // bank write register
  logic         bank_write;
  logic         bank_full;
  logic [7:0]   bank_addr;
  logic [255:0] bank_data;
  logic         bank_clk;

  u3a_clock_gate u_bank_gate (
    .clk     (clk),
    .en      (write_valid),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write <= 1'b0;
      bank_full <= 1'b0;
    end else begin
      bank_write <= write_valid;
      if (write_valid) begin
        bank_full <= 1'b1;
        bank_addr <= write_addr;
      end
    end
  end

  // the write register keeps its beat after the write, so a beat that was just
  // received is taken from it and needs no read
  logic       write_hit;
  logic       beat_missing;
  logic       read;
  logic       read_done;
  logic [7:0] read_addr;
  logic       read_hit;

  assign write_hit = bank_full && (bank_addr == beat_addr);
  assign beat_missing = fill_open && (beat_addr[7:3] == fill_slot) && ({1'b0, beat_addr[2:0]} >= fill_count);
  assign read = beat_want && !write_hit && !beat_missing && !bank_write;
  assign read_hit = read_done && (read_addr == beat_addr);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= beat_addr;
  end

  // banks, writes first
  logic       bank_enable;
  logic [7:0] bank_index;
  logic [255:0] read_data;

  assign bank_enable = bank_write || read;
  assign bank_index = bank_write ? bank_addr : beat_addr;

  u3a_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_enable),
    .we    (bank_write),
    .addr  (bank_index),
    .wdata (bank_data[63:0]),
    .rdata (read_data[63:0])
  );

  u3a_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_enable),
    .we    (bank_write),
    .addr  (bank_index),
    .wdata (bank_data[127:64]),
    .rdata (read_data[127:64])
  );

  u3a_sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_enable),
    .we    (bank_write),
    .addr  (bank_index),
    .wdata (bank_data[191:128]),
    .rdata (read_data[191:128])
  );

  u3a_sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_enable),
    .we    (bank_write),
    .addr  (bank_index),
    .wdata (bank_data[255:192]),
    .rdata (read_data[255:192])
  );

  assign beat_valid = beat_want && (write_hit || read_hit);
  assign beat_data = write_hit ? bank_data : read_data;

  // registered so that the credit return starts from a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      retire <= 1'b0;
    end else begin
      retire <= slot_done;
    end
  end

endmodule
