module mce_tile_fit #(
  parameter int NUM_FITTERS = 4
) (
  input  logic                        clk,
  input  logic [1:0]                  gradient_channel,
  input  logic [1:0]                  base_channel,

  input  logic [3:0][11:0]            total,
  input  logic [3:0][10:0]            diff_x,
  input  logic [3:0][10:0]            diff_y,
  input  logic [3:0][12:0]            moment_x,
  input  logic [3:0][12:0]            moment_y,
  input  logic [3:0][8:0]             span_x,
  input  logic [3:0][8:0]             span_y,
  input  logic [3:0][8:0]             corner_x,
  input  logic [3:0][8:0]             corner_y,

  input  logic [23:0]                 gradient_corners,
  input  logic [15:0]                 base_corners,
  input  logic [111:0]                stored_plane,

  output logic [NUM_FITTERS:0][47:0]  operands
);

  localparam int STORED = NUM_FITTERS;

  logic [9:0] gradient_x [NUM_FITTERS];
  logic [9:0] gradient_y [NUM_FITTERS];
  logic [7:0] base [NUM_FITTERS+1];
  logic [9:0] out_x [NUM_FITTERS+1];
  logic [9:0] out_y [NUM_FITTERS+1];
  logic [7:0]                  mean;
  logic [7:0]                  origin;
  logic [7:0]                  far_corner;

  assign mean       = total[base_channel][11:4];
  assign origin     = base_corners[7:0];
  assign far_corner = base_corners[15:8];

  // gradient stage
  assign gradient_x[0] = 10'd0;
  assign gradient_y[0] = 10'd0;

  if (NUM_FITTERS > 1) begin : g_origin
    logic signed [10:0] step_x;
    logic signed [10:0] step_y;

    assign step_x = (11'(gradient_corners[15:8]) - 11'(gradient_corners[7:0])) << 2;
    assign step_y = (11'(gradient_corners[23:16]) - 11'(gradient_corners[7:0])) << 2;

    // only this fitter can leave the gradient range, the others stay within 409 in magnitude
    always_ff @(posedge clk) begin
      if (step_x[10] != step_x[9]) begin
        gradient_x[1] <= step_x[10] ? 10'h200 : 10'h1FF;
      end else begin
        gradient_x[1] <= step_x[9:0];
      end
      if (step_y[10] != step_y[9]) begin
        gradient_y[1] <= step_y[10] ? 10'h200 : 10'h1FF;
      end else begin
        gradient_y[1] <= step_y[9:0];
      end
    end
  end

  if (NUM_FITTERS > 2) begin : g_span
    logic signed [17:0] product_x;
    logic signed [17:0] product_y;

    assign product_x = $signed(span_x[gradient_channel]) * 18'sd171 + 18'sd64;
    assign product_y = $signed(span_y[gradient_channel]) * 18'sd171 + 18'sd64;

    always_ff @(posedge clk) begin
      gradient_x[2] <= product_x[16:7];
      gradient_y[2] <= product_y[16:7];
    end
  end

  if (NUM_FITTERS > 3) begin : g_edge
    logic signed [19:0] product_x;
    logic signed [19:0] product_y;

    assign product_x = $signed(diff_x[gradient_channel]) * 20'sd171 + 20'sd256;
    assign product_y = $signed(diff_y[gradient_channel]) * 20'sd171 + 20'sd256;

    always_ff @(posedge clk) begin
      gradient_x[3] <= product_x[18:9];
      gradient_y[3] <= product_y[18:9];
    end
  end

  if (NUM_FITTERS > 4) begin : g_moment
    logic signed [21:0] product_x;
    logic signed [21:0] product_y;

    assign product_x = $signed(moment_x[gradient_channel]) * 22'sd205 + 22'sd1024;
    assign product_y = $signed(moment_y[gradient_channel]) * 22'sd205 + 22'sd1024;

    always_ff @(posedge clk) begin
      gradient_x[4] <= product_x[20:11];
      gradient_y[4] <= product_y[20:11];
    end
  end

  if (NUM_FITTERS > 5) begin : g_corner
    logic signed [17:0] product_x;
    logic signed [17:0] product_y;

    assign product_x = $signed(corner_x[gradient_channel]) * 18'sd171 + 18'sd64;
    assign product_y = $signed(corner_y[gradient_channel]) * 18'sd171 + 18'sd64;

    always_ff @(posedge clk) begin
      gradient_x[5] <= product_x[16:7];
      gradient_y[5] <= product_y[16:7];
    end
  end

  // base stage
  assign base[0] = mean;
  assign out_x[0] = 10'd0;
  assign out_y[0] = 10'd0;

  for (genvar k = 1; k < NUM_FITTERS; k++) begin : g_base
    assign out_x[k] = gradient_x[k];
    assign out_y[k] = gradient_y[k];

    if (k < 3) begin : g_origin_base
      assign base[k] = origin;
    end else if (k < 5) begin : g_mean_base
      logic [10:0] wide_x;
      logic [10:0] wide_y;
      logic [10:0] shifted;

      assign wide_x = {out_x[k][9], out_x[k]};
      assign wide_y = {out_y[k][9], out_y[k]};

      // M - ((3(Gx + Gy) + 4) >>> 3) taken as (8M + 3 - 3Gx - 3Gy) >>> 3, in one sum
      assign shifted = {mean, 3'b011} - wide_x - {wide_x[9:0], 1'b0} - wide_y - {wide_y[9:0], 1'b0};
      assign base[k] = shifted[10:3];
    end else begin : g_corner_base
      logic [9:0] shifted;

      // v(3,3) - ((3Gx + 3Gy + 2) >>> 2) taken as (4v(3,3) + 1 - 3Gx - 3Gy) >>> 2, in one sum
      assign shifted = {far_corner, 2'b01} - out_x[k] - {out_x[k][8:0], 1'b0} - out_y[k] - {out_y[k][8:0], 1'b0};
      assign base[k] = shifted[9:2];
    end
  end

  assign base[STORED]  = stored_plane[28 * base_channel +: 8];
  assign out_x[STORED] = stored_plane[28 * base_channel + 8 +: 10];
  assign out_y[STORED] = stored_plane[28 * base_channel + 18 +: 10];

  always_ff @(posedge clk) begin
    for (int k = 0; k <= NUM_FITTERS; k++) begin
      operands[k][7:0]   <= base[k];
      operands[k][17:8]  <= out_x[k];
      operands[k][27:18] <= out_y[k];
      operands[k][37:28] <= out_x[k] + {out_x[k][8:0], 1'b0};
      operands[k][47:38] <= out_y[k] + {out_y[k][8:0], 1'b0};
    end
  end

endmodule
