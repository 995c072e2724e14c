module mce_tile_pack (
  input  logic          clk,
  input  logic          scan_en,

  input  logic          load,
  input  logic [1217:0] load_data,
  input  logic [6:0]    load_slots,
  output logic [1217:0] data,
  output logic [6:0]    slots
);

  // one gate a word keeps each gated clock to a few hundred flops
  for (genvar j = 0; j < 5; j++) begin : g_word
    localparam int WIDTH = (j == 4) ? 194 : 256;

    logic             word_clk;
    logic [WIDTH-1:0] word_q;

    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= load_data[256 * j +: WIDTH];
    end

    assign data[256 * j +: WIDTH] = word_q;

    if (j == 0) begin : g_slots
      always_ff @(posedge word_clk) begin
        slots <= load_slots;
      end
    end
  end

endmodule
