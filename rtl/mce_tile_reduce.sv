module mce_tile_reduce (
  input  logic [511:0] row,
  input  logic [31:0]  first_color0,
  output logic [127:0] color1,
  output logic [15:0]  sample_mask,
  output logic [3:0]   two_color,
  output logic         three_color,
  output logic         same_color0
);

  logic [3:0] pixel_three;
  logic [3:0] pixel_same;

  for (genvar x = 0; x < 4; x++) begin : g_pixel
    logic [31:0] sample0;
    logic [31:0] sample1;
    logic [31:0] sample2;
    logic [31:0] sample3;
    logic        differ1;
    logic        differ2;
    logic        differ3;

    assign sample0 = row[128 * x +: 32];
    assign sample1 = row[128 * x + 32 +: 32];
    assign sample2 = row[128 * x + 64 +: 32];
    assign sample3 = row[128 * x + 96 +: 32];

    assign differ1 = sample1 != sample0;
    assign differ2 = sample2 != sample0;
    assign differ3 = sample3 != sample0;

    assign sample_mask[4 * x +: 4] = {differ3, differ2, differ1, 1'b0};
    assign two_color[x] = differ1 | differ2 | differ3;

    // lowest sample that differs from sample 0
    always_comb begin
      if (differ1) begin
        color1[32 * x +: 32] = sample1;
      end else if (differ2) begin
        color1[32 * x +: 32] = sample2;
      end else if (differ3) begin
        color1[32 * x +: 32] = sample3;
      end else begin
        color1[32 * x +: 32] = 32'd0;
      end
    end

    // two samples that differ from sample 0 and from each other
    assign pixel_three[x] = (differ1 & differ2 & (sample1 != sample2))
                          | (differ1 & differ3 & (sample1 != sample3))
                          | (differ2 & differ3 & (sample2 != sample3));

    assign pixel_same[x] = sample0 == first_color0;
  end

  assign three_color = |pixel_three;
  assign same_color0 = &pixel_same;

endmodule
