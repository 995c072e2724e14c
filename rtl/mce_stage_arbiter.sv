module mce_stage_arbiter (
  input  logic clk,
  input  logic core_rst_n,

  input  logic raw_req,
  input  logic pair_req,
  input  logic pair_hold,
  input  logic write_req,

  output logic raw_grant,
  output logic pair_grant,
  output logic write_grant
);

  // rows 1 to 3 of a pair are never interrupted, then the oldest tile wins
  assign raw_grant   = raw_req & !pair_hold;
  assign pair_grant  = pair_req & !raw_req;
  assign write_grant = write_req & !raw_req;

  // tile m is written only after the block read of tile m-2, so a write never
  // meets a block read in its group and needs no priority against it
  assert property (@(posedge clk) disable iff (!core_rst_n) !(write_req & (pair_req | pair_hold)));
  assert property (@(posedge clk) disable iff (!core_rst_n) !(pair_req & pair_hold));

  // one request reaches the group's banks in a cycle
  assert property (@(posedge clk) disable iff (!core_rst_n) $onehot0({raw_grant, pair_grant, write_grant, pair_hold}));

  // a waiting request never leaves the banks idle
  assert property (@(posedge clk) disable iff (!core_rst_n) (raw_req | pair_req | write_req) |-> (raw_grant | pair_grant | write_grant | pair_hold));

endmodule
