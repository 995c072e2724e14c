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
  logic [11:4]  lane_length [2];
  logic [111:0] lane_plane  [2];

  logic [1:0][3:0] next_block;
  logic [1:0][1:0] next_slot;
  logic [1:0]      settle_1;
  logic [1:0]      settle_2;
  logic [1:0][3:0] take_q;
  logic            offer      [2];
  logic [5:0]      apart;
  logic            chosen;
  logic            take_any;
  logic            take       [2];

  // header queue, one entry a block of the tile; the low length bits are
  // always 2 and the word count follows from the length
  logic [15:0]       entry_valid;
  logic [15:0][1:0]  entry_mode;
  logic [15:0][11:4] entry_length;

  logic [3:0]   head_next;
  logic         head_next_valid;
  logic [1:0]   head_next_mode;
  logic [11:4]  head_next_length;
  logic [11:4]  head_length_high;

  assign lane_valid[0]  = north_hdr_valid;
  assign lane_mode[0]   = north_hdr_mode;
  assign lane_length[0] = north_hdr_length[11:4];
  assign lane_plane[0]  = north_hdr_plane;
  assign lane_valid[1]  = east_hdr_valid;
  assign lane_mode[1]   = east_hdr_mode;
  assign lane_length[1] = east_hdr_length[11:4];
  assign lane_plane[1]  = east_hdr_plane;

  assign north_hdr_take   = take_q[0];
  assign east_hdr_take    = take_q[1];
  assign north_hdr_select = next_block[0][2:1];
  assign east_hdr_select  = next_block[1][2:1];

  // The lane shows the newly selected partition two edges after a take, so
  // the arm ignores it until then. One header is taken a cycle, the older
  // one first, and only when the plane store takes its plane at once.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      offer[a] = lane_valid[a] & !settle_1[a] & !settle_2[a] & !entry_valid[next_block[a]];
    end
    apart    = {next_slot[1], next_block[1]} - {next_slot[0], next_block[0]};
    chosen   = offer[1] & (!offer[0] | apart[5]);
    take_any = (offer[0] | offer[1]) & plane_wr_ready;
    take[0]  = take_any & !chosen;
    take[1]  = take_any & chosen;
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

  // plane write-back, straight from the arm's header register
  assign plane_wr_valid = offer[0] | offer[1];
  assign plane_wr_slot  = next_slot[chosen];
  assign plane_wr_block = next_block[chosen];
  assign plane_wr_plane = lane_plane[chosen];
  assign plane_wr_coded = lane_mode[chosen] != RAW;

  // queue entries
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= 16'b0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (take_any & (next_block[chosen] == 4'(e))) begin
          entry_valid[e] <= 1'b1;
        end else if (head_pop & (head_block == 4'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      entry_mode[next_block[chosen]]   <= lane_mode[chosen];
      entry_length[next_block[chosen]] <= lane_length[chosen];
    end
  end

  // head of the queue, loaded ahead so the packer reads it from registers
  assign head_next = head_pop ? head_block + 4'd1 : head_block;

  always_comb begin
    if (take_any & (next_block[chosen] == head_next)) begin
      head_next_valid  = 1'b1;
      head_next_mode   = lane_mode[chosen];
      head_next_length = lane_length[chosen];
    end else begin
      head_next_valid  = entry_valid[head_next];
      head_next_mode   = entry_mode[head_next];
      head_next_length = entry_length[head_next];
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
    head_mode        <= head_next_mode;
    head_length_high <= head_next_length;
  end

  assign head_length = {head_length_high, 4'd2};
  assign head_words  = 3'd0;

endmodule
