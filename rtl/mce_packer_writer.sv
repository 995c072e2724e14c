module mce_packer_writer #(
  parameter bit RAW_SOURCE = 1'b1
) (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         take,
  input  logic         take_raw,
  input  logic [11:0]  take_position,

  input  logic [255:0] first_word,
  input  logic [255:0] second_word,
  input  logic [255:0] raw_word,

  output logic         write_valid,
  output logic [2:0]   write_even,
  output logic [2:0]   write_odd,
  output logic [7:0]   write_offset,
  output logic [7:0]   write_flip,
  output logic [255:0] write_word
);

  logic         load;
  logic [11:0]  position;
  logic [255:0] word;
  logic [255:0] stage [9];

  // A lane is zero unless a word was asked for on it, so the lanes are ORed.
  // Staging holds its row register, so the raw row is gated, by one copy of
  // the choice for each 32 bits to keep its fanout off the rotate path.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load <= 1'b0;
    end else begin
      load <= take;
    end
  end

  always_ff @(posedge clk) begin
    position <= take_position;
  end

  if (RAW_SOURCE) begin : g_raw
    logic [7:0] from_raw;

    always_ff @(posedge clk) begin
      from_raw <= {8{take_raw}};
    end

    always_comb begin
      for (int g = 0; g < 8; g++) begin
        word[32 * g +: 32] = first_word[32 * g +: 32] | second_word[32 * g +: 32] | (raw_word[32 * g +: 32] & {32{from_raw[g]}});
      end
    end
  end else begin : g_lanes
    assign word = first_word | second_word;
  end

  // rotate left by the bit offset within the window word
  assign stage[0] = word;

  for (genvar s = 0; s < 8; s++) begin : g_rotate
    assign stage[s + 1] = position[s] ? {stage[s][255 - 2 ** s:0], stage[s][255:256 - 2 ** s]} : stage[s];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= load;
    end
  end

  // The word goes to window word position[11:8] and the one after it, one
  // of them even and one odd. The flip (position[8]) has a copy for each 32
  // bits of the split in the window.
  always_ff @(posedge clk) begin
    if (load) begin
      write_even   <= position[11:9] + 3'(position[8]);
      write_odd    <= position[11:9];
      write_offset <= position[7:0];
      write_flip   <= {8{position[8]}};
      write_word   <= stage[8];
    end
  end

endmodule
