// Unit testbench of the packer: two spines, the header collector, the packer
// and the stream output, with behavioural partitions, staging and sinks.
// Plusargs: +vectors=DIR (from gen_vectors.py), +stall (random back-pressure
// and gaps), +long_hold (stream_ready low for 20 to 200 cycles now and then),
// +seed=N, +header_delay=N, +reset_at=N (core reset at that cycle,
// then the whole case again from its first tile), +group=N (print the tile
// period of each group of N like tiles), +period_limit=N (fail a group whose
// period exceeds N).
module tb_packer;

  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_BEATS  = 4400;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #1 clk = ~clk;

  // vectors
  logic [31:0]  meta  [2];
  logic [31:0]  info  [MAX_BLOCKS];
  logic [111:0] plane [MAX_BLOCKS];
  logic [511:0] rows  [4 * MAX_BLOCKS];
  logic [519:0] beats [MAX_BEATS];
  logic [15:0]  tags  [MAX_BLOCKS / 16];
  string        directory;
  int           tile_count;
  int           beat_count;
  bit           stall;
  bit           long_hold;
  int           seed;
  int           header_delay;
  int           reset_at;

  // partition ports, partition p at its slice
  logic [7:0]    pk_hdr_valid;
  logic [15:0]   pk_hdr_mode;
  logic [95:0]   pk_hdr_length;
  logic [23:0]   pk_hdr_words;
  logic [895:0]  pk_hdr_plane;
  logic [7:0]    pk_hdr_take;
  logic [7:0]    pk_req_valid;
  logic [23:0]   pk_req_word;
  logic [2047:0] pk_data;
  logic [7:0]    pk_release;
  logic [7:0]    arrive;
  int            arrived  [8];
  int            released [8];

  // spine ports, arm a of partition 2i + a at slice i
  logic [3:0]    spine_pk_req_valid [2];
  logic [11:0]   spine_pk_req_word  [2];
  logic [3:0]    spine_pk_release   [2];
  logic [3:0]    spine_pk_hdr_take  [2];
  logic [3:0]    spine_pk_hdr_valid [2];
  logic [7:0]    spine_pk_hdr_mode  [2];
  logic [47:0]   spine_pk_hdr_length[2];
  logic [11:0]   spine_pk_hdr_words [2];
  logic [447:0]  spine_pk_hdr_plane [2];
  logic [1023:0] spine_pk_data      [2];

  logic [3:0]    req_valid   [2];
  logic [11:0]   req_word    [2];
  logic [3:0]    req_lane    [2];
  logic [3:0]    req_release [2];
  logic [3:0]    hdr_take    [2];
  logic [1:0]    hdr_select  [2];
  logic [511:0]  lane_data   [2];
  logic          hdr_valid   [2];
  logic [1:0]    hdr_mode    [2];
  logic [11:0]   hdr_length  [2];
  logic [2:0]    hdr_words   [2];
  logic [111:0]  hdr_plane   [2];

  logic          head_valid;
  logic [1:0]    head_mode;
  logic [11:0]   head_length;
  logic [2:0]    head_words;
  logic [3:0]    head_block;
  logic [1:0]    head_slot;
  logic          head_pop;

  logic          plane_wr_valid;
  logic          plane_wr_ready;
  logic [1:0]    plane_wr_slot;
  logic [3:0]    plane_wr_block;
  logic [111:0]  plane_wr_plane;
  logic          plane_wr_coded;

  logic [7:0]    tile_release;
  logic          raw_req_valid;
  logic [1:0]    raw_req_slot;
  logic [3:0]    raw_req_block;
  logic [1:0]    raw_req_row;
  logic          raw_req_ready;
  logic          raw_row_valid;
  logic [511:0]  raw_row_data;
  logic          ev_raw_block;

  logic [63:0]   slot_tag;
  logic          beat_free;
  logic          beat_valid;
  logic [511:0]  beat_data;
  logic          beat_last;
  logic [15:0]   beat_tag;
  logic          stream_ready;
  logic          stream_valid_q;
  logic [511:0]  stream_data;
  logic          stream_last;
  logic [15:0]   stream_tag;
  logic          slot_free;
  logic          ev_tile_out;

  // partitions
  for (genvar p = 0; p < 8; p++) begin : g_partition
    tb_partition #(.P(p), .MAX_BLOCKS(MAX_BLOCKS)) u_partition (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .arrive        (arrive[p]),
      .header_delay  (header_delay),
      .pk_hdr_valid  (pk_hdr_valid[p]),
      .pk_hdr_mode   (pk_hdr_mode[2 * p +: 2]),
      .pk_hdr_length (pk_hdr_length[12 * p +: 12]),
      .pk_hdr_words  (pk_hdr_words[3 * p +: 3]),
      .pk_hdr_plane  (pk_hdr_plane[112 * p +: 112]),
      .pk_hdr_take   (pk_hdr_take[p]),
      .pk_req_valid  (pk_req_valid[p]),
      .pk_req_word   (pk_req_word[3 * p +: 3]),
      .pk_data       (pk_data[256 * p +: 256]),
      .pk_release    (pk_release[p]),
      .arrived       (arrived[p]),
      .released      (released[p])
    );
  end

  // spines
  for (genvar a = 0; a < 2; a++) begin : g_arm
    for (genvar i = 0; i < 4; i++) begin : g_slice
      assign pk_req_valid[2 * i + a]                = spine_pk_req_valid[a][i];
      assign pk_req_word[3 * (2 * i + a) +: 3]      = spine_pk_req_word[a][3 * i +: 3];
      assign pk_release[2 * i + a]                  = spine_pk_release[a][i];
      assign pk_hdr_take[2 * i + a]                 = spine_pk_hdr_take[a][i];
      assign spine_pk_hdr_valid[a][i]               = pk_hdr_valid[2 * i + a];
      assign spine_pk_hdr_mode[a][2 * i +: 2]       = pk_hdr_mode[2 * (2 * i + a) +: 2];
      assign spine_pk_hdr_length[a][12 * i +: 12]   = pk_hdr_length[12 * (2 * i + a) +: 12];
      assign spine_pk_hdr_words[a][3 * i +: 3]      = pk_hdr_words[3 * (2 * i + a) +: 3];
      assign spine_pk_hdr_plane[a][112 * i +: 112]  = pk_hdr_plane[112 * (2 * i + a) +: 112];
      assign spine_pk_data[a][256 * i +: 256]       = pk_data[256 * (2 * i + a) +: 256];
    end

    mce_pk_spine #(.EAST(a == 1)) u_spine (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .req_valid     (req_valid[a]),
      .req_word      (req_word[a]),
      .req_lane      (req_lane[a]),
      .req_release   (req_release[a]),
      .hdr_take      (hdr_take[a]),
      .hdr_select    (hdr_select[a]),
      .lane_data     (lane_data[a]),
      .hdr_valid     (hdr_valid[a]),
      .hdr_mode      (hdr_mode[a]),
      .hdr_length    (hdr_length[a]),
      .hdr_words     (hdr_words[a]),
      .hdr_plane     (hdr_plane[a]),
      .pk_req_valid  (spine_pk_req_valid[a]),
      .pk_req_word   (spine_pk_req_word[a]),
      .pk_release    (spine_pk_release[a]),
      .pk_hdr_take   (spine_pk_hdr_take[a]),
      .pk_hdr_valid  (spine_pk_hdr_valid[a]),
      .pk_hdr_mode   (spine_pk_hdr_mode[a]),
      .pk_hdr_length (spine_pk_hdr_length[a]),
      .pk_hdr_words  (spine_pk_hdr_words[a]),
      .pk_hdr_plane  (spine_pk_hdr_plane[a]),
      .pk_data       (spine_pk_data[a])
    );
  end

  mce_hdr_collect u_hdr_collect (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .north_hdr_valid  (hdr_valid[0]),
    .north_hdr_mode   (hdr_mode[0]),
    .north_hdr_length (hdr_length[0]),
    .north_hdr_words  (hdr_words[0]),
    .north_hdr_plane  (hdr_plane[0]),
    .north_hdr_take   (hdr_take[0]),
    .north_hdr_select (hdr_select[0]),
    .east_hdr_valid   (hdr_valid[1]),
    .east_hdr_mode    (hdr_mode[1]),
    .east_hdr_length  (hdr_length[1]),
    .east_hdr_words   (hdr_words[1]),
    .east_hdr_plane   (hdr_plane[1]),
    .east_hdr_take    (hdr_take[1]),
    .east_hdr_select  (hdr_select[1]),
    .head_valid       (head_valid),
    .head_mode        (head_mode),
    .head_length      (head_length),
    .head_words       (head_words),
    .head_block       (head_block),
    .head_slot        (head_slot),
    .head_pop         (head_pop),
    .plane_wr_valid   (plane_wr_valid),
    .plane_wr_ready   (plane_wr_ready),
    .plane_wr_slot    (plane_wr_slot),
    .plane_wr_block   (plane_wr_block),
    .plane_wr_plane   (plane_wr_plane),
    .plane_wr_coded   (plane_wr_coded)
  );

  mce_packer u_packer (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .head_valid        (head_valid),
    .head_mode         (head_mode),
    .head_length       (head_length),
    .head_words        (head_words),
    .head_block        (head_block),
    .head_slot         (head_slot),
    .head_pop          (head_pop),
    .north_req_valid   (req_valid[0]),
    .north_req_word    (req_word[0]),
    .north_req_lane    (req_lane[0]),
    .north_req_release (req_release[0]),
    .east_req_valid    (req_valid[1]),
    .east_req_word     (req_word[1]),
    .east_req_lane     (req_lane[1]),
    .east_req_release  (req_release[1]),
    .north_lane_data   (lane_data[0]),
    .east_lane_data    (lane_data[1]),
    .tile_release      (tile_release),
    .raw_req_valid     (raw_req_valid),
    .raw_req_slot      (raw_req_slot),
    .raw_req_block     (raw_req_block),
    .raw_req_row       (raw_req_row),
    .raw_req_ready     (raw_req_ready),
    .raw_row_valid     (raw_row_valid),
    .raw_row_data      (raw_row_data),
    .ev_raw_block      (ev_raw_block),
    .slot_tag          (slot_tag),
    .beat_free         (beat_free),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_tag          (beat_tag)
  );

  mce_stream_out u_stream_out (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_tag       (beat_tag),
    .beat_free      (beat_free),
    .stream_ready   (stream_ready),
    .stream_valid_q (stream_valid_q),
    .stream_data    (stream_data),
    .stream_last    (stream_last),
    .stream_tag     (stream_tag),
    .slot_free      (slot_free),
    .ev_tile_out    (ev_tile_out)
  );

  // bookkeeping
  int     errors;
  longint cycle;
  int     tiles_sent;
  int     tiles_freed;
  int     beats_seen;
  int     raw_blocks;
  int     planes_written;
  int     plane_block;
  int     group;
  int     period_limit;
  real    period;
  int     slot_tile [4];
  bit     written [MAX_BLOCKS];
  longint last_at [MAX_BLOCKS / 16];
  bit     stream_ready_q;

  // staging: block pairs every four cycles, credits and four resident tiles
  int     pair_tile;
  int     pair_index;
  int     pair_wait;
  int     outstanding [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      outstanding[p] = arrived[p] - released[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      arrive     <= 8'b0;
      pair_tile  <= 0;
      pair_index <= 0;
      pair_wait  <= 0;
      slot_tag   <= '0;
    end else begin
      arrive <= 8'b0;
      if (pair_wait > 0) begin
        pair_wait <= pair_wait - 1;
      end else if (pair_tile < tile_count && (pair_tile < 4 || tiles_freed > pair_tile - 4)) begin
        if (outstanding[(2 * pair_index) % 8] < 4 && outstanding[(2 * pair_index + 1) % 8] < 4 && !(stall && $urandom_range(0, 7) == 0)) begin
          arrive[(2 * pair_index) % 8]     <= 1'b1;
          arrive[(2 * pair_index + 1) % 8] <= 1'b1;
          if (pair_index == 0) begin
            slot_tag[16 * (pair_tile % 4) +: 16] <= tags[pair_tile];
            slot_tile[pair_tile % 4]             <= pair_tile;
          end
          pair_wait <= 3;
          if (pair_index == 7) begin
            pair_index <= 0;
            pair_tile  <= pair_tile + 1;
          end else begin
            pair_index <= pair_index + 1;
          end
        end
      end
    end
  end

  // raw re-reads: the grant edge loads the bank address, the next edge the
  // bank output and the one after it the row register
  logic         raw_stage_valid [2];
  logic [511:0] raw_stage_data  [2];

  always @(posedge clk) begin
    raw_req_ready <= !stall || $urandom_range(0, 3) != 0;
    if (!core_rst_n) begin
      raw_stage_valid[0] <= 1'b0;
      raw_stage_valid[1] <= 1'b0;
      raw_row_valid      <= 1'b0;
    end else begin
      raw_stage_valid[0] <= raw_req_valid & raw_req_ready;
      raw_stage_data[0]  <= rows[4 * (16 * slot_tile[raw_req_slot] + int'(raw_req_block)) + int'(raw_req_row)];
      raw_stage_valid[1] <= raw_stage_valid[0];
      raw_stage_data[1]  <= raw_stage_data[0];
      raw_row_valid      <= raw_stage_valid[1];
      raw_row_data       <= raw_stage_data[1];
      if (raw_req_valid & raw_req_ready) begin
        if (info[16 * slot_tile[raw_req_slot] + int'(raw_req_block)][17:16] != 2'd3) begin
          $error("raw re-read of coded block %0d of tile %0d", raw_req_block, slot_tile[raw_req_slot]);
          errors++;
        end
      end
    end
  end

  // plane write-back sink
  always @(posedge clk) begin
    plane_wr_ready <= !stall || $urandom_range(0, 2) != 0;
    if (core_rst_n && plane_wr_valid && plane_wr_ready) begin
      plane_block = 16 * slot_tile[plane_wr_slot] + int'(plane_wr_block);
      if (written[plane_block] || plane_wr_plane != plane[plane_block] || plane_wr_coded != (info[plane_block][17:16] != 2'd3)) begin
        $error("plane write of block %0d of tile %0d is wrong or repeated", plane_wr_block, slot_tile[plane_wr_slot]);
        errors++;
      end
      written[plane_block] <= 1'b1;
      planes_written <= planes_written + 1;
    end
  end

  // stream sink with a ready latency of one
  int hold_left = 0;

  always @(posedge clk) begin
    if (hold_left > 0) begin
      hold_left    <= hold_left - 1;
      stream_ready <= 1'b0;
    end else if (long_hold && $urandom_range(0, 99) == 0) begin
      hold_left    <= $urandom_range(20, 200);
      stream_ready <= 1'b0;
    end else begin
      stream_ready <= !stall || $urandom_range(0, 3) != 0;
    end
    stream_ready_q <= stream_ready;
    cycle          <= cycle + 1;
    if (core_rst_n) begin
      if (stream_valid_q) begin
        if (!stream_ready_q) begin
          $error("beat sent without stream_ready at the edge before");
          errors++;
        end
        if (beats_seen >= beat_count) begin
          $error("beat past the end of the case");
          errors++;
        end else if (stream_data != beats[beats_seen][511:0] || stream_last != beats[beats_seen][512]
                     || stream_tag != tags[int'(beats[beats_seen][519:513])]) begin
          $display("got %h\nexp %h\nlast %b/%b tag %h/%h", stream_data, beats[beats_seen][511:0], stream_last, beats[beats_seen][512], stream_tag, tags[int'(beats[beats_seen][519:513])]);
          $error("beat %0d of tile %0d differs", beats_seen, beats[beats_seen][519:513]);
          errors++;
        end
        beats_seen <= beats_seen + 1;
        if (stream_last) begin
          last_at[tiles_sent] <= cycle;
          tiles_sent          <= tiles_sent + 1;
        end
      end
      if (slot_free) begin
        tiles_freed <= tiles_freed + 1;
      end
      if (ev_raw_block) begin
        raw_blocks <= raw_blocks + 1;
      end
    end
  end

  task automatic restart();
    core_rst_n     <= 1'b0;
    beats_seen     <= 0;
    tiles_sent     <= 0;
    tiles_freed    <= 0;
    raw_blocks     <= 0;
    planes_written <= 0;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      written[b] <= 1'b0;
    end
    repeat (3) @(posedge clk);
    core_rst_n <= 1'b1;
  endtask

  initial begin
    automatic int expected_raw = 0;
    automatic longint limit;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors");
    end
    stall     = $test$plusargs("stall");
    long_hold = $test$plusargs("long_hold");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("header_delay=%d", header_delay)) begin
      header_delay = 20;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    void'($urandom(seed));
    $readmemh({directory, "/meta.hex"}, meta);
    $readmemh({directory, "/info.hex"}, info);
    $readmemh({directory, "/plane.hex"}, plane);
    $readmemh({directory, "/rows.hex"}, rows);
    $readmemh({directory, "/beats.hex"}, beats);
    $readmemh({directory, "/tags.hex"}, tags);
    tile_count = int'(meta[0]);
    beat_count = int'(meta[1]);
    for (int b = 0; b < 16 * tile_count; b++) begin
      expected_raw += int'(info[b][17:16] == 2'd3);
    end
    errors = 0;
    cycle  = 0;

    restart();
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      $display("core reset at cycle %0d after %0d beats", cycle, beats_seen);
      restart();
    end

    limit = cycle + 400 * longint'(tile_count) + 2000;
    while (beats_seen < beat_count && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (beats_seen != beat_count) begin
      $error("%0d of %0d beats seen", beats_seen, beat_count);
      errors++;
    end
    if (planes_written != 16 * tile_count || raw_blocks != expected_raw || tiles_freed != tile_count) begin
      $error("%0d plane writes, %0d raw blocks, %0d slots freed", planes_written, raw_blocks, tiles_freed);
      errors++;
    end
    if (!$value$plusargs("group=%d", group)) begin
      group = 0;
    end
    if (!$value$plusargs("period_limit=%d", period_limit)) begin
      period_limit = 0;
    end
    for (int g = 0; group > 8 && g + group <= tile_count; g += group) begin
      period = real'(last_at[g + group - 1] - last_at[g + 3]) / real'(group - 4);
      $display("FIGURE tile_cycles %0.2f (tiles %0d to %0d)", period, g + 4, g + group - 1);
      if (period_limit > 0 && period > real'(period_limit)) begin
        $display("Error: tiles %0d to %0d: %0.2f cycles a tile, limit %0d", g + 4, g + group - 1, period, period_limit);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS %s", directory);
    end else begin
      $display("FAIL %s: %0d errors", directory, errors);
    end
    $finish;
  end

endmodule
