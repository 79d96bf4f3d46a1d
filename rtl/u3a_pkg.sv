package u3a_pkg;

  // transport payload geometry
  localparam int BEAT_BYTES    = 32;
  localparam int BEAT_BITS     = 256;
  localparam int SLOT_BEATS    = 8;
  localparam int SLOT_COUNT    = 32;
  localparam int PAYLOAD_BYTES = 256;
  localparam int MAX_ENDS      = 4;
  localparam int CLOSE_TIMEOUT = 64;

  // payload type, header bits 1:0
  localparam logic [1:0] TYPE_DATA   = 2'd0;
  localparam logic [1:0] TYPE_CONFIG = 2'd1;

  // packet kinds on the link ports
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_DATA   = 2'd1;

  // header beat of a data payload
  localparam int HDR_TYPE_LSB      = 0;
  localparam int HDR_COUNT_LSB     = 2;
  localparam int HDR_SEG0_START    = 10;
  localparam int HDR_END_COUNT_LSB = 11;
  localparam int HDR_KINDS_LSB     = 14;
  localparam int HDR_ENDS_LSB      = 22;
  localparam int HDR_RECORD_LSB    = 2;
  localparam int HDR_RECORD_MSB    = 57;
  localparam int END_BITS          = 9;

  // boundary record, header bits 57:2, kept as two 28-bit words
  localparam int RECORD_BITS      = 56;
  localparam int RECORD_WORD_BITS = 28;
  localparam int REC_COUNT_LSB     = HDR_COUNT_LSB - HDR_RECORD_LSB;
  localparam int REC_SEG0_START    = HDR_SEG0_START - HDR_RECORD_LSB;
  localparam int REC_END_COUNT_LSB = HDR_END_COUNT_LSB - HDR_RECORD_LSB;
  localparam int REC_KINDS_LSB     = HDR_KINDS_LSB - HDR_RECORD_LSB;
  localparam int REC_ENDS_LSB      = HDR_ENDS_LSB - HDR_RECORD_LSB;

  typedef struct packed {
    logic [3:0][8:0] ends;
    logic [3:0][1:0] kinds;
    logic [2:0]      end_count;
    logic            seg0_start;
    logic [7:0]      count_minus_one;
  } record_t;

  // configuration packet
  localparam int CFG_SET_RATE   = 2;
  localparam int CFG_RATE       = 3;
  localparam int CFG_SET_POOL   = 4;
  localparam int CFG_SPLIT_LSB  = 5;

  localparam logic RATE_GEN2X2 = 1'b0;
  localparam logic RATE_GEN2X1 = 1'b1;

  // lane split and inbound pool
  localparam logic [1:0] SPLIT_80_80    = 2'd0;
  localparam logic [1:0] SPLIT_120_IN   = 2'd1;
  localparam logic [1:0] SPLIT_40_IN    = 2'd2;
  localparam logic [1:0] SPLIT_RESERVED = 2'd3;

  localparam logic [5:0] POOL_80_80  = 6'd16;
  localparam logic [5:0] POOL_120_IN = 6'd24;
  localparam logic [5:0] POOL_40_IN  = 6'd8;
  localparam logic [5:0] POOL_RESET  = POOL_80_80;

endpackage
