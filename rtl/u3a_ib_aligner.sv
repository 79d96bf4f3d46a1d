module u3a_ib_aligner
  import u3a_pkg::*;
#(
  parameter int MERGE_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rec_valid,
  input  logic [55:0]  rec_data,
  input  logic [4:0]   rec_slot,
  output logic         rec_take,

  output logic [7:0]   beat_addr,
  output logic         beat_want,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,

  output logic         slot_done,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [4:0]   head_last,
  output logic         head_sop,
  output logic         head_eop,
  output logic [1:0]   head_kind,
  output logic         head_bad,
  input  logic         head_pop
);

  localparam int PTR_BITS = $clog2(MERGE_ENTRIES);
  localparam int COUNT_BITS = $clog2(MERGE_ENTRIES + 1);

  record_t record;

  assign record = rec_data;

  // payload and packet state
  logic            active;
  logic            tail;
  logic            in_packet;
  logic            first_chunk;
  logic [1:0]      packet_kind;
  logic [4:0]      slot;
  logic [2:0]      beat;
  logic [5:0]      difference;
  logic [4:0]      fill;
  logic [7:0]      last_byte;
  logic [2:0]      ends_left;
  logic [3:0][8:0] ends;
  logic [3:0][1:0] kinds;
  logic [3:0][4:0] rotate_select;

  // merge stage
  logic            merge_emit;
  logic [4:0]      merge_last;
  logic            merge_sop;
  logic            merge_eop;
  logic [1:0]      merge_kind;
  logic            merge_bad;
  logic [31:0]     merge_mask;
  logic            merge_carry_load;
  logic            merge_carry_rotate;

  // merge buffer
  logic [COUNT_BITS-1:0] buffer_count;
  logic [COUNT_BITS-1:0] used;
  logic [COUNT_BITS-1:0] used_hold;
  logic [COUNT_BITS-1:0] used_grow;
  logic [PTR_BITS-1:0]   read_pointer;
  logic [PTR_BITS-1:0]   write_pointer;

  assign beat_addr = {slot, beat};
  assign beat_want = active && !tail;

  // segment of the current beat up to the next boundary. difference is the
  // fill less the beat position, so the chunk total is one add from registers
  logic [7:0] end_offset;
  logic       end_bad;
  logic       end_here;
  logic       last_here;
  logic [5:0] total_end;
  logic [5:0] total_last;
  logic [5:0] total;
  logic       end_overflow;
  logic       chunk_full;
  logic       overflow;
  logic       packet_end;
  logic       payload_end;
  logic [5:0] next_start;

  assign end_offset = ends[0][7:0];
  assign end_bad = ends[0][8];
  assign end_here = (ends_left != 3'd0) && (end_offset[7:5] == beat);
  assign last_here = last_byte[7:5] == beat;
  assign total_end = difference + {1'b0, end_offset[4:0]} + 6'd1;
  assign total_last = difference + {1'b0, last_byte[4:0]} + 6'd1;
  assign end_overflow = total_end[5] && (total_end[4:0] != 5'd0);

  always_comb begin
    if (tail) begin
      total = {1'b0, fill};
    end else if (end_here) begin
      total = total_end;
    end else if (last_here) begin
      total = total_last;
    end else begin
      total = {~difference[5], difference[4:0]};
    end
  end

  assign chunk_full = total[5];
  assign overflow = total[5] && (total[4:0] != 5'd0);
  assign packet_end = end_here && (tail || !end_overflow);
  assign payload_end = packet_end ? (end_offset >= last_byte) : (!end_here && last_here);

  // difference for a packet that starts after the end, at the next beat if the end is byte 31
  assign next_start = (end_offset[4:0] == 5'd31) ? 6'd0 : {1'b1, ~end_offset[4:0]};

  logic space;
  logic step_go;
  logic step_emit;
  logic next_emit;
  logic start_close;
  logic start_go;
  logic [31:0] fill_mask;

  assign space = used < COUNT_BITS'(MERGE_ENTRIES);
  assign used_hold = used - COUNT_BITS'(head_pop);
  assign used_grow = used + COUNT_BITS'(!head_pop);
  assign step_go = active && space && (tail || beat_valid);
  assign step_emit = packet_end || chunk_full;
  // a payload that starts a packet while one is still open ends the open one
  // with an eop chunk marked bad, so the link never sees a sop inside a packet
  assign start_close = record.seg0_start && in_packet;
  assign start_go = !active && rec_valid && (!start_close || space);
  assign rec_take = start_go && !start_close;
  assign next_emit = (start_go && start_close) || (step_go && step_emit);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      fill_mask[i] = i < fill;
    end
  end

  // resynchronisation start after the first end
  logic [2:0] record_ends;
  logic [7:0] resync_end;
  logic [2:0] resync_beat;
  logic       resync_none;

  assign record_ends = (record.end_count > 3'd4) ? 3'd4 : record.end_count;
  assign resync_end = record.ends[0][7:0];
  assign resync_beat = resync_end[7:5] + 3'(resync_end[4:0] == 5'd31);
  assign resync_none = (record_ends == 3'd0) || (resync_end >= record.count_minus_one);

  // control loop
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      tail <= 1'b0;
      in_packet <= 1'b0;
      first_chunk <= 1'b0;
      slot_done <= 1'b0;
      slot <= 5'd0;
      beat <= 3'd0;
      fill <= 5'd0;
    end else begin
      slot_done <= 1'b0;

      if (start_go && start_close) begin
        in_packet <= 1'b0;
        fill <= 5'd0;
      end else if (start_go) begin
        slot <= rec_slot;
        last_byte <= record.count_minus_one;

        if (record.seg0_start) begin
          active <= 1'b1;
          in_packet <= 1'b1;
          first_chunk <= 1'b1;
          packet_kind <= record.kinds[0];
          kinds <= record.kinds >> 2;
          ends <= record.ends;
          ends_left <= record_ends;
          beat <= 3'd0;
          fill <= 5'd0;
          difference <= 6'd0;
          rotate_select <= '0;
        end else if (in_packet) begin
          active <= 1'b1;
          kinds <= record.kinds;
          ends <= record.ends;
          ends_left <= record_ends;
          beat <= 3'd0;
          difference <= {1'b0, fill};
          rotate_select <= {4{fill}};
        end else if (resync_none) begin
          slot_done <= 1'b1;
        end else begin
          active <= 1'b1;
          in_packet <= 1'b1;
          first_chunk <= 1'b1;
          packet_kind <= record.kinds[0];
          kinds <= record.kinds >> 2;
          ends <= record.ends >> 9;
          ends_left <= record_ends - 3'd1;
          beat <= resync_beat;
          fill <= 5'd0;
          difference <= (resync_end[4:0] == 5'd31) ? 6'd0 : {1'b1, ~resync_end[4:0]};
          rotate_select <= {4{~resync_end[4:0]}};
        end
      end else if (step_go) begin
        tail <= end_here && overflow;
        fill <= packet_end ? 5'd0 : total[4:0];

        if (step_emit) begin
          first_chunk <= 1'b0;
        end

        if (payload_end) begin
          active <= 1'b0;
          slot_done <= 1'b1;
        end

        if (packet_end) begin
          ends <= ends >> 9;
          ends_left <= ends_left - 3'd1;
        end

        // loaded at every step with an end, since a step that overflows is
        // followed by a tail step that reads only the carry
        if (end_here) begin
          difference <= next_start;
          rotate_select <= {4{~end_offset[4:0]}};
        end

        if (packet_end && payload_end) begin
          in_packet <= 1'b0;
        end else if (packet_end) begin
          first_chunk <= 1'b1;
          packet_kind <= kinds[0];
          kinds <= kinds >> 2;
          if (end_offset[4:0] == 5'd31) begin
            beat <= beat + 3'd1;
          end
        end else if (!end_here && !last_here) begin
          difference <= {1'b0, difference[4:0]};
          beat <= beat + 3'd1;
        end
      end
    end
  end

  // merge stage controls
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_emit <= 1'b0;
      merge_carry_load <= 1'b0;
    end else begin
      merge_emit <= next_emit;
      merge_carry_load <= step_go && ((!packet_end && !chunk_full) || overflow);
    end
  end

  always_ff @(posedge clk) begin
    merge_mask <= fill_mask;
    merge_kind <= packet_kind;
    merge_sop <= first_chunk;
    merge_carry_rotate <= overflow;
    if (!active) begin
      merge_last <= (fill == 5'd0) ? 5'd0 : fill - 5'd1;
      merge_eop <= 1'b1;
      merge_bad <= 1'b1;
    end else begin
      merge_last <= packet_end ? total[4:0] - 5'd1 : 5'd31;
      merge_eop <= packet_end;
      merge_bad <= packet_end && end_bad;
    end
  end

  // byte rotate, select copies per 64-bit slice
  logic       rotate_clk;
  logic [31:0][7:0] shift [6];
  logic [31:0][7:0] rotated;

  u3a_clock_gate u_rotate_gate (
    .clk     (clk),
    .en      (beat_valid),
    .test_en (scan_en),
    .gclk    (rotate_clk)
  );

  assign shift[0] = beat_data;

  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar i = 0; i < 32; i++) begin : g_byte
      assign shift[level + 1][i] = rotate_select[i / 8][level] ? shift[level][(i - (1 << level)) & 31] : shift[level][i];
    end
  end

  always_ff @(posedge rotate_clk) begin
    rotated <= shift[5];
  end

  // merge with the carried bytes
  logic             carry_clk;
  logic [31:0][7:0] carry;
  logic [31:0][7:0] merged;

  u3a_clock_gate u_carry_gate (
    .clk     (clk),
    .en      (merge_carry_load),
    .test_en (scan_en),
    .gclk    (carry_clk)
  );

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      merged[i] = merge_mask[i] ? carry[i] : rotated[i];
    end
  end

  always_ff @(posedge carry_clk) begin
    carry <= merge_carry_rotate ? rotated : merged;
  end

  // merge buffer toward the gearbox
  typedef struct packed {
    logic [255:0] data;
    logic [4:0]   last;
    logic         sop;
    logic         eop;
    logic [1:0]   kind;
    logic         bad;
  } chunk_t;

  chunk_t incoming;
  chunk_t entries [MERGE_ENTRIES];
  chunk_t head;
  logic   bypass_pop;
  logic   store;
  logic   pop_stored;

  assign incoming = '{data: merged, last: merge_last, sop: merge_sop, eop: merge_eop, kind: merge_kind, bad: merge_bad};
  assign bypass_pop = (buffer_count == '0) && head_pop;
  assign store = merge_emit && !bypass_pop;
  assign pop_stored = head_pop && (buffer_count != '0);

  for (genvar entry = 0; entry < MERGE_ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    u3a_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (merge_emit && (write_pointer == PTR_BITS'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    chunk_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entries[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      used <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      buffer_count <= buffer_count + COUNT_BITS'(store) - COUNT_BITS'(pop_stored);
      used <= next_emit ? used_grow : used_hold;
      if (store) begin
        write_pointer <= (write_pointer == PTR_BITS'(MERGE_ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop_stored) begin
        read_pointer <= (read_pointer == PTR_BITS'(MERGE_ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  assign head = (buffer_count != '0) ? entries[read_pointer] : incoming;
  assign head_valid = (buffer_count != '0) || merge_emit;
  assign head_data = head.data;
  assign head_last = head.last;
  assign head_sop = head.sop;
  assign head_eop = head.eop;
  assign head_kind = head.kind;
  assign head_bad = head.bad;

endmodule
