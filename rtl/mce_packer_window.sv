module mce_packer_window (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic [2:0]   write_valid,
  input  logic [32:0]  write_position,
  input  logic [767:0] write_word,

  input  logic         send,
  input  logic [2:0]   send_slot,
  output logic [511:0] beat_data
);

  // window word m holds bits 256m to 256m + 255 of the window
  logic [255:0]       word   [16];
  logic [15:0][255:0] word_n;
  logic [255:0]       filled [16];
  logic [15:0]        keep;
  logic [15:0]        hit        [3];
  logic [127:0]       even_part  [3];
  logic [127:0]       odd_part   [3];

  // A rotated word fills window word position[11:8] from its bit offset up,
  // and the word after it below that offset. Offsets are even, so a part is
  // chosen for each pair of bits, from a compare of the high four and the
  // low three bits of the offset, and flipped when the first word is odd.
  always_comb begin
    logic [3:0]  first;
    logic [6:0]  offset;
    logic [15:0] above;
    logic [15:0] below;
    logic [15:0] equal;
    logic [7:0]  low_from;
    logic [7:0]  low_under;
    logic [15:0] even_high;
    logic [15:0] odd_high;
    logic [7:0]  even_low;
    logic [7:0]  odd_low;
    for (int w = 0; w < 3; w++) begin
      first  = write_position[11 * w + 7 +: 4];
      offset = write_position[11 * w +: 7];
      for (int a = 0; a < 16; a++) begin
        above[a] = 4'(a) > offset[6:3];
        below[a] = 4'(a) < offset[6:3];
        equal[a] = 4'(a) == offset[6:3];
      end
      for (int b = 0; b < 8; b++) begin
        low_from[b]  = 3'(b) >= offset[2:0];
        low_under[b] = 3'(b) < offset[2:0];
      end
      even_high = first[0] ? below : above;
      odd_high  = first[0] ? above : below;
      even_low  = first[0] ? low_under : low_from;
      odd_low   = first[0] ? low_from : low_under;
      for (int j = 0; j < 128; j++) begin
        even_part[w][j] = even_high[j / 8] | (equal[j / 8] & even_low[j % 8]);
        odd_part[w][j]  = odd_high[j / 8] | (equal[j / 8] & odd_low[j % 8]);
      end
      for (int m = 0; m < 16; m++) begin
        hit[w][m] = write_valid[w] & ((first == 4'(m)) | (first + 4'd1 == 4'(m)));
      end
    end
  end

  // A slot is cleared as its beat leaves, and the whole window in reset.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      keep[m] = core_rst_n & !(send & (send_slot == 3'(m / 2)));
    end
  end

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      for (int i = 0; i < 256; i++) begin
        filled[m][i] = word[m][i];
        for (int w = 0; w < 3; w++) begin
          filled[m][i] = filled[m][i] | (hit[w][m] & write_word[256 * w + i] & ((m % 2 == 0) ? even_part[w][i / 2] : odd_part[w][i / 2]));
        end
      end
    end
  end

  // The window is held inverted, which maps onto the cells with fewer gates.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      word_n[m] <= ~(filled[m] & {256{keep[m]}});
    end
  end

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      word[m] = ~word_n[m];
    end
  end

  // The beat leaves from the window's input, so a word placed at this edge
  // goes out with it.
  assign beat_data = {filled[2 * send_slot + 1], filled[2 * send_slot]};

endmodule
