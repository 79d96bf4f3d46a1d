module u3a_reset_mux (
  input  logic func_rst,
  input  logic test_rst,
  input  logic test_mode,
  output logic rst
);

  logic test_mode_n;

  // The bypass stays two cells with test_mode on both of their selecting inputs, so that
  // synthesis cannot fold the reset pin into the logic that the reset clears. With test_mode
  // held low, the pin then reaches only its synchronizers.
  INVx1_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (func_rst),
    .A2 (test_mode_n),
    .B1 (test_rst),
    .B2 (test_mode),
    .Y  (rst)
  );

endmodule
