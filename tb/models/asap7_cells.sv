// kit cells that the rtl instantiates, modelled without the kit's UDPs

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic SETN,
  input  logic RESETN,
  output logic QN
);

  logic set_active;
  logic reset_active;

  // the asynchronous inputs go through continuous assignments, so that a pin
  // held low from time zero still gives an edge and acts on its level
  assign set_active = !SETN;
  assign reset_active = !RESETN;

  // set wins when both are asserted, as in the liberty view
  always_ff @(posedge CLK or posedge set_active or posedge reset_active) begin
    if (set_active) begin
      QN <= 1'b0;
    end else if (reset_active) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module OR2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module BUFx4_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule

module HB4xp67_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
