module mce_tile #(
  parameter int NUM_FITTERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   tile_index,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         bus_valid,
  input  logic [3:0]   bus_block,
  input  logic [1:0]   bus_row,
  input  logic [511:0] bus_data,
  input  logic [7:0]   bus_config,
  input  logic [111:0] bus_cand_plane,
  input  logic         bus_cand_valid,

  output logic         pk_hdr_valid,
  output logic [1:0]   pk_hdr_mode,
  output logic [11:0]  pk_hdr_length,
  output logic [2:0]   pk_hdr_words,
  output logic [111:0] pk_hdr_plane,
  input  logic         pk_hdr_take,
  input  logic         pk_req_valid,
  input  logic [2:0]   pk_req_word,
  output logic [255:0] pk_data,
  input  logic         pk_release
);

  assign scan_out = 8'd0;

  always_ff @(posedge clk) begin
    pk_hdr_valid  <= 1'b0;
    pk_hdr_mode   <= 2'd0;
    pk_hdr_length <= 12'd0;
    pk_hdr_words  <= 3'd0;
    pk_hdr_plane  <= 112'd0;
    pk_data       <= 256'd0;
  end

endmodule
