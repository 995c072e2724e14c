module mce_tile_frag (
  input  logic          clk,
  input  logic          scan_en,

  input  logic [67:0]   slot_enable,
  input  logic [1087:0] write_data,
  output logic [1087:0] data,

  input  logic [3:0]    channel_enable,
  input  logic [31:0]   channel_data,
  input  logic          length_enable,
  input  logic [8:0]    length_data,
  output logic [111:0]  plane,
  output logic [15:0]   widths,
  output logic [1:0]    mode,
  output logic [6:0]    slots
);

  logic [8:0]  length_q;
  logic        length_clk;

  for (genvar d = 0; d < 68; d++) begin : g_slot
    logic        slot_clk;
    logic [15:0] slot_q;

    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[d]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= write_data[16 * d +: 16];
    end

    assign data[16 * d +: 16] = slot_q;
  end

  // chosen plane and width of each channel
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        channel_clk;
    logic [31:0] channel_q;

    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (channel_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_q <= channel_data;
    end

    assign plane[28 * c +: 28] = channel_q[27:0];
    assign widths[4 * c +: 4]  = channel_q[31:28];
  end

  mce_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_enable),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    length_q <= length_data;
  end

  assign mode  = length_q[8:7];
  assign slots = length_q[6:0];

endmodule
