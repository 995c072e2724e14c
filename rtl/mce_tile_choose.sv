module mce_tile_choose #(
  parameter int NUM_FITTERS = 4
) (
  input  logic                       clk,
  input  logic [127:0]               values_next,
  input  logic [NUM_FITTERS:0][47:0] operands,
  input  logic [NUM_FITTERS:0]       lane_enable,
  output logic [47:0]                chosen,
  output logic [3:0]                 width
);

  localparam int LANES = NUM_FITTERS + 1;

  logic [127:0] values;
  logic [47:0]  delayed [LANES];
  logic [7:0]   above [LANES];
  logic [7:0]   minimum;
  logic [LANES-1:0] equal;
  logic [LANES-1:0] select;
  logic [47:0]  chosen_next;
  logic [3:0]   width_next;

  always_ff @(posedge clk) begin
    values <= values_next;
  end

  // every lane evaluated on the 16 values of one channel
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [127:0] residuals;
    logic [13:0]  magnitude_next;
    logic [1:0]   nonzero_next;
    logic [13:0]  magnitude;
    logic [1:0]   nonzero;

    mce_tile_predict u_predict (
      .values    (values),
      .operands  (operands[k]),
      .residuals (residuals)
    );

    // a residual needs w bits when its bits 6:0, inverted if negative, are below 2^(w-1), and it
    // is not zero when it is negative or those bits are not zero. The two halves of the block are
    // joined in the next cycle to keep the adders' cycle short.
    always_comb begin
      for (int h = 0; h < 2; h++) begin
        magnitude_next[7 * h +: 7] = 7'd0;
        nonzero_next[h]            = 1'b0;
        for (int i = 8 * h; i < 8 * h + 8; i++) begin
          magnitude_next[7 * h +: 7] = magnitude_next[7 * h +: 7] | (residuals[8 * i +: 7] ^ {7{residuals[8 * i + 7]}});
          nonzero_next[h]            = nonzero_next[h] | residuals[8 * i + 7];
        end
      end
    end

    // the halves are kept in packed vectors of the lane, which every reader names alike
    always_ff @(posedge clk) begin
      magnitude  <= magnitude_next;
      nonzero    <= nonzero_next;
      delayed[k] <= operands[k];
    end

    // thermometer of the width: bit j set when the width exceeds j
    assign above[k][0] = (|nonzero) | (|magnitude);
    for (genvar j = 1; j < 8; j++) begin : g_above
      assign above[k][j] = |(magnitude[6:j-1] | magnitude[13:j+6]);
    end
  end

  // least width over the enabled lanes, lowest lane first
  always_comb begin
    minimum = 8'hFF;
    for (int k = 0; k < LANES; k++) begin
      minimum = minimum & (above[k] | {8{!lane_enable[k]}});
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      equal[k] = lane_enable[k] & ((above[k] & ~minimum) == 8'd0);
    end
  end

  always_comb begin
    select = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (equal[k]) begin
        select = '0;
        select[k] = 1'b1;
      end
    end
  end

  always_comb begin
    chosen_next = 48'd0;
    for (int k = 0; k < LANES; k++) begin
      chosen_next = chosen_next | ({48{select[k]}} & delayed[k]);
    end
  end

  always_comb begin
    width_next = 4'd0;
    for (int j = 0; j < 8; j++) begin
      width_next = width_next + 4'(minimum[j]);
    end
  end

  always_ff @(posedge clk) begin
    chosen <= chosen_next;
    width  <= width_next;
  end

endmodule
