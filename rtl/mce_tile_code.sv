module mce_tile_code (
  input  logic          clk,
  input  logic [3:0]    phase,
  input  logic [1:0]    mode,
  input  logic [4:0]    two_count,
  input  logic [47:0]   chosen,
  input  logic [15:0]   widths,
  input  logic [1087:0] fragment,

  output logic          write,
  output logic [67:0]   write_slots,
  output logic [255:0]  write_data
);

  localparam logic [1:0] PLANE = 2'd1;
  localparam logic [1:0] EDGE  = 2'd2;

  logic [1:0]   residual_channel;
  logic [127:0] residual_next;
  logic [127:0] residual;
  logic [1:0]   chunk_channel;
  logic [3:0]   chunk_width;
  logic [127:0] chunk;
  logic [5:0]   offset [5];
  logic [1:0]   tail_chunk;
  logic [5:0]   tail_slots;
  logic [5:0]   tail_left;
  logic [255:0] tail;
  logic         chunk_write;
  logic         tail_write;
  logic [6:0]   first_slot;
  logic [6:0]   slot_count;
  logic [6:0]   end_slot;
  logic [255:0] data;
  logic [511:0] doubled;

  // residuals of the chosen plane, one channel a cycle in phases 5 to 8
  assign residual_channel = 2'(phase - 4'd5);

  mce_tile_predict u_predict (
    .values    (fragment[128 * residual_channel +: 128]),
    .operands  (chosen),
    .residuals (residual_next)
  );

  always_ff @(posedge clk) begin
    residual <= residual_next;
  end

  // channel chunk of 16 residuals of W bits, written in phases 6 to 9
  assign chunk_channel = 2'(phase - 4'd6);
  assign chunk_width   = widths[4 * chunk_channel +: 4];

  always_comb begin
    chunk = 128'd0;
    for (int q = 0; q < 128; q++) begin
      for (int w = 1; w <= 8; w++) begin
        if ((chunk_width == 4'(w)) && (q < 16 * w)) begin
          chunk[q] = residual[8 * (q / w) + (q % w)];
        end
      end
    end
  end

  assign offset[0] = 6'd0;
  for (genvar c = 0; c < 4; c++) begin : g_offset
    assign offset[c + 1] = offset[c] + 6'(widths[4 * c +: 4]);
  end

  // masks and colors 1 move down behind the residuals once every color 0 has been read
  assign tail_chunk = 2'(phase - 4'd10);
  assign tail_slots = 6'd4 + {two_count, 1'b0};
  assign tail_left  = tail_slots - {tail_chunk, 4'd0};

  always_comb begin
    case (tail_chunk)
      2'd0:    tail = fragment[512 +: 256];
      2'd1:    tail = fragment[768 +: 256];
      default: tail = {192'd0, fragment[1024 +: 64]};
    endcase
  end

  assign chunk_write = (phase >= 4'd6) & (phase <= 4'd9) & ((mode == PLANE) | (mode == EDGE));
  assign tail_write  = (phase >= 4'd10) & (phase <= 4'd12) & (mode == EDGE) & (tail_slots > {tail_chunk, 4'd0});

  always_comb begin
    if (tail_write) begin
      first_slot = 7'(offset[4]) + {1'b0, tail_chunk, 4'd0};
      slot_count = (tail_left > 6'd16) ? 7'd16 : 7'(tail_left);
      data       = tail;
    end else begin
      first_slot = 7'(offset[3'(chunk_channel)]);
      slot_count = 7'(chunk_width);
      data       = {128'd0, chunk};
    end
  end

  assign end_slot = first_slot + slot_count;
  assign write    = chunk_write | tail_write;

  // slot d takes 16 bits from position d mod 16 of the rotated data
  assign doubled    = {data, data};
  assign write_data = doubled[9'd256 - 9'({first_slot[3:0], 4'd0}) +: 256];

  always_comb begin
    for (int d = 0; d < 68; d++) begin
      write_slots[d] = write & (7'(d) >= first_slot) & (7'(d) < end_slot);
    end
  end

endmodule
