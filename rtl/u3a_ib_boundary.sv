module u3a_ib_boundary (
  input  logic        clk,
  input  logic        rst,

  input  logic        header_load,
  input  logic [55:0] header_record,
  input  logic [4:0]  header_slot,

  output logic        rec_valid,
  output logic [55:0] rec_data,
  output logic [4:0]  rec_slot,
  input  logic        rec_take
);

  // last received record, written as two words in the next two cycles
  logic        last_full;
  logic [55:0] last_record;
  logic [4:0]  last_slot;
  logic        write_low;
  logic        write_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_full <= 1'b0;
      write_low <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_low <= header_load;
      write_high <= write_low;
      if (header_load) begin
        last_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      last_record <= header_record;
      last_slot <= header_slot;
    end
  end

  // records waiting for the aligner
  logic [5:0] pending;
  logic [4:0] next_slot;
  logic       last_match;

  assign last_match = last_full && (last_slot == next_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 6'd0;
      next_slot <= 5'd0;
    end else begin
      pending <= pending + 6'(header_load) - 6'(rec_take);
      if (rec_take) begin
        next_slot <= next_slot + 5'd1;
      end
    end
  end

  // fetch of an older record, reads only in cycles with no write
  logic        write;
  logic        read;
  logic        read_word;
  logic        read_done;
  logic        fetched;
  logic        have_low;
  logic [55:0] fetch_record;
  logic        fetch_needed;
  logic        copy_last;
  logic [27:0] read_data;
  logic        store_enable;
  logic [5:0]  store_addr;

  assign write = write_low || write_high;
  assign fetch_needed = (pending != 6'd0) && !fetched && !last_match;
  assign read = fetch_needed && !write && !read_done;
  assign copy_last = (pending != 6'd0) && !fetched && last_match && !rec_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
      fetched <= 1'b0;
      have_low <= 1'b0;
    end else begin
      read_done <= read;
      if (rec_take) begin
        fetched <= 1'b0;
        have_low <= 1'b0;
      end else if (copy_last) begin
        fetched <= 1'b1;
      end else if (read_done && read_word) begin
        fetched <= 1'b1;
      end else if (read_done) begin
        have_low <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_word <= have_low;
    end
    if (copy_last) begin
      fetch_record <= last_record;
    end else if (read_done && read_word) begin
      fetch_record[55:28] <= read_data;
    end else if (read_done) begin
      fetch_record[27:0] <= read_data;
    end
  end

  assign store_enable = write || read;
  assign store_addr = write ? {last_slot, write_high} : {next_slot, have_low};

  u3a_sram_64x28 u_store (
    .clk   (clk),
    .ce    (store_enable),
    .we    (write),
    .addr  (store_addr),
    .wdata (write_high ? last_record[55:28] : last_record[27:0]),
    .rdata (read_data)
  );

  assign rec_valid = (pending != 6'd0) && (fetched || last_match);
  assign rec_data = fetched ? fetch_record : last_record;
  assign rec_slot = next_slot;

endmodule
