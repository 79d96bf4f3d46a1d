module u3a_ob_aligner
  import u3a_pkg::*;
#(
  parameter int MERGE_ENTRIES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   chunk_valid,
  output logic                   chunk_ready,
  input  logic [BEAT_BITS-1:0]   chunk_data,
  input  logic [5:0]             chunk_count,
  input  logic [4:0]             chunk_end_index,
  input  logic                   chunk_sop,
  input  logic                   chunk_eop,
  input  logic [1:0]             chunk_kind,
  input  logic                   chunk_bad,

  output logic                   beat_valid,
  output logic [BEAT_BITS-1:0]   beat_data,
  output logic                   beat_last,
  output logic                   beat_close_only,
  output logic                   beat_urgent,
  input  logic                   beat_pop,

  output logic                   record_valid,
  output logic [RECORD_BITS-1:0] record,
  output logic [4:0]             record_slot
);

  localparam int POINTER_BITS = $clog2(MERGE_ENTRIES);
  localparam int COUNT_BITS   = $clog2(MERGE_ENTRIES + 1);
  localparam int ROOM_BITS    = COUNT_BITS + 2;

  // open payload
  logic [7:0]      fill;
  logic [7:0]      fill_end;
  logic [4:0]      slice_offset [4];
  logic            seg0_start;
  logic [2:0]      end_count;
  logic [2:0]      start_count;
  logic [3:0][8:0] ends;
  logic [3:0][1:0] kinds;
  logic [4:0]      slot;
  logic [5:0]      idle_cycles;

  // accept
  logic            ready;
  logic            take;
  logic            timeout;
  logic [8:0]      total;
  logic [8:0]      end_byte;
  logic [5:0]      beat_total;
  logic            size_close;
  logic            overflow;
  logic            end_here;
  logic            fourth_end;
  logic            close;
  logic            beat_complete;
  logic            two_beats;
  logic [8:0]      end_entry;
  logic [3:0][8:0] grown_ends;
  logic [3:0][1:0] grown_kinds;
  logic            grown_seg0;
  record_t         closing;

  assign take = chunk_valid & ready;
  assign timeout = ready & !chunk_valid & (fill != 8'd0) & (idle_cycles == 6'(CLOSE_TIMEOUT - 1));
  assign chunk_ready = ready;

  assign total = {1'b0, fill} + 9'(chunk_count);
  assign end_byte = {1'b0, fill} + 9'(chunk_end_index);
  assign beat_total = {1'b0, fill[4:0]} + chunk_count;

  assign size_close = total[8];
  assign overflow = end_byte[8];
  assign end_here = chunk_eop & !overflow;
  assign fourth_end = end_here & (end_count == 3'd3);
  assign close = size_close | fourth_end;
  assign beat_complete = beat_total[5];
  assign two_beats = fourth_end & !size_close & beat_complete & (beat_total[4:0] != 5'd0);
  assign end_entry = {chunk_bad, end_byte[7:0]};

  always_comb begin
    grown_ends = ends;
    grown_kinds = kinds;
    if (end_here) begin
      grown_ends[end_count[1:0]] = end_entry;
    end
    if (chunk_sop && !start_count[2]) begin
      grown_kinds[start_count[1:0]] = chunk_kind;
    end
  end

  assign grown_seg0 = seg0_start | (chunk_sop & (fill == 8'd0));

  // record of the payload that closes in this cycle
  always_comb begin
    if (timeout) begin
      closing.count_minus_one = fill_end;
      closing.seg0_start = seg0_start;
      closing.end_count = end_count;
      closing.kinds = kinds;
      closing.ends = ends;
    end else begin
      closing.count_minus_one = size_close ? 8'hFF : end_byte[7:0];
      closing.seg0_start = grown_seg0;
      closing.end_count = end_count + 3'(end_here);
      closing.kinds = grown_kinds;
      closing.ends = grown_ends;
    end
  end

  // payload state
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      fill_end <= '0;
      seg0_start <= 1'b0;
      end_count <= '0;
      start_count <= '0;
      ends <= '0;
      kinds <= '0;
    end else if (take) begin
      fill <= fourth_end ? 8'd0 : total[7:0];
      fill_end <= end_byte[7:0];
      if (close) begin
        seg0_start <= 1'b0;
        start_count <= '0;
        kinds <= '0;
        if (chunk_eop && overflow) begin
          end_count <= 3'd1;
          ends <= 36'(end_entry);
        end else begin
          end_count <= '0;
          ends <= '0;
        end
      end else begin
        seg0_start <= grown_seg0;
        end_count <= end_count + 3'(end_here);
        start_count <= start_count + 3'(chunk_sop);
        ends <= grown_ends;
        kinds <= grown_kinds;
      end
    end else if (timeout) begin
      fill <= '0;
      seg0_start <= 1'b0;
      end_count <= '0;
      start_count <= '0;
      ends <= '0;
      kinds <= '0;
    end
  end

  // the rotate selects come from four copies of the offset, one per 64-bit
  // slice, so that no copy drives more than 64 mux inputs at a level
  for (genvar s = 0; s < 4; s++) begin : g_offset
    always_ff @(posedge clk) begin
      if (rst) begin
        slice_offset[s] <= '0;
      end else if (take) begin
        slice_offset[s] <= fourth_end ? 5'd0 : total[4:0];
      end else if (timeout) begin
        slice_offset[s] <= '0;
      end
    end
  end

  // idle timer
  always_ff @(posedge clk) begin
    if (rst || take || timeout) begin
      idle_cycles <= '0;
    end else if (fill != 8'd0 && idle_cycles != 6'(CLOSE_TIMEOUT - 1)) begin
      idle_cycles <= idle_cycles + 6'd1;
    end
  end

  // closed records
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      record_valid <= 1'b0;
    end else begin
      record_valid <= (take & close) | timeout;
      if ((take && close) || timeout) begin
        slot <= slot + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((take && close) || timeout) begin
      record <= closing;
      record_slot <= slot;
    end
  end

  // rotate
  logic [5:0][BEAT_BITS-1:0] rotate_level;

  assign rotate_level[0] = chunk_data;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    for (genvar byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin : g_byte
      localparam int FROM = (byte_index - (1 << level) + BEAT_BYTES) % BEAT_BYTES;
      assign rotate_level[level + 1][8 * byte_index +: 8] = slice_offset[byte_index / 8][level]
          ? rotate_level[level][8 * FROM +: 8]
          : rotate_level[level][8 * byte_index +: 8];
    end
  end

  // byte masks of the merge
  logic [BEAT_BYTES-1:0] low_next;
  logic [BEAT_BYTES-1:0] mid_next;
  logic [BEAT_BYTES-1:0] carry_next;

  for (genvar j = 0; j < BEAT_BYTES; j++) begin : g_mask
    assign low_next[j] = fill[4:0] > 5'(j);
    assign mid_next[j] = !low_next[j] & (beat_complete | (beat_total[4:0] > 5'(j)));
    assign carry_next[j] = beat_complete & (beat_total[4:0] > 5'(j));
  end

  // rotate stage
  logic [BEAT_BITS-1:0]  rotated;
  logic [BEAT_BYTES-1:0] low_mask;
  logic [BEAT_BYTES-1:0] mid_mask;
  logic [BEAT_BYTES-1:0] carry_mask;
  logic                  rotated_chunk;
  logic                  rotated_write;
  logic                  rotated_last;
  logic                  rotated_two;
  logic                  rotated_timeout;
  logic                  rotated_close_only;

  for (genvar s = 0; s < 4; s++) begin : g_rotate_stage
    logic        rotate_clock;
    logic [63:0] rotated_slice;
    logic [7:0]  low_slice;
    logic [7:0]  mid_slice;
    logic [7:0]  carry_slice;

    u3a_clock_gate u_gate (
      .clk     (clk),
      .en      (take),
      .test_en (scan_en),
      .gclk    (rotate_clock)
    );

    always_ff @(posedge rotate_clock) begin
      rotated_slice <= rotate_level[5][64 * s +: 64];
      low_slice <= low_next[8 * s +: 8];
      mid_slice <= mid_next[8 * s +: 8];
      carry_slice <= carry_next[8 * s +: 8];
    end

    assign rotated[64 * s +: 64] = rotated_slice;
    assign low_mask[8 * s +: 8] = low_slice;
    assign mid_mask[8 * s +: 8] = mid_slice;
    assign carry_mask[8 * s +: 8] = carry_slice;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotated_chunk <= 1'b0;
      rotated_write <= 1'b0;
      rotated_last <= 1'b0;
      rotated_two <= 1'b0;
      rotated_timeout <= 1'b0;
      rotated_close_only <= 1'b0;
    end else begin
      rotated_chunk <= take;
      rotated_write <= take & (beat_complete | close);
      rotated_last <= take & close & !two_beats;
      rotated_two <= take & two_beats;
      rotated_timeout <= timeout;
      rotated_close_only <= timeout & (fill[4:0] == 5'd0);
    end
  end

  // merge stage
  logic [BEAT_BITS-1:0] partial;
  logic [BEAT_BITS-1:0] merged;
  logic [BEAT_BITS-1:0] carried;
  logic                 flush;
  logic                 write_valid;
  logic [BEAT_BITS-1:0] write_data;
  logic                 write_last;
  logic                 write_close_only;

  for (genvar j = 0; j < BEAT_BYTES; j++) begin : g_merge
    assign merged[8 * j +: 8] = (partial[8 * j +: 8] & {8{low_mask[j]}}) | (rotated[8 * j +: 8] & {8{mid_mask[j]}});
    assign carried[8 * j +: 8] = rotated[8 * j +: 8] & {8{carry_mask[j]}};
  end

  // a fourth end that spills into the next beat closes with a second beat,
  // written from the partial register one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
    end else begin
      flush <= rotated_chunk & rotated_two;
    end
  end

  assign write_valid = (rotated_chunk & rotated_write) | rotated_timeout | flush;
  assign write_data = (rotated_timeout | flush) ? partial : merged;
  assign write_last = (rotated_chunk & rotated_last) | rotated_timeout | flush;
  assign write_close_only = rotated_timeout & rotated_close_only;

  for (genvar s = 0; s < 4; s++) begin : g_partial
    logic        partial_clock;
    logic [63:0] partial_slice;

    u3a_clock_gate u_gate (
      .clk     (clk),
      .en      (rotated_chunk),
      .test_en (scan_en),
      .gclk    (partial_clock)
    );

    always_ff @(posedge partial_clock) begin
      partial_slice <= rotated_write ? carried[64 * s +: 64] : merged[64 * s +: 64];
    end

    assign partial[64 * s +: 64] = partial_slice;
  end

  // merge buffer
  logic [BEAT_BITS-1:0]     entry_data [MERGE_ENTRIES];
  logic [MERGE_ENTRIES-1:0] entry_last;
  logic [MERGE_ENTRIES-1:0] entry_close_only;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]    merge_count;

  for (genvar e = 0; e < MERGE_ENTRIES; e++) begin : g_entry
    logic                 entry_clock;
    logic [BEAT_BITS-1:0] data;

    u3a_clock_gate u_gate (
      .clk     (clk),
      .en      (write_valid && !write_close_only && write_pointer == POINTER_BITS'(e)),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= write_data;
    end

    assign entry_data[e] = data;
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_last[write_pointer] <= write_last;
      entry_close_only[write_pointer] <= write_close_only;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      merge_count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(MERGE_ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (beat_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(MERGE_ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      merge_count <= merge_count + COUNT_BITS'(write_valid) - COUNT_BITS'(beat_pop);
    end
  end

  assign beat_valid = merge_count != '0;
  assign beat_data = entry_data[read_pointer];
  assign beat_last = entry_last[read_pointer];
  assign beat_close_only = entry_close_only[read_pointer];

  // room for the beats that an accepted chunk can still write
  logic [ROOM_BITS-1:0] count_after;
  logic                 pending_after;
  logic                 room_after;

  assign count_after = ROOM_BITS'(merge_count) + ROOM_BITS'(write_valid) - ROOM_BITS'(beat_pop);
  assign pending_after = (take & (beat_complete | close)) | timeout | (rotated_chunk & rotated_two);
  assign room_after = count_after + ROOM_BITS'(pending_after) + ROOM_BITS'(2) <= ROOM_BITS'(MERGE_ENTRIES);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      beat_urgent <= 1'b0;
    end else begin
      ready <= room_after & !(take & two_beats);
      beat_urgent <= !room_after;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst) beat_pop |-> beat_valid)
    else $error("merge buffer popped while empty");
  assert property (@(posedge clk) disable iff (rst) count_after <= ROOM_BITS'(MERGE_ENTRIES))
    else $error("merge buffer overflow");
  assert property (@(posedge clk) disable iff (rst) flush |-> !rotated_chunk)
    else $error("chunk merged in a flush cycle");

endmodule
