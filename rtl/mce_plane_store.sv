module mce_plane_store (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         plane_wr_valid,
  output logic         plane_wr_ready,
  input  logic [1:0]   plane_wr_slot,
  input  logic [3:0]   plane_wr_block,
  input  logic [111:0] plane_wr_plane,
  input  logic         plane_wr_coded,

  input  logic         cand_read,
  input  logic [1:0]   cand_slot,
  input  logic [3:0]   cand_block,
  output logic [15:0]  plane_written,

  output logic         north_cand_valid,
  output logic [111:0] north_cand_plane,
  output logic         east_cand_valid,
  output logic [111:0] east_cand_plane
);

  // write buffer
  logic [1:0]        buffer_full;
  logic [1:0][1:0]   buffer_slot;
  logic [1:0][3:0]   buffer_block;
  logic [1:0][111:0] buffer_plane;
  logic [1:0]        buffer_coded;
  logic              push_index;
  logic              pop_index;
  logic              push;
  logic              pop;
  logic [5:0]        pop_entry;

  // cycle-0 registers beside the plane SRAMs, which stand together and take
  // every request at once
  logic         plane_ce;
  logic         plane_we;
  logic [5:0]   plane_addr;
  logic [111:0] plane_wdata_n;
  logic [27:0]  rd_out [4];
  logic         north_clk;
  logic         east_clk;

  // incoming plane, written into its entry a cycle after the push
  logic [111:0] incoming_plane;
  logic         incoming_clk;
  logic         plane_pending;
  logic         plane_pending_index;
  logic         plane_fresh;

  logic [63:0]  entry_valid;
  logic         cand_tag_valid_0;
  logic         cand_tag_odd_0;
  logic         cand_tag_plane_0;
  logic         cand_tag_valid_1;
  logic         cand_tag_odd_1;
  logic         cand_tag_plane_1;
  logic [111:0] cand_rows;

  assign plane_wr_ready = !buffer_full[push_index];
  assign push           = plane_wr_valid & plane_wr_ready;

  // writes take every cycle that no candidate read needs
  assign pop       = buffer_full[pop_index] & !cand_read;
  assign pop_entry = {buffer_slot[pop_index], buffer_block[pop_index]};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      buffer_full[0] <= 1'b0;
      buffer_full[1] <= 1'b0;
      push_index     <= 1'b0;
      pop_index      <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (push & (push_index == 1'(e))) begin
          buffer_full[e] <= 1'b1;
        end else if (pop & (pop_index == 1'(e))) begin
          buffer_full[e] <= 1'b0;
        end
      end
      if (push) begin
        push_index <= !push_index;
      end
      if (pop) begin
        pop_index <= !pop_index;
      end
    end
  end

  // The plane arrives late through the header select of both arms, so it is
  // taken into a register beside the store and written into its entry a
  // cycle after the push. A pop in that cycle takes it from the register.
  mce_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (plane_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming_plane <= plane_wr_plane;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      plane_pending <= 1'b0;
    end else begin
      plane_pending <= push;
    end
  end

  always_ff @(posedge clk) begin
    plane_pending_index <= push_index;
  end

  assign plane_fresh = plane_pending & (plane_pending_index == pop_index);

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;
    logic plane_clk;

    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (push_index == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer_slot[e]  <= plane_wr_slot;
      buffer_block[e] <= plane_wr_block;
      buffer_coded[e] <= plane_wr_coded;
    end

    mce_clock_gate u_plane_gate (
      .clk         (clk),
      .enable      (plane_pending & (plane_pending_index == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (plane_clk)
    );

    always_ff @(posedge plane_clk) begin
      buffer_plane[e] <= incoming_plane;
    end
  end

  // a raw block only clears its valid bit
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      plane_ce <= 1'b0;
      plane_we <= 1'b0;
    end else begin
      plane_ce <= cand_read | (pop & buffer_coded[pop_index]);
      plane_we <= !cand_read;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_read) begin
      plane_addr <= {cand_slot, cand_block};
    end else begin
      plane_addr <= pop_entry;
    end
  end

  // Loaded freely, since it matters only with a write, and held inverted, so
  // that the buffer's flip-flops drive it without inverters.
  always_ff @(posedge clk) begin
    if (plane_fresh) begin
      plane_wdata_n <= ~incoming_plane;
    end else begin
      plane_wdata_n <= ~buffer_plane[pop_index];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    mce_sram_plane u_sram (
      .clk   (clk),
      .ce    (plane_ce),
      .we    (plane_we),
      .addr  (plane_addr),
      .wdata (~plane_wdata_n[28*c +: 28]),
      .rdata (rd_out[c])
    );
  end

  // The valid bit is set or cleared as the plane enters the buffer, which
  // keeps it off the late pop. No read of the entry can fall between push and
  // pop: the previous tile of its slot was read long before, and the next read
  // waits for the pop below.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= 64'd0;
    end else if (push) begin
      entry_valid[{plane_wr_slot, plane_wr_block}] <= plane_wr_coded;
    end
  end

  // count of written tiles per block, kept as its parity
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      plane_written <= 16'd0;
    end else if (pop) begin
      plane_written[buffer_block[pop_index]] <= !plane_written[buffer_block[pop_index]];
    end
  end

  // candidate tags follow the read
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cand_tag_valid_0 <= 1'b0;
      cand_tag_valid_1 <= 1'b0;
    end else begin
      cand_tag_valid_0 <= cand_read;
      cand_tag_valid_1 <= cand_tag_valid_0;
    end
  end

  always_ff @(posedge clk) begin
    cand_tag_odd_0   <= cand_block[0];
    cand_tag_plane_0 <= entry_valid[{cand_slot, cand_block}];
    cand_tag_odd_1   <= cand_tag_odd_0;
    cand_tag_plane_1 <= cand_tag_plane_0;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cand_rows[28*c +: 28] = rd_out[c];
    end
  end

  // candidate registers, even blocks north and odd blocks east
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      north_cand_valid <= 1'b0;
      east_cand_valid  <= 1'b0;
    end else if (cand_tag_valid_1) begin
      if (cand_tag_odd_1) begin
        east_cand_valid <= cand_tag_plane_1;
      end else begin
        north_cand_valid <= cand_tag_plane_1;
      end
    end
  end

  mce_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (cand_tag_valid_1 & !cand_tag_odd_1),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  mce_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (cand_tag_valid_1 & cand_tag_odd_1),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge north_clk) begin
    north_cand_plane <= cand_rows;
  end

  always_ff @(posedge east_clk) begin
    east_cand_plane <= cand_rows;
  end

endmodule
