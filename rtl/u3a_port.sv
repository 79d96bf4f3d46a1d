module u3a_port
  import u3a_pkg::*;
#(
  parameter int MERGE_ENTRIES = 6
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst,
  input  logic         rst_link,
  input  logic         rst_cfg,
  input  logic         rst_pclk,
  input  logic         pclk_edge,
  output logic         rate_sel,
  input  logic         scan_en,
  input  logic [31:0]  lk_rx_data,
  input  logic         lk_rx_valid,
  input  logic         lk_rx_sop,
  input  logic         lk_rx_eop,
  input  logic [1:0]   lk_rx_bytes,
  input  logic [1:0]   lk_rx_kind,
  output logic         lk_rx_ready,
  output logic         lk_rx_crc_err,
  output logic [31:0]  lk_tx_data,
  output logic         lk_tx_valid,
  output logic         lk_tx_sop,
  output logic         lk_tx_eop,
  output logic [1:0]   lk_tx_bytes,
  output logic [1:0]   lk_tx_kind,
  output logic         lk_tx_bad,
  input  logic         lk_tx_ready,
  input  logic [255:0] sw_rx_data,
  input  logic         sw_rx_valid,
  input  logic         sw_rx_last,
  output logic         sw_rx_ready,
  output logic         sw_rx_credit,
  output logic [255:0] sw_tx_data,
  output logic         sw_tx_valid,
  output logic         sw_tx_last,
  input  logic         sw_tx_ready,
  input  logic         sw_tx_credit
);

  // outbound path nets
  logic           ob_arrive;
  logic [1:0]     ob_arrive_bytes;
  logic [31:0]    ob_arrive_data;
  logic           ob_arrive_eop;
  logic [1:0]     ob_arrive_kind;
  logic           ob_arrive_sop;
  logic           ob_beat_close_only;
  logic [BEAT_BITS-1:0] ob_beat_data;
  logic           ob_beat_last;
  logic           ob_beat_pop;
  logic           ob_beat_urgent;
  logic           ob_beat_valid;
  logic           ob_chunk_bad;
  logic [5:0]     ob_chunk_count;
  logic [BEAT_BITS-1:0] ob_chunk_data;
  logic [4:0]     ob_chunk_end_index;
  logic           ob_chunk_eop;
  logic [1:0]     ob_chunk_kind;
  logic           ob_chunk_ready;
  logic           ob_chunk_sop;
  logic           ob_chunk_valid;
  logic           ob_crc_error;
  logic [7:0]     ob_pack_read_address;
  logic [BEAT_BITS-1:0] ob_pack_read_data;
  logic           ob_pack_read_request;
  logic           ob_pack_read_valid;
  logic           ob_payload_done;
  logic [RECORD_BITS-1:0] ob_record;
  logic [5:0]     ob_record_address;
  logic [RECORD_WORD_BITS-1:0] ob_record_data;
  logic           ob_record_data_valid;
  logic           ob_record_request;
  logic [4:0]     ob_record_slot;
  logic           ob_record_valid;
  logic           ob_slot_free;
  logic [2:0]     ob_space;
  logic           ob_word_abort;
  logic           ob_word_bad;
  logic [1:0]     ob_word_bytes;
  logic [31:0]    ob_word_data;
  logic           ob_word_eop;
  logic [1:0]     ob_word_kind;
  logic           ob_word_ready;
  logic           ob_word_sop;
  logic           ob_word_valid;

  // inbound path nets
  logic [7:0]     ib_beat_addr;
  logic [255:0]   ib_beat_data;
  logic           ib_beat_valid;
  logic           ib_beat_want;
  logic           ib_cfg_rate;
  logic           ib_cfg_set_pool;
  logic           ib_cfg_set_rate;
  logic [1:0]     ib_cfg_split;
  logic           ib_cfg_write;
  logic [3:0]     ib_fill_count;
  logic           ib_fill_open;
  logic [4:0]     ib_fill_slot;
  logic           ib_head_bad;
  logic [255:0]   ib_head_data;
  logic           ib_head_eop;
  logic [1:0]     ib_head_kind;
  logic [4:0]     ib_head_last;
  logic           ib_head_pop;
  logic           ib_head_sop;
  logic           ib_head_valid;
  logic           ib_header_load;
  logic [55:0]    ib_header_record;
  logic [4:0]     ib_header_slot;
  logic [5:0]     ib_pool;
  logic [55:0]    ib_rec_data;
  logic [4:0]     ib_rec_slot;
  logic           ib_rec_take;
  logic           ib_rec_valid;
  logic           ib_retire;
  logic           ib_slot_done;
  logic           ib_word_bad;
  logic [1:0]     ib_word_bytes;
  logic [31:0]    ib_word_data;
  logic           ib_word_eop;
  logic [1:0]     ib_word_kind;
  logic           ib_word_ready;
  logic           ib_word_sop;
  logic           ib_word_valid;
  logic [7:0]     ib_write_addr;
  logic [255:0]   ib_write_data;
  logic           ib_write_valid;

  // outbound path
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
    .arrive        (ob_arrive),
    .arrive_data   (ob_arrive_data),
    .arrive_sop    (ob_arrive_sop),
    .arrive_eop    (ob_arrive_eop),
    .arrive_bytes  (ob_arrive_bytes),
    .arrive_kind   (ob_arrive_kind),
    .space         (ob_space),
    .crc_error     (ob_crc_error)
  );

  u3a_crc_check u_crc_check (
    .clk          (clk),
    .rst          (rst),
    .rst_link     (rst_link),
    .scan_en      (scan_en),
    .arrive       (ob_arrive),
    .arrive_data  (ob_arrive_data),
    .arrive_sop   (ob_arrive_sop),
    .arrive_eop   (ob_arrive_eop),
    .arrive_bytes (ob_arrive_bytes),
    .arrive_kind  (ob_arrive_kind),
    .space        (ob_space),
    .crc_error    (ob_crc_error),
    .word_valid   (ob_word_valid),
    .word_ready   (ob_word_ready),
    .word_data    (ob_word_data),
    .word_sop     (ob_word_sop),
    .word_eop     (ob_word_eop),
    .word_bytes   (ob_word_bytes),
    .word_kind    (ob_word_kind),
    .word_bad     (ob_word_bad),
    .word_abort   (ob_word_abort)
  );

  u3a_ob_gearbox u_ob_gearbox (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .word_valid      (ob_word_valid),
    .word_ready      (ob_word_ready),
    .word_data       (ob_word_data),
    .word_sop        (ob_word_sop),
    .word_eop        (ob_word_eop),
    .word_bytes      (ob_word_bytes),
    .word_kind       (ob_word_kind),
    .word_bad        (ob_word_bad),
    .word_abort      (ob_word_abort),
    .chunk_valid     (ob_chunk_valid),
    .chunk_ready     (ob_chunk_ready),
    .chunk_data      (ob_chunk_data),
    .chunk_count     (ob_chunk_count),
    .chunk_end_index (ob_chunk_end_index),
    .chunk_sop       (ob_chunk_sop),
    .chunk_eop       (ob_chunk_eop),
    .chunk_kind      (ob_chunk_kind),
    .chunk_bad       (ob_chunk_bad)
  );

  u3a_ob_aligner #(.MERGE_ENTRIES(MERGE_ENTRIES)) u_ob_aligner (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .chunk_valid     (ob_chunk_valid),
    .chunk_ready     (ob_chunk_ready),
    .chunk_data      (ob_chunk_data),
    .chunk_count     (ob_chunk_count),
    .chunk_end_index (ob_chunk_end_index),
    .chunk_sop       (ob_chunk_sop),
    .chunk_eop       (ob_chunk_eop),
    .chunk_kind      (ob_chunk_kind),
    .chunk_bad       (ob_chunk_bad),
    .beat_valid      (ob_beat_valid),
    .beat_data       (ob_beat_data),
    .beat_last       (ob_beat_last),
    .beat_close_only (ob_beat_close_only),
    .beat_urgent     (ob_beat_urgent),
    .beat_pop        (ob_beat_pop),
    .record_valid    (ob_record_valid),
    .record          (ob_record),
    .record_slot     (ob_record_slot)
  );

  u3a_pack_queue u_pack_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .beat_valid      (ob_beat_valid),
    .beat_data       (ob_beat_data),
    .beat_last       (ob_beat_last),
    .beat_close_only (ob_beat_close_only),
    .beat_urgent     (ob_beat_urgent),
    .beat_pop        (ob_beat_pop),
    .read_request    (ob_pack_read_request),
    .read_address    (ob_pack_read_address),
    .read_data       (ob_pack_read_data),
    .read_valid      (ob_pack_read_valid),
    .payload_done    (ob_payload_done),
    .slot_free       (ob_slot_free)
  );

  u3a_ob_boundary u_ob_boundary (
    .clk          (clk),
    .rst          (rst),
    .record_valid (ob_record_valid),
    .record       (ob_record),
    .record_slot  (ob_record_slot),
    .read_request (ob_record_request),
    .read_address (ob_record_address),
    .read_data    (ob_record_data),
    .read_valid   (ob_record_data_valid)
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
    .read_request   (ob_pack_read_request),
    .read_address   (ob_pack_read_address),
    .read_data      (ob_pack_read_data),
    .read_valid     (ob_pack_read_valid),
    .payload_done   (ob_payload_done),
    .slot_free      (ob_slot_free),
    .record_request (ob_record_request),
    .record_address (ob_record_address),
    .record_data    (ob_record_data),
    .record_valid   (ob_record_data_valid)
  );

  // inbound path
  u3a_sw_rx u_sw_rx (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .sw_rx_data    (sw_rx_data),
    .sw_rx_valid   (sw_rx_valid),
    .sw_rx_last    (sw_rx_last),
    .sw_rx_ready   (sw_rx_ready),
    .sw_rx_credit  (sw_rx_credit),
    .cfg_write     (ib_cfg_write),
    .cfg_set_rate  (ib_cfg_set_rate),
    .cfg_rate      (ib_cfg_rate),
    .cfg_set_pool  (ib_cfg_set_pool),
    .cfg_split     (ib_cfg_split),
    .pool          (ib_pool),
    .write_valid   (ib_write_valid),
    .write_addr    (ib_write_addr),
    .write_data    (ib_write_data),
    .fill_open     (ib_fill_open),
    .fill_slot     (ib_fill_slot),
    .fill_count    (ib_fill_count),
    .header_load   (ib_header_load),
    .header_record (ib_header_record),
    .header_slot   (ib_header_slot),
    .retire        (ib_retire)
  );

  u3a_port_cfg u_port_cfg (
    .clk          (clk),
    .rst_cfg      (rst_cfg),
    .cfg_write    (ib_cfg_write),
    .cfg_set_rate (ib_cfg_set_rate),
    .cfg_rate     (ib_cfg_rate),
    .cfg_set_pool (ib_cfg_set_pool),
    .cfg_split    (ib_cfg_split),
    .rate_sel     (rate_sel),
    .pool         (ib_pool)
  );

  u3a_unpack_queue u_unpack_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_valid (ib_write_valid),
    .write_addr  (ib_write_addr),
    .write_data  (ib_write_data),
    .fill_open   (ib_fill_open),
    .fill_slot   (ib_fill_slot),
    .fill_count  (ib_fill_count),
    .beat_addr   (ib_beat_addr),
    .beat_want   (ib_beat_want),
    .beat_valid  (ib_beat_valid),
    .beat_data   (ib_beat_data),
    .slot_done   (ib_slot_done),
    .retire      (ib_retire)
  );

  u3a_ib_boundary u_ib_boundary (
    .clk           (clk),
    .rst           (rst),
    .header_load   (ib_header_load),
    .header_record (ib_header_record),
    .header_slot   (ib_header_slot),
    .rec_valid     (ib_rec_valid),
    .rec_data      (ib_rec_data),
    .rec_slot      (ib_rec_slot),
    .rec_take      (ib_rec_take)
  );

  u3a_ib_aligner #(
    .MERGE_ENTRIES (MERGE_ENTRIES)
  ) u_ib_aligner (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .rec_valid  (ib_rec_valid),
    .rec_data   (ib_rec_data),
    .rec_slot   (ib_rec_slot),
    .rec_take   (ib_rec_take),
    .beat_addr  (ib_beat_addr),
    .beat_want  (ib_beat_want),
    .beat_valid (ib_beat_valid),
    .beat_data  (ib_beat_data),
    .slot_done  (ib_slot_done),
    .head_valid (ib_head_valid),
    .head_data  (ib_head_data),
    .head_last  (ib_head_last),
    .head_sop   (ib_head_sop),
    .head_eop   (ib_head_eop),
    .head_kind  (ib_head_kind),
    .head_bad   (ib_head_bad),
    .head_pop   (ib_head_pop)
  );

  u3a_ib_gearbox u_ib_gearbox (
    .clk        (clk),
    .rst        (rst),
    .rst_link   (rst_link),
    .head_valid (ib_head_valid),
    .head_data  (ib_head_data),
    .head_last  (ib_head_last),
    .head_sop   (ib_head_sop),
    .head_eop   (ib_head_eop),
    .head_kind  (ib_head_kind),
    .head_bad   (ib_head_bad),
    .head_pop   (ib_head_pop),
    .word_valid (ib_word_valid),
    .word_data  (ib_word_data),
    .word_sop   (ib_word_sop),
    .word_eop   (ib_word_eop),
    .word_bytes (ib_word_bytes),
    .word_kind  (ib_word_kind),
    .word_bad   (ib_word_bad),
    .word_ready (ib_word_ready)
  );

  u3a_lk_tx_if u_lk_tx_if (
    .clk         (clk),
    .rst         (rst),
    .rst_link    (rst_link),
    .pclk        (pclk),
    .rst_pclk    (rst_pclk),
    .pclk_edge   (pclk_edge),
    .word_valid  (ib_word_valid),
    .word_data   (ib_word_data),
    .word_sop    (ib_word_sop),
    .word_eop    (ib_word_eop),
    .word_bytes  (ib_word_bytes),
    .word_kind   (ib_word_kind),
    .word_bad    (ib_word_bad),
    .word_ready  (ib_word_ready),
    .lk_tx_data  (lk_tx_data),
    .lk_tx_valid (lk_tx_valid),
    .lk_tx_sop   (lk_tx_sop),
    .lk_tx_eop   (lk_tx_eop),
    .lk_tx_bytes (lk_tx_bytes),
    .lk_tx_kind  (lk_tx_kind),
    .lk_tx_bad   (lk_tx_bad),
    .lk_tx_ready (lk_tx_ready)
  );

endmodule
