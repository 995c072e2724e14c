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

  localparam int CONTEXTS = 6;

  // Positions are stream bits modulo 16,384. The window holds bits modulo
  // 4,096, and a word is asked for only when it ends within 4,096 bits of
  // the oldest unsent beat. Every block length is 2 modulo 16, so the next
  // block starts 2(i mod 8) bits past a multiple of 16, i being its index,
  // and the offset loop keeps only the bits above those four.
  logic [13:4]  offset_high;
  logic [13:0]  offset;
  logic [4:0]   oldest;
  logic [4:0]   oldest_plus;
  logic [4:0]   oldest_next;
  logic         complete;
  logic         send;

  // block contexts, oldest first
  logic [CONTEXTS-1:0]       ctx_valid;
  logic [CONTEXTS-1:0][2:0]  ctx_partition;
  logic [CONTEXTS-1:0][2:0]  ctx_word;
  logic [CONTEXTS-1:0][2:0]  ctx_left;
  logic [CONTEXTS-1:0][13:0] ctx_position;
  logic [CONTEXTS-1:0][13:0] ctx_end;
  logic [CONTEXTS-1:0][13:0] ctx_block_end;
  logic [CONTEXTS-1:0][4:0]  ctx_urgency;

  logic         next_valid     [CONTEXTS];
  logic [2:0]   next_partition [CONTEXTS];
  logic [2:0]   next_word      [CONTEXTS];
  logic [2:0]   next_left      [CONTEXTS];
  logic [13:0]  next_position  [CONTEXTS];
  logic [13:0]  next_end       [CONTEXTS];
  logic [13:0]  next_block_end [CONTEXTS];
  logic [4:0]   next_urgency   [CONTEXTS];
  logic         shift          [CONTEXTS];
  logic         kept           [CONTEXTS];
  logic         held           [CONTEXTS];
  logic         entry          [CONTEXTS];
  logic [2:0]   moved_word     [CONTEXTS];
  logic [2:0]   moved_left     [CONTEXTS];
  logic [13:0]  moved_position [CONTEXTS];
  logic [13:0]  moved_end      [CONTEXTS];
  logic [4:0]   moved_urgency  [CONTEXTS];

  // header pop and offset loop
  logic         pop;
  logic         pop_room;
  logic         partition_busy;
  logic [2:0]   words;
  logic [13:4]  sum_high;
  logic [13:0]  sum;
  logic [13:4]  rounded_high;
  logic [13:4]  offset_next;
  logic         tile_end;
  logic [13:0]  new_block_end;
  logic [13:0]  new_end;
  logic [5:0]   new_last_word;
  logic [4:0]   new_urgency;

  // word requests
  logic         reserve;
  logic         room_now   [CONTEXTS];
  logic         room_sent  [CONTEXTS];
  logic         row_now    [3];
  logic         row_sent   [3];
  logic [4:0]   urgency    [CONTEXTS];
  logic         ahead      [CONTEXTS][CONTEXTS];
  logic         same_arm   [CONTEXTS][CONTEXTS];
  logic         eligible   [CONTEXTS];
  logic         issue      [CONTEXTS];
  logic         second_arm [CONTEXTS];
  logic         second     [CONTEXTS];
  logic         lane       [CONTEXTS];
  logic [1:0]   writer     [CONTEXTS];
  logic [7:0]   req_valid;
  logic [2:0]   req_word   [8];
  logic [7:0]   req_lane;
  logic [7:0]   req_release;

  // raw jobs, the first one streaming its rows
  logic [1:0]       job_valid;
  logic [1:0][1:0]  job_slot;
  logic [1:0][3:0]  job_block;
  logic [1:0][1:0]  job_row;
  logic [1:0][13:0] job_position;

  logic         grant;
  logic         front_valid;
  logic [1:0]   front_slot;
  logic [3:0]   front_block;
  logic [1:0]   front_row;
  logic [13:0]  front_position;
  logic         front_next_valid;
  logic         row_fits;

  // placement frontiers, delayed to the cycle before their words land
  logic [13:0]      first_position;
  logic [2:0][13:0] coded_front;
  logic [1:0]       raw_front_valid;
  logic [1:0][13:0] raw_front;

  // writer tags, delayed to the cycle in which the lane carries the word
  logic                  issued_valid       [CONTEXTS];
  logic [1:0]            issued_writer      [CONTEXTS];
  logic [1:0]            issued_lane        [CONTEXTS];
  logic [11:1]           issued_position    [CONTEXTS];
  logic [2:1][2:0]       coded_tag_valid;
  logic [2:1][2:0][1:0]  coded_tag_lane;
  logic [2:1][2:0][11:1] coded_tag_position;
  logic                  tag_valid          [3];
  logic [1:0]            tag_lane           [3];
  logic [11:1]           tag_position       [3];
  logic [1:0]            raw_tag_valid;
  logic [1:0][11:1]      raw_tag_position;

  logic [2:0]    take;
  logic [3:0]    take_lane     [3];
  logic [11:1]   take_position [3];
  logic [1023:0] lane_data;
  logic          row_landing;
  logic [2:0]    write_valid;
  logic [32:0]   write_position;
  logic [767:0]  write_word;

  // releases of the last cycle, decoded to partitions a cycle later
  logic [CONTEXTS-1:0]      release_valid;
  logic [CONTEXTS-1:0][2:0] release_partition;
  logic [7:0]               released;

  // tiles on the stream
  logic [3:0]      tile_end_valid;
  logic [3:0][4:0] tile_end_beat;
  logic [1:0]      out_slot;

  // A word fits when it ends within eight beats of the oldest unsent beat.
  // The second bit is the same test after this edge's send, from the same
  // distance, so the send only picks between the two.
  function automatic logic [1:0] fits(logic [13:0] word_end, logic [4:0] first_beat);
    logic [4:0] distance;
    logic       whole;
    distance = word_end[13:9] - first_beat;
    whole    = word_end[8:0] == 9'd0;
    fits[0]  = (distance < 5'd8) | ((distance == 5'd8) & whole);
    fits[1]  = ((distance != 5'd0) & (distance <= 5'd8)) | ((distance == 5'd9) & whole);
  endfunction

  // beat send
  assign oldest_plus = oldest + 5'd1;
  assign send        = complete & beat_free;
  assign oldest_next = send ? oldest_plus : oldest;

  assign beat_valid = send;
  assign beat_last  = tile_end_valid[out_slot] & (tile_end_beat[out_slot] == oldest_plus);
  assign beat_tag   = slot_tag[16 * out_slot +: 16];

  // header pop and offset loop
  assign offset        = {offset_high, head_block[2:0], 1'b0};
  assign pop           = head_valid & !(&ctx_valid) & !partition_busy & ((head_mode != RAW) | !job_valid[1]) & pop_room;
  assign head_pop      = pop;
  assign words         = (head_mode == RAW) ? 3'd1 : 3'(head_length[11:8]) + 3'd1;
  assign sum_high      = offset_high + 10'(head_length[11:4]) + 10'(head_block[2:0] == 3'd7);
  assign sum           = {sum_high, head_block[2:0] + 3'd1, 1'b0};
  assign rounded_high  = {sum_high[13:9] + 5'(|sum_high[8:4]), 5'd0};
  assign tile_end      = head_block == 4'd15;
  assign new_block_end = (head_mode == RAW) ? offset + 14'd2 : sum;
  assign new_end       = (words == 3'd1) ? new_block_end : offset + 14'd256;
  assign offset_next   = pop ? (tile_end ? rounded_high : sum_high) : offset_high;
  assign new_last_word = offset[13:8] + 6'(words) - 6'd1;
  assign new_urgency   = 5'(new_last_word >> 1) + 5'd8 - 5'(words) - oldest - 5'(send);

  // A block waits while a context still holds its partition, whose words
  // would otherwise answer the younger block's requests.
  always_comb begin
    partition_busy = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      partition_busy = partition_busy | (ctx_valid[i] & (ctx_partition[i] == head_block[2:0]));
    end
  end

  // Whether a word or row fits is found for both outcomes of this edge's
  // send, which then picks one, to keep the send off the longest paths.
  always_comb begin
    logic [1:0] room;
    for (int i = 0; i < CONTEXTS; i++) begin
      room         = fits(ctx_end[i], oldest);
      room_now[i]  = room[0];
      room_sent[i] = room[1];
    end
    room        = fits({job_position[0][13:9] + 5'd1, job_position[0][8:0]}, oldest);
    row_now[0]  = room[0];
    row_sent[0] = room[1];
    room        = fits({job_position[0][13:9] + 5'd2, job_position[0][8:0]}, oldest);
    row_now[1]  = room[0];
    row_sent[1] = room[1];
    room        = fits({job_position[1][13:9] + 5'd1, job_position[1][8:0]}, oldest);
    row_now[2]  = room[0];
    row_sent[2] = room[1];
  end

  // A raw row that may be granted at the next edge lands in the same cycle as
  // a word asked for at this one, and takes writers 0 and 1.
  assign reserve = raw_req_valid | (job_valid[0] & (send ? row_sent[0] : row_now[0]));

  // A partition sends one word a cycle, so a block's words must start in
  // time for its last one. A context's urgency is the beat in which its last
  // word starts, counted from the oldest unsent beat, less the words it has
  // left, plus 8. It goes up by one with each word asked for and down by one
  // with each beat sent. Contexts are ranked by it, and ties go to the older
  // block.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      urgency[i] = ctx_urgency[i];
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        ahead[j][i]    = (j != i) & ((urgency[j] < urgency[i]) | ((urgency[j] == urgency[i]) & (j < i)));
        same_arm[j][i] = ctx_partition[j][0] == ctx_partition[i][0];
      end
    end
  end

  // word requests in rank order, at most two an arm and three in all, or one
  // while a raw row holds two writers
  always_comb begin
    logic same_one;
    logic same_two;
    logic other_one;
    logic other_two;
    for (int i = 0; i < CONTEXTS; i++) begin
      eligible[i] = ctx_valid[i] & (send ? room_sent[i] : room_now[i]);
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      same_one  = 1'b0;
      same_two  = 1'b0;
      other_one = 1'b0;
      other_two = 1'b0;
      for (int j = 0; j < CONTEXTS; j++) begin
        same_one  = same_one | (ahead[j][i] & eligible[j] & same_arm[j][i]);
        other_one = other_one | (ahead[j][i] & eligible[j] & !same_arm[j][i]);
        for (int k = 0; k < j; k++) begin
          same_two  = same_two | (ahead[j][i] & eligible[j] & same_arm[j][i] & ahead[k][i] & eligible[k] & same_arm[k][i]);
          other_two = other_two | (ahead[j][i] & eligible[j] & !same_arm[j][i] & ahead[k][i] & eligible[k] & !same_arm[k][i]);
        end
      end
      if (reserve) begin
        issue[i] = eligible[i] & !same_one & !other_one;
      end else begin
        issue[i] = eligible[i] & !same_two & !(same_one & other_two);
      end
      second_arm[i] = same_one;
    end
  end

  // Each arm's first word goes to its own writer (0 north, 1 east) and a
  // second to writer 2, which takes words of both arms. While raw rows hold
  // writers 0 and 1, the one word goes to writer 2.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      second[i] = reserve | second_arm[i];
      if (second[i]) begin
        writer[i] = 2'd2;
      end else begin
        writer[i] = ctx_partition[i][0] ? 2'd1 : 2'd0;
      end
    end
  end

  // Partition 2k + a drives spine lane k mod 2 of arm a, but when partitions
  // four apart send at once, partition 2 + a (k = 1) moves to lane 0 beside
  // partition 6 + a, or partition 4 + a (k = 2) to lane 1 beside partition a.
  always_comb begin
    logic moved;
    for (int i = 0; i < CONTEXTS; i++) begin
      moved = 1'b0;
      for (int j = 0; j < CONTEXTS; j++) begin
        if ((j != i) & issue[j] & (ctx_partition[j] == (ctx_partition[i] ^ 3'd4))) begin
          moved = (ctx_partition[i][2:1] == 2'd1) | (ctx_partition[i][2:1] == 2'd2);
        end
      end
      lane[i] = ctx_partition[i][1] ^ moved;
    end
  end

  // A partition is held by one context at most, so its word and release
  // come from the registers of that context, and only the valid bits wait
  // for the ranking. A partition reads the word only with a request.
  always_comb begin
    logic last [8];
    for (int p = 0; p < 8; p++) begin
      req_valid[p] = 1'b0;
      req_word[p]  = 3'd0;
      last[p]      = 1'b0;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (ctx_valid[i] & (ctx_partition[i] == 3'(p))) begin
          req_word[p] = ctx_word[i];
          last[p]     = ctx_left[i] == 3'd1;
        end
        req_valid[p] = req_valid[p] | (issue[i] & (ctx_partition[i] == 3'(p)));
      end
    end
    for (int p = 0; p < 8; p++) begin
      req_release[p] = req_valid[p] & last[p];
      req_lane[p]    = p[1] ^ (req_valid[p ^ 4] & ((p / 2 % 4 == 1) | (p / 2 % 4 == 2)));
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

  // Each context's request is registered as it stands and put onto its
  // writer's tag a cycle later, to keep that choice off the ranking's path.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        issued_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        issued_valid[i] <= issue[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      issued_writer[i]   <= writer[i];
      issued_lane[i]     <= {ctx_partition[i][0], lane[i]};
      issued_position[i] <= ctx_position[i][11:1];
    end
  end

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      tag_valid[w]    = 1'b0;
      tag_lane[w]     = 2'd0;
      tag_position[w] = 11'd0;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (issued_valid[i] & (issued_writer[i] == 2'(w))) begin
          tag_valid[w]    = 1'b1;
          tag_lane[w]     = issued_lane[i];
          tag_position[w] = issued_position[i];
        end
      end
    end
  end

  // Contexts advance and drop out when their last word is asked for. A gap
  // closes by one place a cycle, chosen from registers alone, and a new block
  // goes in above the last context left after the move.
  always_comb begin
    logic gap;
    logic above;
    gap = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      gap               = gap | !ctx_valid[i];
      shift[i]          = gap;
      kept[i]           = ctx_valid[i] & !(issue[i] & (ctx_left[i] == 3'd1));
      moved_word[i]     = issue[i] ? ctx_word[i] + 3'd1 : ctx_word[i];
      moved_left[i]     = issue[i] ? ctx_left[i] - 3'd1 : ctx_left[i];
      moved_position[i] = issue[i] ? ctx_position[i] + 14'd256 : ctx_position[i];
      moved_end[i]      = issue[i] ? ((ctx_left[i] == 3'd2) ? ctx_block_end[i] : ctx_end[i] + 14'd256) : ctx_end[i];
      moved_urgency[i]  = ctx_urgency[i] + 5'(issue[i]) - 5'(send);
    end
    for (int k = 0; k < CONTEXTS - 1; k++) begin
      held[k] = shift[k] ? ctx_valid[k + 1] : ctx_valid[k];
    end
    held[CONTEXTS - 1] = !shift[CONTEXTS - 1] & ctx_valid[CONTEXTS - 1];
    above   = 1'b0;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      entry[k] = !above & !held[k] & ((k == 0) || held[(k + CONTEXTS - 1) % CONTEXTS]);
      above    = above | held[k];
    end
    for (int k = 0; k < CONTEXTS; k++) begin
      if (pop & entry[k]) begin
        next_valid[k]     = 1'b1;
        next_partition[k] = head_block[2:0];
        next_word[k]      = 3'd0;
        next_left[k]      = words;
        next_position[k]  = offset;
        next_end[k]       = new_end;
        next_block_end[k] = new_block_end;
        next_urgency[k]   = new_urgency;
      end else if (shift[k]) begin
        next_valid[k]     = (k < CONTEXTS - 1) & kept[(k + 1) % CONTEXTS];
        next_partition[k] = ctx_partition[(k + 1) % CONTEXTS];
        next_word[k]      = moved_word[(k + 1) % CONTEXTS];
        next_left[k]      = moved_left[(k + 1) % CONTEXTS];
        next_position[k]  = moved_position[(k + 1) % CONTEXTS];
        next_end[k]       = moved_end[(k + 1) % CONTEXTS];
        next_block_end[k] = ctx_block_end[(k + 1) % CONTEXTS];
        next_urgency[k]   = moved_urgency[(k + 1) % CONTEXTS];
      end else begin
        next_valid[k]     = kept[k];
        next_partition[k] = ctx_partition[k];
        next_word[k]      = moved_word[k];
        next_left[k]      = moved_left[k];
        next_position[k]  = moved_position[k];
        next_end[k]       = moved_end[k];
        next_block_end[k] = ctx_block_end[k];
        next_urgency[k]   = moved_urgency[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        ctx_valid[i] <= 1'b0;
      end
      offset_high <= 10'd0;
      pop_room    <= 1'b1;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        ctx_valid[i] <= next_valid[i];
      end
      offset_high <= offset_next;
      // A block is taken only while the block before it started within
      // twelve beats of the oldest unsent beat. The test uses the offset
      // before this edge's pop, to keep the offset loop off its path, so a
      // block can start up to sixteen beats ahead.
      pop_room <= (offset_high[13:9] - oldest_next) < 5'd12;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      ctx_partition[i] <= next_partition[i];
      ctx_word[i]      <= next_word[i];
      ctx_left[i]      <= next_left[i];
      ctx_position[i]  <= next_position[i];
      ctx_end[i]       <= next_end[i];
      ctx_block_end[i] <= next_block_end[i];
      ctx_urgency[i]   <= next_urgency[i];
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
      front_position = grant ? job_position[0] + 14'd512 : job_position[0];
    end
    front_next_valid = (grant & (job_row[0] == 2'd3)) ? 1'b0 : job_valid[1];
  end

  always_comb begin
    if (!grant) begin
      row_fits = send ? row_sent[0] : row_now[0];
    end else if (job_row[0] == 2'd3) begin
      row_fits = send ? row_sent[2] : row_now[2];
    end else begin
      row_fits = send ? row_sent[1] : row_now[1];
    end
  end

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
    end else if (pop & (head_mode == RAW)) begin
      job_slot[0]     <= head_slot;
      job_block[0]    <= head_block;
      job_row[0]      <= 2'd0;
      job_position[0] <= offset + 14'd2;
    end
    if (pop & (head_mode == RAW) & front_valid) begin
      job_slot[1]     <= head_slot;
      job_block[1]    <= head_block;
      job_row[1]      <= 2'd0;
      job_position[1] <= offset + 14'd2;
    end
    if (!(raw_req_valid & !grant)) begin
      raw_req_slot  <= front_slot;
      raw_req_block <= front_block;
      raw_req_row   <= front_row;
    end
  end

  // frontiers: every bit before them has been asked for
  always_comb begin
    first_position = offset;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (ctx_valid[i]) begin
        first_position = ctx_position[i];
      end
    end
  end

  // The oldest beat is complete once both frontiers, four cycles late for
  // coded words and three for raw rows, have passed it. The test is made a
  // cycle ahead and registered, to keep it off the path of the send.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int d = 0; d < 3; d++) begin
        coded_front[d] <= 14'd0;
      end
      for (int d = 0; d < 2; d++) begin
        raw_front_valid[d] <= 1'b0;
      end
      complete <= 1'b0;
    end else begin
      coded_front[0]     <= first_position;
      raw_front_valid[0] <= job_valid[0];
      for (int d = 1; d < 3; d++) begin
        coded_front[d] <= coded_front[d - 1];
      end
      raw_front_valid[1] <= raw_front_valid[0];
      complete           <= (coded_front[2][13:9] != oldest_next) & (!raw_front_valid[1] | (raw_front[1][13:9] != oldest_next));
    end
  end

  always_ff @(posedge clk) begin
    raw_front[0] <= job_position[0];
    raw_front[1] <= raw_front[0];
  end

  // writer tags
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int d = 1; d < 3; d++) begin
        for (int w = 0; w < 3; w++) begin
          coded_tag_valid[d][w] <= 1'b0;
        end
      end
      raw_tag_valid[0] <= 1'b0;
      raw_tag_valid[1] <= 1'b0;
      row_landing      <= 1'b0;
    end else begin
      for (int w = 0; w < 3; w++) begin
        coded_tag_valid[1][w] <= tag_valid[w];
        coded_tag_valid[2][w] <= coded_tag_valid[1][w];
      end
      raw_tag_valid[0] <= grant;
      raw_tag_valid[1] <= raw_tag_valid[0];
      row_landing      <= raw_tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 3; w++) begin
      coded_tag_lane[1][w]     <= tag_lane[w];
      coded_tag_position[1][w] <= tag_position[w];
      coded_tag_lane[2][w]     <= coded_tag_lane[1][w];
      coded_tag_position[2][w] <= coded_tag_position[1][w];
    end
    raw_tag_position[0] <= job_position[0][11:1];
    raw_tag_position[1] <= raw_tag_position[0];
  end

  // writers: a raw row takes writers 0 and 1, a coded word the writer it was
  // given, from the lane of its partition
  assign lane_data = {east_lane_data, north_lane_data};

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      take[w]      = coded_tag_valid[2][w];
      take_lane[w] = coded_tag_valid[2][w] ? 4'b1 << coded_tag_lane[2][w] : 4'b0;
    end
    take[0] = take[0] | raw_tag_valid[1];
    take[1] = take[1] | raw_tag_valid[1];
  end

  assign take_position[0] = raw_tag_valid[1] ? raw_tag_position[1] : coded_tag_position[2][0];
  assign take_position[1] = raw_tag_valid[1] ? raw_tag_position[1] + 11'd128 : coded_tag_position[2][1];
  assign take_position[2] = coded_tag_position[2][2];

  for (genvar w = 0; w < 3; w++) begin : g_writer
    localparam logic [3:0] LANES = (w == 0) ? 4'b0011 : (w == 1) ? 4'b1100 : 4'b1111;

    mce_packer_writer #(.LANES(LANES), .RAW_SOURCE(w < 2)) u_writer (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .take           (take[w]),
      .take_lane      (take_lane[w]),
      .take_raw       ((w < 2) & raw_tag_valid[1]),
      .take_position  (take_position[w]),
      .lane_data      (lane_data),
      .raw_word       (raw_row_data[256 * (w % 2) +: 256]),
      .write_valid    (write_valid[w]),
      .write_position (write_position[11 * w +: 11]),
      .write_word     (write_word[256 * w +: 256])
    );
  end

  mce_packer_window u_window (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .write_valid    (write_valid),
    .write_position (write_position),
    .write_word     (write_word),
    .send           (send),
    .send_slot      (oldest[2:0]),
    .beat_data      (beat_data)
  );

  always_comb begin
    released = 8'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      released = released | ({7'b0, release_valid[i]} << release_partition[i]);
    end
  end

  // tiles on the stream and credits back to the staging
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      oldest       <= 5'd0;
      out_slot     <= 2'd0;
      tile_release <= 8'b0;
      for (int s = 0; s < 4; s++) begin
        tile_end_valid[s] <= 1'b0;
      end
      for (int i = 0; i < CONTEXTS; i++) begin
        release_valid[i] <= 1'b0;
      end
    end else begin
      oldest <= oldest_next;
      for (int i = 0; i < CONTEXTS; i++) begin
        release_valid[i] <= issue[i] & (ctx_left[i] == 3'd1);
      end
      for (int p = 0; p < 8; p++) begin
        tile_release[p] <= released[p];
      end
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
      tile_end_beat[head_slot] <= rounded_high[13:9];
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      release_partition[i] <= ctx_partition[i];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(raw_tag_valid[1] & (coded_tag_valid[2][0] | coded_tag_valid[2][1])));
      assert (row_landing == raw_row_valid);
      assert (!raw_req_valid | (job_valid[0] & (raw_req_row == job_row[0]) & (raw_req_block == job_block[0])));
      assert (!(pop & tile_end & tile_end_valid[head_slot]));
      assert (!pop | $onehot({entry[5], entry[4], entry[3], entry[2], entry[1], entry[0]}));
      assert (!pop | (head_length[3:0] == 4'd2));
      // a request always names the partition's oldest unreleased block
      for (int i = 0; i < CONTEXTS; i++) begin
        assert (!ctx_valid[i] | (ctx_urgency[i] == 5'((ctx_position[i][13:8] + 6'(ctx_left[i]) - 6'd1) >> 1) + 5'd8 - 5'(ctx_left[i]) - oldest));
        for (int j = 0; j < i; j++) begin
          assert (!(ctx_valid[i] & ctx_valid[j] & (ctx_partition[i] == ctx_partition[j])));
        end
      end
    end
  end

endmodule
