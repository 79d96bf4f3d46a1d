task automatic align();
  @(posedge clk_sw);
  #(DRIVE_DELAY);
endtask

task automatic wait_configs(int p);
  while (bench[p].config_queue.size() > 0 || bench[p].receiving != null)
    @(posedge clk_sw);
  cycles(4);
endtask

task automatic wait_inbound_idle(int p);
  while (bench[p].inject_queue.size() > 0 || bench[p].receiving != null || !bench[p].inbound.idle()
         || lk_tx_valid[p] === 1'b1)
    @(posedge clk_sw);
  cycles(24);
endtask

function automatic int first_access_total();
  return bench[0].first_accesses + bench[1].first_accesses;
endfunction

// sustained traffic both ways on both ports at Gen 2x2
task automatic test_workload();
  power_on();
  traffic(1);
  cycles(400);
  measure_backlog(1600);
  cycles(12000);
  drain(8000);
  check_credits("after the workload");
  $display("FIGURE payload_cycles %0d", payload_cycles_figure());
  report_hold_cycles();
endtask

// one latency case into an idle port
task automatic latency_case(int p, link_packet packets[$], bit resync);
  wait_inbound_idle(p);
  inject(p, packets, PAYLOAD_BYTES, PAYLOAD_BYTES, resync, 1);
  wait_inbound_idle(p);
  if (bench[p].latency_armed)
    fail($sformatf("port %0d: no word reached lk_tx in a latency case", p));
endtask

task automatic latency_cases(int p);
  random_source rng = bench[p].traffic_rng;
  link_packet packets[$];

  // a full payload
  packets = '{packet_builder::data_packet(bench[p].next_id++, rng, 600, 1'b0)};
  latency_case(p, packets, 0);

  // back-to-back full payloads
  packets = '{packet_builder::data_packet(bench[p].next_id++, rng, 1024, 1'b0)};
  packets.push_back(packet_builder::data_packet(bench[p].next_id++, rng, 1024, 1'b0));
  latency_case(p, packets, 0);

  // the first packet starts in the last bytes of a beat, or at the next beat
  for (int start = 28; start <= BEAT_BYTES; start++) begin
    packets = '{packet_builder::other(bench[p].next_id++, rng, 2'd2, start)};
    packets.push_back(packet_builder::data_packet(bench[p].next_id++, rng, 400, 1'b0));
    latency_case(p, packets, 1);
  end
endtask

task automatic test_latency();
  int worst[2];
  for (int p = 0; p < 2; p++)
    bench[p].loopback = 0;
  power_on();
  for (int rate = 0; rate < 2; rate++) begin
    if (rate == 1) begin
      fork
        set_rate(0, 1'b1);
        set_rate(1, 1'b1);
      join
    end
    fork
      latency_cases(0);
      latency_cases(1);
    join
    worst[rate] = 0;
    for (int p = 0; p < 2; p++) begin
      if (bench[p].latency_count[rate] < 7)
        fail($sformatf("port %0d: only %0d latency cases measured at Gen 2x%0d", p, bench[p].latency_count[rate], 2 - rate));
      if (bench[p].latency_worst[rate] > worst[rate])
        worst[rate] = bench[p].latency_worst[rate];
    end
  end
  drain(4000);
  check_credits("after the latency cases");
  if (worst[0] > LATENCY_LIMIT_FAST)
    fail($sformatf("inbound latency %0d cycles at Gen 2x2, limit %0d", worst[0], LATENCY_LIMIT_FAST));
  if (worst[1] > LATENCY_LIMIT_SLOW)
    fail($sformatf("inbound latency %0d cycles at Gen 2x1, limit %0d", worst[1], LATENCY_LIMIT_SLOW));
  $display("FIGURE inbound_latency_gen2x2 %0d", worst[0]);
  $display("FIGURE inbound_latency_gen2x1 %0d", worst[1]);
endtask

// rst_sw_n alone in mid-traffic, port 0 at Gen 2x2 and port 1 at Gen 2x1
task automatic switch_reset_pulse(int length);
  int earlier = first_access_total();
  align();
  assert_switch_reset();
  send_config(0, 1'b0, 1'b0, 1'b0, 2'd0);
  send_config(1, 1'b0, 1'b0, 1'b0, 2'd0);
  cycles(length);
  align();
  release_switch_reset();
  cycles(400);
  if (first_access_total() - earlier < 4)
    fail($sformatf("only %0d of 4 first-cycle accesses after rst_sw_n", first_access_total() - earlier));
endtask

// rst_sw_n with one link reset is not power-on, so rates and pools stay
task automatic switch_and_link_reset_pulse(int p, int length);
  align();
  assert_switch_reset();
  assert_link_reset(p);
  send_config(0, 1'b0, 1'b0, 1'b0, 2'd0);
  send_config(1, 1'b0, 1'b0, 1'b0, 2'd0);
  cycles(length);
  align();
  release_link_reset(p);
  release_switch_reset();
  cycles(400);
endtask

task automatic test_reset_switch();
  power_on();
  send_config(0, 1'b0, 1'b0, 1'b1, 2'd1);
  send_config(1, 1'b1, 1'b1, 1'b1, 2'd2);
  wait_configs(0);
  wait_configs(1);
  while (bench[1].switching)
    @(posedge clk_sw);
  cycles(60);
  if (bench[0].credit.held != 24)
    fail($sformatf("port 0: pool growth to 24 gave %0d credits", bench[0].credit.held));
  if (bench[1].credit.held != 16)
    fail($sformatf("port 1: pool shrink revoked credits, switch holds %0d", bench[1].credit.held));
  traffic(1);
  cycles(1800);
  switch_reset_pulse(12);
  cycles(1500);
  switch_reset_pulse(2);
  cycles(700);
  switch_reset_pulse(30);
  cycles(1500);
  switch_and_link_reset_pulse(1, 10);
  cycles(1000);
  switch_and_link_reset_pulse(0, 10);
  cycles(1000);
  drain(8000);
  check_credits("after rst_sw_n");
  if (bench[0].rate != 1'b0 || bench[1].rate != 1'b1)
    fail("rates changed across rst_sw_n");
  scan_reset_check();
endtask

// test mode: every clock is scan_clk and every reset follows rst_sw_n directly
task automatic scan_clock_pulse();
  scan_clk = 1'b1;
  #(SCAN_PERIOD / 2.0);
  for (int p = 0; p < 2; p++)
    if (lk_pclk[p] !== 1'b1)
      fail($sformatf("port %0d: lk_pclk does not follow scan_clk in test mode", p));
  scan_clk = 1'b0;
  #(SCAN_PERIOD / 2.0);
  for (int p = 0; p < 2; p++)
    if (lk_pclk[p] !== 1'b0)
      fail($sformatf("port %0d: lk_pclk does not follow scan_clk in test mode", p));
endtask

// only one scan_clk edge is given with rst_sw_n high, because pclk_edge is
// held high in test mode and the link receive assertion of two clk cycles
// between PCLK edges fires from the second
task automatic scan_reset_check();
  scan_phase = 1;
  checks_on = 0;
  align();
  rst_sw_n = 1'b0;
  test_mode = 1'b1;
  #(SCAN_PERIOD / 2.0);
  repeat (4)
    scan_clock_pulse();

  // the link resets act on nothing in test mode
  lk_rst_n[0] = 1'b0;
  lk_rst_n[1] = 1'b0;
  rst_sw_n = 1'b1;
  #(SCAN_PERIOD / 2.0);
  scan_clk = 1'b1;
  #(SCAN_PERIOD / 4.0);
  for (int p = 0; p < 2; p++) begin
    if (sw_rx_ready[p] !== 1'b1)
      fail($sformatf("port %0d: sw_rx_ready low after a scan_clk edge with rst_sw_n released in test mode", p));
    if (lk_rx_crc_err[p] !== 1'b0)
      fail($sformatf("port %0d: lk_rx_crc_err pulse with no packet sent after rst_sw_n in test mode", p));
  end
  rst_sw_n = 1'b0;
  #(SETTLE_DELAY);
  for (int p = 0; p < 2; p++)
    if (sw_rx_ready[p] !== 1'b0)
      fail($sformatf("port %0d: sw_rx_ready did not fall at once with rst_sw_n in test mode", p));
  #(SCAN_PERIOD / 4.0 - SETTLE_DELAY);
  scan_clk = 1'b0;
  #(SCAN_PERIOD / 2.0);
  scan_clock_pulse();
endtask

// each link reset alone in mid-traffic, and one at Gen 2x1
task automatic link_reset_pulse(int p, int length);
  int earlier = bench[p].first_accesses;
  align();
  assert_link_reset(p);
  cycles(length);
  align();
  release_link_reset(p);
  cycles(400);
  if (bench[p].first_accesses == earlier)
    fail($sformatf("port %0d: no word taken in the first cycle after lk_rst_n", p));
endtask

// a link reset while the link layer is inside a packet of the given kind
task automatic link_reset_inside(int p, bit [1:0] kind, int word);
  longint deadline = now_cycle() + 4000;
  link_packet packet;
  case (kind)
    2'd0: packet = packet_builder::header(bench[p].next_id++, bench[p].traffic_rng, 0);
    2'd1: packet = packet_builder::data_packet(bench[p].next_id++, bench[p].traffic_rng, 60, 1'b0);
    default: packet = packet_builder::other(bench[p].next_id++, bench[p].traffic_rng, kind, 40);
  endcase
  bench[p].queue_packet(packet);
  // the link agent updates word_index at the same edge, so look after it has run
  while (!(bench[p].sending != null && bench[p].sending.packet == packet && bench[p].word_index == word)
         && now_cycle() < deadline) begin
    @(posedge lk_pclk[p]);
    #(SETTLE_DELAY);
  end
  if (now_cycle() >= deadline)
    fail($sformatf("port %0d: the link never sent the packet to reset inside", p));
  link_reset_pulse(p, 6);
  cycles(200);
endtask

task automatic test_reset_link();
  power_on();
  traffic(1);
  cycles(1500);
  link_reset_pulse(0, 20);
  cycles(1500);
  link_reset_pulse(1, 9);
  cycles(1200);
  set_rate(1, 1'b1);
  cycles(1500);
  link_reset_pulse(1, 40);
  cycles(1500);
  link_reset_pulse(0, 3);
  cycles(1000);
  for (int pulse = 0; pulse < 8; pulse++) begin
    link_reset_pulse(pulse % 2, 2 + 5 * pulse);
    cycles(300 + 37 * pulse);
  end
  for (int p = 0; p < 2; p++) begin
    link_reset_inside(p, 2'd0, 2);
    link_reset_inside(p, 2'd0, 1);
    link_reset_inside(p, 2'd1, 3);
    link_reset_inside(p, 2'd2, 1);
  end
  drain(8000);
  check_credits("after the link resets");
  if (bench[1].rate != 1'b1)
    fail("port 1 left Gen 2x1 after its link reset");
endtask

// random and long stalls on every ready and valid
task automatic test_stalls();
  power_on();
  for (int p = 0; p < 2; p++) begin
    port_bench item = bench[p];
    item.fault_percent = 5;
    item.link_gap_percent = seed % 2 ? 10 : 30;
    item.tx_stall_percent = seed % 2 ? 20 : 50;
    item.tx_long_percent = 1;
    item.tx_long_max = 150;
    item.sw_stall_percent = seed % 2 ? 20 : 50;
    item.sw_long_percent = 1;
    item.sw_long_max = 300;
    item.rx_gap_percent = seed % 2 ? 10 : 40;
    item.outbound.hold_max = 1 << 30;
  end
  if (seed % 2 == 0)
    set_rate(1, 1'b1);
  traffic(1);
  cycles(14000);
  drain(30000);
  check_credits("after the stalls");
endtask

// failed checks on short and long packets, looped back
task automatic directed_faults(int p);
  random_source rng = bench[p].traffic_rng;
  for (int fault = 1; fault <= 3; fault++)
    repeat (3)
      bench[p].queue_packet(packet_builder::header(bench[p].next_id++, rng, fault));
  bench[p].queue_packet(packet_builder::data_packet(bench[p].next_id++, rng, 1024, 1'b1));
  bench[p].queue_packet(packet_builder::header(bench[p].next_id++, rng, 0));
  bench[p].queue_packet(packet_builder::data_packet(bench[p].next_id++, rng, 1024, 1'b0));
  for (int size = 1; size <= 4; size++)
    bench[p].queue_packet(packet_builder::runt(bench[p].next_id++, rng, size));
  for (int size = 1; size <= 8; size++)
    bench[p].queue_packet(packet_builder::data_packet(bench[p].next_id++, rng, size, 1'b1));
  bench[p].queue_stray(2);
  bench[p].queue_packet(packet_builder::data_packet(bench[p].next_id++, rng, 1024, 1'b1));
  bench[p].queue_stray(1);

  // a sop inside an open packet, at a chunk boundary too
  bench[p].queue_cut(packet_builder::data_packet(bench[p].next_id++, rng, 60, 1'b0), 3);
  bench[p].queue_cut(packet_builder::data_packet(bench[p].next_id++, rng, 60, 1'b0), 8);
  bench[p].queue_cut(packet_builder::data_packet(bench[p].next_id++, rng, 300, 1'b1), 9);
  bench[p].queue_cut(packet_builder::other(bench[p].next_id++, rng, 2'd2, 40), 1);
  bench[p].queue_cut(packet_builder::other(bench[p].next_id++, rng, 2'd3, 40), 5);
  bench[p].queue_cut(packet_builder::header(bench[p].next_id++, rng, 0), 1);
  bench[p].queue_cut(packet_builder::header(bench[p].next_id++, rng, 0), 3);
  bench[p].queue_packet(packet_builder::data_packet(bench[p].next_id++, rng, 20, 1'b0));
endtask

task automatic test_crc();
  power_on();
  for (int p = 0; p < 2; p++) begin
    bench[p].fault_percent = 35;
    bench[p].stray_percent = 3;
    bench[p].long_percent = 25;
    directed_faults(p);
  end
  traffic(1);
  cycles(12000);
  for (int p = 0; p < 2; p++)
    directed_faults(p);
  drain(12000);
  check_credits("after the CRC run");
  for (int p = 0; p < 2; p++) begin
    if (bench[p].crc_pulses != bench[p].crc_expected)
      fail($sformatf("port %0d: %0d lk_rx_crc_err pulses for %0d failed packets", p, bench[p].crc_pulses, bench[p].crc_expected));
    if (bench[p].crc_expected < 40)
      fail($sformatf("port %0d: only %0d failed packets sent", p, bench[p].crc_expected));
    if (bench[p].outbound.discarded_words == 0)
      fail($sformatf("port %0d: no stray word was sent", p));
    if (bench[p].outbound.cut_packets < 14)
      fail($sformatf("port %0d: only %0d packets cut by a sop", p, bench[p].outbound.cut_packets));
  end
endtask

// lone packets, link stalls, short-packet streams, every offset, backlog
task automatic lone_packet(int p, link_packet packet);
  int earlier = bench[p].outbound.payloads_checked;
  longint start = now_cycle();
  bench[p].queue_packet(packet);
  while (bench[p].outbound.payloads_checked == earlier && now_cycle() <= start + 400)
    @(posedge clk_sw);
  if (now_cycle() > start + 20 + packet.length() / 2 + CLOSE_TIMEOUT + 40)
    fail($sformatf("port %0d: lone %s left after %0d cycles", p, packet.describe(), now_cycle() - start));
  wait_inbound_idle(p);
endtask

task automatic lone_packets(int p);
  random_source rng = bench[p].traffic_rng;
  lone_packet(p, packet_builder::header(bench[p].next_id++, rng, 0));
  lone_packet(p, packet_builder::other(bench[p].next_id++, rng, 2'd3, 1));
  lone_packet(p, packet_builder::data_packet(bench[p].next_id++, rng, 1, 1'b0));
  lone_packet(p, packet_builder::data_packet(bench[p].next_id++, rng, 1, 1'b1));
endtask

task automatic mid_packet_stall(int p);
  int words = bench[p].words_sent;
  int timeouts = bench[p].outbound.timeout_payloads;
  bench[p].queue_packet(packet_builder::data_packet(bench[p].next_id++, bench[p].traffic_rng, 700, 1'b0));
  while (bench[p].words_sent < words + 90)
    @(posedge clk_sw);
  bench[p].link_hold = 1;
  cycles(160);
  if (bench[p].outbound.timeout_payloads == timeouts)
    fail($sformatf("port %0d: no payload closed while the link stalled in mid-packet", p));
  bench[p].link_hold = 0;
  wait_inbound_idle(p);
endtask

// stream position of the open payload, as the closing rules place it
int plan_fill[2];
int plan_ends[2];

function automatic void plan_packet(int p, int length);
  int left = length;
  while (left > 0) begin
    int room = PAYLOAD_BYTES - plan_fill[p];
    int take = left < room ? left : room;
    plan_fill[p] += take;
    left -= take;
    if (left == 0)
      plan_ends[p]++;
    if (plan_fill[p] == PAYLOAD_BYTES || plan_ends[p] == MAX_ENDS) begin
      plan_fill[p] = 0;
      plan_ends[p] = 0;
    end
  end
endfunction

// fillers of kind 2 so that the next packet starts at the given offset of a beat
task automatic place_at(int p, int offset);
  forever begin
    for (int length = 1; length < 2 * BEAT_BYTES; length++) begin
      int fill = plan_fill[p];
      int ends = plan_ends[p];
      plan_packet(p, length);
      if (plan_fill[p] % BEAT_BYTES == offset) begin
        bench[p].queue_packet(packet_builder::other(bench[p].next_id++, bench[p].traffic_rng, 2'd2, length));
        return;
      end
      plan_fill[p] = fill;
      plan_ends[p] = ends;
    end
    // a one-byte filler closes a payload that already holds three ends
    plan_packet(p, 1);
    bench[p].queue_packet(packet_builder::other(bench[p].next_id++, bench[p].traffic_rng, 2'd2, 1));
  end
endtask

task automatic every_offset(int p, bit long_packets);
  random_source rng = bench[p].traffic_rng;
  link_packet packet;
  for (int offset = 0; offset < BEAT_BYTES; offset++) begin
    if (long_packets) begin
      place_at(p, offset);
      packet = packet_builder::data_packet(bench[p].next_id++, rng, 1024, offset % 5 == 0);
      plan_packet(p, packet.length());
      bench[p].queue_packet(packet);
    end else begin
      place_at(p, offset);
      packet = packet_builder::data_packet(bench[p].next_id++, rng, 1, 1'b0);
      plan_packet(p, packet.length());
      bench[p].queue_packet(packet);
      place_at(p, offset);
      packet = packet_builder::other(bench[p].next_id++, rng, 2'd3, 1);
      plan_packet(p, packet.length());
      bench[p].queue_packet(packet);
      place_at(p, offset);
      packet = packet_builder::header(bench[p].next_id++, rng, 0);
      plan_packet(p, packet.length());
      bench[p].queue_packet(packet);
    end
  end
endtask

task automatic short_streams(int p);
  random_source rng = bench[p].traffic_rng;
  repeat (160)
    bench[p].queue_packet(packet_builder::other(bench[p].next_id++, rng, 2'(rng.range(2, 3)), 1));
  repeat (120)
    bench[p].queue_packet(packet_builder::other(bench[p].next_id++, rng, 2'd2, 4));
  repeat (80)
    bench[p].queue_packet(packet_builder::header(bench[p].next_id++, rng, 0));
  repeat (40)
    bench[p].queue_packet(packet_builder::data_packet(bench[p].next_id++, rng, 1, 1'b0));
endtask

// two packets around the idle timeout, with and without an oversize header
// between them, which is dropped and must not move the timeout
task automatic timeout_trial(int p, bit shifted, bit dropped, int pause, output int payloads);
  random_source rng = bench[p].traffic_rng;
  int earlier;
  while (!bench[p].link_idle() || !bench[p].outbound.idle())
    @(posedge clk_sw);
  cycles(100);
  earlier = bench[p].outbound.payloads_checked;
  if (shifted)
    bench[p].queue_cut(packet_builder::other(bench[p].next_id++, rng, 2'd2, 4), 1);
  bench[p].queue_packet(packet_builder::other(bench[p].next_id++, rng, 2'd3, 1));
  if (dropped) begin
    link_packet header = packet_builder::header(bench[p].next_id++, rng, 0);
    // 40 bytes, more than a chunk
    repeat (24)
      header.data.push_back(rng.octet());
    header.classify();
    bench[p].queue_packet(header);
    bench[p].queue_pause(pause - (header.length() + 3) / 4);
  end else begin
    bench[p].queue_pause(pause);
  end
  bench[p].queue_packet(packet_builder::other(bench[p].next_id++, rng, 2'd3, 1));
  while (!bench[p].link_idle() || !bench[p].outbound.idle())
    @(posedge clk_sw);
  payloads = bench[p].outbound.payloads_checked - earlier;
endtask

// words arrive only at even clk edges, so each pause is also tried with the
// first packet one clk cycle later, behind a packet that its sop cuts
task automatic dropped_header_timing(int p);
  int plain;
  int dropped;
  bit joined = 0;
  bit split = 0;
  // the trials judge the closing themselves, so the model's timing checks are off
  bench[p].outbound.checks_quiet_until = 64'h7fff_ffff_ffff;
  for (int shifted = 0; shifted < 2; shifted++) begin
    for (int pause = 28; pause <= 34; pause++) begin
      timeout_trial(p, shifted, 0, pause, plain);
      timeout_trial(p, shifted, 1, pause, dropped);
      if (plain != dropped)
        fail($sformatf("port %0d: a dropped header packet in a pause of %0d PCLK cycles changed the payloads from %0d to %0d", p, pause, plain, dropped));
      joined |= plain == 1;
      split |= plain == 2;
    end
  end
  if (!joined || !split)
    fail($sformatf("port %0d: the pauses did not straddle the idle timeout", p));
  bench[p].outbound.checks_quiet_until = now_cycle();
endtask

task automatic test_queue();
  power_on();
  fork
    dropped_header_timing(0);
    dropped_header_timing(1);
  join
  fork
    lone_packets(0);
    lone_packets(1);
  join
  fork
    mid_packet_stall(0);
    mid_packet_stall(1);
  join
  for (int p = 0; p < 2; p++)
    short_streams(p);
  drain(12000);
  for (int p = 0; p < 2; p++) begin
    plan_fill[p] = 0;
    plan_ends[p] = 0;
    every_offset(p, 1'b0);
  end
  every_offset(0, 1'b1);
  every_offset(1, 1'b1);
  drain(30000);
  for (int p = 0; p < 2; p++) begin
    if (bench[p].outbound.offsets_min_data != '1 || bench[p].outbound.offsets_min_other != '1
        || bench[p].outbound.offsets_header != '1)
      fail($sformatf("port %0d: short packets did not start at every offset of a beat (%08h %08h %08h)", p,
                     bench[p].outbound.offsets_min_data, bench[p].outbound.offsets_min_other, bench[p].outbound.offsets_header));
    if (bench[p].outbound.offsets_max_data != '1)
      fail($sformatf("port %0d: long packets did not start at every offset of a beat (%08h)", p,
                     bench[p].outbound.offsets_max_data));
    if (bench[p].payloads_received <= SLOT_COUNT || bench[p].payloads_injected <= SLOT_COUNT)
      fail($sformatf("port %0d: the queues did not wrap", p));
  end
  traffic(1);
  cycles(300);
  measure_backlog(1600);
  cycles(1000);
  drain(8000);
  check_credits("after the queue run");
  $display("FIGURE payload_cycles %0d", payload_cycles_figure());
endtask

// receive credits and pool changes, with payloads that the bench cuts itself
task automatic expect_pulses(int p, int earlier, int count, string when);
  if (bench[p].credit.pulses - earlier != count)
    fail($sformatf("port %0d: %0d credit pulses %s, expected %0d", p, bench[p].credit.pulses - earlier, when, count));
  else if (count > 1 && bench[p].credit.pulse_cycles[bench[p].credit.pulse_cycles.size() - 1]
           - bench[p].credit.pulse_cycles[bench[p].credit.pulse_cycles.size() - count] != count - 1)
    fail($sformatf("port %0d: credit pulses %s not in consecutive cycles", p, when));
endtask

function automatic void random_packets(int p, int count, int fault_percent, ref link_packet packets[$]);
  int saved = bench[p].fault_percent;
  bench[p].fault_percent = fault_percent;
  repeat (count) begin
    link_packet packet = bench[p].make_packet();
    if (!packet.dropped)
      packets.push_back(packet);
  end
  bench[p].fault_percent = saved;
endfunction

task automatic inbound_burst(int p, int count, int smallest, int largest, bit resync);
  link_packet packets[$];
  random_packets(p, count, 30, packets);
  inject(p, packets, smallest, largest, resync, 0);
endtask

task automatic credit_steps(int p);
  int earlier = bench[p].credit.pulses;

  // growth at idle: one pulse a cycle at once
  send_config(p, 1'b0, 1'b0, 1'b1, 2'd1);
  wait_configs(p);
  cycles(40);
  expect_pulses(p, earlier, 8, "after growth to 24");
  if (bench[p].credit.held != 24)
    fail($sformatf("port %0d: growth to 24 gave %0d credits", p, bench[p].credit.held));

  // payloads of every size, many ends, spans across payloads
  bench[p].tx_stall_percent = 60;
  inbound_burst(p, 120, 1, 256, 0);
  send_reserved(p, 3);
  inbound_burst(p, 60, 1, 40, 1);
  send_reserved(p, 0);
  inbound_burst(p, 30, 200, 256, 0);
  wait_inbound_idle(p);
  cycles(40);
  bench[p].credit.check_settled("after bursts at pool 24");

  // shrink with payloads in flight
  bench[p].tx_stall_percent = 80;
  inbound_burst(p, 80, 64, 256, 0);
  cycles(300);
  send_config(p, 1'b0, 1'b0, 1'b1, 2'd2);
  inbound_burst(p, 40, 1, 256, 0);
  wait_inbound_idle(p);
  cycles(40);
  bench[p].credit.check_settled("after a shrink to 8 in flight");

  // the reserved split changes nothing, a request of the current rate neither
  earlier = bench[p].credit.pulses;
  send_config(p, 1'b1, bench[p].rate, 1'b1, 2'd3);
  wait_configs(p);
  cycles(40);
  expect_pulses(p, earlier, 0, "after the reserved split");

  // growth with payloads in flight
  inbound_burst(p, 60, 1, 256, 0);
  cycles(100);
  send_config(p, 1'b0, 1'b0, 1'b1, 2'd0);
  inbound_burst(p, 40, 1, 256, 0);
  bench[p].tx_stall_percent = 0;
  wait_inbound_idle(p);
  cycles(40);
  bench[p].credit.check_settled("after growth to 16 in flight");
endtask

task automatic test_credits();
  for (int p = 0; p < 2; p++)
    bench[p].loopback = 0;
  power_on();
  check_credits("after power-on");
  fork
    credit_steps(0);
    credit_steps(1);
  join
  traffic(1);
  cycles(2000);
  drain(8000);
  check_credits("after the credit run");
  for (int p = 0; p < 2; p++)
    if (bench[p].inbound.reserved < 2 || bench[p].inbound.resync_bytes == 0)
      fail($sformatf("port %0d: reserved beats or resynchronisation not exercised", p));
endtask

// each port switches rate three times while both ports carry traffic
task automatic rate_steps(int p);
  for (int step = 0; step < 3; step++) begin
    set_rate(p, !bench[p].rate);
    cycles(1200);
  end
endtask

task automatic test_rate_switch();
  power_on();
  traffic(1);
  cycles(800);
  rate_steps(0);
  send_config(0, 1'b1, bench[0].rate, 1'b0, 2'd0);
  cycles(600);
  rate_steps(1);
  send_config(1, 1'b1, 1'b0, 1'b0, 2'd0);
  send_config(1, 1'b1, 1'b1, 1'b0, 2'd0);
  cycles(800);
  drain(12000);
  check_credits("after the rate switches");
  for (int p = 0; p < 2; p++) begin
    if (bench[p].switches_done < 3)
      fail($sformatf("port %0d: %0d rate switches seen", p, bench[p].switches_done));
    if (bench[p].shortest_phase < period_ns - TOLERANCE)
      fail($sformatf("port %0d: shortest PCLK phase %0.3f ns", p, bench[p].shortest_phase));
  end
endtask

// directed cases from the model check of the credit flow, on port 0

task automatic queue_single_payloads(int p, int count, int bytes);
  link_packet packets[$];
  repeat (count)
    packets.push_back(packet_builder::other(bench[p].next_id++, bench[p].traffic_rng, 2'd2, bytes));
  inject(p, packets, bytes, bytes, 0, 0);
endtask

task automatic case_cut_through_order(int p);
  for (int beat = 0; beat <= 8; beat++) begin
    int taken = bench[p].rx_beats_taken;
    wait_inbound_idle(p);
    bench[p].tx_hold = 1;
    queue_single_payloads(p, 1, beat == 0 ? 64 : PAYLOAD_BYTES);
    while (bench[p].rx_beats_taken < taken + 1 + (beat == 0 ? 2 : beat))
      @(posedge clk_sw);
    cycles(2);
    bench[p].tx_hold = 0;
  end
  wait_inbound_idle(p);
  bench[p].credit.check_settled("after the cut-through order case");
endtask

task automatic case_pool_shrink_grow(int p);
  int earlier;
  int delivered;
  longint taken;
  bench[p].tx_hold = 1;
  earlier = bench[p].credit.pulses;
  send_config(p, 1'b0, 1'b0, 1'b1, 2'd1);
  wait_configs(p);
  taken = bench[p].config_cycle;
  cycles(30);
  expect_pulses(p, earlier, 8, "after 0x31");
  // the pulse that rises at edge k+2 is seen by the switch at edge k+3
  if (bench[p].credit.pulses - earlier == 8 && bench[p].credit.pulse_cycles[bench[p].credit.pulse_cycles.size() - 8] != taken + 3)
    fail($sformatf("port %0d: first pulse of the new pool seen %0d edges after the configuration packet, expected 3", p,
                   bench[p].credit.pulse_cycles[bench[p].credit.pulse_cycles.size() - 8] - taken));
  queue_single_payloads(p, 24, 32);
  wait_inbound_idle_switch(p);
  send_config(p, 1'b0, 1'b0, 1'b1, 2'd2);
  send_config(p, 1'b0, 1'b0, 1'b1, 2'd3);
  wait_configs(p);
  earlier = bench[p].credit.pulses;
  delivered = bench[p].inbound.delivered;
  bench[p].tx_hold = 0;
  while (bench[p].inbound.delivered < delivered + 20)
    @(posedge clk_sw);
  earlier = bench[p].credit.pulses - earlier;
  // 4 pulses plus the payloads that the inbound aligner reads ahead of the link
  if (earlier > 10)
    fail($sformatf("port %0d: %0d pulses while the first 20 payloads of a shrunk pool were read", p, earlier));
  // growth from 8 to 24 with at most 8 credits in use: at least 16 pulses in a row
  earlier = bench[p].credit.pulses;
  send_config(p, 1'b0, 1'b0, 1'b1, 2'd1);
  wait_configs(p);
  cycles(30);
  begin
    int count = bench[p].credit.pulses - earlier;
    int first = bench[p].credit.pulse_cycles.size() - count;
    int run = 1;
    while (run < count && bench[p].credit.pulse_cycles[first + run] == bench[p].credit.pulse_cycles[first] + run)
      run++;
    if (count == 0 || bench[p].credit.pulse_cycles[first] > bench[p].config_cycle + 4 || run < 16)
      fail($sformatf("port %0d: regrown pool gave %0d pulses in a row", p, count == 0 ? 0 : run));
  end
  queue_single_payloads(p, 36, 32);
  wait_inbound_idle(p);
  cycles(40);
  bench[p].credit.check_settled("after the pool shrink and growth case");
endtask

task automatic case_record_from_header(int p);
  link_packet packets[$];
  int worst = bench[p].latency_worst[0];
  int count = bench[p].latency_count[0];
  wait_inbound_idle(p);
  packets = '{packet_builder::other(bench[p].next_id++, bench[p].traffic_rng, 2'd2, PAYLOAD_BYTES)};
  inject(p, packets, PAYLOAD_BYTES, PAYLOAD_BYTES, 0, 1);
  wait_inbound_idle(p);
  packets = '{packet_builder::other(bench[p].next_id++, bench[p].traffic_rng, 2'd2, 5)};
  packets.push_back(packet_builder::other(bench[p].next_id++, bench[p].traffic_rng, 2'd2, 5));
  inject(p, packets, 5, 5, 0, 1);
  wait_inbound_idle(p);
  if (bench[p].latency_count[0] != count + 2 || bench[p].latency_worst[0] > LATENCY_LIMIT_FAST)
    fail($sformatf("port %0d: first words after a header not within %0d cycles (worst %0d)", p, LATENCY_LIMIT_FAST,
                   bench[p].latency_worst[0]));
  bench[p].latency_worst[0] = worst;
endtask

task automatic case_reset_payload_in_flight(int p);
  int taken;
  link_packet packets[$];
  wait_inbound_idle(p);
  taken = bench[p].rx_beats_taken;
  packets = '{packet_builder::data_packet(bench[p].next_id++, bench[p].traffic_rng, 252, 1'b0)};
  inject(p, packets, PAYLOAD_BYTES, PAYLOAD_BYTES, 0, 0);
  while (bench[p].rx_beats_taken < taken + 3)
    @(posedge clk_sw);
  switch_reset_quiet(8);
  queue_single_payloads(p, 1, 40);
  wait_inbound_idle(p);
  bench[p].credit.check_settled("after the payload cut by rst_sw_n");
endtask

task automatic case_reset_pulse_in_flight(int p, int delay);
  bench[p].tx_hold = 1;
  queue_single_payloads(p, 16, 32);
  wait_inbound_idle_switch(p);
  bench[p].tx_hold = 0;
  forever begin
    @(posedge clk_sw);
    #(DRIVE_DELAY);
    if (sw_rx_credit[p] === 1'b1)
      break;
  end
  repeat (delay) begin
    @(posedge clk_sw);
    #(DRIVE_DELAY);
  end
  switch_reset_quiet(8);
  cycles(100);
  bench[p].credit.check_settled("after rst_sw_n with a pulse on the pin");
endtask

task automatic case_reset_release_order(int p);
  align();
  switch_reset_quiet(8);
  queue_single_payloads(p, 40, 8);
  wait_inbound_idle(p);
  bench[p].credit.check_settled("after 40 payloads following rst_sw_n");
endtask

task automatic case_switch_keeps_count(int p);
  int earlier;
  switch_reset_quiet(8);
  cycles(100);
  earlier = bench[p].credit.pulses;
  cycles(100);
  if (bench[p].credit.pulses != earlier)
    fail($sformatf("port %0d: credit pulse with nothing read", p));
  queue_single_payloads(p, 1, 16);
  wait_inbound_idle(p);
  cycles(20);
  expect_pulses(p, earlier, 1, "after one payload was read");
  bench[p].credit.check_settled("after the reset with nothing in flight");
endtask

// rst_sw_n with no traffic on the link side, so that no first-cycle word is required there
task automatic switch_reset_quiet(int length);
  align();
  assert_switch_reset();
  cycles(length);
  align();
  release_switch_reset();
  for (int p = 0; p < 2; p++) begin
    bench[p].first_rx_access_due = 0;
    bench[p].first_link_access_due = 0;
  end
  while (bench[0].clk_reset_window || bench[1].clk_reset_window || bench[0].grant_checking || bench[1].grant_checking)
    @(posedge clk_sw);
endtask

task automatic wait_inbound_idle_switch(int p);
  while (bench[p].inject_queue.size() > 0 || bench[p].receiving != null)
    @(posedge clk_sw);
  cycles(8);
endtask

// as wait_inbound_idle, but a port that does not settle fails the case
task automatic settle_inbound(int p, output bit settled);
  longint deadline = now_cycle() + 4000;
  while ((bench[p].inject_queue.size() > 0 || bench[p].receiving != null || !bench[p].inbound.idle()
          || lk_tx_valid[p] === 1'b1) && now_cycle() < deadline)
    @(posedge clk_sw);
  settled = now_cycle() < deadline;
  if (settled)
    cycles(24);
  else
    fail($sformatf("port %0d: inbound payloads still undelivered after 4000 cycles", p));
endtask

// a payload with seg0_start while a packet is open ends that packet bad

// the first bytes of a packet, after the whole of an optional lead packet
function automatic payload open_payload(link_packet lead, link_packet packet, int first, int count);
  payload item = new();
  int starts = 0;
  item.ptype = TYPE_DATA;
  item.seg0_start = lead != null || first == 0;
  if (lead != null) begin
    item.data = lead.data;
    item.kinds[starts++] = lead.kind;
    item.end_offset[0] = lead.length() - 1;
    item.end_count = 1;
  end
  if (first == 0)
    item.kinds[starts] = packet.kind;
  for (int i = first; i < first + count; i++)
    item.data.push_back(packet.data[i]);
  item.byte_count = item.data.size();
  return item;
endfunction

// a cut packet ends on an eop word with the bytes still held, or, when its bytes
// filled whole chunks, on an extra word of one byte
task automatic check_delivered(int p, ref int at, input link_packet packet, input bit cut, input string name);
  int count = packet.length();
  int words = (count + 3) / 4;
  bit spare = cut && count % BEAT_BYTES == 0;
  bit [1:0] bytes = spare ? 2'd1 : 2'(count % 4);
  for (int w = 0; w < words + spare; w++) begin
    link_word word;
    bit last = w == words + spare - 1;
    int valid = w == words ? 0 : (count - 4 * w < 4 ? count - 4 * w : 4);
    if (at >= bench[p].captured.size()) begin
      fail($sformatf("port %0d: %s, %s: only %0d of %0d words delivered", p, name, packet.describe(), w, words + spare));
      return;
    end
    word = bench[p].captured[at++];
    if (word.sop != (w == 0) || word.eop != last || word.bad != (cut && last) || word.kind != packet.kind)
      fail($sformatf("port %0d: %s, %s: word %0d has sop %0d eop %0d bad %0d kind %0d, expected %0d %0d %0d %0d",
                     p, name, packet.describe(), w, word.sop, word.eop, word.bad, word.kind, w == 0, last, cut && last, packet.kind));
    if (last && word.bytes != bytes)
      fail($sformatf("port %0d: %s, %s: bytes %0d on the eop word, expected %0d", p, name, packet.describe(), word.bytes, bytes));
    for (int i = 0; i < valid; i++)
      if (word.data[8 * i +: 8] != packet.data[4 * w + i]) begin
        fail($sformatf("port %0d: %s, %s: byte %0d is %02h, expected %02h", p, name, packet.describe(), 4 * w + i,
                       word.data[8 * i +: 8], packet.data[4 * w + i]));
        break;
      end
  end
endtask

// bytes held (37, 6, 300 over two payloads, 20 after a lead packet) and none held (64)
task automatic case_start_while_open(int p);
  random_source rng = bench[p].traffic_rng;
  int lengths[5] = '{37, 64, 6, 300, 20};
  int next_lengths[5] = '{10, 45, 1, 33, 64};
  link_packet packets[$];
  bit cut[$];
  int at = 0;
  bit settled;
  settle_inbound(p, settled);
  if (!settled)
    return;
  bench[p].keep_words = 1;
  bench[p].model_off = 1;
  bench[p].captured.delete();
  foreach (lengths[i]) begin
    link_packet lead = null;
    link_packet packet = packet_builder::other(bench[p].next_id++, rng, 2'(2 + i % 2), lengths[i]);
    link_packet following[$];
    following.push_back(packet_builder::data_packet(bench[p].next_id++, rng, next_lengths[i], 1'b0));
    if (i == 4) begin
      lead = packet_builder::other(bench[p].next_id++, rng, 2'd3, 10);
      packets.push_back(lead);
      cut.push_back(0);
    end

    // the open packet in payloads of up to 256 bytes, then the next packet from byte 0
    for (int first = 0; first < packet.length(); first += PAYLOAD_BYTES) begin
      int count = packet.length() - first < PAYLOAD_BYTES ? packet.length() - first : PAYLOAD_BYTES;
      bench[p].inject_queue.push_back(bench[p].data_transfer(open_payload(first == 0 ? lead : null, packet, first, count), 0));
    end
    inject(p, following, following[0].length(), following[0].length(), 0, 0);
    packets.push_back(packet);
    cut.push_back(1);
    packets.push_back(following[0]);
    cut.push_back(0);
  end
  settle_inbound(p, settled);
  bench[p].keep_words = 0;
  bench[p].model_off = 0;
  if (!settled)
    return;

  foreach (packets[i])
    check_delivered(p, at, packets[i], cut[i], cut[i] ? "packet ended by a start" : "packet after a start");
  if (at < bench[p].captured.size())
    fail($sformatf("port %0d: %0d words after the packets ended by a start", p, bench[p].captured.size() - at));
  bench[p].credit.check_settled("after the packets ended by a start");
endtask

// inbound timing that the order rules fix

// payloads of one size, returning the transfer of the last
function automatic transfer inject_sized(int p, link_packet packets[$], int size);
  payload items[$];
  transfer last;
  payload_cutter::cut(packets, bench[p].switch_rng, size, size, 0, items);
  foreach (items[i]) begin
    last = bench[p].data_transfer(items[i], 0);
    bench[p].inject_queue.push_back(last);
  end
  return last;
endfunction

function automatic void add_filler(int p, int length, ref link_packet packets[$]);
  packets.push_back(packet_builder::other(bench[p].next_id++, bench[p].traffic_rng, 2'd2, length));
endfunction

// cycles from a header beat on swN_rx to a word taken on lkN_tx
task automatic word_delay(int p, int word, transfer reference, string name, output int delay);
  delay = 0;
  if (bench[p].captured.size() <= word || reference.header_cycle == 0)
    fail($sformatf("port %0d: %s: only %0d words delivered", p, name, bench[p].captured.size()));
  else
    delay = int'(bench[p].captured[word].cycle - reference.header_cycle);
endtask

// a beat with four ends takes four aligner steps, so the first beat of the next
// payload displaces it before its third packet, which then waits for the cycle with
// no write that the following header gives, however long the payload in between
task automatic case_displaced_beat(int p);
  int between[2] = '{PAYLOAD_BYTES, BEAT_BYTES};
  int delay[2];
  // at Gen 2x1 the link holds the third packet back anyway
  if (bench[p].rate != 1'b0) begin
    fail($sformatf("port %0d: the displaced beat case needs Gen 2x2", p));
    return;
  end
  for (int trial = 0; trial < 2; trial++) begin
    link_packet packets[$];
    transfer closing;
    bit settled;
    settle_inbound(p, settled);
    if (!settled)
      return;
    bench[p].keep_words = 1;
    bench[p].captured.delete();
    for (int i = 0; i < 4; i++)
      add_filler(p, i < 3 ? 1 : BEAT_BYTES - 3, packets);
    void'(inject_sized(p, packets, BEAT_BYTES));
    packets.delete();
    add_filler(p, between[trial], packets);
    void'(inject_sized(p, packets, between[trial]));
    packets.delete();
    add_filler(p, 8, packets);
    closing = inject_sized(p, packets, 8);
    settle_inbound(p, settled);
    bench[p].keep_words = 0;
    if (!settled)
      return;
    word_delay(p, 2, closing, "displaced beat", delay[trial]);
  end
  if (delay[0] - delay[1] > 1 || delay[1] - delay[0] > 1)
    fail($sformatf("port %0d: the rest of a displaced beat came %0d cycles after the next header with 8 data beats in between and %0d with one, so it was not read back in a cycle with no write",
                   p, delay[0], delay[1]));
endtask

// the record of the payload after the one being read is copied while the aligner
// waits on it, so one-beat payloads behind it, which write the boundary store in
// every cycle, must not delay it
task automatic case_record_kept(int p);
  int stream[2] = '{4, 14};
  int delay[2];
  for (int trial = 0; trial < 2; trial++) begin
    link_packet packets[$];
    transfer first;
    bit settled;
    settle_inbound(p, settled);
    if (!settled)
      return;
    bench[p].keep_words = 1;
    bench[p].captured.delete();
    for (int i = 0; i < 4; i++)
      add_filler(p, 1, packets);
    first = inject_sized(p, packets, 4);
    packets.delete();
    for (int i = 0; i < 4; i++)
      add_filler(p, 1, packets);
    void'(inject_sized(p, packets, 4));
    repeat (stream[trial]) begin
      packets.delete();
      add_filler(p, 2, packets);
      void'(inject_sized(p, packets, 2));
    end
    settle_inbound(p, settled);
    bench[p].keep_words = 0;
    if (!settled)
      return;
    word_delay(p, 4, first, "kept record", delay[trial]);
  end
  // their data beats can still hold a bank read back by a cycle
  if (delay[0] - delay[1] > 2 || delay[1] - delay[0] > 2)
    fail($sformatf("port %0d: the second payload started %0d cycles after the first with 4 one-beat payloads behind it and %0d with 14, so its record was not kept",
                   p, delay[0], delay[1]));
endtask

task automatic test_cases();
  for (int p = 0; p < 2; p++)
    bench[p].loopback = 0;
  power_on();
  case_cut_through_order(0);
  case_pool_shrink_grow(0);
  case_record_from_header(0);
  case_reset_payload_in_flight(0);
  for (int delay = 0; delay < 3; delay++)
    case_reset_pulse_in_flight(0, delay);
  case_reset_release_order(0);
  case_switch_keeps_count(0);
  for (int p = 0; p < 2; p++) begin
    case_start_while_open(p);
    case_displaced_beat(p);
    case_record_kept(p);
  end
  drain(4000);
  check_credits("after the directed cases");
endtask

task automatic release_at(int p, int offset);
  @(posedge lk_pclk[p]);
  repeat (offset)
    @(posedge clk_sw);
  #(DRIVE_DELAY);
endtask

// each reset alone, released at every phase of the Gen 2x1 port's lk_pclk,
// with one packet waiting on each link for the first ready edge
task automatic release_sweep(int reference);
  for (int offset = 0; offset < 4; offset++) begin
    drain(4000);
    align();
    assert_switch_reset();
    for (int p = 0; p < 2; p++) begin
      send_config(p, 1'b0, 1'b0, 1'b0, 2'd0);
      bench[p].queue_packet(packet_builder::other(bench[p].next_id++, bench[p].traffic_rng, 2'd2, 12));
    end
    cycles(5 + offset);
    release_at(reference, offset);
    release_switch_reset();
    drain(4000);

    for (int p = 0; p < 2; p++) begin
      align();
      assert_link_reset(p);
      bench[p].queue_packet(packet_builder::data_packet(bench[p].next_id++, bench[p].traffic_rng, 20, 1'b0));
      cycles(3 + offset);
      release_at(reference, offset);
      bench[p].link_release_exact = 1;
      release_link_reset(p);
      bench[p].link_release_exact = 0;
      drain(4000);
    end
  end
endtask

// a full packing queue, then rst_sw_n, after which outbound traffic must flow again
task automatic full_queue_reset();
  int earlier[2];
  int low[2] = '{0, 0};
  longint deadline = now_cycle() + 8000;
  drain(4000);
  for (int p = 0; p < 2; p++) begin
    bench[p].sw_hold = 1;
    repeat (240)
      bench[p].queue_packet(packet_builder::other(bench[p].next_id++, bench[p].traffic_rng, 2'd3, 1));
  end
  while ((low[0] < 100 || low[1] < 100) && now_cycle() < deadline) begin
    @(posedge clk_sw);
    for (int p = 0; p < 2; p++)
      low[p] = lk_rx_ready[p] === 1'b0 ? low[p] + 1 : 0;
  end
  for (int p = 0; p < 2; p++)
    if (low[p] < 100)
      fail($sformatf("port %0d: lk_rx_ready never stayed low behind a full packing queue", p));
  align();
  assert_switch_reset();
  for (int p = 0; p < 2; p++) begin
    bench[p].sw_hold = 0;
    send_config(p, 1'b0, 1'b0, 1'b0, 2'd0);
  end
  cycles(10);
  align();
  release_switch_reset();
  for (int p = 0; p < 2; p++)
    earlier[p] = bench[p].outbound.payloads_checked;
  drain(8000);
  for (int p = 0; p < 2; p++)
    if (bench[p].outbound.payloads_checked - earlier[p] < 8)
      fail($sformatf("port %0d: only %0d payloads on sw_tx after rst_sw_n cleared a full packing queue", p,
                     bench[p].outbound.payloads_checked - earlier[p]));
endtask

task automatic test_reset_release();
  power_on();
  set_rate(1, 1'b1);
  release_sweep(1);
  fork
    set_rate(0, 1'b1);
    set_rate(1, 1'b0);
  join
  release_sweep(0);
  full_queue_reset();
  drain(8000);
  check_credits("after the reset releases");
  for (int p = 0; p < 2; p++)
    if (bench[p].releases_timed < 17)
      fail($sformatf("port %0d: only %0d of 17 releases timed to the lk_pclk edge", p, bench[p].releases_timed));
endtask

task automatic run_test(string name);
  case (name)
    "workload":    test_workload();
    "latency":     test_latency();
    "reset_sw":    test_reset_switch();
    "reset_link":  test_reset_link();
    "reset_release": test_reset_release();
    "stalls":      test_stalls();
    "crc":         test_crc();
    "queue":       test_queue();
    "credits":     test_credits();
    "rate_switch": test_rate_switch();
    "cases":       test_cases();
    default:       fail({"unknown run ", name});
  endcase
endtask
