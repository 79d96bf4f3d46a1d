localparam int LONG_HOLD = 16;
localparam int SETTLED_CYCLES = 128;

bit link_reset_seen[2];
bit switch_reset_seen[2];
int hold_cycles_worst[2] = '{0, 0};
int hold_cycles_count[2] = '{0, 0};

task automatic report_hold_cycles();
  for (int p = 0; p < 2; p++)
    if (hold_cycles_count[p] == 0)
      fail($sformatf("port %0d: no full payload followed a hold of sw_tx_ready of %0d cycles or more", p, LONG_HOLD));
  $display("FIGURE payload_cycles_after_hold %0d",
           hold_cycles_worst[0] > hold_cycles_worst[1] ? hold_cycles_worst[0] : hold_cycles_worst[1]);
endtask

for (genvar p = 0; p < 2; p++) begin : g_outputs

  // an output may change at once with a reset, so each checker notes the
  // assertion between its own edges
  always @(negedge rst_sw_n or negedge lk_rst_n[p])
    link_reset_seen[p] = 1;

  always @(negedge rst_sw_n)
    switch_reset_seen[p] = 1;

  // link port, at every lk_pclk edge
  initial begin
    bit known;
    bit held;
    bit offered;
    logic [38:0] held_word;
    logic [38:0] last_word;
    longint edges;
    longint owed[$];
    int owed_total;
    known = 0;
    held = 0;
    offered = 0;
    edges = 0;
    wait (bench[p] != null);
    owed_total = bench[p].crc_expected;
    forever begin
      logic [38:0] word;
      bit valid;
      bit ready;
      bit pulse;
      bit reset_edge;
      @(posedge lk_pclk[p]);
      if (finished)
        break;
      word = {lk_tx_data[p], lk_tx_sop[p], lk_tx_eop[p], lk_tx_bytes[p], lk_tx_kind[p], lk_tx_bad[p]};
      valid = lk_tx_valid[p] === 1'b1;
      ready = lk_tx_ready[p] === 1'b1;
      pulse = lk_rx_crc_err[p] === 1'b1;
      reset_edge = link_reset_seen[p];
      link_reset_seen[p] = 0;
      edges++;
      if (scan_phase || test_mode) begin
        known = 0;
        held = 0;
        offered = 0;
        owed.delete();
        owed_total = bench[p].crc_expected;
        continue;
      end

      // one pulse for each failed packet, within the window after its eop word
      if (known && pulse) begin
        if (owed.size() > 0)
          void'(owed.pop_front());
        else
          fail($sformatf("port %0d: lk_rx_crc_err pulse with no failed packet owed", p));
      end
      if (reset_edge) begin
        owed.delete();
      end else if (owed.size() > 0 && edges - owed[0] > CRC_PULSE_WINDOW + 1) begin
        fail($sformatf("port %0d: no lk_rx_crc_err pulse within %0d lk_pclk cycles of the eop word of a failed packet",
                       p, CRC_PULSE_WINDOW));
        void'(owed.pop_front());
      end

      // the pins sampled at the first edge of a reset still hold what was
      // loaded before it, and the registers take their reset at that edge
      if (reset_edge || !known) begin
        known = 1;
        held = 0;
        offered = 0;
      end else begin
        if (held && !valid)
          fail($sformatf("port %0d: lk_tx_valid fell before the word was taken", p));
        else if (held && word !== held_word)
          fail($sformatf("port %0d: lk_tx word or flags changed while lk_tx_ready was low", p));
        if (!valid && offered && word !== last_word)
          fail($sformatf("port %0d: lk_tx data or flags changed while lk_tx_valid was low (%010h after %010h)",
                         p, word, last_word));
        else if (!valid && !offered && word[6:0] !== 7'd0)
          fail($sformatf("port %0d: lk_tx flags %07b, not 0, after a reset and before the first word", p, word[6:0]));
      end
      if (valid) begin
        offered = 1;
        last_word = word;
      end
      held = valid && !ready;
      held_word = word;

      #(SETTLE_DELAY);
      while (owed_total < bench[p].crc_expected) begin
        owed.push_back(edges);
        owed_total++;
      end
    end
  end

  // switch port, at every clk_sw edge
  initial begin
    bit held;
    logic [256:0] held_beat;
    int pool;
    int pool_values[$];
    longint pool_edges[$];
    int granted;
    int received;
    int settled;
    bit rx_inside;
    bit [1:0] rx_type;
    bit tx_inside;
    int hold_edges;
    bit measuring;
    longint payload_start;
    int payload_hold;
    int spent;
    held = 0;
    pool = POOL_RESET;
    granted = 0;
    received = 0;
    settled = 0;
    rx_inside = 0;
    tx_inside = 0;
    hold_edges = 0;
    measuring = 0;
    forever begin
      longint cycle;
      logic [256:0] beat;
      bit valid;
      bit ready;
      bit taken;
      bit reset_edge;
      @(posedge clk_sw);
      if (finished)
        break;
      cycle = now_cycle();
      beat = {sw_tx_last[p], sw_tx_data[p]};
      valid = sw_tx_valid[p] === 1'b1;
      ready = sw_tx_ready[p] === 1'b1;
      reset_edge = switch_reset_seen[p];
      switch_reset_seen[p] = 0;

      // pool sizes survive every reset but power-on
      if (!rst_sw_n && !lk_rst_n[0] && !lk_rst_n[1]) begin
        pool = POOL_RESET;
        pool_values.delete();
        pool_edges.delete();
      end
      if (scan_phase || test_mode || !rst_sw_n || reset_edge) begin
        while (pool_edges.size() > 0) begin
          pool = pool_values.pop_front();
          void'(pool_edges.pop_front());
        end
        held = 0;
        granted = 0;
        received = 0;
        settled = 0;
        rx_inside = 0;
        tx_inside = 0;
        hold_edges = 0;
        measuring = 0;
        continue;
      end

      // a held beat stays on the pins
      if (held && !valid)
        fail($sformatf("port %0d: sw_tx_valid fell before the beat was taken", p));
      else if (held && beat !== held_beat)
        fail($sformatf("port %0d: sw_tx beat or last changed while sw_tx_ready was low", p));
      held = valid && !ready;
      held_beat = beat;

      // a configuration packet taken at edge k sets the pool of the pulse seen at edge k+3
      while (pool_edges.size() > 0 && pool_edges[0] <= cycle) begin
        pool = pool_values.pop_front();
        void'(pool_edges.pop_front());
      end

      // credits owed are the pool after reset and one for each payload received before this edge
      if (sw_rx_credit[p] === 1'b1) begin
        granted++;
        if (granted - received > pool)
          fail($sformatf("port %0d: sw_rx_credit pulse with none owed, %0d granted since reset for %0d payloads and a pool of %0d",
                         p, granted, received, pool));
      end

      taken = sw_rx_valid[p] === 1'b1 && sw_rx_ready[p] === 1'b1;
      if (taken && !rx_inside) begin
        rx_type = sw_rx_data[p][1:0];
        if (rx_type == TYPE_CONFIG && sw_rx_last[p] === 1'b1 && sw_rx_data[p][4]) begin
          pool_values.push_back(pool_of_split(sw_rx_data[p][6:5], pool_values.size() > 0 ? pool_values[$] : pool));
          pool_edges.push_back(cycle + 3);
        end
        rx_inside = sw_rx_last[p] !== 1'b1;
      end else if (taken && sw_rx_last[p] === 1'b1) begin
        rx_inside = 0;
        if (rx_type == TYPE_DATA)
          received++;
      end

      // every slot is read once the link port has been idle a while with
      // nothing arriving, and the whole pool must then be granted
      if (taken || sw_rx_ready[p] !== 1'b1 || lk_tx_valid[p] === 1'b1 || !lk_rst_n[p] || pool_edges.size() > 0)
        settled = 0;
      else
        settled++;
      if (settled == SETTLED_CYCLES && granted - received < pool)
        fail($sformatf("port %0d: credits withheld, %0d granted since reset for %0d payloads and a pool of %0d",
                       p, granted, received, pool));

      // first full payload after a long hold, from its header beat to its last beat
      if (measuring && !ready) begin
        measuring = 0;
      end else if (measuring && valid && sw_tx_last[p] === 1'b1) begin
        spent = int'(cycle - payload_start) + 1;
        measuring = 0;
        hold_cycles_count[p]++;
        if (spent > hold_cycles_worst[p])
          hold_cycles_worst[p] = spent;
        $display("port %0d: first full payload after a hold of %0d cycles took %0d cycles", p, payload_hold, spent);
      end
      if (valid && !ready) begin
        hold_edges++;
      end else begin
        if (valid && !tx_inside && hold_edges >= LONG_HOLD && sw_tx_data[p][9:2] == 8'(PAYLOAD_BYTES - 1)) begin
          measuring = 1;
          payload_start = cycle;
          payload_hold = hold_edges;
        end
        hold_edges = 0;
      end
      if (valid && ready)
        tx_inside = sw_tx_last[p] !== 1'b1;
    end
  end

end
