module ob_path_tb;

  import u3a_pkg::*;

  parameter int MERGE_ENTRIES = 4;

  localparam int CLK_PS = 800;

  // known values of the reference checks (zlib.crc32 of "123456789", and
  // the bit-serial forms of the specification worked in python)
  localparam logic [31:0] CRC32_OF_DIGITS  = 32'hCBF43926;
  localparam logic [15:0] CRC16_OF_COUNT12 = 16'hC8E0;
  localparam logic [4:0]  CRC5_OF_ZERO     = 5'h02;
  localparam logic [4:0]  CRC5_OF_123      = 5'h1E;

  class packet;
    logic [1:0]   kind;
    bit           bad;
    bit           stray;
    int           cut_after;
    int           gap_before;
    int           pause_at;
    int           pause_cycles;
    byte unsigned data[$];
  endclass

  class payload;
    bit           seg0;
    int           end_offset[$];
    bit           end_bad[$];
    logic [1:0]   kinds[$];
    byte unsigned data[$];
  endclass

  // settings of the run
  string  test = "stream";
  int     pclk_ratio = 2;
  int     gap_chance = 20;
  int     fault_chance = 10;
  int     ready_chance = 95;
  int     long_stall_chance = 0;
  int     credit_delay = 4;
  int     header_share = 20;
  int     data_share = 35;
  int     max_other = 80;
  int     max_data = 1024;
  int     packet_total = 250;
  int     stray_chance = 0;
  int     cut_chance = 0;
  int     idle_gap_chance = 0;
  int     pause_chance = 0;
  int     small_packets = 0;

  int     errors = 0;
  longint cycle = 0;
  longint pclk_count = 0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d)", text, cycle);
    if (errors > 10) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // random numbers of the bench's own, the same in every simulator
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit == 0) ? 0 : int'(random_state % 64'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // reference checks, bit by bit as the specification defines them
  function automatic logic [31:0] crc32_of(input byte unsigned bytes[$], input int length);
    logic [31:0] c = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) begin
      for (int b = 0; b < 8; b++) begin
        logic feedback = c[0] ^ bytes[i][b];
        c = c >> 1;
        if (feedback) c ^= 32'hEDB88320;
      end
    end
    return c ^ 32'hFFFFFFFF;
  endfunction

  function automatic logic [15:0] crc16_of(input byte unsigned bytes[$], input int length);
    logic [15:0] c = 16'hFFFF;
    for (int i = 0; i < length; i++) begin
      for (int b = 0; b < 8; b++) begin
        logic feedback = c[0] ^ bytes[i][b];
        c = c >> 1;
        if (feedback) c ^= 16'hD008;
      end
    end
    return c ^ 16'hFFFF;
  endfunction

  function automatic logic [4:0] crc5_of(input logic [10:0] fields);
    logic [4:0] c = 5'h1F;
    for (int b = 0; b < 11; b++) begin
      logic feedback = c[0] ^ fields[b];
      c = c >> 1;
      if (feedback) c ^= 5'h14;
    end
    return c ^ 5'h1F;
  endfunction

  function automatic bit packet_good(input packet p);
    int n = p.data.size();
    case (p.kind)
      KIND_HEADER: begin
        logic [15:0] link_word;
        if (n != 16) return 1'b0;
        link_word = {p.data[15], p.data[14]};
        return crc16_of(p.data, 12) == {p.data[13], p.data[12]} && crc5_of(link_word[10:0]) == link_word[15:11];
      end
      KIND_DATA: begin
        if (n < 5) return 1'b0;
        return crc32_of(p.data, n - 4) == {p.data[n - 1], p.data[n - 2], p.data[n - 3], p.data[n - 4]};
      end
      default: return 1'b1;
    endcase
  endfunction

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic pclk_edge;
  logic scan_en = 1'b0;
  logic switch_reset = 1'b1;
  logic link_reset = 1'b0;
  logic [1:0] rst_chain = 2'b11;
  logic [1:0] link_chain = 2'b00;
  logic [1:0] pclk_chain = 2'b11;
  logic rst;
  logic rst_link;
  logic rst_pclk;

  always #(CLK_PS / 2) clk = ~clk;

  // pclk is a register on clk, so it rises after the clk registers of the
  // same edge have updated, as a divided clock does in zero-delay simulation
  int pclk_length = 2;
  int pclk_position = 0;

  assign pclk_edge = pclk_position == pclk_length - 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pclk_edge) begin
      pclk_position <= 0;
      pclk_length <= (pclk_ratio == 0) ? 2 + int'(random_below(4)) : pclk_ratio;
      pclk <= 1'b1;
    end else begin
      pclk_position <= pclk_position + 1;
      if (pclk_position + 1 >= pclk_length / 2) begin
        pclk <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    rst_chain <= {rst_chain[0], switch_reset};
    link_chain <= {link_chain[0], link_reset};
  end

  assign rst = rst_chain[1];
  assign rst_link = link_chain[1];

  always @(posedge pclk or posedge switch_reset or posedge link_reset) begin
    if (switch_reset || link_reset) begin
      pclk_chain <= 2'b11;
    end else begin
      pclk_chain <= {pclk_chain[0], 1'b0};
    end
  end

  assign rst_pclk = pclk_chain[1];

  // outbound chain, wired as in u3a_port
  logic [31:0]            lk_rx_data = '0;
  logic                   lk_rx_valid = 1'b0;
  logic                   lk_rx_sop = 1'b0;
  logic                   lk_rx_eop = 1'b0;
  logic [1:0]             lk_rx_bytes = '0;
  logic [1:0]             lk_rx_kind = '0;
  logic                   lk_rx_ready;
  logic                   lk_rx_crc_err;
  logic [BEAT_BITS-1:0]   sw_tx_data;
  logic                   sw_tx_valid;
  logic                   sw_tx_last;
  logic                   sw_tx_ready = 1'b1;
  logic                   sw_tx_credit = 1'b0;

  logic                   arrive;
  logic [31:0]            arrive_data;
  logic                   arrive_sop;
  logic                   arrive_eop;
  logic [1:0]             arrive_bytes;
  logic [1:0]             arrive_kind;
  logic [2:0]             space;
  logic                   crc_error;
  logic                   word_valid;
  logic                   word_ready;
  logic [31:0]            word_data;
  logic                   word_sop;
  logic                   word_eop;
  logic [1:0]             word_bytes;
  logic [1:0]             word_kind;
  logic                   word_bad;
  logic                   word_abort;
  logic                   chunk_valid;
  logic                   chunk_ready;
  logic [BEAT_BITS-1:0]   chunk_data;
  logic [5:0]             chunk_count;
  logic [4:0]             chunk_end_index;
  logic                   chunk_sop;
  logic                   chunk_eop;
  logic [1:0]             chunk_kind;
  logic                   chunk_bad;
  logic                   beat_valid;
  logic [BEAT_BITS-1:0]   beat_data;
  logic                   beat_last;
  logic                   beat_close_only;
  logic                   beat_urgent;
  logic                   beat_pop;
  logic                   record_valid;
  logic [RECORD_BITS-1:0] record;
  logic [4:0]             record_slot;
  logic                   pack_read_request;
  logic [7:0]             pack_read_address;
  logic [BEAT_BITS-1:0]   pack_read_data;
  logic                   pack_read_valid;
  logic                   payload_done;
  logic                   slot_free;
  logic                   record_request;
  logic [5:0]             record_address;
  logic [RECORD_WORD_BITS-1:0] record_data;
  logic                   record_data_valid;

  u3a_lk_rx_if u_lk_rx_if (
    .clk           (clk),
    .pclk          (pclk),
    .rst           (rst),
    .rst_link      (rst_link),
    .rst_pclk      (rst_pclk),
    .pclk_edge     (pclk_edge),
    .lk_rx_data    (lk_rx_data),
    .lk_rx_valid   (lk_rx_valid),
    .lk_rx_sop     (lk_rx_sop),
    .lk_rx_eop     (lk_rx_eop),
    .lk_rx_bytes   (lk_rx_bytes),
    .lk_rx_kind    (lk_rx_kind),
    .lk_rx_ready   (lk_rx_ready),
    .lk_rx_crc_err (lk_rx_crc_err),
    .arrive        (arrive),
    .arrive_data   (arrive_data),
    .arrive_sop    (arrive_sop),
    .arrive_eop    (arrive_eop),
    .arrive_bytes  (arrive_bytes),
    .arrive_kind   (arrive_kind),
    .space         (space),
    .crc_error     (crc_error)
  );

  u3a_crc_check u_crc_check (
    .clk          (clk),
    .rst          (rst),
    .rst_link     (rst_link),
    .scan_en      (scan_en),
    .arrive       (arrive),
    .arrive_data  (arrive_data),
    .arrive_sop   (arrive_sop),
    .arrive_eop   (arrive_eop),
    .arrive_bytes (arrive_bytes),
    .arrive_kind  (arrive_kind),
    .space        (space),
    .crc_error    (crc_error),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_data    (word_data),
    .word_sop     (word_sop),
    .word_eop     (word_eop),
    .word_bytes   (word_bytes),
    .word_kind    (word_kind),
    .word_bad     (word_bad),
    .word_abort   (word_abort)
  );

  u3a_ob_gearbox u_ob_gearbox (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .word_sop        (word_sop),
    .word_eop        (word_eop),
    .word_bytes      (word_bytes),
    .word_kind       (word_kind),
    .word_bad        (word_bad),
    .word_abort      (word_abort),
    .chunk_valid     (chunk_valid),
    .chunk_ready     (chunk_ready),
    .chunk_data      (chunk_data),
    .chunk_count     (chunk_count),
    .chunk_end_index (chunk_end_index),
    .chunk_sop       (chunk_sop),
    .chunk_eop       (chunk_eop),
    .chunk_kind      (chunk_kind),
    .chunk_bad       (chunk_bad)
  );

  u3a_ob_aligner #(.MERGE_ENTRIES(MERGE_ENTRIES)) u_ob_aligner (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .chunk_valid     (chunk_valid),
    .chunk_ready     (chunk_ready),
    .chunk_data      (chunk_data),
    .chunk_count     (chunk_count),
    .chunk_end_index (chunk_end_index),
    .chunk_sop       (chunk_sop),
    .chunk_eop       (chunk_eop),
    .chunk_kind      (chunk_kind),
    .chunk_bad       (chunk_bad),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_close_only (beat_close_only),
    .beat_urgent     (beat_urgent),
    .beat_pop        (beat_pop),
    .record_valid    (record_valid),
    .record          (record),
    .record_slot     (record_slot)
  );

  u3a_pack_queue u_pack_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_close_only (beat_close_only),
    .beat_urgent     (beat_urgent),
    .beat_pop        (beat_pop),
    .read_request    (pack_read_request),
    .read_address    (pack_read_address),
    .read_data       (pack_read_data),
    .read_valid      (pack_read_valid),
    .payload_done    (payload_done),
    .slot_free       (slot_free)
  );

  u3a_ob_boundary u_ob_boundary (
    .clk          (clk),
    .rst          (rst),
    .record_valid (record_valid),
    .record       (record),
    .record_slot  (record_slot),
    .read_request (record_request),
    .read_address (record_address),
    .read_data    (record_data),
    .read_valid   (record_data_valid)
  );

  u3a_sw_tx u_sw_tx (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sw_tx_data     (sw_tx_data),
    .sw_tx_valid    (sw_tx_valid),
    .sw_tx_last     (sw_tx_last),
    .sw_tx_ready    (sw_tx_ready),
    .sw_tx_credit   (sw_tx_credit),
    .read_request   (pack_read_request),
    .read_address   (pack_read_address),
    .read_data      (pack_read_data),
    .read_valid     (pack_read_valid),
    .payload_done   (payload_done),
    .slot_free      (slot_free),
    .record_request (record_request),
    .record_address (record_address),
    .record_data    (record_data),
    .record_valid   (record_data_valid)
  );

  // packets to send
  packet plan[$];
  int    planned = 0;
  int    word_index = 0;

  function automatic packet make_packet(input logic [1:0] kind, input int length, input bit faulty);
    packet p = new;
    p.kind = kind;
    if (kind == KIND_HEADER) begin
      logic [10:0] fields = 11'(random_below(2048));
      logic [15:0] crc = 16'h0;
      logic [15:0] link_word;
      for (int i = 0; i < 12; i++) p.data.push_back(8'(random_below(256)));
      crc = crc16_of(p.data, 12);
      link_word = {crc5_of(fields), fields};
      p.data.push_back(crc[7:0]);
      p.data.push_back(crc[15:8]);
      p.data.push_back(link_word[7:0]);
      p.data.push_back(link_word[15:8]);
      if (faulty) begin
        int place = int'(random_below(14));
        byte unsigned flip = 8'(1 << random_below(8));
        case (random_below(3))
          0: p.data[place] = p.data[place] ^ flip;
          1: p.data[14 + place % 2] = p.data[14 + place % 2] ^ flip;
          default: begin
            if (chance(50)) begin
              repeat (1 + random_below(4)) void'(p.data.pop_back());
            end else begin
              repeat (1 + random_below(30)) p.data.push_back(8'(random_below(256)));
            end
          end
        endcase
      end
    end else if (kind == KIND_DATA) begin
      if (faulty && chance(30)) begin
        repeat (1 + random_below(4)) p.data.push_back(8'(random_below(256)));
      end else begin
        logic [31:0] crc;
        for (int i = 0; i < length; i++) p.data.push_back(8'(random_below(256)));
        crc = crc32_of(p.data, length);
        for (int i = 0; i < 4; i++) p.data.push_back(crc[8 * i +: 8]);
        if (faulty) begin
          int place = int'(random_below(length + 4));
          p.data[place] = p.data[place] ^ 8'(1 << random_below(8));
        end
      end
    end else begin
      for (int i = 0; i < length; i++) p.data.push_back(8'(random_below(256)));
    end
    return p;
  endfunction

  function automatic packet random_packet();
    int pick = int'(random_below(100));
    bit faulty = chance(fault_chance);
    packet p;
    if (small_packets != 0) begin
      p = make_packet(2'(2 + random_below(2)), 1 + int'(random_below(chance(80) ? 8 : 40)), 1'b0);
    end else if (pick < header_share) begin
      p = make_packet(KIND_HEADER, 16, faulty);
    end else if (pick < header_share + data_share) begin
      p = make_packet(KIND_DATA, 1 + int'(random_below(chance(20) ? max_data : 64)), faulty);
    end else begin
      p = make_packet(2'(2 + random_below(2)), 1 + int'(random_below(max_other)), 1'b0);
    end
    if (cut_chance != 0 && chance(cut_chance) && p.data.size() > 8) begin
      p.cut_after = 1 + int'(random_below(p.data.size() / 4 - 1));
    end
    if (idle_gap_chance != 0 && chance(idle_gap_chance)) begin
      p.gap_before = 10 + int'(random_below(60));
    end
    if (pause_chance != 0 && chance(pause_chance) && p.data.size() > 8) begin
      p.pause_at = 1 + int'(random_below(p.data.size() / 4 - 1));
      p.pause_cycles = 10 + int'(random_below(60));
    end
    return p;
  endfunction

  function automatic void plan_packet(input packet p);
    if (stray_chance != 0 && chance(stray_chance)) begin
      packet stray = new;
      stray.kind = 2'(random_below(4));
      stray.stray = 1'b1;
      for (int i = 0; i < 4; i++) stray.data.push_back(8'(random_below(256)));
      plan.push_back(stray);
    end
    plan.push_back(p);
    planned++;
  endfunction

  function automatic int words_of(input packet p);
    if (p.stray) return 1;
    if (p.cut_after != 0) return p.cut_after;
    return (p.data.size() + 3) / 4;
  endfunction

  // what the link has handed over, with the outcome each packet must have
  packet expected[$];
  packet open_packet;
  longint error_edges[$];
  bit     error_checking = 1'b1;
  int     errors_expected = 0;
  int     errors_seen = 0;
  int     packets_delivered = 0;

  function automatic void finish_packet(input packet p, input bit cut);
    bit good;
    if (cut) begin
      if (p.kind != KIND_HEADER) begin
        p.bad = 1'b1;
        expected.push_back(p);
      end
      return;
    end
    good = packet_good(p);
    p.bad = !good;
    if (p.kind == KIND_HEADER) begin
      if (good) expected.push_back(p);
    end else begin
      expected.push_back(p);
    end
    if (!good && p.kind inside {KIND_HEADER, KIND_DATA}) begin
      errors_expected++;
      error_edges.push_back(pclk_count);
    end
  endfunction

  function automatic void link_took(input logic [31:0] data, input logic sop, input logic eop,
                                    input logic [1:0] bytes, input logic [1:0] kind);
    int n = (eop && bytes != 2'd0) ? int'(bytes) : 4;
    if (sop) begin
      if (open_packet != null) finish_packet(open_packet, 1'b1);
      open_packet = new;
      open_packet.kind = kind;
    end else if (open_packet == null) begin
      return;
    end
    for (int i = 0; i < n; i++) open_packet.data.push_back(data[8 * i +: 8]);
    if (eop) begin
      finish_packet(open_packet, 1'b0);
      open_packet = null;
    end
  endfunction

  // west driver
  bit link_quiet = 1'b0;
  bit reset_last_edge = 1'b1;
  int quiet_left = 0;
  int held_edges = 0;
  int longest_hold = 0;

  always @(posedge pclk) begin
    pclk_count <= pclk_count + 1;

    if (lk_rx_ready && (rst_pclk || reset_last_edge)) begin
      fail("lk_rx_ready high in reset or at the first edge after it");
    end
    reset_last_edge <= rst_pclk;

    if (lk_rx_valid && lk_rx_ready) begin
      link_took(lk_rx_data, lk_rx_sop, lk_rx_eop, lk_rx_bytes, lk_rx_kind);
      word_index++;
      if (word_index == words_of(plan[0])) begin
        void'(plan.pop_front());
        word_index = 0;
      end
    end

    if (lk_rx_valid && !lk_rx_ready && !rst_pclk) begin
      held_edges++;
      longest_hold = (held_edges > longest_hold) ? held_edges : longest_hold;
    end else begin
      held_edges = 0;
    end

    if (lk_rx_valid && !lk_rx_ready && !rst_pclk) begin
      // the word stays offered until it is taken
    end else if (quiet_left != 0) begin
      quiet_left--;
      lk_rx_valid <= 1'b0;
    end else if (plan.size() != 0 && word_index == 0 && plan[0].gap_before != 0) begin
      quiet_left = plan[0].gap_before;
      plan[0].gap_before = 0;
      lk_rx_valid <= 1'b0;
    end else if (plan.size() != 0 && word_index == plan[0].pause_at && plan[0].pause_cycles != 0) begin
      quiet_left = plan[0].pause_cycles;
      plan[0].pause_cycles = 0;
      lk_rx_valid <= 1'b0;
    end else if (plan.size() != 0 && !link_quiet && !chance(gap_chance)) begin
      automatic packet p = plan[0];
      automatic int last = words_of(p) - 1;
      automatic int tail = p.data.size() - 4 * word_index;
      lk_rx_valid <= 1'b1;
      lk_rx_kind <= p.kind;
      lk_rx_sop <= !p.stray && word_index == 0;
      lk_rx_eop <= p.stray ? chance(50) : (p.cut_after == 0 && word_index == last);
      lk_rx_bytes <= (tail >= 4) ? 2'd0 : 2'(tail);
      for (int i = 0; i < 4; i++) begin
        lk_rx_data[8 * i +: 8] <= (4 * word_index + i < p.data.size()) ? p.data[4 * word_index + i] : 8'(random_below(256));
      end
    end else begin
      lk_rx_valid <= 1'b0;
      lk_rx_data <= 32'(random_below(32'hFFFFFFFF));
    end

    if (lk_rx_crc_err) begin
      if (error_checking) begin
        errors_seen++;
        if (error_edges.size() == 0) begin
          fail("lk_rx_crc_err without a failed packet");
        end else begin
          automatic longint taken = error_edges.pop_front();
          if (pclk_count - taken > 9) begin
            fail($sformatf("lk_rx_crc_err %0d pclk cycles after the eop word", pclk_count - taken - 1));
          end
        end
      end
    end
  end

  // independent model of the closing rules, fed by the chunk handshake
  payload building = new;
  payload closed[$];
  int     idle = 0;
  int     timeouts = 0;
  int     size_closes = 0;
  int     end_closes = 0;

  function automatic void close_model();
    closed.push_back(building);
    building = new;
    idle = 0;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      building = new;
      closed.delete();
      idle = 0;
    end else if (chunk_valid && chunk_ready) begin
      for (int i = 0; i < int'(chunk_count); i++) begin
        if (i == 0 && chunk_sop) begin
          if (building.data.size() == 0) building.seg0 = 1'b1;
          building.kinds.push_back(chunk_kind);
        end
        building.data.push_back(chunk_data[8 * i +: 8]);
        if (i == int'(chunk_count) - 1 && chunk_eop) begin
          building.end_offset.push_back(building.data.size() - 1);
          building.end_bad.push_back(chunk_bad);
        end
        if (building.data.size() == PAYLOAD_BYTES) begin
          size_closes++;
          close_model();
        end else if (i == int'(chunk_count) - 1 && chunk_eop && building.end_offset.size() == MAX_ENDS) begin
          end_closes++;
          close_model();
        end
      end
      idle = 0;
    end else if (building.data.size() != 0) begin
      idle++;
      if (idle >= CLOSE_TIMEOUT && chunk_ready && !chunk_valid) begin
        timeouts++;
        close_model();
      end
    end
  end

  // switch side
  bit           in_payload = 1'b0;
  logic [255:0] header;
  int           beats_expected = 0;
  int           beats_seen = 0;
  byte unsigned payload_bytes[$];
  packet        rebuilt;
  int           credit_bank = 0;
  int           credits_given = 0;
  int           headers_taken = 0;
  longint       credit_times[$];
  longint       header_cycles[$];
  int           payloads_received = 0;
  int           stall_left = 0;
  bit           ready_forced = 1'b0;
  bit           credits_held = 1'b0;
  bit           ready_blocked = 1'b0;

  function automatic void compare_packet(input packet p);
    packet want;
    if (expected.size() == 0) begin
      fail("packet delivered that the link did not send");
      return;
    end
    want = expected.pop_front();
    packets_delivered++;
    if (want.kind != p.kind || want.bad != p.bad || want.data.size() != p.data.size()) begin
      fail($sformatf("packet %0d: kind %0d bad %0d length %0d, expected kind %0d bad %0d length %0d",
                     packets_delivered, p.kind, p.bad, p.data.size(), want.kind, want.bad, want.data.size()));
      return;
    end
    for (int i = 0; i < p.data.size(); i++) begin
      if (p.data[i] != want.data[i]) begin
        fail($sformatf("packet %0d: byte %0d is %02x, expected %02x", packets_delivered, i, p.data[i], want.data[i]));
        return;
      end
    end
  endfunction

  function automatic void check_payload();
    int          count = int'(header[9:2]) + 1;
    bit          seg0 = header[10];
    int          end_count = int'(header[13:11]);
    int          starts;
    int          start_index = 0;
    int          position = 0;
    payload      want;
    logic [55:0] want_record;

    if (header[255:58] != '0 || header[1:0] != TYPE_DATA) fail("header bits outside the record are not zero");
    if (end_count > MAX_ENDS) fail("more than four ends");
    for (int k = end_count; k < MAX_ENDS; k++) begin
      if (header[22 + 9 * k +: 9] != '0) fail("unused end field not zero");
    end
    starts = seg0;
    for (int k = 0; k < end_count; k++) begin
      int offset = int'(header[22 + 9 * k +: 8]);
      if (offset >= count || (k > 0 && offset <= int'(header[22 + 9 * (k - 1) +: 8]))) fail("end offsets out of order");
      if (offset != count - 1) starts++;
    end
    if (starts > 4) fail("more than four starts");
    for (int k = starts; k < 4; k++) begin
      if (header[14 + 2 * k +: 2] != '0) fail("unused kind field not zero");
    end
    for (int i = count; i < 32 * beats_expected; i++) begin
      if (payload_bytes[i] != 8'h00) begin
        fail("padding is not zero");
        break;
      end
    end

    // the closing rules, against the chunk-level model
    if (closed.size() == 0) begin
      fail("payload that the closing model does not have");
    end else begin
      want = closed.pop_front();
      want_record = '0;
      want_record[7:0] = 8'(want.data.size() - 1);
      want_record[8] = want.seg0;
      want_record[11:9] = 3'(want.end_offset.size());
      foreach (want.kinds[k]) want_record[12 + 2 * k +: 2] = want.kinds[k];
      foreach (want.end_offset[k]) want_record[20 + 9 * k +: 9] = {want.end_bad[k], 8'(want.end_offset[k])};
      if (want_record != header[57:2]) begin
        fail($sformatf("record %014x, closing model %014x", header[57:2], want_record));
      end
      for (int i = 0; i < want.data.size() && i < count; i++) begin
        if (want.data[i] != payload_bytes[i]) begin
          fail($sformatf("payload byte %0d differs from the chunks", i));
          break;
        end
      end
    end

    // packets back out of the payload
    if (seg0) begin
      if (rebuilt != null) fail("seg0_start while a packet is open");
      rebuilt = new;
      rebuilt.kind = header[15:14];
      start_index = 1;
    end else if (rebuilt == null) begin
      fail("payload continues no open packet");
      rebuilt = new;
    end
    for (int k = 0; k < end_count; k++) begin
      int offset = int'(header[22 + 9 * k +: 8]);
      for (int i = position; i <= offset; i++) rebuilt.data.push_back(payload_bytes[i]);
      position = offset + 1;
      rebuilt.bad = header[22 + 9 * k + 8];
      compare_packet(rebuilt);
      rebuilt = null;
      if (offset != count - 1) begin
        rebuilt = new;
        rebuilt.kind = header[14 + 2 * start_index +: 2];
        start_index++;
      end
    end
    for (int i = position; i < count; i++) rebuilt.data.push_back(payload_bytes[i]);
    payloads_received++;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      if (sw_tx_valid) fail("sw_tx_valid high in reset");
      in_payload = 1'b0;
      rebuilt = null;
      expected.delete();
      open_packet = null;
      credit_bank = 0;
      credits_given = 0;
      headers_taken = 0;
      credit_times.delete();
      sw_tx_credit <= 1'b0;
    end else begin
      if (sw_tx_valid && sw_tx_ready) begin
        if (!in_payload) begin
          header = sw_tx_data;
          headers_taken++;
          header_cycles.push_back(cycle);
          if (headers_taken > credits_given) fail("header sent without a credit");
          if (sw_tx_last) fail("last set on a header beat");
          in_payload = 1'b1;
          beats_expected = (int'(sw_tx_data[9:2]) + 32) / 32;
          beats_seen = 0;
          payload_bytes.delete();
        end else begin
          for (int i = 0; i < 32; i++) payload_bytes.push_back(sw_tx_data[8 * i +: 8]);
          beats_seen++;
          if (sw_tx_last != (beats_seen == beats_expected)) fail("last flag on the wrong beat");
          if (sw_tx_last) begin
            in_payload = 1'b0;
            check_payload();
            credit_times.push_back(cycle + longint'(random_below(credit_delay + 1)));
          end
        end
      end

      // the switch returns a credit once it has passed the payload on
      while (credit_times.size() != 0 && credit_times[0] <= cycle) begin
        void'(credit_times.pop_front());
        credit_bank++;
      end
      if (credit_bank != 0 && !credits_held) begin
        sw_tx_credit <= 1'b1;
        credit_bank--;
        credits_given++;
      end else begin
        sw_tx_credit <= 1'b0;
      end

      if (ready_blocked) begin
        sw_tx_ready <= 1'b0;
      end else if (ready_forced) begin
        sw_tx_ready <= 1'b1;
      end else if (stall_left != 0) begin
        stall_left--;
        sw_tx_ready <= 1'b0;
      end else if (long_stall_chance != 0 && chance(long_stall_chance)) begin
        stall_left = 10 + int'(random_below(60));
        sw_tx_ready <= 1'b0;
      end else begin
        sw_tx_ready <= chance(ready_chance);
      end
    end
  end

  // resets in mid-traffic
  task automatic pulse_link_reset(input int cycles);
    @(negedge clk);
    #(CLK_PS / 8);
    link_reset = 1'b1;
    error_checking = 1'b0;
    error_edges.delete();
    if (open_packet != null) begin
      finish_packet(open_packet, 1'b1);
      open_packet = null;
    end
    if (plan.size() != 0 && word_index != 0) begin
      void'(plan.pop_front());
      word_index = 0;
    end
    repeat (cycles) @(posedge clk);
    #(CLK_PS / 8);
    link_reset = 1'b0;
    repeat (8) @(posedge pclk);
    error_checking = 1'b1;
  endtask

  // with the link quiet after a reset, the cut packet must still come out
  task automatic quiet_link_reset(input int cycles);
    int waited = 0;
    link_quiet = 1'b1;
    pulse_link_reset(cycles);
    while ((expected.size() != 0 || open_packet != null) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) fail("packet cut by a link reset not ended while the link is quiet");
    link_quiet = 1'b0;
  endtask

  task automatic pulse_switch_reset(input int cycles, input int pool);
    @(negedge clk);
    #(CLK_PS / 8);
    switch_reset = 1'b1;
    error_checking = 1'b0;
    error_edges.delete();
    if (plan.size() != 0 && word_index != 0) begin
      void'(plan.pop_front());
      word_index = 0;
    end
    repeat (cycles) @(posedge clk);
    #(CLK_PS / 8);
    switch_reset = 1'b0;
    @(negedge rst);
    credit_bank = pool;
    repeat (8) @(posedge pclk);
    error_checking = 1'b1;
  endtask

  task automatic plan_more(input int count);
    repeat (count) plan_packet(random_packet());
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((plan.size() != 0 || expected.size() != 0 || open_packet != null || in_payload || closed.size() != 0
            || building.data.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not drained: %0d planned, %0d expected, %0d payloads in the model", plan.size(), expected.size(),
                     closed.size()));
    end
  endtask

  // payloads back to back from a backlog
  task automatic measure_backlog();
    int  backlog_start = payloads_received;
    int  longest = 0;
    int  shortest = 1000;
    int  first;
    credit_delay = 0;
    credit_bank = 0;
    gap_chance = 0;
    header_cycles.delete();
    plan_packet(make_packet(2'd2, 2000, 1'b0));
    plan_packet(make_packet(2'd3, 2000, 1'b0));
    plan_packet(make_packet(KIND_DATA, 1020, 1'b0));
    wait (plan.size() == 0);
    repeat (200) @(posedge clk);
    if (payloads_received != backlog_start) fail("payload sent without a credit");
    ready_forced = 1'b1;
    credit_bank = 32;
    wait (payloads_received >= backlog_start + 20);
    first = header_cycles.size() - (payloads_received - backlog_start);
    for (int i = first + 1; i < first + 19; i++) begin
      int gap = int'(header_cycles[i] - header_cycles[i - 1]);
      longest = (gap > longest) ? gap : longest;
      shortest = (gap < shortest) ? gap : shortest;
    end
    $display("FIGURE payload_cycles %0d", longest);
    if (longest != 9 || shortest != 9) fail($sformatf("full payloads %0d to %0d cycles apart", shortest, longest));
    ready_forced = 1'b0;
    credit_delay = 4;
    gap_chance = 20;
  endtask

  initial begin
    automatic int seed = 1;
    automatic int pool = 16;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h9E3779B97F4A7C15;

    begin
      automatic byte unsigned digits[$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      automatic byte unsigned count12[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
      if (crc32_of(digits, 9) != CRC32_OF_DIGITS || crc16_of(count12, 12) != CRC16_OF_COUNT12
          || crc5_of(11'h000) != CRC5_OF_ZERO || crc5_of(11'h123) != CRC5_OF_123) begin
        fail("reference check functions");
      end
    end

    case (test)
      "stream": begin
      end
      "stalls": begin
        ready_chance = 60;
        long_stall_chance = 2;
        credit_delay = 600;
        gap_chance = 5;
        pool = 3;
      end
      "gen2x1": begin
        pclk_ratio = 4;
        gap_chance = 10;
      end
      "jitter": begin
        pclk_ratio = 0;
        stray_chance = 5;
      end
      "crc": begin
        fault_chance = 50;
        header_share = 40;
        data_share = 50;
        stray_chance = 5;
        packet_total = 300;
      end
      "small": begin
        small_packets = 1;
        gap_chance = 0;
        packet_total = 600;
        ready_chance = 80;
      end
      "timeout": begin
        packet_total = 80;
        idle_gap_chance = 30;
        pause_chance = 30;
        gap_chance = 0;
      end
      "link_reset": begin
        packet_total = 120;
        cut_chance = 2;
      end
      "switch_reset": begin
        packet_total = 60;
      end
      "backlog": begin
        packet_total = 120;
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    pclk_length = (pclk_ratio == 0) ? 2 : pclk_ratio;

    repeat (10) @(posedge clk);
    #(CLK_PS / 8);
    switch_reset = 1'b0;
    @(negedge rst);
    credit_bank = pool;

    case (test)
      "timeout": begin
        // single words whose chunks reach the aligner 28 to 40 cycles apart
        for (int gap = 12; gap <= 18; gap++) begin
          repeat (3) begin
            automatic packet p = make_packet(2'd2, 1 + int'(random_below(4)), 1'b0);
            p.gap_before = gap;
            plan_packet(p);
          end
        end
        plan_more(packet_total);
      end
      "crc": begin
        // short data packets, four zero bytes among them, whose crc-32
        // residue alone would pass
        for (int length = 1; length <= 4; length++) begin
          automatic packet p = new;
          p.kind = KIND_DATA;
          repeat (length) p.data.push_back(8'h00);
          plan_packet(p);
        end
        plan_more(packet_total);
      end
      "link_reset": begin
        for (int step = 0; step < 12; step++) begin
          plan_more(packet_total / 12);
          repeat (100 + random_below(600)) @(posedge clk);
          if (step % 3 == 2) begin
            quiet_link_reset(2 + int'(random_below(40)));
          end else begin
            pulse_link_reset(2 + int'(random_below(40)));
          end
        end
      end
      "switch_reset": begin
        for (int step = 0; step < 6; step++) begin
          plan_more(packet_total / 6);
          repeat (200 + random_below(900)) @(posedge clk);
          pulse_switch_reset(2 + int'(random_below(20)), pool);
        end
        plan_more(20);
      end
      "backlog": begin
        credit_bank = 0;
        pool = 0;
        measure_backlog();
        // then a full queue with no credits, which must hold the link back
        credits_held = 1'b1;
        longest_hold = 0;
        repeat (48) plan_packet(make_packet(2'd2, 400 + int'(random_below(200)), 1'b0));
        plan_more(packet_total);
        repeat (30000) @(posedge clk);
        if (longest_hold < 1000) fail($sformatf("a full queue held the link back for only %0d pclk cycles", longest_hold));
        credits_held = 1'b0;
        wait_drained(100000);

        // a long stall of the switch with free slots must not hold the link,
        // because a full merge buffer writes ahead of the stalled reads
        gap_chance = 0;
        repeat (40) plan_packet(make_packet(2'd3, 300 + int'(random_below(200)), 1'b0));
        repeat (400) @(posedge clk);
        ready_blocked = 1'b1;
        longest_hold = 0;
        repeat (4000) @(posedge clk);
        if (longest_hold > 40) fail($sformatf("a stalled switch held the link back for %0d pclk cycles", longest_hold));
        ready_blocked = 1'b0;
        gap_chance = 20;
      end
      default: begin
        plan_more(packet_total);
      end
    endcase

    wait_drained(400000);
    repeat (100) @(posedge clk);

    if (error_edges.size() != 0) fail($sformatf("%0d lk_rx_crc_err pulses missing", error_edges.size()));
    $display("packets %0d, payloads %0d (closed by size %0d, by the fourth end %0d, by timeout %0d), crc errors %0d",
             packets_delivered, payloads_received, size_closes, end_closes, timeouts, errors_seen);
    if (packets_delivered == 0) fail("no packet delivered");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(longint'(CLK_PS) * 2000000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
