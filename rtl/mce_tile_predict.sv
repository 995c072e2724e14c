module mce_tile_predict (
  input  logic [127:0] values,
  input  logic [47:0]  operands,
  output logic [127:0] residuals
);

  logic [7:0] base;
  logic [9:0] step_x [4];
  logic [9:0] step_y [4];

  assign base = operands[7:0];

  assign step_x[0] = 10'd0;
  assign step_x[1] = operands[17:8];
  assign step_x[2] = {operands[16:8], 1'b0};
  assign step_x[3] = operands[37:28];

  assign step_y[0] = 10'd0;
  assign step_y[1] = operands[27:18];
  assign step_y[2] = {operands[26:18], 1'b0};
  assign step_y[3] = operands[47:38];

  // v - (B + ((Gx x + Gy y + 2) >>> 2)) is bits 9:2 of 4v + 1 - 4B - Gx x - Gy y, modulo 1024.
  // with the steps complemented, the two low bits add up to 7 + ~sx[1:0] + ~sy[1:0], whose carry
  // joins an 8-bit sum, so the carry chain does not run through them.
  for (genvar i = 0; i < 16; i++) begin : g_pixel
    logic [9:0] inverse_x;
    logic [9:0] inverse_y;
    logic [3:0] low;

    assign inverse_x = ~step_x[i % 4];
    assign inverse_y = ~step_y[i / 4];
    assign low       = 4'd7 + 4'(inverse_x[1:0]) + 4'(inverse_y[1:0]);

    assign residuals[8 * i +: 8] = values[8 * i +: 8] + ~base + inverse_x[9:2] + inverse_y[9:2] + 8'(low[3:2]);
  end

endmodule
