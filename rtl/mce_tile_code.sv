module mce_tile_code (
  input  logic          clk,
  input  logic [3:0]    phase,
  input  logic [1:0]    channel,
  input  logic [1:0]    tail_chunk,
  input  logic [1:0]    mode,
  input  logic [4:0]    two_count,
  input  logic [47:0]   chosen,
  input  logic [3:0]    width,
  input  logic [1087:0] fragment,

  output logic          write,
  output logic [67:0]   write_slots,
  output logic [255:0]  write_data
);

  localparam logic [1:0] PLANE = 2'd1;
  localparam logic [1:0] EDGE  = 2'd2;

  logic [127:0] residual_next;
  logic [127:0] residual;
  logic [127:0] chunk;
  logic [5:0]   tail_slots;
  logic [255:0] tail;
  logic [6:0]   first_slot;
  logic [4:0]   slot_count;
  logic [6:0]   end_slot;
  logic [5:0]   tail_left;
  logic [6:0]   next_first;
  logic [4:0]   next_count;
  logic [5:0]   next_left;
  logic         chunk_phase;
  logic         tail_phase;
  logic [255:0] data;
  logic [511:0] doubled;

  // residuals of the chosen plane, one channel a cycle in phases 5 to 8
  mce_tile_predict u_predict (
    .values    (fragment[128 * channel +: 128]),
    .operands  (chosen),
    .residuals (residual_next)
  );

  always_ff @(posedge clk) begin
    residual <= residual_next;
  end

  // the write window of each phase is set up one cycle ahead: channel chunks of W
  // slots in phases 6 to 9, then masks and colors 1 in chunks of 16 slots
  assign tail_slots = 6'd4 + {two_count, 1'b0};

  always_comb begin
    next_first = first_slot + 7'(slot_count);
    next_count = 5'(width);
    next_left  = tail_left;
    if (phase == 4'd5) begin
      next_first = 7'd0;
    end else if (phase == 4'd9) begin
      next_count = (tail_slots > 6'd16) ? 5'd16 : 5'(tail_slots);
      next_left  = (tail_slots > 6'd16) ? tail_slots - 6'd16 : 6'd0;
    end else if ((phase == 4'd10) | (phase == 4'd11)) begin
      next_count = (tail_left > 6'd16) ? 5'd16 : 5'(tail_left);
      next_left  = (tail_left > 6'd16) ? tail_left - 6'd16 : 6'd0;
    end else if ((phase < 4'd5) | (phase > 4'd11)) begin
      next_count = 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    first_slot <= next_first;
    slot_count <= next_count;
    end_slot   <= next_first + 7'(next_count);
    tail_left  <= next_left;
  end

  assign chunk_phase = (phase >= 4'd6) & (phase <= 4'd9) & ((mode == PLANE) | (mode == EDGE));
  assign tail_phase  = (phase >= 4'd10) & (phase <= 4'd12) & (mode == EDGE);
  assign write       = (chunk_phase | tail_phase) & (slot_count != 5'd0);

  // 16 residuals of W bits
  always_comb begin
    chunk = 128'd0;
    for (int q = 0; q < 128; q++) begin
      for (int w = 1; w <= 8; w++) begin
        if ((slot_count == 5'(w)) && (q < 16 * w)) begin
          chunk[q] = residual[8 * (q / w) + (q % w)];
        end
      end
    end
  end

  // masks and colors 1 move down behind the residuals once every color 0 has been read
  always_comb begin
    case (tail_chunk)
      2'd0:    tail = fragment[512 +: 256];
      2'd1:    tail = fragment[768 +: 256];
      default: tail = {192'd0, fragment[1024 +: 64]};
    endcase
  end

  assign data = tail_phase ? tail : {128'd0, chunk};

  // slot d takes 16 bits from position d mod 16 of the rotated data
  assign doubled    = {data, data};
  assign write_data = doubled[9'd256 - 9'({first_slot[3:0], 4'd0}) +: 256];

  always_comb begin
    for (int d = 0; d < 68; d++) begin
      write_slots[d] = write & (7'(d) >= first_slot) & (7'(d) < end_slot);
    end
  end

endmodule
