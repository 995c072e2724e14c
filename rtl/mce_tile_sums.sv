module mce_tile_sums #(
  parameter int NUM_FITTERS = 4
) (
  input  logic             clk,
  input  logic             row_valid,
  input  logic             first_row,
  input  logic             last_row,
  input  logic [1:0]       row_index,
  input  logic [511:0]     row,
  input  logic [31:0]      origin,
  input  logic [31:0]      top_right,

  output logic [3:0][11:0] total,
  output logic [3:0][10:0] diff_x,
  output logic [3:0][10:0] diff_y,
  output logic [3:0][12:0] moment_x,
  output logic [3:0][12:0] moment_y,
  output logic [3:0][8:0]  span_x,
  output logic [3:0][8:0]  span_y,
  output logic [3:0][8:0]  corner_x,
  output logic [3:0][8:0]  corner_y
);

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0] v0;
    logic [7:0] v1;
    logic [7:0] v2;
    logic [7:0] v3;

    assign v0 = row[8 * c +: 8];
    assign v1 = row[128 + 8 * c +: 8];
    assign v2 = row[256 + 8 * c +: 8];
    assign v3 = row[384 + 8 * c +: 8];

    // the rounding constant of the mean is added with row 0
    always_ff @(posedge clk) begin
      if (row_valid) begin
        total[c] <= (first_row ? 12'd8 : total[c]) + 12'(v0) + 12'(v1) + 12'(v2) + 12'(v3);
      end
    end

    // origin span: v(3,0) - v(0,0) and v(0,3) - v(0,0)
    if (NUM_FITTERS > 2) begin : g_span
      always_ff @(posedge clk) begin
        if (row_valid & first_row) begin
          span_x[c] <= 9'(v3) - 9'(v0);
        end
        if (row_valid & last_row) begin
          span_y[c] <= 9'(v0) - 9'(origin[8 * c +: 8]);
        end
      end
    end else begin : g_no_span
      assign span_x[c] = 9'd0;
      assign span_y[c] = 9'd0;
    end

    // edge sums
    // Dy holds the sum of row 0 until row 3 comes, so that only the registered sum is complemented
    if (NUM_FITTERS > 3) begin : g_edge
      always_ff @(posedge clk) begin
        if (row_valid) begin
          diff_x[c] <= (first_row ? 11'd0 : diff_x[c]) + 11'(v3) - 11'(v0);
        end
        if (row_valid & (first_row | last_row)) begin
          diff_y[c] <= (first_row ? 11'd0 : ~diff_y[c]) + 11'(!first_row) + 11'(v0) + 11'(v1) + 11'(v2) + 11'(v3);
        end
      end
    end else begin : g_no_edge
      assign diff_x[c] = 11'd0;
      assign diff_y[c] = 11'd0;
    end

    // moments
    // rows 0 and 1 are added and the sum is complemented with row 2, so that no row's values need complementing
    if (NUM_FITTERS > 4) begin : g_moment
      logic        outer_row;
      logic [12:0] y_base;
      logic [12:0] y_double0;
      logic [12:0] y_double1;
      logic [12:0] y_double2;
      logic [12:0] y_double3;

      assign outer_row = row_index[0] == row_index[1];
      assign y_base    = first_row ? 13'd0 : (row_index == 2'd2) ? ~moment_y[c] : moment_y[c];
      assign y_double0 = outer_row ? {4'd0, v0, 1'b0} : 13'd0;
      assign y_double1 = outer_row ? {4'd0, v1, 1'b0} : 13'd0;
      assign y_double2 = outer_row ? {4'd0, v2, 1'b0} : 13'd0;
      assign y_double3 = outer_row ? {4'd0, v3, 1'b0} : 13'd0;

      always_ff @(posedge clk) begin
        if (row_valid) begin
          moment_x[c] <= (first_row ? 13'd0 : moment_x[c]) + 13'(v3) + {4'd0, v3, 1'b0} + 13'(v2)
                       + ~13'(v1) + ~13'(v0) + ~{4'd0, v0, 1'b0} + 13'd3;
          moment_y[c] <= y_base + 13'(row_index == 2'd2) + 13'(v0) + 13'(v1) + 13'(v2) + 13'(v3)
                       + y_double0 + y_double1 + y_double2 + y_double3;
        end
      end
    end else begin : g_no_moment
      assign moment_x[c] = 13'd0;
      assign moment_y[c] = 13'd0;
    end

    // far corner: v(3,3) - v(0,3) and v(3,3) - v(3,0)
    if (NUM_FITTERS > 5) begin : g_corner
      always_ff @(posedge clk) begin
        if (row_valid & last_row) begin
          corner_x[c] <= 9'(v3) - 9'(v0);
          corner_y[c] <= 9'(v3) - 9'(top_right[8 * c +: 8]);
        end
      end
    end else begin : g_no_corner
      assign corner_x[c] = 9'd0;
      assign corner_y[c] = 9'd0;
    end
  end

endmodule
