module mce_packer_window (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic [2:0]   write_valid,
  input  logic [8:0]   write_even,
  input  logic [8:0]   write_odd,
  input  logic [23:0]  write_offset,
  input  logic [23:0]  write_flip,
  input  logic [767:0] write_word,

  input  logic         send,
  input  logic [2:0]   send_slot,
  output logic [511:0] beat_data
);

  // beat slot m holds window words 2m (even) and 2m + 1 (odd)
  logic [255:0] even_word [8];
  logic [255:0] odd_word  [8];
  logic [255:0] even_next [8];
  logic [255:0] odd_next  [8];
  logic [7:0]   even_hit;
  logic [7:0]   odd_hit;
  logic [2:0]   even_index [3];
  logic [2:0]   odd_index  [3];
  logic [255:0] even_data  [3];
  logic [255:0] odd_data   [3];

  // A rotated word fills its first window word from bit offset up and the
  // word after it below that bit. The split is built from two 16-way
  // compares and flipped when the first word is odd.
  always_comb begin
    logic [7:0]  offset;
    logic [15:0] above_high;
    logic [15:0] equal_high;
    logic [15:0] from_low;
    logic        even_part;
    for (int w = 0; w < 3; w++) begin
      offset = write_offset[8 * w +: 8];
      for (int a = 0; a < 16; a++) begin
        above_high[a] = 4'(a) > offset[7:4];
        equal_high[a] = 4'(a) == offset[7:4];
        from_low[a]   = 4'(a) >= offset[3:0];
      end
      for (int i = 0; i < 256; i++) begin
        even_part       = (above_high[i / 16] | (equal_high[i / 16] & from_low[i % 16])) ^ write_flip[8 * w + i / 32];
        even_data[w][i] = write_word[256 * w + i] & even_part;
        odd_data[w][i]  = write_word[256 * w + i] & !even_part;
      end
      even_index[w] = write_even[3 * w +: 3];
      odd_index[w]  = write_odd[3 * w +: 3];
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      even_next[m] = even_word[m];
      odd_next[m]  = odd_word[m];
      even_hit[m]  = 1'b0;
      odd_hit[m]   = 1'b0;
      for (int w = 0; w < 3; w++) begin
        if (write_valid[w] & (even_index[w] == 3'(m))) begin
          even_next[m] = even_next[m] | even_data[w];
          even_hit[m]  = 1'b1;
        end
        if (write_valid[w] & (odd_index[w] == 3'(m))) begin
          odd_next[m] = odd_next[m] | odd_data[w];
          odd_hit[m]  = 1'b1;
        end
      end
    end
  end

  // The beat leaves from the window's input, so a word placed at this edge
  // goes out with it, and the slot is cleared for the next round.
  assign beat_data = {odd_next[send_slot], even_next[send_slot]};

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (!core_rst_n | (send & (send_slot == 3'(m)))) begin
        even_word[m] <= '0;
        odd_word[m]  <= '0;
      end else begin
        if (even_hit[m]) begin
          even_word[m] <= even_next[m];
        end
        if (odd_hit[m]) begin
          odd_word[m] <= odd_next[m];
        end
      end
    end
  end

endmodule
