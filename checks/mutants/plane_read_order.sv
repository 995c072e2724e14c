module plane_read_order (
  input logic             core_rst_n,
  input logic             cand_read,
  input logic [1:0]       cand_slot,
  input logic [3:0]       cand_block,
  input logic [1:0]       buffer_full,
  input logic [1:0][1:0]  buffer_slot,
  input logic [1:0][3:0]  buffer_block
);

  // no candidate read of an entry whose plane waits in the write buffer
  (* keep *) logic holds;
  (* keep *) logic [1:0] waiting;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign waiting[e] = buffer_full[e] & ({buffer_slot[e], buffer_block[e]} == {cand_slot, cand_block});
  end

  assign holds = !core_rst_n | !cand_read | (waiting == 2'b00);

endmodule

bind mce_plane_store plane_read_order u_read_order (
  .core_rst_n   (core_rst_n),
  .cand_read    (cand_read),
  .cand_slot    (cand_slot),
  .cand_block   (cand_block),
  .buffer_full  (buffer_full),
  .buffer_slot  (buffer_slot),
  .buffer_block (buffer_block)
);
