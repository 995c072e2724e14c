module mce_pk_spine (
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

  logic [3:0]   lane_q;
  logic [3:0]   wait_valid;
  logic [3:0]   wait_lane;
  logic [3:0]   low_enable;
  logic [3:0]   high_enable;
  logic [1:0]   select_q;
  logic [255:0] low_merge;
  logic [255:0] high_merge;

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

  always_ff @(posedge clk) begin
    pk_req_word <= req_word;
    lane_q      <= req_lane;
  end

  // lane choice, delayed to the cycle in which the partition drives the word
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wait_valid  <= 4'b0;
      low_enable  <= 4'b0;
      high_enable <= 4'b0;
    end else begin
      wait_valid  <= pk_req_valid;
      low_enable  <= wait_valid & ~wait_lane;
      high_enable <= wait_valid & wait_lane;
    end
  end

  always_ff @(posedge clk) begin
    wait_lane <= lane_q;
  end

  // data lanes
  always_comb begin
    low_merge  = '0;
    high_merge = '0;
    for (int i = 0; i < 4; i++) begin
      low_merge  = low_merge | (pk_data[256 * i +: 256] & {256{low_enable[i]}});
      high_merge = high_merge | (pk_data[256 * i +: 256] & {256{high_enable[i]}});
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= {high_merge, low_merge};
  end

  // header lane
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
    hdr_mode   <= pk_hdr_mode[2 * select_q +: 2];
    hdr_length <= pk_hdr_length[12 * select_q +: 12];
    hdr_words  <= pk_hdr_words[3 * select_q +: 3];
    hdr_plane  <= pk_hdr_plane[112 * select_q +: 112];
  end

endmodule
