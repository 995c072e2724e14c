module mce_read_seq (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic [2:0]  tiles_staged,
  output logic [2:0]  tiles_read,
  input  logic [7:0]  tile_release,
  input  logic [15:0] plane_written,

  output logic        pair_req,
  output logic [1:0]  pair_hold,
  output logic        read_group,
  input  logic        pair_grant,

  output logic        read_issue,
  output logic [5:0]  read_addr,
  output logic [2:0]  read_pair,
  output logic [1:0]  read_row,
  output logic [1:0]  read_slot,

  output logic        cand_read,
  output logic [1:0]  cand_slot,
  output logic [3:0]  cand_block,

  output logic        ev_cand_wait
);

  logic [2:0] read_tile;
  logic [2:0] pair;
  logic [1:0] row_next;
  logic       active;

  logic [7:0][2:0] outstanding;
  logic [2:0]      north_part;
  logic [2:0]      east_part;

  logic       tile_ready;
  logic       credit_ok;
  logic       cand_ok;
  logic       pair_done;

  // pair j reads blocks 2j (partition 2j mod 8) and 2j+1
  assign north_part = {pair[1:0], 1'b0};
  assign east_part  = {pair[1:0], 1'b1};

  assign tile_ready = read_tile != tiles_staged;
  assign credit_ok  = !outstanding[north_part][2] & !outstanding[east_part][2];

  // the previous tile's plane of both blocks has been written
  assign cand_ok = (plane_written[{pair, 1'b0}] == read_tile[0]) & (plane_written[{pair, 1'b1}] == read_tile[0]);

  assign pair_req   = !active & tile_ready & credit_ok & cand_ok;
  assign read_group = read_tile[0];

  // cycle-0 read of the row
  assign read_issue = pair_grant | active;
  assign read_row   = active ? row_next : 2'd0;
  assign read_pair  = pair;
  assign read_slot  = read_tile[1:0];
  assign read_addr  = {read_tile[1], pair[2:1], read_row, pair[0]};
  assign pair_done  = active & (row_next == 2'd3);

  // candidate reads in rows 0 and 1, from the previous tile's slot
  assign cand_read  = pair_grant | (active & (row_next == 2'd1));
  assign cand_slot  = read_tile[1:0] - 2'd1;
  assign cand_block = {pair, active};

  assign tiles_read = read_tile;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_tile <= 3'd0;
      pair      <= 3'd0;
      row_next  <= 2'd0;
      active    <= 1'b0;
    end else begin
      if (pair_grant) begin
        active   <= 1'b1;
        row_next <= 2'd1;
      end else if (active) begin
        row_next <= row_next + 2'd1;
      end
      if (pair_done) begin
        active <= 1'b0;
        pair   <= pair + 3'd1;
        if (pair == 3'd7) begin
          read_tile <= read_tile + 3'd1;
        end
      end
    end
  end

  // Rows 1 to 3 of a pair hold their group against a raw re-read. The hold is
  // kept apart from active, split by group, because the raw grant is a late
  // combinational answer to the packer.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pair_hold <= 2'b00;
    end else if (pair_grant) begin
      pair_hold <= {read_group, !read_group};
    end else if (pair_done) begin
      pair_hold <= 2'b00;
    end
  end

  // blocks sent and not yet released, per partition
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!core_rst_n) begin
        outstanding[p] <= 3'd0;
      end else if (pair_grant & (pair[1:0] == 2'(p / 2)) & !tile_release[p]) begin
        outstanding[p] <= outstanding[p] + 3'd1;
      end else if (!(pair_grant & (pair[1:0] == 2'(p / 2))) & tile_release[p]) begin
        outstanding[p] <= outstanding[p] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_cand_wait <= 1'b0;
    end else begin
      ev_cand_wait <= !active & tile_ready & credit_ok & !cand_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(pair_grant & !pair_req));
      assert (pair_hold == {active & read_group, active & !read_group});
      for (int p = 0; p < 8; p++) begin
        assert (!(tile_release[p] & (outstanding[p] == 3'd0)));
      end
    end
  end

endmodule
