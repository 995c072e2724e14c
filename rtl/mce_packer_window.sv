module mce_packer_window (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic [2:0]   write_valid,
  input  logic [8:0]   even_index,
  input  logic [8:0]   odd_index,
  input  logic [767:0] even_data,
  input  logic [767:0] odd_data,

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

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      even_next[m] = even_word[m];
      odd_next[m]  = odd_word[m];
      even_hit[m]  = 1'b0;
      odd_hit[m]   = 1'b0;
      for (int w = 0; w < 3; w++) begin
        if (write_valid[w] & (even_index[3 * w +: 3] == 3'(m))) begin
          even_next[m] = even_next[m] | even_data[256 * w +: 256];
          even_hit[m]  = 1'b1;
        end
        if (write_valid[w] & (odd_index[3 * w +: 3] == 3'(m))) begin
          odd_next[m] = odd_next[m] | odd_data[256 * w +: 256];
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
