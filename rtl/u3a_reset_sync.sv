module u3a_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic first_n;

  // the cell's QN is the complement of D, so the first stage is set and the second cleared
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (arst_n),
    .RESETN (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (first_n),
    .SETN   (1'b1),
    .RESETN (arst_n),
    .QN     (rst)
  );

endmodule
