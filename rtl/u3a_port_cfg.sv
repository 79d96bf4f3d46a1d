module u3a_port_cfg
  import u3a_pkg::*;
(
  input  logic       clk,
  input  logic       rst_cfg,

  input  logic       cfg_write,
  input  logic       cfg_set_rate,
  input  logic       cfg_rate,
  input  logic       cfg_set_pool,
  input  logic [1:0] cfg_split,

  output logic       rate_sel,
  output logic [5:0] pool
);

  logic [5:0] split_pool;

  always_comb begin
    case (cfg_split)
      SPLIT_120_IN: split_pool = POOL_120_IN;
      SPLIT_40_IN:  split_pool = POOL_40_IN;
      default:      split_pool = POOL_80_80;
    endcase
  end

  // reset at power-on only, so that a switch or link reset keeps the rate and the pool
  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      rate_sel <= RATE_GEN2X2;
      pool <= POOL_RESET;
    end else if (cfg_write) begin
      if (cfg_set_rate) begin
        rate_sel <= cfg_rate;
      end
      if (cfg_set_pool && (cfg_split != SPLIT_RESERVED)) begin
        pool <= split_pool;
      end
    end
  end

endmodule
