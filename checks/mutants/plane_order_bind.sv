module plane_order_invariant (
  input logic             clk,
  input logic             core_rst_n,
  input logic             scan_en,

  input logic [1:0]       buffer_full,
  input logic [1:0][1:0]  buffer_slot,
  input logic [1:0][3:0]  buffer_block,
  input logic             push_index,
  input logic             pop_index,
  input logic [15:0]      plane_written,
  input logic             pop,
  input logic [5:0]       pop_entry,
  input logic             cand_read,
  input logic [1:0]       cand_slot,
  input logic [3:0]       cand_block,

  input logic [1:0][3:0]  next_block,
  input logic [1:0][1:0]  next_slot,

  input logic             active,
  input logic [1:0]       row_next,
  input logic [2:0]       pair,
  input logic [2:0]       read_tile
);

  // assumed: rst_n low at the first edge of clk, and scan_en low throughout
  (* keep *) logic started = 1'b0;
  (* keep *) logic reset_first;
  (* keep *) logic functional;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_first = started | !core_rst_n;
  assign functional  = !scan_en;

  // Arm a (0 north, 1 east) takes blocks a, a+2, ..., a+14 and then moves to
  // the next slot. Block b was therefore last written back into the arm's slot
  // if b is below the arm's next block, else into the slot before, and it has
  // been written back one time more than that slot number, modulo 4.
  logic [15:0]       taken;
  logic [15:0][1:0]  last_slot;
  logic [15:0]       waiting;
  logic [1:0][3:0]   last_block;

  for (genvar b = 0; b < 16; b++) begin : g_block
    assign taken[b]     = 4'(b) < next_block[b % 2];
    assign last_slot[b] = taken[b] ? next_slot[b % 2] : next_slot[b % 2] - 2'd1;
    assign waiting[b]   = (buffer_full[0] & (buffer_block[0] == 4'(b))) | (buffer_full[1] & (buffer_block[1] == 4'(b)));
  end

  for (genvar a = 0; a < 2; a++) begin : g_arm
    assign last_block[a] = next_block[a] - 4'd2;
  end

  // Each arm keeps to its own blocks, and the write buffer holds the latest
  // pushes, the newest at the entry that pop_index does not point to when both
  // are full.
  (* keep *) logic buffer_order;
  logic       oldest;
  logic       newest;
  logic [1:0] arm;
  logic [1:0] entry_latest;

  assign oldest = pop_index;
  assign newest = (buffer_full[0] & buffer_full[1]) ? !pop_index : pop_index;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign arm[e] = buffer_block[e][0];
    assign entry_latest[e] = !buffer_full[e]
                           | ((buffer_slot[e] == last_slot[buffer_block[e]])
                              & ((1'(e) == newest)
                                 ? (buffer_block[e] == last_block[arm[e]])
                                 : (arm[e] == arm[1 - e])
                                   ? (buffer_block[e] == last_block[arm[e]] - 4'd2)
                                   : (buffer_block[e] == last_block[arm[e]])));
  end

  assign buffer_order = (next_block[0][0] == 1'b0) & (next_block[1][0] == 1'b1)
                      & (!buffer_full[!oldest] | buffer_full[oldest])
                      & (push_index == (oldest ^ (buffer_full[oldest] & !buffer_full[!oldest])))
                      & (&entry_latest);

  // plane_written[b] is the parity of the write-backs of block b that have
  // left the buffer. A read of entry {s, b} needs it at the parity of the
  // reading tile, that of s + 1, while a write-back of that entry waits only
  // with it at the parity of s.
  (* keep *) logic written_parity;
  logic [15:0] parity;

  for (genvar b = 0; b < 16; b++) begin : g_parity
    assign parity[b] = plane_written[b] == (last_slot[b][0] ^ 1'b1 ^ waiting[b]);
  end

  assign written_parity = &parity;

  // the odd block of a pair is read a cycle after the grant, which checked its entry
  (* keep *) logic read_order;

  assign read_order = (!active | (row_next != 2'd0))
                    & (!(active & (row_next == 2'd1)) | (plane_written[{pair, 1'b1}] == read_tile[0]));

  // covered: a candidate read of the entry whose plane left the write buffer in the cycle before
  (* keep *) logic read_after_pop;
  logic       popped;
  logic [5:0] popped_entry;

  always_ff @(posedge clk) begin
    popped       <= pop & core_rst_n;
    popped_entry <= pop_entry;
  end

  assign read_after_pop = core_rst_n & cand_read & popped & ({cand_slot, cand_block} == popped_entry);

endmodule

bind mce_top plane_order_invariant u_plane_order (
  .clk           (clk),
  .core_rst_n    (core_rst_n),
  .scan_en       (scan_en),
  .buffer_full   (u_feeder.u_plane_store.buffer_full),
  .buffer_slot   (u_feeder.u_plane_store.buffer_slot),
  .buffer_block  (u_feeder.u_plane_store.buffer_block),
  .push_index    (u_feeder.u_plane_store.push_index),
  .pop_index     (u_feeder.u_plane_store.pop_index),
  .plane_written (u_feeder.u_plane_store.plane_written),
  .pop           (u_feeder.u_plane_store.pop),
  .pop_entry     (u_feeder.u_plane_store.pop_entry),
  .cand_read     (u_feeder.u_plane_store.cand_read),
  .cand_slot     (u_feeder.u_plane_store.cand_slot),
  .cand_block    (u_feeder.u_plane_store.cand_block),
  .next_block    (u_hdr_collect.next_block),
  .next_slot     (u_hdr_collect.next_slot),
  .active        (u_feeder.u_read_seq.active),
  .row_next      (u_feeder.u_read_seq.row_next),
  .pair          (u_feeder.u_read_seq.pair),
  .read_tile     (u_feeder.u_read_seq.read_tile)
);
