module tail_phase_start (
  input logic clk,
  input logic rst_n
);

  // assumed: rst_n low at the first edge of clk, after which the invariant is asserted
  (* keep *) logic started = 1'b0;
  (* keep *) logic reset_first;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_first = started | !rst_n;

endmodule

module tail_phase_invariant (
  input logic [3:0] phase,
  input logic [1:0] mode,
  input logic       tail_phase
);

  // asserted: the drawn mutant's expression, with (mode == EDGE) stuck at 1, equals tail_phase
  (* keep *) logic holds;
  (* keep *) logic last_tail;

`ifdef WRONG_INVARIANT
  assign holds = tail_phase == ((phase >= 4'd9) & (phase <= 4'd12));
`else
  assign holds = tail_phase == ((phase >= 4'd10) & (phase <= 4'd12));
`endif

  // covered: an edge block reaches the last tail phase
  assign last_tail = tail_phase & (phase == 4'd12);

endmodule

bind mce_tile tail_phase_start u_tail_phase_start (.clk(clk), .rst_n(rst_n));
bind mce_tile_code tail_phase_invariant u_tail_phase_invariant (.phase(phase), .mode(mode), .tail_phase(tail_phase));
