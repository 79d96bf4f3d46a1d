module u3a_sw_rx
  import u3a_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [255:0] sw_rx_data,
  input  logic         sw_rx_valid,
  input  logic         sw_rx_last,
  output logic         sw_rx_ready,
  output logic         sw_rx_credit,

  output logic         cfg_write,
  output logic         cfg_set_rate,
  output logic         cfg_rate,
  output logic         cfg_set_pool,
  output logic [1:0]   cfg_split,
  input  logic [5:0]   pool,

  output logic         write_valid,
  output logic [7:0]   write_addr,
  output logic [255:0] write_data,
  output logic         fill_open,
  output logic [4:0]   fill_slot,
  output logic [3:0]   fill_count,

  output logic         header_load,
  output logic [55:0]  header_record,
  output logic [4:0]   header_slot,

  input  logic         retire
);

  // receive registers at the pins
  logic         ready;
  logic         beat_valid;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         capture_clk;
  logic         credit;

  // gated so that both fall as soon as the reset is asserted
  assign sw_rx_ready = ready && !rst;
  assign sw_rx_credit = credit && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready <= 1'b1;
      beat_valid <= sw_rx_valid && ready;
    end
  end

  u3a_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (sw_rx_valid),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_last <= sw_rx_last;
    beat_data <= sw_rx_data;
  end

  // header parse
  logic       in_payload;
  logic       keep;
  logic [4:0] write_slot;
  logic [3:0] write_count;
  logic [4:0] next_slot;
  logic [5:0] slots_used;
  logic       header_beat;
  logic [1:0] header_type;
  logic       accept_data;
  logic       open_payload;

  assign header_beat = beat_valid && !in_payload;
  assign header_type = beat_data[HDR_TYPE_LSB +: 2];
  assign accept_data = header_beat && (header_type == TYPE_DATA) && !beat_last && (slots_used != 6'(SLOT_COUNT));
  assign open_payload = header_beat && !beat_last;

  assign cfg_write = header_beat && (header_type == TYPE_CONFIG) && beat_last;
  assign cfg_set_rate = beat_data[CFG_SET_RATE];
  assign cfg_rate = beat_data[CFG_RATE];
  assign cfg_set_pool = beat_data[CFG_SET_POOL];
  assign cfg_split = beat_data[CFG_SPLIT_LSB +: 2];

  assign header_load = accept_data;
  assign header_record = beat_data[HDR_RECORD_MSB:HDR_RECORD_LSB];
  assign header_slot = next_slot;

  // data beats in ring order
  assign write_valid = beat_valid && in_payload && keep && (write_count != 4'd8);
  assign write_addr = {write_slot, write_count[2:0]};
  assign write_data = beat_data;
  assign fill_open = in_payload && keep;
  assign fill_slot = write_slot;
  assign fill_count = write_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_payload <= 1'b0;
      keep <= 1'b0;
      write_slot <= 5'd0;
      write_count <= 4'd0;
      next_slot <= 5'd0;
    end else begin
      if (open_payload) begin
        in_payload <= 1'b1;
        keep <= accept_data;
      end else if (beat_valid && beat_last) begin
        in_payload <= 1'b0;
        keep <= 1'b0;
      end

      if (accept_data) begin
        write_slot <= next_slot;
        write_count <= 4'd0;
        next_slot <= next_slot + 5'd1;
      end else if (write_valid) begin
        write_count <= write_count + 4'd1;
      end
    end
  end

  // slot occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      slots_used <= 6'd0;
    end else begin
      slots_used <= slots_used + 6'(accept_data) - 6'(retire);
    end
  end

  // credit return, retire first and then grant
  logic [5:0] in_use;
  logic [5:0] in_use_retired;
  logic       grant;

  assign in_use_retired = (retire && (in_use != 6'd0)) ? in_use - 6'd1 : in_use;
  assign grant = in_use_retired < pool;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= 6'd0;
      credit <= 1'b0;
    end else begin
      in_use <= in_use_retired + 6'(grant);
      credit <= grant;
    end
  end

endmodule
