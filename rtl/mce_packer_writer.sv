module mce_packer_writer #(
  parameter logic [3:0] LANES      = 4'b1111,
  parameter bit         RAW_SOURCE = 1'b1
) (
  input  logic          clk,
  input  logic          core_rst_n,

  input  logic          take,
  input  logic [3:0]    take_lane,
  input  logic          take_raw,
  input  logic [11:1]   take_position,

  input  logic [1023:0] lane_data,
  input  logic [255:0]  raw_word,

  output logic          write_valid,
  output logic [11:1]   write_position,
  output logic [255:0]  write_word
);

  logic         load;
  logic [3:0]   from_lane;
  logic [11:1]  position;
  logic [255:0] word;
  logic [255:0] stage [5];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load      <= 1'b0;
      from_lane <= 4'b0;
    end else begin
      load      <= take;
      from_lane <= take_lane & LANES;
    end
  end

  always_ff @(posedge clk) begin
    position <= take_position;
  end

  // The lanes come turned by the word's offset within 16 bits. A raw row is
  // turned here by that offset, and gated, because staging holds its row
  // register.
  if (RAW_SOURCE) begin : g_raw
    logic         from_raw;
    logic [255:0] fine [4];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        from_raw <= 1'b0;
      end else begin
        from_raw <= take_raw;
      end
    end

    assign fine[0] = raw_word;

    for (genvar s = 0; s < 3; s++) begin : g_fine
      assign fine[s + 1] = position[s + 1] ? {fine[s][255 - 2 ** (s + 1):0], fine[s][255:256 - 2 ** (s + 1)]} : fine[s];
    end

    always_comb begin
      word = fine[3] & {256{from_raw}};
      for (int l = 0; l < 4; l++) begin
        word = word | (lane_data[256 * l +: 256] & {256{from_lane[l]}});
      end
    end
  end else begin : g_lanes
    always_comb begin
      word = '0;
      for (int l = 0; l < 4; l++) begin
        word = word | (lane_data[256 * l +: 256] & {256{from_lane[l]}});
      end
    end
  end

  // rotate left by the rest of the bit offset, in steps of 16
  assign stage[0] = word;

  for (genvar s = 0; s < 4; s++) begin : g_rotate
    assign stage[s + 1] = position[s + 4] ? {stage[s][255 - 16 * 2 ** s:0], stage[s][255:256 - 16 * 2 ** s]} : stage[s];
  end

  // The word is loaded in every cycle, and is zero when no word came.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    write_position <= position;
    write_word     <= stage[4];
  end

endmodule
