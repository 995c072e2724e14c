module mce_pk_spine #(
  parameter bit EAST = 1'b0
) (
  input  logic          clk,
  input  logic          core_rst_n,

  input  logic [3:0]    req_valid,
  input  logic [11:0]   req_word,
  input  logic [3:0]    req_lane,
  input  logic [3:0]    req_release,
  input  logic [3:0]    hdr_take,
  input  logic [1:0]    hdr_select,

  output logic [511:0]  lane_data,
  output logic          hdr_valid,
  output logic [1:0]    hdr_mode,
  output logic [11:0]   hdr_length,
  output logic [2:0]    hdr_words,
  output logic [111:0]  hdr_plane,

  output logic [3:0]    pk_req_valid,
  output logic [11:0]   pk_req_word,
  output logic [3:0]    pk_release,
  output logic [3:0]    pk_hdr_take,
  input  logic [3:0]    pk_hdr_valid,
  input  logic [7:0]    pk_hdr_mode,
  input  logic [47:0]   pk_hdr_length,
  input  logic [11:0]   pk_hdr_words,
  input  logic [447:0]  pk_hdr_plane,
  input  logic [1023:0] pk_data
);

  logic [1:0]   select_q;
  logic [2:1]   lane_q;
  logic [2:1]   wait_lane;
  logic [2:1]   moved;
  logic [255:0] aligned [4];
  logic [511:0] lane_n;
  logic [1:0]   mode_n;
  logic [7:0]   length_n;
  logic [111:0] plane_n;

  // requests toward the partitions
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pk_req_valid <= 4'b0;
      pk_release   <= 4'b0;
      pk_hdr_take  <= 4'b0;
    end else begin
      pk_req_valid <= req_valid;
      pk_release   <= req_release;
      pk_hdr_take  <= hdr_take;
    end
  end

  // Partition k takes lane k mod 2, but partition 1 may move to lane 0 and
  // partition 2 to lane 1, so that any two can send at once. The choice is
  // delayed to the cycle in which the partition drives the word.
  always_ff @(posedge clk) begin
    pk_req_word <= req_word;
    lane_q      <= req_lane[2:1];
    wait_lane   <= lane_q;
    moved       <= {wait_lane[2], !wait_lane[1]};
  end

  // Every block length is 2 modulo 16, so block i of a tile starts 2(i mod 8)
  // bits past a multiple of 16. The words of partition p are turned by that
  // much here, in wiring, and the packer turns them only by multiples of 16.
  for (genvar k = 0; k < 4; k++) begin : g_align
    localparam int TURN = (4 * k + 2 * int'(EAST)) % 16;

    if (TURN == 0) begin : g_plain
      assign aligned[k] = pk_data[256 * k +: 256];
    end else begin : g_turn
      assign aligned[k] = {pk_data[256 * k +: 256 - TURN], pk_data[256 * k + 256 - TURN +: TURN]};
    end
  end

  // A partition drives zero unless asked, so partitions 0 and 3, which keep
  // their lanes, need no gate. The lanes are held inverted, so that the
  // inverting outputs of the flip-flops drive them.
  always_ff @(posedge clk) begin
    lane_n[255:0]   <= ~(aligned[0] | (aligned[1] & {256{moved[1]}}) | (aligned[2] & {256{!moved[2]}}));
    lane_n[511:256] <= ~(aligned[3] | (aligned[1] & {256{!moved[1]}}) | (aligned[2] & {256{moved[2]}}));
  end

  assign lane_data = ~lane_n;

  // header lane, without the low length bits and the word count, which
  // follow from the length
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      select_q  <= 2'd0;
      hdr_valid <= 1'b0;
    end else begin
      select_q  <= hdr_select;
      hdr_valid <= pk_hdr_valid[select_q];
    end
  end

  always_ff @(posedge clk) begin
    mode_n   <= ~pk_hdr_mode[2 * select_q +: 2];
    length_n <= ~pk_hdr_length[12 * select_q + 4 +: 8];
    plane_n  <= ~pk_hdr_plane[112 * select_q +: 112];
  end

  assign hdr_mode   = ~mode_n;
  assign hdr_length = {~length_n, 4'd2};
  assign hdr_plane  = ~plane_n;
  assign hdr_words  = 3'd0;

  always_ff @(posedge clk) begin
    logic [2:0] words;
    words = (pk_hdr_mode[2 * select_q +: 2] == 2'd3) ? 3'd1 : 3'(pk_hdr_length[12 * select_q + 8 +: 4]) + 3'd1;
    if (core_rst_n & pk_hdr_valid[select_q]) begin
      assert (pk_hdr_length[12 * select_q +: 4] == 4'd2);
      assert (pk_hdr_words[3 * select_q +: 3] == words);
    end
  end

endmodule
