module mce_packer (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         head_valid,
  input  logic [1:0]   head_mode,
  input  logic [11:0]  head_length,
  input  logic [2:0]   head_words,
  input  logic [3:0]   head_block,
  input  logic [1:0]   head_slot,
  output logic         head_pop,

  output logic [3:0]   north_req_valid,
  output logic [11:0]  north_req_word,
  output logic [3:0]   north_req_lane,
  output logic [3:0]   north_req_release,
  output logic [3:0]   east_req_valid,
  output logic [11:0]  east_req_word,
  output logic [3:0]   east_req_lane,
  output logic [3:0]   east_req_release,
  input  logic [511:0] north_lane_data,
  input  logic [511:0] east_lane_data,
  output logic [7:0]   tile_release,

  output logic         raw_req_valid,
  output logic [1:0]   raw_req_slot,
  output logic [3:0]   raw_req_block,
  output logic [1:0]   raw_req_row,
  input  logic         raw_req_ready,
  input  logic         raw_row_valid,
  input  logic [511:0] raw_row_data,
  output logic         ev_raw_block,

  input  logic [63:0]  slot_tag,
  input  logic         beat_free,
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         beat_last,
  output logic [15:0]  beat_tag
);

  localparam logic [1:0] RAW = 2'd3;

  // Positions are stream bits modulo 8,192. The window holds bits modulo
  // 4,096, and a word is asked for only when it ends within 4,096 bits of
  // the oldest unsent beat.
  logic [12:0]  offset;
  logic [3:0]   oldest;
  logic [3:0]   oldest_plus;
  logic [3:0]   oldest_next;
  logic         complete;
  logic         send;

  // block contexts, oldest first
  logic         ctx_valid     [4];
  logic [2:0]   ctx_partition [4];
  logic [2:0]   ctx_word      [4];
  logic [2:0]   ctx_left      [4];
  logic [12:0]  ctx_position  [4];
  logic [12:0]  ctx_end       [4];
  logic [12:0]  ctx_block_end [4];

  logic         next_valid     [4];
  logic [2:0]   next_partition [4];
  logic [2:0]   next_word      [4];
  logic [2:0]   next_left      [4];
  logic [12:0]  next_position  [4];
  logic [12:0]  next_end       [4];
  logic [12:0]  next_block_end [4];

  // header pop and offset loop
  logic         pop;
  logic [3:0]   pop_distance;
  logic [12:0]  sum;
  logic [12:0]  rounded;
  logic         tile_end;
  logic [12:0]  offset_next;
  logic [12:0]  new_block_end;
  logic [12:0]  new_end;

  // word requests
  logic         reserve;
  logic [1:0]   budget;
  logic         eligible [4];
  logic         issue    [4];
  logic         lane     [4];
  logic [1:0]   writer   [4];
  logic [7:0]   req_valid;
  logic [2:0]   req_word [8];
  logic [7:0]   req_lane;
  logic [7:0]   req_release;

  // raw jobs, the first one streaming its rows
  logic         job_valid    [2];
  logic [1:0]   job_slot     [2];
  logic [3:0]   job_block    [2];
  logic [1:0]   job_row      [2];
  logic [12:0]  job_position [2];

  logic         grant;
  logic         front_valid;
  logic [1:0]   front_slot;
  logic [3:0]   front_block;
  logic [1:0]   front_row;
  logic [12:0]  front_position;
  logic         front_next_valid;
  logic         row_fits;

  // placement frontiers, delayed to the cycle before their words land
  logic [12:0]  coded_front       [4];
  logic         raw_front_valid   [3];
  logic [12:0]  raw_front         [3];

  // writer tags, delayed to the cycle in which the lane carries the word
  logic         coded_tag_valid    [4][3];
  logic         coded_tag_east     [4][3];
  logic [11:0]  coded_tag_position [4][3];
  logic         tag_valid          [3];
  logic         tag_east           [3];
  logic [11:0]  tag_position       [3];
  logic         raw_tag_valid      [3];
  logic [11:0]  raw_tag_position   [3];

  logic [2:0]   writer_load;
  logic [255:0] writer_word     [3];
  logic [11:0]  writer_position [3];
  logic [2:0]   write_valid;
  logic [8:0]   even_index;
  logic [8:0]   odd_index;
  logic [767:0] even_data;
  logic [767:0] odd_data;

  // tiles on the stream
  logic         tile_end_valid [4];
  logic [3:0]   tile_end_beat  [4];
  logic [1:0]   out_slot;

  function automatic logic fits(logic [12:0] word_end, logic [3:0] first_beat);
    logic [3:0] distance;
    distance = word_end[12:9] - first_beat;
    return !distance[3] | ((distance == 4'd8) & (word_end[8:0] == 9'd0));
  endfunction

  // beat send
  assign oldest_plus = oldest + 4'd1;
  assign complete    = (coded_front[3][12:9] != oldest) & (!raw_front_valid[2] | (raw_front[2][12:9] != oldest));
  assign send        = complete & beat_free;
  assign oldest_next = send ? oldest_plus : oldest;

  assign beat_valid = send;
  assign beat_last  = tile_end_valid[out_slot] & (tile_end_beat[out_slot] == oldest_plus);
  assign beat_tag   = slot_tag[16 * out_slot +: 16];

  // header pop and offset loop
  assign pop_distance  = offset[12:9] - oldest_next;
  assign pop           = head_valid & !ctx_valid[3] & ((head_mode != RAW) | !job_valid[1]) & (pop_distance < 4'd10);
  assign head_pop      = pop;
  assign sum           = offset + 13'(head_length);
  assign rounded       = {sum[12:9] + 4'(|sum[8:0]), 9'd0};
  assign tile_end      = head_block == 4'd15;
  assign offset_next   = tile_end ? rounded : sum;
  assign new_block_end = (head_mode == RAW) ? offset + 13'd2 : sum;
  assign new_end       = (head_words == 3'd1) ? new_block_end : offset + 13'd256;

  // A raw row that may be granted at the next edge lands in the same cycle as
  // a word asked for at this one, and takes writers 0 and 1.
  assign reserve = raw_req_valid | (job_valid[0] & (send ? fits(job_position[0] + 13'd512, oldest_plus) : fits(job_position[0] + 13'd512, oldest)));
  assign budget  = reserve ? 2'd1 : 2'd3;

  // word requests, oldest block first, at most two an arm and three in all
  always_comb begin
    logic [1:0] count_all;
    logic [1:0] count_arm [2];
    logic       low_taken;
    logic       blocked;
    logic       room;
    count_all    = 2'd0;
    count_arm[0] = 2'd0;
    count_arm[1] = 2'd0;
    low_taken    = 1'b0;
    for (int i = 0; i < 4; i++) begin
      blocked = 1'b0;
      for (int j = 0; j < i; j++) begin
        blocked = blocked | (ctx_valid[j] & (ctx_partition[j] == ctx_partition[i]));
      end
      room        = send ? fits(ctx_end[i], oldest_plus) : fits(ctx_end[i], oldest);
      eligible[i] = ctx_valid[i] & !blocked & room;
      issue[i]    = eligible[i] & (count_arm[ctx_partition[i][0]] != 2'd2) & (count_all < budget);
      lane[i]     = count_arm[ctx_partition[i][0]][0];
      if (reserve) begin
        writer[i] = 2'd2;
      end else if (lane[i]) begin
        writer[i] = 2'd1;
      end else if (low_taken) begin
        writer[i] = 2'd2;
      end else begin
        writer[i] = 2'd0;
      end
      if (issue[i]) begin
        count_all                       = count_all + 2'd1;
        count_arm[ctx_partition[i][0]]  = count_arm[ctx_partition[i][0]] + 2'd1;
        low_taken                       = low_taken | !lane[i];
      end
    end
  end

  always_comb begin
    req_valid   = 8'b0;
    req_lane    = 8'b0;
    req_release = 8'b0;
    for (int p = 0; p < 8; p++) begin
      req_word[p] = 3'd0;
      for (int i = 0; i < 4; i++) begin
        if (issue[i] & (ctx_partition[i] == 3'(p))) begin
          req_valid[p]   = 1'b1;
          req_word[p]    = ctx_word[i];
          req_lane[p]    = lane[i];
          req_release[p] = ctx_left[i] == 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      north_req_valid[k]         = req_valid[2 * k];
      north_req_word[3 * k +: 3] = req_word[2 * k];
      north_req_lane[k]          = req_lane[2 * k];
      north_req_release[k]       = req_release[2 * k];
      east_req_valid[k]          = req_valid[2 * k + 1];
      east_req_word[3 * k +: 3]  = req_word[2 * k + 1];
      east_req_lane[k]           = req_lane[2 * k + 1];
      east_req_release[k]        = req_release[2 * k + 1];
    end
  end

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      tag_valid[w]    = 1'b0;
      tag_east[w]     = 1'b0;
      tag_position[w] = 12'd0;
      for (int i = 0; i < 4; i++) begin
        if (issue[i] & (writer[i] == 2'(w))) begin
          tag_valid[w]    = 1'b1;
          tag_east[w]     = ctx_partition[i][0];
          tag_position[w] = ctx_position[i][11:0];
        end
      end
    end
  end

  // contexts advance, drop when their last word is asked for, and close up
  always_comb begin
    int k;
    for (int i = 0; i < 4; i++) begin
      next_valid[i]     = 1'b0;
      next_partition[i] = ctx_partition[i];
      next_word[i]      = ctx_word[i];
      next_left[i]      = ctx_left[i];
      next_position[i]  = ctx_position[i];
      next_end[i]       = ctx_end[i];
      next_block_end[i] = ctx_block_end[i];
    end
    k = 0;
    for (int i = 0; i < 4; i++) begin
      if (ctx_valid[i] & !(issue[i] & (ctx_left[i] == 3'd1))) begin
        next_valid[k]     = 1'b1;
        next_partition[k] = ctx_partition[i];
        next_block_end[k] = ctx_block_end[i];
        if (issue[i]) begin
          next_word[k]     = ctx_word[i] + 3'd1;
          next_left[k]     = ctx_left[i] - 3'd1;
          next_position[k] = ctx_position[i] + 13'd256;
          next_end[k]      = (ctx_left[i] == 3'd2) ? ctx_block_end[i] : ctx_end[i] + 13'd256;
        end else begin
          next_word[k]     = ctx_word[i];
          next_left[k]     = ctx_left[i];
          next_position[k] = ctx_position[i];
          next_end[k]      = ctx_end[i];
        end
        k = k + 1;
      end
    end
    if (pop) begin
      next_valid[k]     = 1'b1;
      next_partition[k] = head_block[2:0];
      next_word[k]      = 3'd0;
      next_left[k]      = head_words;
      next_position[k]  = offset;
      next_end[k]       = new_end;
      next_block_end[k] = new_block_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        ctx_valid[i] <= 1'b0;
      end
      offset <= 13'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        ctx_valid[i] <= next_valid[i];
      end
      if (pop) begin
        offset <= offset_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      ctx_partition[i] <= next_partition[i];
      ctx_word[i]      <= next_word[i];
      ctx_left[i]      <= next_left[i];
      ctx_position[i]  <= next_position[i];
      ctx_end[i]       <= next_end[i];
      ctx_block_end[i] <= next_block_end[i];
    end
  end

  // raw jobs: the granted row moves on, then a new raw block joins the queue
  assign grant = raw_req_valid & raw_req_ready;

  always_comb begin
    if (grant & (job_row[0] == 2'd3)) begin
      front_valid    = job_valid[1];
      front_slot     = job_slot[1];
      front_block    = job_block[1];
      front_row      = job_row[1];
      front_position = job_position[1];
    end else begin
      front_valid    = job_valid[0];
      front_slot     = job_slot[0];
      front_block    = job_block[0];
      front_row      = grant ? job_row[0] + 2'd1 : job_row[0];
      front_position = grant ? job_position[0] + 13'd512 : job_position[0];
    end
    front_next_valid = (grant & (job_row[0] == 2'd3)) ? 1'b0 : job_valid[1];
  end

  assign row_fits = send ? fits(front_position + 13'd512, oldest_plus) : fits(front_position + 13'd512, oldest);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      job_valid[0]  <= 1'b0;
      job_valid[1]  <= 1'b0;
      raw_req_valid <= 1'b0;
      ev_raw_block  <= 1'b0;
    end else begin
      job_valid[0]  <= front_valid | (pop & (head_mode == RAW));
      job_valid[1]  <= front_next_valid | (pop & (head_mode == RAW) & front_valid);
      raw_req_valid <= (raw_req_valid & !grant) | (front_valid & row_fits);
      ev_raw_block  <= grant & (job_row[0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (front_valid) begin
      job_slot[0]     <= front_slot;
      job_block[0]    <= front_block;
      job_row[0]      <= front_row;
      job_position[0] <= front_position;
    end else begin
      job_slot[0]     <= head_slot;
      job_block[0]    <= head_block;
      job_row[0]      <= 2'd0;
      job_position[0] <= offset + 13'd2;
    end
    if (pop & (head_mode == RAW) & front_valid) begin
      job_slot[1]     <= head_slot;
      job_block[1]    <= head_block;
      job_row[1]      <= 2'd0;
      job_position[1] <= offset + 13'd2;
    end
    if (!(raw_req_valid & !grant)) begin
      raw_req_slot  <= front_slot;
      raw_req_block <= front_block;
      raw_req_row   <= front_row;
    end
  end

  // frontiers: every bit before them has been asked for
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int d = 0; d < 4; d++) begin
        coded_front[d] <= 13'd0;
      end
      for (int d = 0; d < 3; d++) begin
        raw_front_valid[d] <= 1'b0;
      end
    end else begin
      coded_front[0]     <= ctx_valid[0] ? ctx_position[0] : offset;
      raw_front_valid[0] <= job_valid[0];
      for (int d = 1; d < 4; d++) begin
        coded_front[d] <= coded_front[d - 1];
      end
      for (int d = 1; d < 3; d++) begin
        raw_front_valid[d] <= raw_front_valid[d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    raw_front[0] <= job_position[0];
    for (int d = 1; d < 3; d++) begin
      raw_front[d] <= raw_front[d - 1];
    end
  end

  // writer tags
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int d = 0; d < 4; d++) begin
        for (int w = 0; w < 3; w++) begin
          coded_tag_valid[d][w] <= 1'b0;
        end
      end
      for (int d = 0; d < 3; d++) begin
        raw_tag_valid[d] <= 1'b0;
      end
    end else begin
      for (int w = 0; w < 3; w++) begin
        coded_tag_valid[0][w] <= tag_valid[w];
      end
      raw_tag_valid[0] <= grant;
      for (int d = 1; d < 4; d++) begin
        for (int w = 0; w < 3; w++) begin
          coded_tag_valid[d][w] <= coded_tag_valid[d - 1][w];
        end
      end
      for (int d = 1; d < 3; d++) begin
        raw_tag_valid[d] <= raw_tag_valid[d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 3; w++) begin
      coded_tag_east[0][w]     <= tag_east[w];
      coded_tag_position[0][w] <= tag_position[w];
    end
    raw_tag_position[0] <= job_position[0][11:0];
    for (int d = 1; d < 4; d++) begin
      for (int w = 0; w < 3; w++) begin
        coded_tag_east[d][w]     <= coded_tag_east[d - 1][w];
        coded_tag_position[d][w] <= coded_tag_position[d - 1][w];
      end
    end
    for (int d = 1; d < 3; d++) begin
      raw_tag_position[d] <= raw_tag_position[d - 1];
    end
  end

  // writers: a raw row takes writers 0 and 1, a coded word any writer
  assign writer_load[0]     = coded_tag_valid[3][0] | raw_tag_valid[2];
  assign writer_load[1]     = coded_tag_valid[3][1] | raw_tag_valid[2];
  assign writer_load[2]     = coded_tag_valid[3][2];
  assign writer_word[0]     = raw_tag_valid[2] ? raw_row_data[255:0] : (coded_tag_east[3][0] ? east_lane_data[255:0] : north_lane_data[255:0]);
  assign writer_word[1]     = raw_tag_valid[2] ? raw_row_data[511:256] : (coded_tag_east[3][1] ? east_lane_data[511:256] : north_lane_data[511:256]);
  assign writer_word[2]     = coded_tag_east[3][2] ? east_lane_data[255:0] : north_lane_data[255:0];
  assign writer_position[0] = raw_tag_valid[2] ? raw_tag_position[2] : coded_tag_position[3][0];
  assign writer_position[1] = raw_tag_valid[2] ? raw_tag_position[2] + 12'd256 : coded_tag_position[3][1];
  assign writer_position[2] = coded_tag_position[3][2];

  for (genvar w = 0; w < 3; w++) begin : g_writer
    mce_packer_writer u_writer (
      .clk         (clk),
      .core_rst_n  (core_rst_n),
      .load        (writer_load[w]),
      .word        (writer_word[w]),
      .position    (writer_position[w]),
      .write_valid (write_valid[w]),
      .even_index  (even_index[3 * w +: 3]),
      .odd_index   (odd_index[3 * w +: 3]),
      .even_data   (even_data[256 * w +: 256]),
      .odd_data    (odd_data[256 * w +: 256])
    );
  end

  mce_packer_window u_window (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .write_valid (write_valid),
    .even_index  (even_index),
    .odd_index   (odd_index),
    .even_data   (even_data),
    .odd_data    (odd_data),
    .send        (send),
    .send_slot   (oldest[2:0]),
    .beat_data   (beat_data)
  );

  // tiles on the stream and credits back to the staging
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      oldest       <= 4'd0;
      out_slot     <= 2'd0;
      tile_release <= 8'b0;
      for (int s = 0; s < 4; s++) begin
        tile_end_valid[s] <= 1'b0;
      end
    end else begin
      oldest       <= oldest_next;
      tile_release <= req_release;
      if (send & beat_last) begin
        tile_end_valid[out_slot] <= 1'b0;
        out_slot                 <= out_slot + 2'd1;
      end
      if (pop & tile_end) begin
        tile_end_valid[head_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop & tile_end) begin
      tile_end_beat[head_slot] <= rounded[12:9];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(raw_tag_valid[2] & (coded_tag_valid[3][0] | coded_tag_valid[3][1])));
      assert (raw_tag_valid[2] == raw_row_valid);
      assert (!raw_req_valid | (job_valid[0] & (raw_req_row == job_row[0]) & (raw_req_block == job_block[0])));
      assert (!(pop & tile_end & tile_end_valid[head_slot]));
    end
  end

endmodule
