package u3a_model_pkg;

  localparam int BEAT_BYTES    = 32;
  localparam int PAYLOAD_BYTES = 256;
  localparam int MAX_ENDS      = 4;
  localparam int CLOSE_TIMEOUT = 64;
  localparam int SLOT_COUNT    = 32;
  localparam int POOL_RESET    = 16;

  localparam bit [1:0] KIND_HEADER = 2'd0;
  localparam bit [1:0] KIND_DATA   = 2'd1;

  localparam bit [1:0] TYPE_DATA   = 2'd0;
  localparam bit [1:0] TYPE_CONFIG = 2'd1;

  typedef byte unsigned byte_queue_t[$];

  // checks of the outbound path

  function automatic bit [31:0] crc32(byte_queue_t data, int count);
    bit [31:0] value = 32'hffff_ffff;
    for (int i = 0; i < count; i++) begin
      value ^= 32'(data[i]);
      for (int b = 0; b < 8; b++)
        value = value[0] ? (value >> 1) ^ 32'hedb8_8320 : value >> 1;
    end
    return ~value;
  endfunction

  function automatic bit [15:0] crc16(byte_queue_t data, int count);
    bit [15:0] value = 16'hffff;
    for (int i = 0; i < count; i++) begin
      for (int b = 0; b < 8; b++) begin
        bit feedback = value[0] ^ data[i][b];
        value = value >> 1;
        if (feedback)
          value ^= 16'hd008;
      end
    end
    return value ^ 16'hffff;
  endfunction

  function automatic bit [4:0] crc5(bit [10:0] fields);
    bit [4:0] value = 5'h1f;
    for (int i = 0; i < 11; i++) begin
      bit feedback = value[0] ^ fields[i];
      value = value >> 1;
      if (feedback)
        value ^= 5'h14;
    end
    return value ^ 5'h1f;
  endfunction

  function automatic int pool_of_split(bit [1:0] split, int current);
    case (split)
      2'd0: return 16;
      2'd1: return 24;
      2'd2: return 8;
      default: return current;
    endcase
  endfunction

  function automatic bit [255:0] config_beat(bit set_rate, bit rate, bit set_pool, bit [1:0] split);
    bit [255:0] beat = '0;
    beat[1:0] = TYPE_CONFIG;
    beat[2]   = set_rate;
    beat[3]   = rate;
    beat[4]   = set_pool;
    beat[6:5] = split;
    return beat;
  endfunction

  // xorshift generator, so that both simulators draw the same numbers
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      bit [63:0] span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function byte unsigned octet();
      return byte'(next() >> 24);
    endfunction
  endclass

  // packets on the link ports

  class link_packet;
    int unsigned id;
    bit [1:0] kind;
    byte unsigned data[$];
    bit dropped;
    bit bad;
    bit crc_error;

    function int length();
      return data.size();
    endfunction

    function void classify();
      dropped   = 0;
      bad       = 0;
      crc_error = 0;
      if (kind == KIND_HEADER) begin
        bit [15:0] control;
        bit good = (data.size() == 16);
        if (good) begin
          control = {data[15], data[14]};
          good = (crc16(data, 12) == {data[13], data[12]}) && (crc5(control[10:0]) == control[15:11]);
        end
        dropped   = !good;
        crc_error = !good;
      end else if (kind == KIND_DATA) begin
        bit good = (data.size() >= 5);
        if (good) begin
          int n = data.size();
          good = crc32(data, n - 4) == {data[n-1], data[n-2], data[n-3], data[n-4]};
        end
        bad       = !good;
        crc_error = !good;
      end
    endfunction

    function string describe();
      string text = $sformatf("packet %0d kind %0d length %0d", id, kind, data.size());
      if (dropped)
        text = {text, " dropped"};
      if (bad)
        text = {text, " bad"};
      return text;
    endfunction
  endclass

  class packet_builder;
    static function void stamp(link_packet packet, random_source rng, int count);
      packet.data.delete();
      for (int i = 0; i < count; i++)
        packet.data.push_back(rng.octet());
      for (int i = 0; i < 4 && i < count; i++)
        packet.data[i] = byte'(packet.id >> (8 * i));
    endfunction

    // fault: 0 none, 1 CRC-16, 2 CRC-5, 3 wrong length
    static function link_packet header(int unsigned id, random_source rng, int fault);
      link_packet packet = new();
      bit [15:0] check;
      bit [10:0] fields;
      bit [15:0] control;
      packet.id   = id;
      packet.kind = KIND_HEADER;
      stamp(packet, rng, 12);
      check = crc16(packet.data, 12);
      fields = 11'(rng.next());
      control = {crc5(fields), fields};
      if (fault == 1)
        check ^= 16'(1 << rng.range(0, 15));
      if (fault == 2)
        control[15:11] ^= 5'(1 << rng.range(0, 4));
      packet.data.push_back(check[7:0]);
      packet.data.push_back(check[15:8]);
      packet.data.push_back(control[7:0]);
      packet.data.push_back(control[15:8]);
      if (fault == 3) begin
        if (rng.chance(50)) begin
          repeat (rng.range(1, 12))
            void'(packet.data.pop_back());
        end else begin
          repeat (rng.range(1, 20))
            packet.data.push_back(rng.octet());
        end
      end
      packet.classify();
      return packet;
    endfunction

    // a data payload packet of data_bytes bytes and its CRC-32
    static function link_packet data_packet(int unsigned id, random_source rng, int data_bytes, bit corrupt);
      link_packet packet = new();
      bit [31:0] check;
      packet.id   = id;
      packet.kind = KIND_DATA;
      stamp(packet, rng, data_bytes);
      check = crc32(packet.data, data_bytes);
      if (corrupt)
        check ^= 32'(1 << rng.range(0, 31));
      for (int i = 0; i < 4; i++)
        packet.data.push_back(check[8*i +: 8]);
      packet.classify();
      return packet;
    endfunction

    // a data payload packet under 5 bytes, which is bad whatever it holds
    static function link_packet runt(int unsigned id, random_source rng, int count);
      link_packet packet = new();
      packet.id   = id;
      packet.kind = KIND_DATA;
      stamp(packet, rng, count);
      packet.classify();
      return packet;
    endfunction

    static function link_packet other(int unsigned id, random_source rng, bit [1:0] kind, int count);
      link_packet packet = new();
      packet.id   = id;
      packet.kind = kind;
      stamp(packet, rng, count);
      packet.classify();
      return packet;
    endfunction
  endclass

  // transport payloads

  class payload;
    bit [1:0] ptype;
    int byte_count;
    bit seg0_start;
    int end_count;
    bit [1:0] kinds[4];
    int end_offset[4];
    bit end_bad[4];
    byte unsigned data[$];
    bit [255:0] header;

    function void decode_header(bit [255:0] beat);
      header     = beat;
      ptype      = beat[1:0];
      byte_count = int'(beat[9:2]) + 1;
      seg0_start = beat[10];
      end_count  = int'(beat[13:11]);
      for (int k = 0; k < 4; k++) begin
        kinds[k]      = beat[14 + 2*k +: 2];
        end_offset[k] = int'(beat[22 + 9*k +: 8]);
        end_bad[k]    = beat[30 + 9*k];
      end
    endfunction

    function bit [255:0] encode_header();
      bit [255:0] beat = '0;
      beat[1:0]   = ptype;
      beat[9:2]   = 8'(byte_count - 1);
      beat[10]    = seg0_start;
      beat[13:11] = 3'(end_count);
      for (int k = 0; k < 4; k++) begin
        beat[14 + 2*k +: 2] = kinds[k];
        if (k < end_count) begin
          beat[22 + 9*k +: 8] = 8'(end_offset[k]);
          beat[30 + 9*k]      = end_bad[k];
        end
      end
      return beat;
    endfunction

    function int data_beats();
      return (byte_count + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction

    function bit [255:0] data_beat(int index);
      bit [255:0] beat = '0;
      for (int j = 0; j < BEAT_BYTES; j++) begin
        int i = BEAT_BYTES * index + j;
        if (i < byte_count)
          beat[8*j +: 8] = data[i];
      end
      return beat;
    endfunction

    function void start_offsets(ref int offsets[$]);
      offsets.delete();
      if (seg0_start)
        offsets.push_back(0);
      for (int k = 0; k < end_count && k < 4; k++)
        if (end_offset[k] != byte_count - 1)
          offsets.push_back(end_offset[k] + 1);
    endfunction

    function string describe();
      string text = $sformatf("type %0d bytes %0d seg0_start %0d ends %0d", ptype, byte_count, seg0_start, end_count);
      for (int k = 0; k < end_count && k < 4; k++) begin
        if (end_bad[k])
          text = {text, $sformatf(" [%0d bad]", end_offset[k])};
        else
          text = {text, $sformatf(" [%0d]", end_offset[k])};
      end
      return text;
    endfunction
  endclass

  // a packet as it travels in the outbound stream
  class stream_packet;
    link_packet packet;
    bit complete;
    bit expect_bad;
    bit uncertain;
    bit may_vanish;
    int start_offset;
    longint word_cycle[$];

    function int length();
      return packet.data.size();
    endfunction

    function longint cycle_of_byte(int index);
      return word_cycle[index / 4];
    endfunction
  endclass

  // outbound path of one port, from the words taken on lkN_rx to the
  // payloads sent on swN_tx
  class outbound_model;
    int port;
    string errors[$];

    bit open;
    link_packet building;
    stream_packet current;
    longint building_cycles[$];
    int discarded_words;

    stream_packet stream[$];
    int cursor;

    bit gap_armed;
    longint gap_previous;
    longint gap_longest;
    int gap_words;
    int gap_min;
    int hold_max;
    longint checks_quiet_until;

    bit [31:0] offsets_min_data;
    bit [31:0] offsets_max_data;
    bit [31:0] offsets_min_other;
    bit [31:0] offsets_header;

    int payloads_checked;
    int timeout_payloads;
    int cut_packets;
    int full_payloads;

    function new(int port);
      this.port = port;
      gap_min  = 8;
      hold_max = CLOSE_TIMEOUT + 12;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("port %0d outbound: %s", port, text));
    endfunction

    // returns 1 when the word ends a packet that must pulse lkN_rx_crc_err
    function bit accept_word(bit [31:0] word, bit sop, bit eop, bit [1:0] count, bit [1:0] kind,
                             longint cycle, int unsigned id);
      int valid_bytes = eop ? (count == 0 ? 4 : int'(count)) : 4;
      if (!open && !sop) begin
        discarded_words++;
        return 0;
      end
      if (sop) begin
        if (open)
          cut_open();
        building = new();
        building.id = id;
        building.kind = kind;
        building_cycles.delete();
        open = 1;
        current = null;
        if (kind != KIND_HEADER) begin
          current = new();
          current.packet = building;
          stream.push_back(current);
        end
      end
      building_cycles.push_back(cycle);
      for (int i = 0; i < valid_bytes; i++)
        building.data.push_back(word[8*i +: 8]);
      if (current != null) begin
        current.word_cycle.push_back(cycle);
        gap_word(cycle, eop);
      end
      if (eop) begin
        open = 0;
        building.classify();
        if (current != null) begin
          current.complete   = 1;
          current.expect_bad = building.bad;
        end else if (!building.dropped) begin
          current = new();
          current.packet     = building;
          current.complete   = 1;
          current.word_cycle = building_cycles;
          stream.push_back(current);
          foreach (building_cycles[i])
            gap_word(building_cycles[i], i == building_cycles.size() - 1);
        end
        current = null;
        return building.crc_error;
      end
      return 0;
    endfunction

    // a sop inside an open packet ends it as a link reset would: kinds 1 to 3
    // end bad after the last byte taken, a header packet is dropped, and
    // neither gives a crc_err pulse
    function void cut_open();
      if (current != null) begin
        current.complete   = 1;
        current.expect_bad = 1;
      end
      open = 0;
      current = null;
      cut_packets++;
    endfunction

    // a timeout close at Gen 2x2 needs a pause in the words between the
    // payload's last byte and the end of the next chunk (8 words or the packet end)
    function void gap_word(longint cycle, bit last);
      if (!gap_armed)
        return;
      if (cycle - gap_previous > gap_longest)
        gap_longest = cycle - gap_previous;
      gap_previous = cycle;
      gap_words++;
      if (gap_words == 8 || last) begin
        gap_armed = 0;
        if (gap_longest < gap_min)
          error($sformatf("payload closed by timeout although no pause reached %0d cycles before the next chunk", gap_min));
      end
    endfunction

    function void note_offset(link_packet packet, int offset);
      if (packet.kind == KIND_HEADER)
        offsets_header[offset] = 1;
      else if (packet.kind == KIND_DATA && packet.length() == 5)
        offsets_min_data[offset] = 1;
      else if (packet.kind == KIND_DATA && packet.length() == 1028)
        offsets_max_data[offset] = 1;
      else if (packet.kind != KIND_DATA && packet.length() == 1)
        offsets_min_other[offset] = 1;
    endfunction

    // rst_sw_n: everything in flight is lost
    function void switch_reset();
      open = 0;
      current = null;
      stream.delete();
      cursor = 0;
      gap_armed = 0;
    endfunction

    // lkN_rst_n: packets near the reset may be cut or lost
    function void link_reset(longint cycle, longint window);
      if (open && current != null) begin
        current.complete   = 1;
        current.uncertain  = 1;
        current.may_vanish = cycle - current.word_cycle[0] <= window;
        current.expect_bad = 1;
      end
      open = 0;
      current = null;
      foreach (stream[i]) begin
        if (stream[i].word_cycle.size() > 0 && cycle - stream[i].word_cycle[$] <= window) begin
          stream[i].uncertain  = 1;
          stream[i].may_vanish = 1;
        end
      end
      gap_armed = 0;
    endfunction

    // packets that a link reset may have removed are not waited for
    function bit idle();
      if (cursor == 0)
        while (stream.size() > 0 && stream[0].may_vanish)
          void'(stream.pop_front());
      return !open && stream.size() == 0;
    endfunction

    function int pending_bytes();
      int total = 0;
      foreach (stream[i])
        total += stream[i].length();
      return total - cursor;
    endfunction

    function bit starts_like(stream_packet entry, payload observed, int at);
      int span = entry.length();
      if (span > observed.byte_count - at)
        span = observed.byte_count - at;
      if (span > 8)
        span = 8;
      for (int i = 0; i < span; i++)
        if (entry.packet.data[i] != observed.data[at + i])
          return 0;
      return 1;
    endfunction

    // words that the link has already sent after the payload's last byte
    function void arm_gap(longint last_cycle);
      gap_armed = 1;
      gap_previous = last_cycle;
      gap_longest = 0;
      gap_words = 0;
      foreach (stream[i]) begin
        int first = (i == 0) ? cursor / 4 : 0;
        for (int w = first; w < stream[i].word_cycle.size() && gap_armed; w++)
          gap_word(stream[i].word_cycle[w], stream[i].complete && w == stream[i].word_cycle.size() - 1);
        if (!gap_armed)
          break;
      end
    endfunction

    // one payload as taken on swN_tx
    function void check_payload(payload observed, longint header_cycle, bit rate_fast);
      int starts[$];
      int start_index;
      int end_index;
      int at;
      bit timing_checks = header_cycle > checks_quiet_until;
      longint last_cycle;
      string where = $sformatf("payload %0d (%s)", payloads_checked, observed.describe());

      payloads_checked++;
      observed.start_offsets(starts);

      if (observed.ptype != TYPE_DATA)
        error({where, ": type is not a data payload"});
      if (observed.header[255:58] != 0)
        error({where, ": header bits above 57 not zero"});
      if (observed.end_count > MAX_ENDS)
        error({where, ": more than four ends"});
      if (starts.size() > 4)
        error({where, ": more than four starts"});
      for (int k = 1; k < observed.end_count && k < 4; k++)
        if (observed.end_offset[k] <= observed.end_offset[k-1])
          error({where, ": ends out of order"});
      for (int k = observed.end_count; k < 4; k++)
        if (observed.end_offset[k] != 0 || observed.end_bad[k])
          error({where, ": unused end field not zero"});
      for (int k = starts.size(); k < 4; k++)
        if (observed.kinds[k] != 0)
          error({where, ": unused kind field not zero"});
      if (observed.end_count == MAX_ENDS && observed.end_offset[3] != observed.byte_count - 1)
        error({where, ": payload did not close at its fourth end"});
      if (errors.size() > 0)
        return;

      at = 0;
      start_index = 0;
      end_index = 0;
      while (at < observed.byte_count) begin
        stream_packet entry;
        int stop;
        bit has_end;
        int take;

        if (stream.size() == 0) begin
          error($sformatf("%s: byte %0d was never sent by the link", where, at));
          return;
        end

        // start of a packet
        if (cursor == 0) begin
          while (stream.size() > 1 && stream[0].may_vanish && !starts_like(stream[0], observed, at)
                 && starts_like(stream[1], observed, at))
            void'(stream.pop_front());
          entry = stream[0];
          if (start_index >= starts.size() || starts[start_index] != at) begin
            error($sformatf("%s: no start recorded at byte %0d where %s begins", where, at, entry.packet.describe()));
            return;
          end
          if (observed.kinds[start_index] != entry.packet.kind)
            error($sformatf("%s: start %0d has kind %0d, expected %0d", where, start_index, observed.kinds[start_index], entry.packet.kind));
          start_index++;
          entry.start_offset = at % BEAT_BYTES;
        end else if (start_index < starts.size() && starts[start_index] == at) begin
          error($sformatf("%s: start recorded at byte %0d in_packet %s", where, at, stream[0].packet.describe()));
          return;
        end
        entry = stream[0];

        has_end = end_index < observed.end_count;
        stop = has_end ? observed.end_offset[end_index] : observed.byte_count - 1;
        if (stop < at) begin
          error($sformatf("%s: end %0d at byte %0d lies before byte %0d", where, end_index, stop, at));
          return;
        end
        take = stop - at + 1;
        if (cursor + take > entry.length()) begin
          error($sformatf("%s: %0d bytes from byte %0d overrun %s at its byte %0d", where, take, at, entry.packet.describe(), cursor));
          return;
        end
        for (int i = 0; i < take; i++) begin
          if (observed.data[at + i] != entry.packet.data[cursor + i]) begin
            error($sformatf("%s: byte %0d is %02h, expected %02h (byte %0d of %s)", where, at + i,
                            observed.data[at + i], entry.packet.data[cursor + i], cursor + i, entry.packet.describe()));
            return;
          end
        end
        last_cycle = entry.cycle_of_byte(cursor + take - 1);

        if (has_end) begin
          bit full_length = (cursor + take == entry.length());
          bit flag = observed.end_bad[end_index];
          if (!entry.complete) begin
            error($sformatf("%s: end at byte %0d before the link ended %s", where, stop, entry.packet.describe()));
            return;
          end
          if (full_length && flag != entry.expect_bad && !(entry.uncertain && flag))
            error($sformatf("%s: end of %s has bad %0d", where, entry.packet.describe(), flag));
          if (!full_length && !(entry.uncertain && flag && entry.packet.kind != KIND_HEADER)) begin
            error($sformatf("%s: %s ends after %0d of its bytes", where, entry.packet.describe(), cursor + take));
            return;
          end
          if (full_length)
            note_offset(entry.packet, entry.start_offset);
          void'(stream.pop_front());
          cursor = 0;
          end_index++;
          // a pause between two packets in one payload must stay under the idle timeout
          if (timing_checks && !entry.uncertain && stream.size() > 0 && stop < observed.byte_count - 1 && stream[0].word_cycle.size() > 0) begin
            longint pause = stream[0].word_cycle[0] - entry.word_cycle[$];
            if (pause > hold_max)
              error($sformatf("%s: packets %0d and %0d share a payload across a %0d cycle pause", where,
                              entry.packet.id, stream[0].packet.id, pause));
          end
        end else begin
          cursor += take;
        end
        at = stop + 1;
      end

      if (end_index != observed.end_count)
        error($sformatf("%s: %0d ends recorded, %0d used", where, observed.end_count, end_index));
      if (start_index != starts.size())
        error($sformatf("%s: %0d starts recorded, %0d used", where, starts.size(), start_index));

      if (observed.byte_count == PAYLOAD_BYTES || observed.end_count == MAX_ENDS) begin
        full_payloads++;
      end else begin
        timeout_payloads++;
        if (timing_checks && header_cycle - last_cycle < CLOSE_TIMEOUT)
          error($sformatf("%s: sent %0d cycles after its last word, before the idle timeout", where, header_cycle - last_cycle));
        if (timing_checks && rate_fast)
          arm_gap(last_cycle);
      end
    endfunction
  endclass

  // a packet as the link layer must receive it on lkN_tx
  class expected_packet;
    int unsigned serial;
    bit [1:0] kind;
    bit bad;
    bit complete;
    byte unsigned data[$];
    longint arrival_cycle;
  endclass

  // inbound path of one port, from payloads taken on swN_rx to words on lkN_tx
  class inbound_model;
    int port;
    string errors[$];

    bit in_packet;
    expected_packet building;
    expected_packet expected[$];
    int unsigned serial;

    int resync_bytes;
    int reserved;

    // delivery on lkN_tx
    bit delivering;
    expected_packet head;
    int position;
    int delivered;
    bit skip_allowed;
    longint skip_until;

    function new(int port);
      this.port = port;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("port %0d inbound: %s", port, text));
    endfunction

    // a data payload as taken on swN_rx, in the order of arrival
    function void take_payload(payload item, longint cycle);
      int starts[$];
      int start_index = 0;
      int end_index = 0;
      item.start_offsets(starts);
      for (int i = 0; i < item.byte_count; i++) begin
        if (start_index < starts.size() && starts[start_index] == i) begin
          if (in_packet)
            error($sformatf("a payload starts a packet at byte %0d while one is open", i));
          building = new();
          building.serial = serial++;
          building.kind = item.kinds[start_index];
          building.arrival_cycle = cycle;
          expected.push_back(building);
          in_packet = 1;
          start_index++;
        end
        if (in_packet)
          building.data.push_back(item.data[i]);
        else
          resync_bytes++;
        if (end_index < item.end_count && item.end_offset[end_index] == i) begin
          if (in_packet) begin
            building.bad = item.end_bad[end_index];
            building.complete = 1;
          end
          in_packet = 0;
          end_index++;
        end
      end
    endfunction

    function void switch_reset();
      in_packet = 0;
      expected.delete();
      delivering = 0;
      head = null;
      skip_allowed = 0;
    endfunction

    // lkN_rst_n: the packet being delivered is cut, and packets that reach
    // the link side before the release are lost
    function void link_reset(longint release_bound);
      delivering = 0;
      if (head != null && position > 0)
        void'(expected.pop_front());
      head = null;
      skip_allowed = 1;
      skip_until = release_bound;
    endfunction

    function bit word_matches(expected_packet packet, bit [31:0] word, bit eop, bit [1:0] count);
      int valid_bytes = eop ? (count == 0 ? 4 : int'(count)) : 4;
      for (int i = 0; i < valid_bytes && i < packet.data.size(); i++)
        if (packet.data[i] != word[8*i +: 8])
          return 0;
      return 1;
    endfunction

    // one word taken on lkN_tx
    function void take_word(bit [31:0] word, bit sop, bit eop, bit [1:0] count, bit [1:0] kind, bit bad);
      int valid_bytes;
      int remaining;
      if (sop && delivering)
        error("sop in_packet a packet");
      if (!sop && !delivering) begin
        error("word without sop outside a packet");
        return;
      end
      if (sop) begin
        if (skip_allowed) begin
          while (expected.size() > 1 && expected[0].arrival_cycle <= skip_until &&
                 !(word_matches(expected[0], word, eop, count) && expected[0].kind == kind))
            void'(expected.pop_front());
          skip_allowed = 0;
        end
        if (expected.size() == 0) begin
          error($sformatf("packet delivered that was never sent (first word %08h)", word));
          return;
        end
        head = expected[0];
        position = 0;
        delivering = 1;
      end
      if (kind != head.kind)
        error($sformatf("packet %0d: kind %0d, expected %0d", head.serial, kind, head.kind));
      if (!eop && bad)
        error($sformatf("packet %0d: bad set on a word that is not the last", head.serial));
      remaining = head.data.size() - position;
      valid_bytes = eop ? (count == 0 ? 4 : int'(count)) : 4;
      if (valid_bytes > remaining && !(eop && head.complete))
        error($sformatf("packet %0d: word carries byte %0d before it was received", head.serial, position + valid_bytes - 1));
      if (!eop && head.complete && remaining <= 4)
        error($sformatf("packet %0d: no eop after its %0d bytes", head.serial, head.data.size()));
      if (eop && !head.complete)
        error($sformatf("packet %0d: eop at byte %0d before its end was received", head.serial, position + valid_bytes - 1));
      else if (eop && remaining != valid_bytes)
        error($sformatf("packet %0d: eop with %0d bytes at byte %0d of %0d", head.serial, valid_bytes, position, head.data.size()));
      for (int i = 0; i < valid_bytes && position + i < head.data.size(); i++)
        if (head.data[position + i] != word[8*i +: 8]) begin
          error($sformatf("packet %0d: byte %0d is %02h, expected %02h", head.serial, position + i,
                          word[8*i +: 8], head.data[position + i]));
          break;
        end
      position += 4;
      if (eop) begin
        if (bad != head.bad)
          error($sformatf("packet %0d: bad %0d, expected %0d", head.serial, bad, head.bad));
        void'(expected.pop_front());
        delivering = 0;
        head = null;
        delivered++;
      end
    endfunction

    function bit idle();
      return expected.size() == 0 && !delivering;
    endfunction
  endclass

  // receive credits of one port as the switch sees them
  class credit_model;
    int port;
    string errors[$];
    int pool;
    int previous_pool;
    longint pool_changed;
    int held;
    int pulses;
    int window;
    longint pulse_cycles[$];

    function new(int port);
      this.port = port;
      pool = POOL_RESET;
      previous_pool = POOL_RESET;
      window = 8;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("port %0d credits: %s", port, text));
    endfunction

    function void set_pool(bit [1:0] split, longint cycle);
      previous_pool = pool;
      pool = pool_of_split(split, pool);
      pool_changed = cycle;
    endfunction

    // every grant is made while the credits in use are below the pool,
    // and the credits in use are at least those that the switch holds
    function void pulse(longint cycle);
      int limit = pool;
      if (cycle - pool_changed <= window && previous_pool > limit)
        limit = previous_pool;
      if (held >= limit)
        error($sformatf("credit granted while the switch already holds %0d of a pool of %0d", held, limit));
      held++;
      pulses++;
      pulse_cycles.push_back(cycle);
      if (pulse_cycles.size() > 64)
        void'(pulse_cycles.pop_front());
    endfunction

    function void spend();
      if (held <= 0)
        error("payload sent without a credit");
      held--;
    endfunction

    function void switch_reset();
      held = 0;
    endfunction

    function void check_settled(string when);
      if (held != pool)
        error($sformatf("%s: switch holds %0d credits, pool is %0d", when, held, pool));
    endfunction
  endclass

endpackage
