module buffer_coded_miter (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         plane_wr_valid,
  input  logic [1:0]   plane_wr_slot,
  input  logic [3:0]   plane_wr_block,
  input  logic [111:0] plane_wr_plane,
  input  logic         plane_wr_coded,

  input  logic         cand_read,
  input  logic [1:0]   cand_slot,
  input  logic [3:0]   cand_block
);

  logic         design_ready;
  logic [15:0]  design_written;
  logic         design_north_valid;
  logic [111:0] design_north_plane;
  logic         design_east_valid;
  logic [111:0] design_east_plane;
  logic         mutant_ready;
  logic [15:0]  mutant_written;
  logic         mutant_north_valid;
  logic [111:0] mutant_north_plane;
  logic         mutant_east_valid;
  logic [111:0] mutant_east_plane;

  mce_plane_store u_design (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .plane_wr_valid   (plane_wr_valid),
    .plane_wr_ready   (design_ready),
    .plane_wr_slot    (plane_wr_slot),
    .plane_wr_block   (plane_wr_block),
    .plane_wr_plane   (plane_wr_plane),
    .plane_wr_coded   (plane_wr_coded),
    .cand_read        (cand_read),
    .cand_slot        (cand_slot),
    .cand_block       (cand_block),
    .plane_written    (design_written),
    .north_cand_valid (design_north_valid),
    .north_cand_plane (design_north_plane),
    .east_cand_valid  (design_east_valid),
    .east_cand_plane  (design_east_plane)
  );

  mce_plane_store_mutant u_mutant (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .plane_wr_valid   (plane_wr_valid),
    .plane_wr_ready   (mutant_ready),
    .plane_wr_slot    (plane_wr_slot),
    .plane_wr_block   (plane_wr_block),
    .plane_wr_plane   (plane_wr_plane),
    .plane_wr_coded   (plane_wr_coded),
    .cand_read        (cand_read),
    .cand_slot        (cand_slot),
    .cand_block       (cand_block),
    .plane_written    (mutant_written),
    .north_cand_valid (mutant_north_valid),
    .north_cand_plane (mutant_north_plane),
    .east_cand_valid  (mutant_east_valid),
    .east_cand_plane  (mutant_east_plane)
  );

  // assumed: rst_n low at the first edge of clk, and scan_en low throughout
  (* keep *) logic started = 1'b0;
  (* keep *) logic settled = 1'b0;
  (* keep *) logic first;
  (* keep *) logic reset_first;
  (* keep *) logic functional;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  assign first       = !started;
  assign reset_first = started | !core_rst_n;
  assign functional  = !scan_en;

  // Each SRAM keeps one word, at the same free address in all eight, which
  // stands for every address.
  (* keep *) logic watch_same;
  logic [5:0] watch;
  logic       word_equal;

  assign watch = u_design.g_channel[0].u_sram.u_ram.watch;

  assign watch_same = (u_design.g_channel[1].u_sram.u_ram.watch == watch)
                    & (u_design.g_channel[2].u_sram.u_ram.watch == watch)
                    & (u_design.g_channel[3].u_sram.u_ram.watch == watch)
                    & (u_mutant.g_channel[0].u_sram.u_ram.watch == watch)
                    & (u_mutant.g_channel[1].u_sram.u_ram.watch == watch)
                    & (u_mutant.g_channel[2].u_sram.u_ram.watch == watch)
                    & (u_mutant.g_channel[3].u_sram.u_ram.watch == watch);

  assign word_equal = (u_design.g_channel[0].u_sram.u_ram.word == u_mutant.g_channel[0].u_sram.u_ram.word)
                    & (u_design.g_channel[1].u_sram.u_ram.word == u_mutant.g_channel[1].u_sram.u_ram.word)
                    & (u_design.g_channel[2].u_sram.u_ram.word == u_mutant.g_channel[2].u_sram.u_ram.word)
                    & (u_design.g_channel[3].u_sram.u_ram.word == u_mutant.g_channel[3].u_sram.u_ram.word);

  // SRAM address of each read as its tags move, and the entry of each candidate register
  logic [5:0] read_address;
  logic [5:0] north_address;
  logic [5:0] east_address;

  always_ff @(posedge clk) begin
    read_address <= u_design.plane_addr;
    if (u_design.cand_tag_valid_1 & !u_design.cand_tag_odd_1) begin
      north_address <= read_address;
    end
    if (u_design.cand_tag_valid_1 & u_design.cand_tag_odd_1) begin
      east_address <= read_address;
    end
  end

  // asserted: valid bits, ready and written parities agree
  (* keep *) logic outputs_equal;

  assign outputs_equal = (design_ready == mutant_ready)
                       & (design_written == mutant_written)
                       & (design_north_valid == mutant_north_valid)
                       & (design_east_valid == mutant_east_valid);

  // asserted: a candidate plane from the watched entry agrees while its valid bit is set
  (* keep *) logic planes_equal;

  assign planes_equal = (!(design_north_valid & (north_address == watch)) | (design_north_plane == mutant_north_plane))
                      & (!(design_east_valid & (east_address == watch)) | (design_east_plane == mutant_east_plane));

  // design state that the invariants below use
  logic [1:0]        full;
  logic [1:0][1:0]   slot;
  logic [1:0][3:0]   block;
  logic [1:0]        coded;
  logic              oldest;
  logic [1:0][5:0]   address;
  logic [1:0]        newest;
  logic [63:0]       entry_valid;
  logic [63:0]       waiting;
  logic              design_ce;
  logic              mutant_ce;
  logic              write_enable;
  logic [5:0]        sram_address;

  assign full         = u_design.buffer_full;
  assign slot         = u_design.buffer_slot;
  assign block        = u_design.buffer_block;
  assign coded        = u_design.buffer_coded;
  assign oldest       = u_design.pop_index;
  assign entry_valid  = u_design.entry_valid;
  assign design_ce    = u_design.plane_ce;
  assign mutant_ce    = u_mutant.plane_ce;
  assign write_enable = u_design.plane_we;
  assign sram_address = u_design.plane_addr;

  for (genvar e = 0; e < 2; e++) begin : g_buffer
    assign address[e] = {slot[e], block[e]};
    // false when a later push of the same entry waits behind this one
    assign newest[e] = !((oldest == 1'(e)) & full[1 - e] & (address[1 - e] == address[e]));
  end

  // entries with a plane in the write buffer
  for (genvar a = 0; a < 64; a++) begin : g_address
    assign waiting[a] = (full[0] & (address[0] == 6'(a))) | (full[1] & (address[1] == 6'(a)));
  end

  // registers of both copies agree where they are in use
  (* keep *) logic state_equal;
  logic [1:0] entry_equal;

  for (genvar e = 0; e < 2; e++) begin : g_entry_equal
    assign entry_equal[e] = !full[e]
                          | ((u_design.buffer_slot[e] == u_mutant.buffer_slot[e])
                             & (u_design.buffer_block[e] == u_mutant.buffer_block[e])
                             & (u_design.buffer_coded[e] == u_mutant.buffer_coded[e])
                             & ((u_design.plane_pending & (u_design.plane_pending_index == 1'(e)))
                                | (u_design.buffer_plane[e] == u_mutant.buffer_plane[e])));
  end

  assign state_equal = (u_design.buffer_full == u_mutant.buffer_full)
                     & (u_design.push_index == u_mutant.push_index)
                     & (u_design.pop_index == u_mutant.pop_index)
                     & (u_design.plane_pending == u_mutant.plane_pending)
                     & (u_design.entry_valid == u_mutant.entry_valid)
                     & (u_design.plane_written == u_mutant.plane_written)
                     & (u_design.plane_we == u_mutant.plane_we)
                     & (u_design.cand_tag_valid_0 == u_mutant.cand_tag_valid_0)
                     & (u_design.cand_tag_valid_1 == u_mutant.cand_tag_valid_1)
                     & (u_design.north_cand_valid == u_mutant.north_cand_valid)
                     & (u_design.east_cand_valid == u_mutant.east_cand_valid)
                     & (&entry_equal)
                     & (!u_design.plane_pending
                        | ((u_design.plane_pending_index == u_mutant.plane_pending_index)
                           & (u_design.incoming_plane == u_mutant.incoming_plane)))
                     & (!mutant_ce | (u_design.plane_addr == u_mutant.plane_addr))
                     & (!(mutant_ce & write_enable) | (u_design.plane_wdata_n == u_mutant.plane_wdata_n))
                     & (!u_design.cand_tag_valid_0
                        | ((u_design.cand_tag_odd_0 == u_mutant.cand_tag_odd_0)
                           & (u_design.cand_tag_plane_0 == u_mutant.cand_tag_plane_0)))
                     & (!u_design.cand_tag_valid_1
                        | ((u_design.cand_tag_odd_1 == u_mutant.cand_tag_odd_1)
                           & (u_design.cand_tag_plane_1 == u_mutant.cand_tag_plane_1)));

  // The clock gate latches of both copies agree, except while the clock is
  // high after the first edge, when they still hold enables from before the
  // reset.
  (* keep *) logic gates_known;
  (* keep *) logic gates_equal;

  assign gates_known = started & (settled | !clk);

  assign gates_equal = (u_design.u_incoming_gate.u_icg.open == u_mutant.u_incoming_gate.u_icg.open)
                     & (u_design.g_entry[0].u_gate.u_icg.open == u_mutant.g_entry[0].u_gate.u_icg.open)
                     & (u_design.g_entry[1].u_gate.u_icg.open == u_mutant.g_entry[1].u_gate.u_icg.open)
                     & (u_design.g_entry[0].u_plane_gate.u_icg.open == u_mutant.g_entry[0].u_plane_gate.u_icg.open)
                     & (u_design.g_entry[1].u_plane_gate.u_icg.open == u_mutant.g_entry[1].u_plane_gate.u_icg.open)
                     & (u_design.u_north_gate.u_icg.open == u_mutant.u_north_gate.u_icg.open)
                     & (u_design.u_east_gate.u_icg.open == u_mutant.u_east_gate.u_icg.open);

  // write buffer order, and the valid bit of an entry taken from its newest push
  (* keep *) logic buffer_order;
  logic [1:0] newest_valid;

  for (genvar e = 0; e < 2; e++) begin : g_newest
    assign newest_valid[e] = !(full[e] & newest[e]) | (entry_valid[address[e]] == coded[e]);
  end

  assign buffer_order = (!full[!oldest] | full[oldest])
                      & (u_design.push_index == (oldest ^ (full[oldest] & !full[!oldest])))
                      & (&newest_valid);

  // the mutant writes alone only the plane of a raw block, into an entry with its valid bit clear
  (* keep *) logic enable_order;

  assign enable_order = (!design_ce | mutant_ce)
                      & (!(mutant_ce & !design_ce)
                         | (write_enable & (!entry_valid[sram_address] | waiting[sram_address])))
                      & (u_design.cand_tag_valid_0 == (design_ce & !write_enable));

  // the watched words agree wherever a read could take them as valid
  (* keep *) logic memory_equal;

  assign memory_equal = word_equal | !entry_valid[watch] | waiting[watch]
                      | (design_ce & write_enable & (sram_address == watch));

  // a read of the watched entry taken as valid returns the same word from both copies
  (* keep *) logic read_equal;

  assign read_equal = (!(u_design.cand_tag_valid_0 & u_design.cand_tag_plane_0 & (sram_address == watch)) | word_equal)
                    & (!(u_design.cand_tag_valid_1 & u_design.cand_tag_plane_1 & (read_address == watch))
                       | ((u_design.rd_out[0] == u_mutant.rd_out[0]) & (u_design.rd_out[1] == u_mutant.rd_out[1])
                          & (u_design.rd_out[2] == u_mutant.rd_out[2]) & (u_design.rd_out[3] == u_mutant.rd_out[3])));

  // The tasks reach and wrong start both copies alike, so that a difference
  // can only come from the mutant's extra write.
  (* keep *) logic start_same;

  assign start_same = word_equal
                    & (design_ce == mutant_ce)
                    & (u_design.plane_we == u_mutant.plane_we)
                    & (u_design.plane_addr == u_mutant.plane_addr)
                    & (u_design.plane_wdata_n == u_mutant.plane_wdata_n);

  // covered: after a read, the mutant's extra write shows in a candidate register whose valid bit is clear
  (* keep *) logic raw_plane_read;
  logic north_read = 1'b0;

  always_ff @(posedge clk) begin
    if (started & u_design.cand_tag_valid_1 & !u_design.cand_tag_odd_1) begin
      north_read <= 1'b1;
    end
  end

  assign raw_plane_read = north_read & !design_north_valid & (north_address == watch)
                        & (design_north_plane != mutant_north_plane);

endmodule
