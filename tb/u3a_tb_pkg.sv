package u3a_tb_pkg;
  import u3a_model_pkg::*;

  // a packet for the link layer to send, or stray words outside any packet
  class send_item;
    link_packet packet;
    bit stray;
    bit cut;
    int pause;
  endclass

  // a word as the link layer takes it on lkN_tx
  class link_word;
    bit [31:0] data;
    bit sop;
    bit eop;
    bit [1:0] bytes;
    bit [1:0] kind;
    bit bad;
    longint cycle;
  endclass

  // beats that the switch offers on swN_rx
  class transfer;
    bit [255:0] beats[$];
    payload item;
    bit needs_credit;
    bit is_config;
    bit measure;
    longint header_cycle;
  endclass

  class port_bench;
    int port;
    outbound_model outbound;
    inbound_model inbound;
    credit_model credit;

    random_source traffic_rng;
    random_source link_rng;
    random_source switch_rng;

    // traffic profile of the link layer
    bit auto_traffic;
    int header_percent;
    int other_percent;
    int fault_percent;
    int stray_percent;
    int short_percent;
    int long_percent;
    int unsigned next_id;
    send_item send_queue[$];
    int link_gap_percent;
    bit link_hold;

    // link layer state
    send_item sending;
    int word_index;
    bit word_offered;
    bit abandon;
    longint pclk_edges;
    int words_sent;
    int words_received;
    int tx_stall_percent;
    int tx_long_percent;
    int tx_long_max;
    int tx_stall_left;
    bit tx_hold;

    // words kept for a directed check, and whether the inbound model sees them
    bit keep_words;
    bit model_off;
    link_word captured[$];

    // switch state
    bit loopback;
    int switch_pool;
    int tx_credits;
    bit credit_hold;
    int sw_stall_percent;
    int sw_long_percent;
    int sw_long_max;
    int sw_stall_left;
    bit sw_hold;
    int rx_gap_percent;
    transfer config_queue[$];
    transfer inject_queue[$];
    transfer replay_queue[$];
    transfer receiving;
    int beats_left;
    bit [255:0] tx_beats[$];
    int tx_expected_beats;
    int payloads_received;
    int payloads_injected;
    int rx_beats_taken;
    longint config_cycle;

    // resets as the switch and the link layer see them
    bit switch_reset;
    bit clk_reset_window;
    longint clk_reset_assert_cycle;
    int grant_expected;
    longint grant_start;
    int grant_seen;
    bit grant_checking;
    bit link_reset;
    longint sync_free_cycle;
    int pclk_reset_edges;
    bit pclk_reset_window;
    bit rise_expected;
    bit rise_due;
    bit link_release_exact;
    int releases_timed;
    bit crc_lenient;
    longint crc_lenient_until;
    longint crc_pending[$];
    int crc_pulses;
    int crc_expected;
    bit first_rx_access_due;
    bit first_link_access_due;
    int first_accesses;

    // rate and PCLK
    bit rate;
    bit switching;
    longint switch_deadline;
    realtime last_rise;
    realtime last_fall;
    realtime last_period;
    longint last_rise_cycle;
    bit pclk_seen;
    int rise_count;
    int switches_done;
    realtime shortest_phase;

    // figures
    bit latency_armed;
    longint latency_start;
    int latency_worst[2];
    int latency_count[2];
    longint last_header_cycle;
    bit last_payload_full;
    int cycles_window;
    int cycles_skip;
    int cycles_worst;
    int cycles_count;

    function new(int port, int seed);
      this.port = port;
      outbound = new(port);
      inbound = new(port);
      credit = new(port);
      traffic_rng = new(64'(seed) * 64'd1000003 + 64'(port) * 64'd17 + 64'd1);
      link_rng = new(64'(seed) * 64'd1000033 + 64'(port) * 64'd31 + 64'd2);
      switch_rng = new(64'(seed) * 64'd1000037 + 64'(port) * 64'd43 + 64'd3);
      header_percent = 25;
      other_percent = 15;
      short_percent = 50;
      long_percent = 15;
      switch_pool = 16;
      loopback = 1;
      next_id = 32'h1000_0000 * (port + 1);
      shortest_phase = 1.0e9;
      latency_worst = '{0, 0};
      latency_count = '{0, 0};
    endfunction

    function link_packet make_packet();
      int unsigned id = next_id++;
      int draw = traffic_rng.range(0, 99);
      bit faulty = traffic_rng.chance(fault_percent);
      if (draw < header_percent) begin
        return packet_builder::header(id, traffic_rng, faulty ? traffic_rng.range(1, 3) : 0);
      end else if (draw < header_percent + other_percent) begin
        bit [1:0] kind;
        int count;
        // one draw a statement, because simulators may evaluate arguments in any order
        kind = 2'(traffic_rng.range(2, 3));
        count = traffic_rng.range(1, 40);
        return packet_builder::other(id, traffic_rng, kind, count);
      end else begin
        int size;
        int band = traffic_rng.range(0, 99);
        if (faulty && traffic_rng.chance(25))
          return packet_builder::runt(id, traffic_rng, traffic_rng.range(1, 4));
        if (band < short_percent)
          size = traffic_rng.range(1, 64);
        else if (band < 100 - long_percent)
          size = traffic_rng.range(65, 512);
        else
          size = traffic_rng.range(513, 1024);
        return packet_builder::data_packet(id, traffic_rng, size, faulty);
      end
    endfunction

    function void queue_packet(link_packet packet);
      send_item item = new();
      item.packet = packet;
      send_queue.push_back(item);
    endfunction

    // the packet's first words with no eop, so that the next sop arrives inside it
    function void queue_cut(link_packet packet, int words);
      send_item item = new();
      while (packet.data.size() > 4 * words)
        void'(packet.data.pop_back());
      item.packet = packet;
      item.cut = 1;
      send_queue.push_back(item);
    endfunction

    // the link stays idle for this many PCLK edges
    function void queue_pause(int edges);
      send_item item = new();
      item.pause = edges;
      send_queue.push_back(item);
    endfunction

    function void queue_stray(int words);
      send_item item = new();
      item.packet = packet_builder::other(next_id++, traffic_rng, 2'd2, 4 * words);
      item.stray = 1;
      send_queue.push_back(item);
    endfunction

    // the next packet, or nothing when the link has no traffic
    function send_item next_item();
      if (send_queue.size() == 0 && auto_traffic) begin
        if (stray_percent > 0 && traffic_rng.chance(stray_percent))
          queue_stray(traffic_rng.range(1, 3));
        else
          queue_packet(make_packet());
      end
      if (send_queue.size() == 0)
        return null;
      return send_queue.pop_front();
    endfunction

    function int word_count(send_item item);
      return (item.packet.data.size() + 3) / 4;
    endfunction

    function void word_of(send_item item, int index, output bit [31:0] word, output bit sop,
                          output bit eop, output bit [1:0] count, output bit [1:0] kind);
      int total = word_count(item);
      word = '0;
      for (int i = 0; i < 4; i++)
        if (4 * index + i < item.packet.data.size())
          word[8*i +: 8] = item.packet.data[4 * index + i];
      sop = (index == 0) && !item.stray;
      eop = (index == total - 1) && !item.stray && !item.cut;
      count = 2'(item.packet.data.size() % 4);
      kind = item.packet.kind;
    endfunction

    function transfer data_transfer(payload item, bit measure);
      transfer beats = new();
      beats.item = item;
      beats.needs_credit = 1;
      beats.measure = measure;
      beats.beats.push_back(item.encode_header());
      for (int b = 0; b < item.data_beats(); b++)
        beats.beats.push_back(item.data_beat(b));
      return beats;
    endfunction

    function bit link_idle();
      return send_queue.size() == 0 && sending == null;
    endfunction

    function void keep_word(bit [31:0] data, bit sop, bit eop, bit [1:0] bytes, bit [1:0] kind, bit bad,
                            longint cycle);
      link_word word = new();
      word.data = data;
      word.sop = sop;
      word.eop = eop;
      word.bytes = bytes;
      word.kind = kind;
      word.bad = bad;
      word.cycle = cycle;
      captured.push_back(word);
    endfunction

    function bit switch_idle();
      return config_queue.size() == 0 && inject_queue.size() == 0 && replay_queue.size() == 0
             && receiving == null && tx_beats.size() == 0;
    endfunction
  endclass

  // cuts a packet stream into payloads of random sizes, as a far adapter may
  class payload_cutter;
    static function void cut(link_packet packets[$], random_source rng, int smallest, int largest,
                             bit resync_head, ref payload result[$]);
      byte unsigned bytes[$];
      bit is_start[$];
      bit is_end[$];
      bit end_bad[$];
      bit [1:0] kind_at[$];
      int at = 0;
      foreach (packets[i]) begin
        for (int j = 0; j < packets[i].data.size(); j++) begin
          bytes.push_back(packets[i].data[j]);
          is_start.push_back(j == 0);
          is_end.push_back(j == packets[i].data.size() - 1);
          end_bad.push_back(packets[i].bad);
          kind_at.push_back(packets[i].kind);
        end
      end
      if (resync_head && bytes.size() > 0)
        is_start[0] = 0;
      while (at < bytes.size()) begin
        payload item = new();
        int size = rng.range(smallest, largest);
        int starts = 0;
        item.ptype = TYPE_DATA;
        item.seg0_start = is_start[at];
        while (item.data.size() < size && at < bytes.size()) begin
          if (is_start[at]) begin
            if (starts == 4)
              break;
            item.kinds[starts] = kind_at[at];
            starts++;
          end
          item.data.push_back(bytes[at]);
          if (is_end[at]) begin
            item.end_offset[item.end_count] = item.data.size() - 1;
            item.end_bad[item.end_count] = end_bad[at];
            item.end_count++;
          end
          at++;
          if (item.end_count == 4)
            break;
        end
        item.byte_count = item.data.size();
        result.push_back(item);
      end
    endfunction
  endclass

endpackage
