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
  logic [3:0]   turn_16;
  logic [3:0]   turn_64;
  logic [255:0] word;
  logic [255:0] turned;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load      <= 1'b0;
      from_lane <= 4'b0;
    end else begin
      load      <= take;
      from_lane <= take_lane & LANES;
    end
  end

  // The turns are decoded before the register, so that each stage below is
  // a choice of four words.
  always_ff @(posedge clk) begin
    position <= take_position;
    turn_16  <= 4'b1 << take_position[5:4];
    turn_64  <= 4'b1 << take_position[7:6];
  end

  // The lanes come turned by the word's offset within 16 bits. A raw row is
  // turned here by that offset, and gated, because staging holds its row
  // register.
  if (RAW_SOURCE) begin : g_raw
    logic [3:0]   turn_2;
    logic         turn_8;
    logic [255:0] fine;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        turn_2 <= 4'b0;
      end else begin
        turn_2 <= take_raw ? 4'b1 << take_position[2:1] : 4'b0;
      end
      turn_8 <= take_position[3];
    end

    always_comb begin
      logic [255:0] near;
      near = '0;
      for (int f = 0; f < 4; f++) begin
        near = near | (256'({raw_word, raw_word} >> (256 - 2 * f)) & {256{turn_2[f]}});
      end
      fine = turn_8 ? {near[247:0], near[255:248]} : near;
      word = fine;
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

  // rotate left by the rest of the bit offset, in steps of 16 and of 64
  always_comb begin
    logic [255:0] middle;
    middle = '0;
    turned = '0;
    for (int t = 0; t < 4; t++) begin
      middle = middle | (256'({word, word} >> (256 - 16 * t)) & {256{turn_16[t]}});
    end
    for (int t = 0; t < 4; t++) begin
      turned = turned | (256'({middle, middle} >> (256 - 64 * t)) & {256{turn_64[t]}});
    end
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
    write_word     <= turned;
  end

endmodule
