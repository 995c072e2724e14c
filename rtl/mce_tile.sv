module mce_tile #(
  parameter int NUM_FITTERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   tile_index,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         bus_valid,
  input  logic [3:0]   bus_block,
  input  logic [1:0]   bus_row,
  input  logic [511:0] bus_data,
  input  logic [7:0]   bus_config,
  input  logic [111:0] bus_cand_plane,
  input  logic         bus_cand_valid,

  output logic         pk_hdr_valid,
  output logic [1:0]   pk_hdr_mode,
  output logic [11:0]  pk_hdr_length,
  output logic [2:0]   pk_hdr_words,
  output logic [111:0] pk_hdr_plane,
  input  logic         pk_hdr_take,
  input  logic         pk_req_valid,
  input  logic [2:0]   pk_req_word,
  output logic [255:0] pk_data,
  input  logic         pk_release
);

  localparam int LANES = NUM_FITTERS + 1;
  localparam int CONFIG_BITS = NUM_FITTERS + 2;

  localparam logic [1:0] UNIFORM = 2'd0;
  localparam logic [1:0] PLANE   = 2'd1;
  localparam logic [1:0] EDGE    = 2'd2;
  localparam logic [1:0] RAW     = 2'd3;

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] RECEIVE = 2'd1;
  localparam logic [1:0] CODE    = 2'd2;
  localparam logic [1:0] CODED   = 2'd3;

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] FULL    = 2'd1;
  localparam logic [1:0] TAKEN   = 2'd2;

  // partition input register
  logic [2:0]             index_q;
  logic                   bus_valid_q;
  logic [2:0]             bus_block_q;
  logic [1:0]             bus_row_q;
  logic [511:0]           bus_data_q;
  logic [CONFIG_BITS-1:0] bus_config_q;
  logic [111:0]           bus_cand_plane_q;
  logic                   bus_cand_valid_q;
  logic                   take_q;
  logic                   request_q;
  logic [2:0]             request_word_q;
  logic                   release_q;

  always_ff @(posedge clk) begin
    index_q          <= tile_index;
    bus_valid_q      <= bus_valid & rst_n;
    bus_block_q      <= bus_block[2:0];
    bus_row_q        <= bus_row;
    bus_data_q       <= bus_data;
    bus_config_q     <= bus_config[CONFIG_BITS-1:0];
    bus_cand_plane_q <= bus_cand_plane;
    bus_cand_valid_q <= bus_cand_valid;
    take_q           <= pk_hdr_take & rst_n;
    request_q        <= pk_req_valid & rst_n;
    request_word_q   <= pk_req_word;
    release_q        <= pk_release & rst_n;
  end

  assign scan_out = 8'd0;

  // fragment buffers and their records
  logic [1:0]    frag_state [2];
  logic          frag_first;
  logic [1087:0] frag_data [2];
  logic [111:0]  frag_plane [2];
  logic [15:0]   frag_widths [2];
  logic [1:0]    frag_mode [2];
  logic [6:0]    frag_slots [2];
  logic [67:0]   frag_enable [2];
  logic [3:0]    frag_channel_enable [2];
  logic          frag_length_enable [2];
  logic [1087:0] write_data;
  logic [31:0]   channel_data;
  logic [8:0]    length_data;

  // packed-block buffers
  logic [1:0]    pack_state [2];
  logic          write_ptr;
  logic          header_ptr;
  logic          read_ptr;
  logic [1217:0] pack_data [2];
  logic [6:0]    pack_slots [2];
  logic [1217:0] load_data;
  logic [6:0]    load_slots;
  logic          copy;
  logic          copy_from;
  logic          copy_ready;
  logic          pack_free;
  logic [1087:0] copy_source;
  logic [31:0]   copy_color;

  // reception
  logic          hit;
  logic          row_first;
  logic          row_last;
  logic          rx_open;
  logic [1:0]    row;
  logic          free0;
  logic          free1;
  logic          new_buf;
  logic          rx_buf;
  logic          rx_target;
  logic          other_busy;
  logic [31:0]   rx_origin;
  logic [31:0]   rx_top_right;
  logic [127:0]  row_color1;
  logic [15:0]   row_mask;
  logic [3:0]    row_two;
  logic          row_three;
  logic          row_same;
  logic          rx_three;
  logic          rx_two;
  logic          rx_same;
  logic [1087:0] rx_data;
  logic [67:0]   rx_slots;

  // colors 1, compacted one row behind
  logic          c1_valid;
  logic          c1_buf;
  logic [1:0]    c1_row;
  logic [127:0]  c1_color;
  logic [3:0]    c1_two;
  logic [4:0]    c1_base;
  logic [2:0]    c1_count;
  logic [4:0]    c1_next_base;
  logic [127:0]  c1_rotated;
  logic [1:0]    position;
  logic [15:0]   c1_pixels;
  logic [4:0]    two_count;

  // block configuration, taken with row 3
  logic [CONFIG_BITS-1:0] config_q;
  logic [111:0]           stored_plane;
  logic                   stored_valid;
  logic [LANES-1:0]       lane_enable;

  // coding pipeline
  logic [3:0]    phase;
  logic          code_buf;
  logic [1:0]    code_mode;
  logic [1:0]    block_mode;
  logic          code_done;
  logic [3:0]    done_phase;
  logic [5:0]    tail_slots;
  logic [1087:0] code_view;
  logic [15:0]   code_widths;
  logic [1:0]    gradient_channel;
  logic [1:0]    base_channel;
  logic [1:0]    residual_channel;
  logic [1:0]    tail_chunk;
  logic [6:0]    width_sum;
  logic [6:0]    block_slots;
  logic [NUM_FITTERS:0][47:0] operands;
  logic [47:0]   chosen;
  logic [3:0]    width;
  logic          code_write;
  logic [67:0]   code_slots;
  logic [255:0]  code_data;

  logic [3:0][11:0] total;
  logic [3:0][10:0] diff_x;
  logic [3:0][10:0] diff_y;
  logic [3:0][12:0] moment_x;
  logic [3:0][12:0] moment_y;
  logic [3:0][8:0]  span_x;
  logic [3:0][8:0]  span_y;
  logic [3:0][8:0]  corner_x;
  logic [3:0][8:0]  corner_y;

  // header and word outputs
  logic          header_next;
  logic          header_ok;
  logic [113:0]  header_data;
  logic [6:0]    header_slots;
  logic          header_raw;
  logic [1217:0] read_data;
  logic [1279:0] read_padded;
  logic [6:0]    read_slots;
  logic [255:0]  read_word;
  logic [16:0]   read_groups;
  logic [255:0]  read_mask;

  // reception of the rows of this partition's blocks
  assign hit       = bus_valid_q & (bus_block_q == index_q);
  assign row       = bus_row_q;
  assign row_first = hit & !rx_open;
  assign row_last  = hit & (row == 2'd3);

  // rows come in order, so a row is row 0 when no block is open, known a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_open <= 1'b0;
    end else if (hit) begin
      rx_open <= row != 2'd3;
    end
  end

  // a buffer that is copied out at this edge can take row 0 at the same edge
  assign free0     = (frag_state[0] == FREE) | (copy & !copy_from);
  assign free1     = (frag_state[1] == FREE) | (copy & copy_from);
  assign new_buf   = !free0;
  assign rx_target = row_first ? new_buf : rx_buf;

  // colors 0 of pixels (0,0) and (3,0) of the block being received
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rx_origin[8 * c +: 8]    = rx_buf ? frag_data[1][128 * c +: 8] : frag_data[0][128 * c +: 8];
      rx_top_right[8 * c +: 8] = rx_buf ? frag_data[1][128 * c + 24 +: 8] : frag_data[0][128 * c + 24 +: 8];
    end
  end

  mce_tile_reduce u_reduce (
    .row          (bus_data_q),
    .first_color0 (row_first ? bus_data_q[31:0] : rx_origin),
    .color1       (row_color1),
    .sample_mask  (row_mask),
    .two_color    (row_two),
    .three_color  (row_three),
    .same_color0  (row_same)
  );

  always_ff @(posedge clk) begin
    if (hit) begin
      rx_three <= (!row_first & rx_three) | row_three;
      rx_two   <= (!row_first & rx_two) | (|row_two);
      rx_same  <= (row_first | rx_same) & row_same;
    end
    if (row_first) begin
      rx_buf <= new_buf;
    end
  end

  mce_tile_sums #(
    .NUM_FITTERS (NUM_FITTERS)
  ) u_sums (
    .clk       (clk),
    .row_valid (hit),
    .first_row (!rx_open),
    .last_row  (row == 2'd3),
    .row_index (row),
    .row       (bus_data_q),
    .origin    (rx_origin),
    .top_right (rx_top_right),
    .total     (total),
    .diff_x    (diff_x),
    .diff_y    (diff_y),
    .moment_x  (moment_x),
    .moment_y  (moment_y),
    .span_x    (span_x),
    .span_y    (span_y),
    .corner_x  (corner_x),
    .corner_y  (corner_y)
  );

  // colors 1 of two-color pixels are packed in pixel order, behind the masks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= hit;
    end
    if (hit) begin
      c1_buf   <= rx_target;
      c1_row   <= row;
      c1_color <= row_color1;
      c1_two   <= row_two;
      c1_base  <= row_first ? 5'd0 : c1_next_base;
    end
    if (c1_valid & (c1_row == 2'd3)) begin
      two_count <= c1_next_base;
    end
  end

  assign c1_count     = 3'(c1_two[0]) + 3'(c1_two[1]) + 3'(c1_two[2]) + 3'(c1_two[3]);
  assign c1_next_base = c1_base + 5'(c1_count);

  always_comb begin
    c1_rotated = 128'd0;
    position   = c1_base[1:0];
    for (int x = 0; x < 4; x++) begin
      if (c1_two[x]) begin
        // compare the slots instead of indexing by position, because a variable
        // part-select here turns into a negative shift that the simulator drops
        for (int k = 0; k < 4; k++) begin
          if (position == 2'(k)) begin
            c1_rotated[32 * k +: 32] = c1_color[32 * x +: 32];
          end
        end
        position = position + 2'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      c1_pixels[k] = c1_valid & (5'(k) >= c1_base) & (5'(k) < c1_next_base);
    end
  end

  // reception write data and slots
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          rx_data[128 * c + 32 * y + 8 * x +: 8] = bus_data_q[128 * x + 8 * c +: 8];
        end
      end
    end
    for (int y = 0; y < 4; y++) begin
      rx_data[512 + 16 * y +: 16] = row_mask;
    end
    for (int k = 0; k < 16; k++) begin
      rx_data[576 + 32 * k +: 32] = c1_rotated[32 * (k % 4) +: 32];
    end
  end

  always_comb begin
    rx_slots = 68'd0;
    for (int c = 0; c < 4; c++) begin
      rx_slots[7'(8 * c) + {4'd0, row, 1'b0}]        = hit;
      rx_slots[7'(8 * c) + {4'd0, row, 1'b0} + 7'd1] = hit;
    end
    rx_slots[7'd32 + 7'(row)] = hit;
  end

  // the coder never writes while rows arrive, so both share one write bus
  always_comb begin
    for (int d = 0; d < 68; d++) begin
      write_data[16 * d +: 16] = code_write ? code_data[16 * (d % 16) +: 16] : rx_data[16 * d +: 16];
    end
  end

  assign channel_data = {width, chosen[27:0]};
  assign length_data  = {code_mode, block_slots};

  for (genvar b = 0; b < 2; b++) begin : g_frag
    always_comb begin
      frag_enable[b] = (rx_target == 1'(b)) ? rx_slots : 68'd0;
      for (int k = 0; k < 16; k++) begin
        frag_enable[b][36 + 2 * k] = frag_enable[b][36 + 2 * k] | (c1_pixels[k] & (c1_buf == 1'(b)));
        frag_enable[b][37 + 2 * k] = frag_enable[b][37 + 2 * k] | (c1_pixels[k] & (c1_buf == 1'(b)));
      end
      if (code_buf == 1'(b)) begin
        frag_enable[b] = frag_enable[b] | code_slots;
      end
    end

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        frag_channel_enable[b][c] = (code_buf == 1'(b)) & (phase == 4'(5 + c));
      end
    end

    assign frag_length_enable[b] = (code_buf == 1'(b)) & (phase == 4'd9);

    mce_tile_frag u_frag (
      .clk            (clk),
      .scan_en        (scan_en),
      .slot_enable    (frag_enable[b]),
      .write_data     (write_data),
      .data           (frag_data[b]),
      .channel_enable (frag_channel_enable[b]),
      .channel_data   (channel_data),
      .length_enable  (frag_length_enable[b]),
      .length_data    (length_data),
      .plane          (frag_plane[b]),
      .widths         (frag_widths[b]),
      .mode           (frag_mode[b]),
      .slots          (frag_slots[b])
    );
  end

  // fragment buffer states, oldest first
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        frag_state[b] <= FREE;
      end else if (row_first & (new_buf == 1'(b))) begin
        frag_state[b] <= RECEIVE;
      end else if (row_last & (rx_buf == 1'(b))) begin
        frag_state[b] <= CODE;
      end else if (code_done & (code_buf == 1'(b))) begin
        frag_state[b] <= CODED;
      end else if (copy & (copy_from == 1'(b))) begin
        frag_state[b] <= FREE;
      end
    end
  end

  // a new block is the oldest only when the other buffer is empty after this edge
  assign other_busy = (frag_state[!new_buf] != FREE) & !(copy & (copy_from == !new_buf));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_first <= 1'b0;
    end else if (row_first) begin
      frag_first <= other_busy ? !new_buf : new_buf;
    end else if (copy & (copy_from == frag_first)) begin
      frag_first <= !frag_first;
    end
  end

  // block configuration and stored plane
  always_ff @(posedge clk) begin
    if (row_last) begin
      config_q     <= bus_config_q;
      stored_plane <= bus_cand_plane_q;
      stored_valid <= bus_cand_valid_q;
    end
  end

  // an empty candidate list leaves fitter 0
  always_comb begin
    lane_enable[NUM_FITTERS-1:0] = config_q[CONFIG_BITS-1:2];
    lane_enable[NUM_FITTERS]     = config_q[0] & stored_valid;
    if (lane_enable == '0) begin
      lane_enable[0] = 1'b1;
    end
  end

  // coding pipeline, phase p being the cycle that ends at edge E + p + 1 when edge E takes row 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else if (row_last) begin
      phase <= 4'd1;
    end else if (code_done) begin
      phase <= 4'd0;
    end else if (phase != 4'd0) begin
      phase <= phase + 4'd1;
    end
    if (row_last) begin
      code_buf <= rx_buf;
    end
    if (phase == 4'd1) begin
      code_mode <= block_mode;
    end
  end

  always_comb begin
    if (rx_same & !rx_two) begin
      block_mode = UNIFORM;
    end else if (rx_three) begin
      block_mode = RAW;
    end else if (!rx_two) begin
      block_mode = PLANE;
    end else if (config_q[1]) begin
      block_mode = EDGE;
    end else begin
      block_mode = RAW;
    end
  end

  assign tail_slots = 6'd4 + {two_count, 1'b0};

  always_comb begin
    if (code_mode != EDGE) begin
      done_phase = 4'd9;
    end else if (tail_slots <= 6'd16) begin
      done_phase = 4'd10;
    end else if (tail_slots <= 6'd32) begin
      done_phase = 4'd11;
    end else begin
      done_phase = 4'd12;
    end
  end

  assign code_done = (phase != 4'd0) & (phase == done_phase);

  assign code_view   = code_buf ? frag_data[1] : frag_data[0];
  assign code_widths = code_buf ? frag_widths[1] : frag_widths[0];

  // channels of the gradient stage (phase - 1) and of the base stage (phase - 2), modulo 4
  // the coder keeps its own copies because each select drives a few hundred mux inputs
  always_ff @(posedge clk) begin
    if (row_last) begin
      gradient_channel <= 2'd0;
      base_channel     <= 2'd3;
      residual_channel <= 2'd0;
      tail_chunk       <= 2'd3;
    end else begin
      gradient_channel <= gradient_channel + 2'd1;
      base_channel     <= base_channel + 2'd1;
      residual_channel <= residual_channel + 2'd1;
      tail_chunk       <= tail_chunk + 2'd1;
    end
  end

  mce_tile_fit #(
    .NUM_FITTERS (NUM_FITTERS)
  ) u_fit (
    .clk              (clk),
    .gradient_channel (gradient_channel),
    .base_channel     (base_channel),
    .total            (total),
    .diff_x           (diff_x),
    .diff_y           (diff_y),
    .moment_x         (moment_x),
    .moment_y         (moment_y),
    .span_x           (span_x),
    .span_y           (span_y),
    .corner_x         (corner_x),
    .corner_y         (corner_y),
    .gradient_corners ({code_view[128 * gradient_channel + 32 +: 8],
                        code_view[128 * gradient_channel + 8 +: 8],
                        code_view[128 * gradient_channel +: 8]}),
    .base_corners     ({code_view[128 * base_channel + 120 +: 8],
                        code_view[128 * base_channel +: 8]}),
    .stored_plane     (stored_plane),
    .operands         (operands)
  );

  mce_tile_choose #(
    .NUM_FITTERS (NUM_FITTERS)
  ) u_choose (
    .clk         (clk),
    .values_next (code_view[128 * base_channel +: 128]),
    .operands    (operands),
    .lane_enable (lane_enable),
    .chosen      (chosen),
    .width       (width)
  );

  mce_tile_code u_code (
    .clk         (clk),
    .phase       (phase),
    .channel     (residual_channel),
    .tail_chunk  (tail_chunk),
    .mode        (code_mode),
    .two_count   (two_count),
    .chosen      (chosen),
    .width       (width),
    .fragment    (code_view),
    .write       (code_write),
    .write_slots (code_slots),
    .write_data  (code_data)
  );

  // block length in 16-bit slots after the 2-bit mode field
  assign width_sum = 7'(code_widths[3:0]) + 7'(code_widths[7:4]) + 7'(code_widths[11:8]) + 7'(code_widths[15:12]);

  always_comb begin
    case (code_mode)
      UNIFORM: block_slots = 7'd2;
      PLANE:   block_slots = 7'd8 + width_sum;
      EDGE:    block_slots = 7'd12 + width_sum + {1'b0, two_count, 1'b0};
      default: block_slots = 7'd0;
    endcase
  end

  // copy of the oldest coded block into a free packed-block buffer
  always_comb begin
    if (frag_state[frag_first] == CODED) begin
      copy_ready = 1'b1;
      copy_from  = frag_first;
    end else begin
      copy_ready = (frag_state[frag_first] == FREE) & (frag_state[!frag_first] == CODED);
      copy_from  = !frag_first;
    end
  end

  assign pack_free = (pack_state[write_ptr] == EMPTY) | (release_q & (read_ptr == write_ptr));
  assign copy      = copy_ready & pack_free;

  assign copy_source = copy_from ? frag_data[1] : frag_data[0];
  assign copy_color  = {copy_source[384 +: 8], copy_source[256 +: 8], copy_source[128 +: 8], copy_source[0 +: 8]};

  always_comb begin
    load_data[1:0]      = copy_from ? frag_mode[1] : frag_mode[0];
    load_data[113:2]    = copy_from ? frag_plane[1] : frag_plane[0];
    load_data[129:114]  = copy_from ? frag_widths[1] : frag_widths[0];
    load_data[1217:130] = copy_source;
    load_slots          = copy_from ? frag_slots[1] : frag_slots[0];
    // a uniform block keeps its color behind the plane, which the word read moves to bit 2
    if (load_data[1:0] == UNIFORM) begin
      load_data[145:114] = copy_color;
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_pack
    mce_tile_pack u_pack (
      .clk        (clk),
      .scan_en    (scan_en),
      .load       (copy & (write_ptr == 1'(j))),
      .load_data  (load_data),
      .load_slots (load_slots),
      .data       (pack_data[j]),
      .slots      (pack_slots[j])
    );
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (!rst_n) begin
        pack_state[j] <= EMPTY;
      end else if (copy & (write_ptr == 1'(j))) begin
        pack_state[j] <= FULL;
      end else if (take_q & (header_ptr == 1'(j))) begin
        pack_state[j] <= TAKEN;
      end else if (release_q & (read_ptr == 1'(j))) begin
        pack_state[j] <= EMPTY;
      end
    end
    if (!rst_n) begin
      write_ptr  <= 1'b0;
      header_ptr <= 1'b0;
      read_ptr   <= 1'b0;
    end else begin
      write_ptr  <= write_ptr ^ copy;
      header_ptr <= header_ptr ^ take_q;
      read_ptr   <= read_ptr ^ release_q;
    end
  end

  // header of the oldest block not yet taken
  assign header_next  = header_ptr ^ take_q;
  assign header_ok    = pack_state[header_next] == FULL;
  assign header_data  = header_next ? pack_data[1][113:0] : pack_data[0][113:0];
  assign header_slots = header_next ? pack_slots[1] : pack_slots[0];
  assign header_raw   = header_data[1:0] == RAW;

  // the reset reaches the valid bit alone, because it arrives late in the cycle
  always_ff @(posedge clk) begin
    pk_hdr_valid <= header_ok & rst_n;
    if (!header_ok) begin
      pk_hdr_mode   <= 2'd0;
      pk_hdr_length <= 12'd0;
      pk_hdr_words  <= 3'd0;
      pk_hdr_plane  <= 112'd0;
    end else if (header_raw) begin
      pk_hdr_mode   <= RAW;
      pk_hdr_length <= 12'd2050;
      pk_hdr_words  <= 3'd1;
      pk_hdr_plane  <= header_data[113:2];
    end else begin
      pk_hdr_mode   <= header_data[1:0];
      pk_hdr_length <= {1'b0, header_slots, 4'b0010};
      pk_hdr_words  <= header_slots[6:4] + 3'd1;
      pk_hdr_plane  <= header_data[113:2];
    end
  end

  // words of the oldest unreleased block, zero past its length
  assign read_data   = read_ptr ? pack_data[1] : pack_data[0];
  assign read_slots  = read_ptr ? pack_slots[1] : pack_slots[0];
  assign read_padded = {62'd0, read_data};

  always_comb begin
    read_word = read_padded[256 * request_word_q +: 256];
    if ((read_data[1:0] == UNIFORM) & (request_word_q == 3'd0)) begin
      read_word[33:2] = read_data[145:114];
    end
  end

  // group 0 is bits 1:0 and group m the 16 bits from bit 16m - 14, the last one cut to 14
  always_comb begin
    read_groups[0] = (request_word_q == 3'd0) | ((7'({request_word_q, 4'd0}) - 7'd1) < read_slots);
    for (int m = 1; m < 17; m++) begin
      read_groups[m] = (7'({request_word_q, 4'd0}) + 7'(m - 1)) < read_slots;
    end
    read_mask[1:0] = {2{read_groups[0]}};
    for (int m = 1; m < 16; m++) begin
      read_mask[16 * m - 14 +: 16] = {16{read_groups[m]}};
    end
    read_mask[255:242] = {14{read_groups[16]}};
  end

  always_ff @(posedge clk) begin
    if (request_q) begin
      pk_data <= read_word & read_mask;
    end else begin
      pk_data <= 256'd0;
    end
  end

  // protocol checks
  row_zero_has_buffer : assert property (@(posedge clk) disable iff (!rst_n)
    row_first |-> (free0 | free1));
  rows_follow : assert property (@(posedge clk) disable iff (!rst_n)
    (hit & (row != 2'd3)) |=> (hit & (row == $past(row) + 2'd1)));
  rows_start_at_zero : assert property (@(posedge clk) disable iff (!rst_n)
    (hit & (row != 2'd0)) |-> $past(hit));
  // a core reset in between lets the next block come at once
  blocks_sixteen_apart : assert property (@(posedge clk) disable iff (!rst_n)
    (row_first & $past(rst_n, 1) & $past(rst_n, 2) & $past(rst_n, 3) & $past(rst_n, 4) & $past(rst_n, 5)
     & $past(rst_n, 6) & $past(rst_n, 7) & $past(rst_n, 8) & $past(rst_n, 9) & $past(rst_n, 10)
     & $past(rst_n, 11) & $past(rst_n, 12) & $past(rst_n, 13) & $past(rst_n, 14))
    |-> !($past(row_first, 1) | $past(row_first, 2) | $past(row_first, 3) | $past(row_first, 4)
          | $past(row_first, 5) | $past(row_first, 6) | $past(row_first, 7) | $past(row_first, 8)
          | $past(row_first, 9) | $past(row_first, 10) | $past(row_first, 11) | $past(row_first, 12)
          | $past(row_first, 13) | $past(row_first, 14) | $past(row_first, 15)));
  coder_free_at_row_three : assert property (@(posedge clk) disable iff (!rst_n)
    row_last |-> ((phase == 4'd0) | code_done));
  writes_apart : assert property (@(posedge clk) disable iff (!rst_n)
    code_write |-> !(hit | c1_valid));
  take_needs_header : assert property (@(posedge clk) disable iff (!rst_n)
    take_q |-> ($past(pk_hdr_valid) & !$past(take_q)));
  request_needs_taken_header : assert property (@(posedge clk) disable iff (!rst_n)
    request_q |-> (pack_state[read_ptr] == TAKEN));
  request_within_block : assert property (@(posedge clk) disable iff (!rst_n)
    (request_q & (read_data[1:0] == RAW)) |-> (request_word_q == 3'd0));
  request_within_length : assert property (@(posedge clk) disable iff (!rst_n)
    (request_q & (read_data[1:0] != RAW)) |-> (request_word_q <= read_slots[6:4]));
  release_needs_taken_header : assert property (@(posedge clk) disable iff (!rst_n)
    release_q |-> (pack_state[read_ptr] == TAKEN));

endmodule
