module mce_hdr_collect (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         north_hdr_valid,
  input  logic [1:0]   north_hdr_mode,
  input  logic [11:0]  north_hdr_length,
  input  logic [2:0]   north_hdr_words,
  input  logic [111:0] north_hdr_plane,
  output logic [3:0]   north_hdr_take,
  output logic [1:0]   north_hdr_select,

  input  logic         east_hdr_valid,
  input  logic [1:0]   east_hdr_mode,
  input  logic [11:0]  east_hdr_length,
  input  logic [2:0]   east_hdr_words,
  input  logic [111:0] east_hdr_plane,
  output logic [3:0]   east_hdr_take,
  output logic [1:0]   east_hdr_select,

  output logic         head_valid,
  output logic [1:0]   head_mode,
  output logic [11:0]  head_length,
  output logic [2:0]   head_words,
  output logic [3:0]   head_block,
  output logic [1:0]   head_slot,
  input  logic         head_pop,

  output logic         plane_wr_valid,
  input  logic         plane_wr_ready,
  output logic [1:0]   plane_wr_slot,
  output logic [3:0]   plane_wr_block,
  output logic [111:0] plane_wr_plane,
  output logic         plane_wr_coded
);

  localparam logic [1:0] RAW = 2'd3;

  // per arm: 0 north (even blocks), 1 east (odd blocks)
  logic         lane_valid  [2];
  logic [1:0]   lane_mode   [2];
  logic [11:0]  lane_length [2];
  logic [2:0]   lane_words  [2];
  logic [111:0] lane_plane  [2];

  logic [3:0]   next_block [2];
  logic [1:0]   next_slot  [2];
  logic         settle_1   [2];
  logic         settle_2   [2];
  logic [3:0]   take_q     [2];
  logic         take       [2];

  logic         hold_valid [2];
  logic [3:0]   hold_block [2];
  logic [1:0]   hold_slot  [2];
  logic [111:0] hold_plane [2];
  logic         hold_coded [2];
  logic         plane_turn;
  logic         plane_pick;

  // header queue, one entry a block of the tile
  logic [15:0]  entry_valid;
  logic [1:0]   entry_mode   [16];
  logic [11:0]  entry_length [16];
  logic [2:0]   entry_words  [16];

  logic [3:0]   head_next;
  logic         head_next_valid;
  logic [1:0]   head_next_mode;
  logic [11:0]  head_next_length;
  logic [2:0]   head_next_words;

  assign lane_valid[0]  = north_hdr_valid;
  assign lane_mode[0]   = north_hdr_mode;
  assign lane_length[0] = north_hdr_length;
  assign lane_words[0]  = north_hdr_words;
  assign lane_plane[0]  = north_hdr_plane;
  assign lane_valid[1]  = east_hdr_valid;
  assign lane_mode[1]   = east_hdr_mode;
  assign lane_length[1] = east_hdr_length;
  assign lane_words[1]  = east_hdr_words;
  assign lane_plane[1]  = east_hdr_plane;

  assign north_hdr_take   = take_q[0];
  assign east_hdr_take    = take_q[1];
  assign north_hdr_select = next_block[0][2:1];
  assign east_hdr_select  = next_block[1][2:1];

  // The lane shows the newly selected partition two edges after a take, so
  // the arm ignores it until then.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      take[a] = lane_valid[a] & !settle_1[a] & !settle_2[a] & !entry_valid[next_block[a]] & !hold_valid[a];
    end
  end

  // header takes
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int a = 0; a < 2; a++) begin
        next_block[a] <= 4'(a);
        next_slot[a]  <= 2'd0;
        settle_1[a]   <= 1'b0;
        settle_2[a]   <= 1'b0;
        take_q[a]     <= 4'b0;
      end
    end else begin
      for (int a = 0; a < 2; a++) begin
        settle_1[a] <= take[a];
        settle_2[a] <= settle_1[a];
        take_q[a]   <= take[a] ? 4'b1 << next_block[a][2:1] : 4'b0;
        if (take[a]) begin
          next_block[a] <= next_block[a] + 4'd2;
          if (next_block[a][3:1] == 3'd7) begin
            next_slot[a] <= next_slot[a] + 2'd1;
          end
        end
      end
    end
  end

  // queue entries
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= 16'b0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if ((take[0] & (next_block[0] == 4'(e))) | (take[1] & (next_block[1] == 4'(e)))) begin
          entry_valid[e] <= 1'b1;
        end else if (head_pop & (head_block == 4'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (take[a]) begin
        entry_mode[next_block[a]]   <= lane_mode[a];
        entry_length[next_block[a]] <= lane_length[a];
        entry_words[next_block[a]]  <= lane_words[a];
      end
    end
  end

  // head of the queue, loaded ahead so the packer reads it from registers
  assign head_next = head_pop ? head_block + 4'd1 : head_block;

  always_comb begin
    head_next_valid  = entry_valid[head_next];
    head_next_mode   = entry_mode[head_next];
    head_next_length = entry_length[head_next];
    head_next_words  = entry_words[head_next];
    for (int a = 0; a < 2; a++) begin
      if (take[a] & (next_block[a] == head_next)) begin
        head_next_valid  = 1'b1;
        head_next_mode   = lane_mode[a];
        head_next_length = lane_length[a];
        head_next_words  = lane_words[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      head_block <= 4'd0;
      head_slot  <= 2'd0;
    end else begin
      head_valid <= head_next_valid;
      head_block <= head_next;
      if (head_pop & (head_block == 4'd15)) begin
        head_slot <= head_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_mode   <= head_next_mode;
    head_length <= head_next_length;
    head_words  <= head_next_words;
  end

  // plane write-back, one holding register an arm
  assign plane_pick     = hold_valid[1] & (!hold_valid[0] | plane_turn);
  assign plane_wr_valid = hold_valid[0] | hold_valid[1];
  assign plane_wr_slot  = hold_slot[plane_pick];
  assign plane_wr_block = hold_block[plane_pick];
  assign plane_wr_plane = hold_plane[plane_pick];
  assign plane_wr_coded = hold_coded[plane_pick];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold_valid[0] <= 1'b0;
      hold_valid[1] <= 1'b0;
      plane_turn    <= 1'b0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (take[a]) begin
          hold_valid[a] <= 1'b1;
        end else if (plane_wr_valid & plane_wr_ready & (plane_pick == 1'(a))) begin
          hold_valid[a] <= 1'b0;
        end
      end
      if (plane_wr_valid & plane_wr_ready) begin
        plane_turn <= !plane_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (take[a]) begin
        hold_block[a] <= next_block[a];
        hold_slot[a]  <= next_slot[a];
        hold_plane[a] <= lane_plane[a];
        hold_coded[a] <= lane_mode[a] != RAW;
      end
    end
  end

endmodule
