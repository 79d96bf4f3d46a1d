module u3a_sw_tx
  import u3a_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  output logic [BEAT_BITS-1:0]        sw_tx_data,
  output logic                        sw_tx_valid,
  output logic                        sw_tx_last,
  input  logic                        sw_tx_ready,
  input  logic                        sw_tx_credit,

  output logic                        read_request,
  output logic [7:0]                  read_address,
  input  logic [BEAT_BITS-1:0]        read_data,
  input  logic                        read_valid,
  input  logic                        payload_done,
  output logic                        slot_free,

  output logic                        record_request,
  output logic [5:0]                  record_address,
  input  logic [RECORD_WORD_BITS-1:0] record_data,
  input  logic                        record_valid
);

  logic                   tx_valid;
  logic [BEAT_BITS-1:0]   tx_data;
  logic                   tx_last;
  logic                   credit_pulse;
  logic [5:0]             credits;
  logic [5:0]             waiting;
  logic [RECORD_BITS-1:0] next_record;
  logic                   next_valid;
  logic [4:0]             fetch_slot;
  logic                   fetch_word;
  logic                   fetch_flight;
  logic                   sending;
  logic [4:0]             send_slot;
  logic [2:0]             send_last_beat;
  logic [2:0]             load_beat;
  logic [3:0]             read_beat;
  logic                   flight_live;
  logic [2:0]             flight_beat;
  logic                   fetch_done;

  // what the transmit registers take at this edge, if the switch lets them
  logic                 tx_load;
  logic                 header_ready;
  logic                 data_here;
  logic                 load_header;
  logic                 load_data;
  logic                 last_data;
  logic [BEAT_BITS-1:0] header_beat;

  assign tx_load = !tx_valid | sw_tx_ready;
  assign header_ready = !sending & next_valid & (credits != 6'd0);
  assign data_here = sending & flight_live & read_valid;
  assign load_header = tx_load & header_ready;
  assign load_data = tx_load & data_here;
  assign last_data = load_data & (load_beat == send_last_beat);

  assign header_beat = {{(BEAT_BITS - HDR_RECORD_MSB - 1){1'b0}}, next_record, TYPE_DATA};

  // swN_tx_ready holds these registers directly, with no register of its own
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
    end else if (tx_load) begin
      tx_valid <= header_ready | data_here;
      tx_last <= data_here & (load_beat == send_last_beat);
    end
  end

  // the data registers are held by clock gates, which keeps the ready net
  // down to four gate enables and the control registers
  logic [BEAT_BITS-1:0] tx_next;

  assign tx_next = header_ready ? header_beat : read_data;

  for (genvar s = 0; s < 4; s++) begin : g_tx
    logic        tx_clock;
    logic [63:0] tx_slice;

    u3a_clock_gate u_gate (
      .clk     (clk),
      .en      (tx_load),
      .test_en (scan_en),
      .gclk    (tx_clock)
    );

    always_ff @(posedge tx_clock) begin
      tx_slice <= tx_next[64 * s +: 64];
    end

    assign tx_data[64 * s +: 64] = tx_slice;
  end

  assign sw_tx_data = tx_data;
  assign sw_tx_valid = tx_valid & !rst;
  assign sw_tx_last = tx_last;

  // credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 1'b0;
      credits <= '0;
    end else begin
      credit_pulse <= sw_tx_credit;
      credits <= credits + 6'(credit_pulse) - 6'(load_header);
    end
  end

  // payload being sent
  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      send_slot <= '0;
      send_last_beat <= '0;
      load_beat <= '0;
    end else begin
      if (load_header) begin
        sending <= 1'b1;
        send_last_beat <= next_record[REC_COUNT_LSB + 7 -: 3];
        load_beat <= '0;
      end else if (last_data) begin
        sending <= 1'b0;
        send_slot <= send_slot + 5'd1;
      end else if (load_data) begin
        load_beat <= load_beat + 3'd1;
      end
    end
  end

  // the slot is freed once its last beat is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= tx_valid & tx_last & sw_tx_ready;
    end
  end

  // reads run one cycle ahead of the transmit registers. A read whose data
  // they could not take is repeated, and the read behind it is dropped.
  typedef struct packed {
    logic       request;
    logic [3:0] beat;
    logic [4:0] slot;
    logic       live;
  } read_plan_t;

  logic       next_valid_after;
  read_plan_t plan_if_loaded;
  read_plan_t plan_if_held;
  read_plan_t read_plan;

  // the next read for either outcome of this cycle, so that the ready pin
  // only selects between two plans worked out from registers
  function automatic read_plan_t plan_reads(input logic load);
    read_plan_t plan;
    logic       header_now;
    logic       data_now;
    logic       last_now;
    logic       reject_now;
    logic       sending_next;
    logic [2:0] last_beat_next;
    logic [5:0] credits_next;
    header_now = load & header_ready;
    data_now = load & data_here;
    last_now = data_now & (load_beat == send_last_beat);
    reject_now = flight_live & !data_now;
    sending_next = (sending & !last_now) | header_now;
    last_beat_next = header_now ? next_record[REC_COUNT_LSB + 7 -: 3] : send_last_beat;
    credits_next = credits + 6'(credit_pulse) - 6'(header_now);
    if (!sending_next) begin
      plan.beat = 4'd0;
    end else if (reject_now) begin
      plan.beat = 4'(flight_beat);
    end else if (read_request) begin
      plan.beat = read_beat + 4'd1;
    end else begin
      plan.beat = read_beat;
    end
    if (sending_next) begin
      plan.request = plan.beat <= 4'(last_beat_next);
    end else begin
      plan.request = ((next_valid & !header_now) | fetch_done) & (credits_next != 6'd0);
    end
    plan.slot = send_slot + 5'(last_now);
    plan.live = read_request & !reject_now;
    return plan;
  endfunction

  // always_comb, not assign, so that simulators also wake on the registers
  // that the function reads
  always_comb plan_if_loaded = plan_reads(1'b1);
  always_comb plan_if_held = plan_reads(1'b0);
  assign read_plan = tx_load ? plan_if_loaded : plan_if_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request <= 1'b0;
      read_beat <= '0;
      read_address <= '0;
      flight_live <= 1'b0;
      flight_beat <= '0;
    end else begin
      read_request <= read_plan.request;
      read_beat <= read_plan.beat;
      read_address <= {read_plan.slot, read_plan.beat[2:0]};
      flight_live <= read_plan.live;
      flight_beat <= read_beat[2:0];
    end
  end

  // record of the next payload, one word every other cycle
  assign fetch_done = fetch_flight & record_valid & fetch_word;
  assign next_valid_after = (next_valid & !load_header) | fetch_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      next_valid <= 1'b0;
      fetch_slot <= '0;
      fetch_word <= 1'b0;
      fetch_flight <= 1'b0;
      record_request <= 1'b0;
      record_address <= '0;
    end else begin
      waiting <= waiting + 6'(payload_done) - 6'(fetch_done);
      next_valid <= next_valid_after;
      fetch_flight <= record_request;
      if (fetch_flight && record_valid) begin
        fetch_word <= !fetch_word;
      end
      if (fetch_done) begin
        fetch_slot <= fetch_slot + 5'd1;
      end
      record_request <= !record_request & !next_valid_after & ((waiting - 6'(fetch_done)) != 6'd0);
      record_address <= {fetch_slot + 5'(fetch_done), fetch_word ^ (fetch_flight & record_valid)};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_flight && record_valid) begin
      if (fetch_word) begin
        next_record[RECORD_BITS-1:RECORD_WORD_BITS] <= record_data;
      end else begin
        next_record[RECORD_WORD_BITS-1:0] <= record_data;
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst) data_here |-> flight_beat == load_beat)
    else $error("beat read out of order");
  assert property (@(posedge clk) disable iff (rst) !(credits == 6'd63 && credit_pulse && !load_header))
    else $error("transmit credit counter overflow");

endmodule
