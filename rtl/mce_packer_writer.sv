module mce_packer_writer (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         load,
  input  logic [255:0] word,
  input  logic [11:0]  position,

  output logic         write_valid,
  output logic [2:0]   even_index,
  output logic [2:0]   odd_index,
  output logic [255:0] even_data,
  output logic [255:0] odd_data
);

  logic [255:0] stage [9];
  logic [15:0]  above_high;
  logic [15:0]  equal_high;
  logic [15:0]  from_low;
  logic [255:0] upper;
  logic [255:0] even_mask;

  // rotate left by the bit offset within the window word
  assign stage[0] = word;

  for (genvar s = 0; s < 8; s++) begin : g_rotate
    assign stage[s + 1] = position[s] ? {stage[s][255 - 2 ** s:0], stage[s][255:256 - 2 ** s]} : stage[s];
  end

  // Bits at or above the offset belong to window word position[11:8] and the
  // rest to the word after it. The split is built from two 16-way compares.
  always_comb begin
    for (int a = 0; a < 16; a++) begin
      above_high[a] = 4'(a) > position[7:4];
      equal_high[a] = 4'(a) == position[7:4];
      from_low[a]   = 4'(a) >= position[3:0];
    end
    for (int i = 0; i < 256; i++) begin
      upper[i] = above_high[i / 16] | (equal_high[i / 16] & from_low[i % 16]);
    end
  end

  assign even_mask = upper ^ {256{position[8]}};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      even_index <= position[11:9] + 3'(position[8]);
      odd_index  <= position[11:9];
      even_data  <= stage[8] & even_mask;
      odd_data   <= stage[8] & ~even_mask;
    end
  end

endmodule
