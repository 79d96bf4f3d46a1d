module u3a_delay_cell (
  input  logic clk_in,
  output logic clk_out
);

  HB4xp67_ASAP7_75t_R u_delay (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
