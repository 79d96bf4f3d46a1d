module ib_path_tb #(
  parameter int MERGE_ENTRIES = 4
);
  import u3a_pkg::*;

  class Packet;
    int               id;
    bit [1:0]         kind;
    bit               bad;
    byte unsigned     data[$];
  endclass

  typedef struct packed {
    logic         credit;
    logic         last;
    logic [255:0] data;
  } beat_t;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic pclk_edge;
  logic rst_cfg = 1'b1;
  logic rst = 1'b1;
  logic rst_link = 1'b1;
  logic rst_pclk = 1'b1;
  logic scan_en = 1'b0;

  always #400 clk = ~clk;

  int rate_gen2x1;
  int pclk_period = 2;
  int pclk_phase = 0;
  logic rate_sel;

  // divided clock, following rate_sel at a rising edge
  always @(posedge clk) begin
    if (pclk_phase == pclk_period - 1) begin
      pclk_phase <= 0;
      pclk <= 1'b1;
      pclk_period <= rate_sel ? 4 : 2;
    end else begin
      pclk_phase <= pclk_phase + 1;
      pclk <= (pclk_phase + 1) < (pclk_period / 2);
    end
  end

  assign pclk_edge = pclk_phase == pclk_period - 1;

  // switch side
  logic [255:0] sw_rx_data = '0;
  logic         sw_rx_valid = 1'b0;
  logic         sw_rx_last = 1'b0;
  logic         sw_rx_ready;
  logic         sw_rx_credit;

  // link side
  logic [31:0] lk_tx_data;
  logic        lk_tx_valid;
  logic        lk_tx_sop;
  logic        lk_tx_eop;
  logic [1:0]  lk_tx_bytes;
  logic [1:0]  lk_tx_kind;
  logic        lk_tx_bad;
  logic        lk_tx_ready = 1'b1;

  // inbound path as u3a_port connects it
  logic         cfg_write;
  logic         cfg_set_rate;
  logic         cfg_rate;
  logic         cfg_set_pool;
  logic [1:0]   cfg_split;
  logic [5:0]   pool;
  logic         write_valid;
  logic [7:0]   write_addr;
  logic [255:0] write_data;
  logic         fill_open;
  logic [4:0]   fill_slot;
  logic [3:0]   fill_count;
  logic         header_load;
  logic [55:0]  header_record;
  logic [4:0]   header_slot;
  logic         retire;
  logic         rec_valid;
  logic [55:0]  rec_data;
  logic [4:0]   rec_slot;
  logic         rec_take;
  logic [7:0]   beat_addr;
  logic         beat_want;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         slot_done;
  logic         head_valid;
  logic [255:0] head_data;
  logic [4:0]   head_last;
  logic         head_sop;
  logic         head_eop;
  logic [1:0]   head_kind;
  logic         head_bad;
  logic         head_pop;
  logic         word_valid;
  logic [31:0]  word_data;
  logic         word_sop;
  logic         word_eop;
  logic [1:0]   word_bytes;
  logic [1:0]   word_kind;
  logic         word_bad;
  logic         word_ready;

  u3a_sw_rx u_sw_rx (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .sw_rx_data    (sw_rx_data),
    .sw_rx_valid   (sw_rx_valid),
    .sw_rx_last    (sw_rx_last),
    .sw_rx_ready   (sw_rx_ready),
    .sw_rx_credit  (sw_rx_credit),
    .cfg_write     (cfg_write),
    .cfg_set_rate  (cfg_set_rate),
    .cfg_rate      (cfg_rate),
    .cfg_set_pool  (cfg_set_pool),
    .cfg_split     (cfg_split),
    .pool          (pool),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .fill_open     (fill_open),
    .fill_slot     (fill_slot),
    .fill_count    (fill_count),
    .header_load   (header_load),
    .header_record (header_record),
    .header_slot   (header_slot),
    .retire        (retire)
  );

  u3a_port_cfg u_port_cfg (
    .clk          (clk),
    .rst_cfg      (rst_cfg),
    .cfg_write    (cfg_write),
    .cfg_set_rate (cfg_set_rate),
    .cfg_rate     (cfg_rate),
    .cfg_set_pool (cfg_set_pool),
    .cfg_split    (cfg_split),
    .rate_sel     (rate_sel),
    .pool         (pool)
  );

  u3a_unpack_queue u_unpack_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .fill_open   (fill_open),
    .fill_slot   (fill_slot),
    .fill_count  (fill_count),
    .beat_addr   (beat_addr),
    .beat_want   (beat_want),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .slot_done   (slot_done),
    .retire      (retire)
  );

  u3a_ib_boundary u_ib_boundary (
    .clk           (clk),
    .rst           (rst),
    .header_load   (header_load),
    .header_record (header_record),
    .header_slot   (header_slot),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_slot      (rec_slot),
    .rec_take      (rec_take)
  );

  u3a_ib_aligner #(
    .MERGE_ENTRIES (MERGE_ENTRIES)
  ) u_ib_aligner (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_slot   (rec_slot),
    .rec_take   (rec_take),
    .beat_addr  (beat_addr),
    .beat_want  (beat_want),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .slot_done  (slot_done),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .head_sop   (head_sop),
    .head_eop   (head_eop),
    .head_kind  (head_kind),
    .head_bad   (head_bad),
    .head_pop   (head_pop)
  );

  u3a_ib_gearbox u_ib_gearbox (
    .clk        (clk),
    .rst        (rst),
    .rst_link   (rst_link),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .head_sop   (head_sop),
    .head_eop   (head_eop),
    .head_kind  (head_kind),
    .head_bad   (head_bad),
    .head_pop   (head_pop),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_sop   (word_sop),
    .word_eop   (word_eop),
    .word_bytes (word_bytes),
    .word_kind  (word_kind),
    .word_bad   (word_bad),
    .word_ready (word_ready)
  );

  u3a_lk_tx_if u_lk_tx_if (
    .clk         (clk),
    .rst         (rst),
    .rst_link    (rst_link),
    .pclk        (pclk),
    .rst_pclk    (rst_pclk),
    .pclk_edge   (pclk_edge),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_sop    (word_sop),
    .word_eop    (word_eop),
    .word_bytes  (word_bytes),
    .word_kind   (word_kind),
    .word_bad    (word_bad),
    .word_ready  (word_ready),
    .lk_tx_data  (lk_tx_data),
    .lk_tx_valid (lk_tx_valid),
    .lk_tx_sop   (lk_tx_sop),
    .lk_tx_eop   (lk_tx_eop),
    .lk_tx_bytes (lk_tx_bytes),
    .lk_tx_kind  (lk_tx_kind),
    .lk_tx_bad   (lk_tx_bad),
    .lk_tx_ready (lk_tx_ready)
  );

  bit trace = 1'b0;
  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // far-side packing of packets into payloads
  beat_t        tx_beats[$];
  Packet        expected[$];
  byte unsigned payload_bytes[$];
  logic [8:0]   payload_ends[$];
  logic [1:0]   payload_kinds[$];
  bit           payload_seg0;
  int           next_id = 1;
  int           close_chance = 200;
  int           junk_chance = 0;
  int           payloads_sent = 0;

  function automatic void push_beat(bit credit, bit last, logic [255:0] data);
    beat_t beat;
    beat.credit = credit;
    beat.last = last;
    beat.data = data;
    tx_beats.push_back(beat);
  endfunction

  function automatic void close_payload();
    logic [255:0] header;
    logic [255:0] data;
    int           count;
    int           beats;

    count = payload_bytes.size();
    if (count == 0) begin
      return;
    end
    header = '0;
    header[1:0] = TYPE_DATA;
    header[9:2] = 8'(count - 1);
    header[10] = payload_seg0;
    header[13:11] = 3'(payload_ends.size());
    foreach (payload_kinds[k]) begin
      header[14 + 2 * k +: 2] = payload_kinds[k];
    end
    foreach (payload_ends[k]) begin
      header[22 + 9 * k +: 9] = payload_ends[k];
    end
    push_beat(1'b1, 1'b0, header);
    beats = (count + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      data = '0;
      for (int j = 0; j < 32; j++) begin
        if (32 * b + j < count) begin
          data[8 * j +: 8] = payload_bytes[32 * b + j];
        end
      end
      push_beat(1'b0, b == beats - 1, data);
    end
    payload_bytes.delete();
    payload_ends.delete();
    payload_kinds.delete();

    // reserved beats and neutral configuration packets between payloads
    if (junk_chance != 0 && $urandom_range(junk_chance - 1) == 0) begin
      int junk;
      junk = $urandom_range(3);
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (junk == 0) begin
        data[1:0] = TYPE_CONFIG;
        data[2] = 1'b0;
        data[4] = 1'b1;
        data[6:5] = SPLIT_RESERVED;
        push_beat(1'b0, 1'b1, data);
      end else begin
        data[1:0] = (junk == 2) ? 2'd3 : 2'd2;
        push_beat(1'b0, junk == 1, data);
        for (int b = 0; b < junk - 1; b++) begin
          push_beat(1'b0, b == junk - 2, data);
        end
      end
    end
  endfunction

  function automatic Packet make_packet(int length, bit [1:0] kind, bit bad);
    Packet packet;
    packet = new();
    packet.id = next_id;
    next_id++;
    packet.kind = kind;
    packet.bad = bad;
    for (int i = 0; i < length; i++) begin
      if (i < 4) begin
        packet.data.push_back(8'(packet.id >> (8 * i)));
      end else begin
        packet.data.push_back(8'($urandom));
      end
    end
    return packet;
  endfunction

  function automatic void add_packet(Packet packet, bit counted);
    int length;
    length = packet.data.size();
    if (counted) begin
      expected.push_back(packet);
    end
    for (int i = 0; i < length; i++) begin
      if (payload_bytes.size() == 0) begin
        payload_seg0 = i == 0;
      end
      if (i == 0) begin
        payload_kinds.push_back(packet.kind);
      end
      payload_bytes.push_back(packet.data[i]);
      if (i == length - 1) begin
        payload_ends.push_back({packet.bad, 8'(payload_bytes.size() - 1)});
      end
      if (payload_bytes.size() == 256 || payload_ends.size() == 4 || $urandom_range(close_chance - 1) == 0) begin
        close_payload();
      end
    end
    if ($urandom_range(7) == 0) begin
      close_payload();
    end
  endfunction

  function automatic int random_length();
    int pick;
    pick = $urandom_range(99);
    if (pick < 30) begin
      return $urandom_range(1, 8);
    end else if (pick < 40) begin
      return 16;
    end else if (pick < 85) begin
      return $urandom_range(9, 300);
    end else begin
      return $urandom_range(301, 1028);
    end
  endfunction

  function automatic void add_random_packets(int count);
    for (int n = 0; n < count; n++) begin
      bit [1:0] kind;
      kind = 2'($urandom_range(3));
      add_packet(make_packet(random_length(), kind, $urandom_range(7) == 0), 1'b1);
    end
    close_payload();
  endfunction

  // switch model
  int  cycle = 0;
  int  credits = 0;
  int  credit_pulses = 0;
  bit  credit_hold = 1'b0;
  int  tx_gap_chance = 0;
  bit  tx_in_payload = 1'b0;
  bit  latency_armed = 1'b0;
  int  header_cycle = -1;
  int  latency = -1;
  int  rst_cycles = 0;

  always @(posedge clk) begin
    cycle++;

    if (!rst_cfg && !rst && $isunknown({sw_rx_ready, sw_rx_credit, lk_tx_valid, rate_sel, pool, rec_valid, beat_valid, head_valid, word_valid})) begin
      fail("control output unknown after reset");
    end

    if (sw_rx_credit) begin
      credits++;
      credit_pulses++;
    end

    // no transfer while the domain behind the port is in reset
    if (rst) begin
      rst_cycles++;
      if (sw_rx_ready) begin
        fail("sw_rx_ready high in reset");
      end
      if (sw_rx_credit) begin
        fail("credit pulse in reset");
      end
    end else begin
      rst_cycles = 0;
    end

    if (sw_rx_valid && sw_rx_ready && !rst) begin
      if (tx_beats[0].credit) begin
        credits--;
        payloads_sent++;
        if (latency_armed && header_cycle < 0) begin
          header_cycle = cycle;
        end
      end
      tx_in_payload = !tx_beats[0].last;
      void'(tx_beats.pop_front());
    end

    if (latency_armed && header_cycle >= 0 && latency < 0 && lk_tx_valid) begin
      latency = cycle - header_cycle;
    end

    sw_rx_valid <= 1'b0;
    if (!rst && tx_beats.size() != 0 && (tx_gap_chance == 0 || $urandom_range(tx_gap_chance - 1) != 0)) begin
      if (!tx_beats[0].credit || (credits > 0 && !credit_hold)) begin
        sw_rx_valid <= 1'b1;
        sw_rx_data <= tx_beats[0].data;
        sw_rx_last <= tx_beats[0].last;
      end
    end
  end

  // the switch clears its credits with the reset and drops the payload it was sending
  always @(posedge rst) begin
    credits = 0;
    while (tx_in_payload && tx_beats.size() != 0) begin
      tx_in_payload = !tx_beats[0].last;
      void'(tx_beats.pop_front());
    end
    tx_in_payload = 1'b0;
  end

  // link model and packet check
  int           ready_chance = 0;
  bit           resync = 1'b0;
  bit           expect_sop = 1'b1;
  bit           in_word_packet = 1'b0;
  byte unsigned received[$];
  bit [1:0]     received_kind;
  int           delivered = 0;
  int           words = 0;
  logic [38:0]  held_word;
  bit           held = 1'b0;

  function automatic bit same_packet(Packet packet, bit bad);
    if (packet.kind != received_kind || packet.bad != bad || packet.data.size() != received.size()) begin
      return 1'b0;
    end
    foreach (received[i]) begin
      if (received[i] != packet.data[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic packet_done(bit bad);
    int found;
    found = -1;
    if (resync) begin
      foreach (expected[i]) begin
        if (found < 0 && same_packet(expected[i], bad)) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("packet of %0d bytes after a reset matches no sent packet", received.size()));
      end else begin
        for (int i = 0; i <= found; i++) begin
          void'(expected.pop_front());
        end
        resync = 1'b0;
      end
    end else if (expected.size() == 0) begin
      fail("packet delivered that was never sent");
    end else if (!same_packet(expected[0], bad)) begin
      fail($sformatf("packet %0d: got %0d bytes kind %0d bad %0d, expected %0d bytes kind %0d bad %0d", expected[0].id, received.size(), received_kind, bad, expected[0].data.size(), expected[0].kind, expected[0].bad));
      void'(expected.pop_front());
    end else begin
      void'(expected.pop_front());
    end
    checks++;
    delivered++;
  endtask

  always @(posedge pclk) begin
    if (rst_pclk) begin
      held = 1'b0;
      in_word_packet = 1'b0;
      received.delete();
    end else begin
      if (held && !(lk_tx_valid && {lk_tx_data, lk_tx_sop, lk_tx_eop, lk_tx_bytes, lk_tx_kind, lk_tx_bad} == held_word)) begin
        fail("word withdrawn or changed before it was taken");
      end
      held = lk_tx_valid && !lk_tx_ready;
      held_word = {lk_tx_data, lk_tx_sop, lk_tx_eop, lk_tx_bytes, lk_tx_kind, lk_tx_bad};

      if (lk_tx_valid && lk_tx_ready) begin
        words++;
        if (trace) begin
          $display("%0t word %h sop %0d eop %0d bytes %0d kind %0d bad %0d", $time, lk_tx_data, lk_tx_sop, lk_tx_eop, lk_tx_bytes, lk_tx_kind, lk_tx_bad);
        end
        if (expect_sop && !lk_tx_sop) begin
          fail("first word after a reset is not a sop");
        end
        expect_sop = 1'b0;
        if (lk_tx_sop) begin
          if (in_word_packet) begin
            fail("sop inside a packet");
          end
          in_word_packet = 1'b1;
          received.delete();
          received_kind = lk_tx_kind;
        end else if (!in_word_packet) begin
          fail("word outside a packet");
        end
        if (lk_tx_kind != received_kind) begin
          fail("kind changed within a packet");
        end
        if (lk_tx_bad && !lk_tx_eop) begin
          fail("bad on a word that is not eop");
        end
        for (int j = 0; j < 4; j++) begin
          if (!lk_tx_eop || lk_tx_bytes == 2'd0 || j < lk_tx_bytes) begin
            received.push_back(lk_tx_data[8 * j +: 8]);
          end
        end
        if (lk_tx_eop) begin
          in_word_packet = 1'b0;
          packet_done(lk_tx_bad);
        end
      end
    end
    lk_tx_ready <= (ready_chance == 0) || ($urandom_range(ready_chance - 1) != 0);
  end

  always @(negedge clk) begin
    if (rst_pclk && lk_tx_valid) begin
      fail("lk_tx_valid high in reset");
    end
  end

  // resets as the reset generator gives them: asserted at once, released through synchronizers
  task automatic switch_reset(int length);
    #100;
    rst = 1'b1;
    rst_pclk = 1'b1;
    resync = 1'b1;
    expect_sop = 1'b1;
    repeat (length) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge pclk);
    rst_pclk <= 1'b0;
  endtask

  task automatic link_reset(int length);
    #100;
    rst_link = 1'b1;
    rst_pclk = 1'b1;
    resync = 1'b1;
    expect_sop = 1'b1;
    repeat (length) @(posedge clk);
    rst_link <= 1'b0;
    repeat (2) @(posedge pclk);
    rst_pclk <= 1'b0;
  endtask

  task automatic wait_idle(int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 64) begin
      @(posedge clk);
      waited++;
      if (tx_beats.size() == 0 && !lk_tx_valid && !head_valid && !rec_valid && !u_ib_aligner.active) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > limit) begin
        fail($sformatf("path not idle after %0d cycles, %0d beats unsent, %0d packets undelivered", limit, tx_beats.size(), expected.size()));
        return;
      end
    end
    if (expected.size() != 0 && !resync) begin
      fail($sformatf("%0d packets never delivered", expected.size()));
    end
    expected.delete();
    resync = 1'b0;
  endtask

  task automatic check_credits(int pool_size);
    checks++;
    if (credits != pool_size) begin
      fail($sformatf("switch holds %0d credits when idle, pool is %0d", credits, pool_size));
    end
  endtask

  task automatic send_config(bit set_rate, bit rate, bit set_pool, bit [1:0] split);
    logic [255:0] data;
    data = '0;
    data[1:0] = TYPE_CONFIG;
    data[2] = set_rate;
    data[3] = rate;
    data[4] = set_pool;
    data[6:5] = split;
    push_beat(1'b0, 1'b1, data);
  endtask

  // latency of one crafted case into an empty queue with the link ready
  int worst_latency = 0;

  task automatic measure(string name);
    latency_armed = 1'b1;
    header_cycle = -1;
    latency = -1;
    wait_idle(4000);
    latency_armed = 1'b0;
    checks++;
    if (latency < 0) begin
      fail($sformatf("latency case %s gave no word", name));
    end else begin
      $display("latency %0d cycles: %s", latency, name);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
  endtask

  task automatic payload_with_tail(int tail);
    Packet packet;
    Packet lost;
    lost = make_packet(tail, 2'd2, 1'b0);
    foreach (lost.data[i]) begin
      payload_bytes.push_back(lost.data[i]);
    end
    payload_seg0 = 1'b0;
    payload_ends.push_back({1'b0, 8'(tail - 1)});
    packet = make_packet(200, 2'd1, 1'b0);
    add_packet(packet, 1'b1);
    close_payload();
  endtask

  task automatic initial_grant(int pool_size);
    int first;
    int count;
    int last;
    first = -1;
    count = 0;
    last = -1;
    repeat (3 * SLOT_COUNT) begin
      @(posedge clk);
      if (sw_rx_credit) begin
        if (first < 0) begin
          first = cycle;
          checks++;
          if (!sw_rx_ready) begin
            fail("first credit before sw_rx_ready");
          end
        end else if (cycle != last + 1) begin
          fail("initial grant not in consecutive cycles");
        end
        last = cycle;
        count++;
      end
    end
    checks++;
    if (count != pool_size) begin
      fail($sformatf("initial grant of %0d credits, pool is %0d", count, pool_size));
    end
  endtask

  initial begin
    int seed;
    int gen2x1;
    Packet packet;

    if (!$value$plusargs("gen2x1=%d", gen2x1)) begin
      gen2x1 = 0;
    end
    seed = $urandom;

    // power-on
    repeat (8) @(posedge clk);
    rst_cfg <= 1'b0;
    if (gen2x1 != 0) begin
      send_config(1'b1, 1'b1, 1'b0, 2'd0);
    end
    rst <= 1'b0;
    rst_link <= 1'b0;
    fork
      begin
        repeat (2) @(posedge pclk);
        rst_pclk <= 1'b0;
      end
    join_none
    initial_grant(16);
    wait_idle(2000);
    checks++;
    if (rate_sel != (gen2x1 != 0)) begin
      fail("rate select not set by the configuration packet");
    end
    repeat (8) @(posedge clk);

    // latency cases, full payloads only
    close_chance = 1 << 30;
    for (int offset = 0; offset < 4; offset++) begin
      repeat (offset) @(posedge clk);
      packet = make_packet(256, 2'd1, 1'b0);
      add_packet(packet, 1'b1);
      close_payload();
      measure("full payload");

      repeat (offset) @(posedge clk);
      packet = make_packet(29, 2'd2, 1'b0);
      add_packet(packet, 1'b1);
      packet = make_packet(227, 2'd1, 1'b1);
      add_packet(packet, 1'b1);
      close_payload();
      measure("second start at byte 29");

      for (int tail = 29; tail < 32; tail++) begin
        repeat (offset) @(posedge clk);
        payload_with_tail(tail);
        measure($sformatf("resync, start at byte %0d", tail));
      end

      repeat (offset) @(posedge clk);
      packet = make_packet(1000, 2'd3, 1'b0);
      add_packet(packet, 1'b1);
      close_payload();
      measure("back-to-back payloads");

      repeat (offset) @(posedge clk);
      packet = make_packet(3, 2'd0, 1'b0);
      add_packet(packet, 1'b1);
      close_payload();
      measure("one-word packet");
    end

    $display("latency worst %0d cycles at %s", worst_latency, (gen2x1 != 0) ? "Gen 2x1" : "Gen 2x2");
    checks++;
    if (worst_latency > ((gen2x1 != 0) ? 15 : 11)) begin
      fail("latency over the specification's limit");
    end

    // a payload that starts a packet while one is open ends the open one as bad
    packet = make_packet(300, 2'd1, 1'b0);
    for (int i = 0; i < 100; i++) begin
      payload_bytes.push_back(packet.data[i]);
    end
    payload_seg0 = 1'b1;
    payload_kinds.push_back(packet.kind);
    close_payload();
    packet.data = packet.data[0:99];
    packet.bad = 1'b1;
    expected.push_back(packet);
    add_packet(make_packet(40, 2'd3, 1'b0), 1'b1);
    close_payload();
    wait_idle(4000);

    // random traffic with stalls on both sides, more than one ring of slots
    close_chance = 200;
    tx_gap_chance = 4;
    ready_chance = 4;
    add_random_packets(300);
    wait_idle(200000);
    check_credits(16);

    // pool growth and shrink with traffic
    send_config(1'b0, 1'b0, 1'b1, SPLIT_120_IN);
    add_random_packets(100);
    wait_idle(100000);
    check_credits(24);
    send_config(1'b0, 1'b0, 1'b1, SPLIT_40_IN);
    add_random_packets(100);
    wait_idle(100000);
    check_credits(8);
    send_config(1'b0, 1'b0, 1'b1, SPLIT_RESERVED);
    add_random_packets(20);
    wait_idle(100000);
    check_credits(8);
    send_config(1'b0, 1'b0, 1'b1, SPLIT_80_80);
    wait_idle(100000);
    check_credits(16);

    // reserved beats and configuration packets between payloads, small payloads
    junk_chance = 3;
    close_chance = 40;
    add_random_packets(200);
    wait_idle(200000);
    check_credits(16);
    junk_chance = 0;
    close_chance = 200;

    // link reset in mid-traffic, three times
    for (int n = 0; n < 3; n++) begin
      add_random_packets(120);
      repeat ($urandom_range(300, 900)) @(posedge clk);
      $display("%0t link reset", $time);
      link_reset($urandom_range(2, 40));
      wait_idle(200000);
      check_credits(16);
    end

    // switch reset in mid-traffic, with a configuration packet offered in the
    // first cycle after the reset ends
    for (int n = 0; n < 2; n++) begin
      add_random_packets(120);
      repeat ($urandom_range(300, 900)) @(posedge clk);
      credit_hold = 1'b1;
      $display("%0t switch reset", $time);
      fork
        switch_reset(10);
      join_none
      @(negedge rst);
      tx_beats.push_front('{credit: 1'b0, last: 1'b1, data: 256'h31});
      sw_rx_valid <= 1'b1;
      sw_rx_data <= 256'h31;
      sw_rx_last <= 1'b1;
      initial_grant(24);
      credit_hold = 1'b0;
      send_config(1'b0, 1'b0, 1'b1, SPLIT_80_80);
      wait_idle(200000);
      check_credits(16);
      checks++;
      if (rate_sel != (gen2x1 != 0)) begin
        fail("rate select changed by a switch reset");
      end
    end

    $display("ib_path_tb: %0d packets delivered, %0d words, %0d payloads, %0d checks, %0d errors", delivered, words, payloads_sent, checks, errors);
    if (errors != 0) begin
      $fatal(1, "ib_path_tb failed");
    end
    $display("ib_path_tb passed");
    $finish;
  end

  initial begin
    longint trace_from;
    if ($value$plusargs("trace_from=%d", trace_from)) begin
      #(trace_from * 1ns);
      trace = 1'b1;
    end
  end

  initial begin
    #200ms;
    $fatal(1, "ib_path_tb timed out");
  end

endmodule
