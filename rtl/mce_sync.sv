module mce_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first_qn;
  logic first_q;
  logic second_qn;

  // both stages clear to qn = 1, so the value is inverted between and after
  // the stages to make q read 0 during the clear and for two edges after it
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN     (first_qn),
    .D      (d),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  assign first_q = ~first_qn;

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN     (second_qn),
    .D      (first_q),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  assign q = ~second_qn;

endmodule
