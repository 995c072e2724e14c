`timescale 1ns / 1ps

module tb_feeder;

  logic          clk = 1'b0;
  logic          core_rst_n;
  logic          scan_en = 1'b0;
  logic          flush_valid;
  logic [1023:0] flush_data;
  logic          flush_last;
  logic [15:0]   flush_tag;
  logic          flush_ready_q;
  logic [7:0]    core_config;
  logic          core_config_loaded;
  logic [63:0]   slot_tag;
  logic          ev_tile_in;
  logic          ev_framing_error;
  logic          ev_cand_wait;
  logic          idle;
  logic [3:0]    read_cycles;
  logic          raw_req_valid;
  logic [1:0]    raw_req_slot;
  logic [3:0]    raw_req_block;
  logic [1:0]    raw_req_row;
  logic          raw_req_ready;
  logic          raw_row_valid;
  logic [511:0]  raw_row_data;
  logic [7:0]    tile_release;
  logic          slot_free;
  logic          plane_wr_valid;
  logic          plane_wr_ready;
  logic [1:0]    plane_wr_slot;
  logic [3:0]    plane_wr_block;
  logic [111:0]  plane_wr_plane;
  logic          plane_wr_coded;
  logic          north_bus_valid;
  logic [3:0]    north_bus_block;
  logic [1:0]    north_bus_row;
  logic [511:0]  north_bus_data;
  logic [7:0]    north_bus_config;
  logic [111:0]  north_bus_cand_plane;
  logic          north_bus_cand_valid;
  logic          east_bus_valid;
  logic [3:0]    east_bus_block;
  logic [1:0]    east_bus_row;
  logic [511:0]  east_bus_data;
  logic [7:0]    east_bus_config;
  logic [111:0]  east_bus_cand_plane;
  logic          east_bus_cand_valid;

  always #0.5 clk = ~clk;

  mce_feeder u_dut (.*);

  // test knobs
  int   valid_percent;
  int   raw_per_tile;
  int   raw_percent;
  int   bad_percent;
  int   code_latency;
  int   plane_latency;
  int   stream_latency;
  int   stall_begin;
  int   stall_length;
  bit   traffic_on;
  int   units_to_send;
  bit   config_changes;

  // counters and results
  longint cycle;
  int     errors;
  int     good_sent;
  int     units_sent;
  int     tiles_bused;
  int     tiles_freed;
  int     tiles_complete;
  int     expect_framing;
  int     seen_framing;
  int     seen_tile_in;
  int     seen_cand_wait;
  int     raw_rows_checked;
  int     min_latency;
  int     max_outstanding;
  bit     ready_seen_low_full;
  longint tile_start [256];
  longint tile_done_edge [256];

  // tile records by tile number since reset, modulo 16
  int          tile_uid    [16];
  logic [7:0]  tile_config [16];
  logic [15:0] tile_tag    [16];
  logic [15:0] tile_raw    [16];

  function automatic logic [31:0] mix(input int a, input int b, input int c);
    logic [31:0] x;
    x = 32'(a) * 32'h9E3779B1 ^ 32'(b) * 32'h85EBCA77 ^ 32'(c) * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic logic [1023:0] beat_data(input int uid, input int beat);
    logic [1023:0] d;
    for (int w = 0; w < 32; w++) begin
      d[32*w +: 32] = mix(uid, beat, w);
    end
    return d;
  endfunction

  function automatic logic [111:0] plane_of(input int uid, input int block);
    logic [127:0] p;
    for (int k = 0; k < 4; k++) begin
      p[32*k +: 32] = mix(uid, 1000 + block, k);
    end
    return p[111:0];
  endfunction

  // row r of block i: beat 2(4(i/4)+r)+(i mod 4)/2, words 0-1 or 2-3
  function automatic logic [511:0] block_row(input int uid, input int block, input int row);
    logic [1023:0] d;
    d = beat_data(uid, 2 * (4 * (block / 4) + row) + (block % 4) / 2);
    return d[512*(block % 2) +: 512];
  endfunction

  function automatic logic [15:0] raw_mask(input int uid);
    logic [15:0] m;
    m = 16'd0;
    if (raw_per_tile >= 16) begin
      m = 16'hFFFF;
    end else if (raw_per_tile > 0) begin
      for (int k = 0; k < raw_per_tile; k++) begin
        m[(k * 16 / raw_per_tile + uid) % 16] = 1'b1;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        m[i] = (mix(uid, 2000, i) % 100) < 32'(raw_percent);
      end
    end
    return m;
  endfunction

  // flush sender
  int  unit_uid;
  int  unit_kind;
  int  unit_length;
  int  unit_beat;
  bit  unit_good;
  int  unit_tile;
  bit  unit_open;
  int  next_uid;

  task automatic open_unit();
    unit_uid    = next_uid;
    next_uid    = next_uid + 1;
    unit_beat   = 0;
    unit_kind   = 0;
    unit_length = 32;
    if (bad_percent > 0 && ($urandom % 100) < 32'(bad_percent)) begin
      unit_kind = 1 + int'($urandom % 2);
      if (unit_kind == 1) begin
        unit_length = 1 + int'($urandom % 31);
      end
    end
    unit_good = unit_kind == 0;
    unit_open = 1'b1;
  endtask

  // packer model queues
  int     block_tile   [1024];
  int     block_index  [1024];
  longint block_arrive [1024];
  int     block_head;
  int     header_head;
  int     block_tail;

  int          plane_tile_q  [1024];
  int          plane_block_q [1024];
  longint      plane_due_q   [1024];
  int          plane_head;
  int          plane_tail;

  longint free_due [64];
  int     free_head;
  int     free_tail;

  longint      raw_due      [64];
  logic [511:0] raw_expect  [64];
  int          raw_head;
  int          raw_tail;

  int  packer_row;
  bit  packer_raw;
  bit  check_pending;
  int  sent     [8];
  int  released [8];

  // bus monitor expectation
  int  bus_tile;
  int  bus_pair;
  int  bus_row;
  longint issue_due [64];
  int  issue_head;
  int  issue_tail;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic reset_models();
    block_head = 0;
    header_head = 0;
    block_tail = 0;
    plane_head = 0;
    plane_tail = 0;
    free_head = 0;
    free_tail = 0;
    raw_head = 0;
    raw_tail = 0;
    issue_head = 0;
    issue_tail = 0;
    packer_raw = 1'b0;
    packer_row = 0;
    check_pending = 1'b0;
    bus_tile = 0;
    bus_pair = 0;
    bus_row = 0;
    good_sent = 0;
    tiles_bused = 0;
    tiles_freed = 0;
    tiles_complete = 0;
    for (int p = 0; p < 8; p++) begin
      sent[p] = 0;
      released[p] = 0;
    end
  endtask

  // check of the staged beats of tile n, one edge after its last write
  task automatic check_staged(input int n);
    int uid;
    logic [1023:0] d;
    logic [255:0] word;
    uid = tile_uid[n % 16];
    for (int b = 0; b < 32; b++) begin
      d = beat_data(uid, b);
      for (int w = 0; w < 4; w++) begin
        case (4 * (n % 2) + w)
          0: word = u_dut.u_stage.g_bank[0].u_sram.u_ram.mem[{1'(n / 2), 5'(b)}];
          1: word = u_dut.u_stage.g_bank[1].u_sram.u_ram.mem[{1'(n / 2), 5'(b)}];
          2: word = u_dut.u_stage.g_bank[2].u_sram.u_ram.mem[{1'(n / 2), 5'(b)}];
          3: word = u_dut.u_stage.g_bank[3].u_sram.u_ram.mem[{1'(n / 2), 5'(b)}];
          4: word = u_dut.u_stage.g_bank[4].u_sram.u_ram.mem[{1'(n / 2), 5'(b)}];
          5: word = u_dut.u_stage.g_bank[5].u_sram.u_ram.mem[{1'(n / 2), 5'(b)}];
          6: word = u_dut.u_stage.g_bank[6].u_sram.u_ram.mem[{1'(n / 2), 5'(b)}];
          default: word = u_dut.u_stage.g_bank[7].u_sram.u_ram.mem[{1'(n / 2), 5'(b)}];
        endcase
        if (word !== d[256*w +: 256]) begin
          fail($sformatf("tile %0d beat %0d word %0d staged wrongly", n, b, w));
        end
      end
    end
  endtask

  task automatic check_row(input string arm, input int block, input logic [3:0] bus_block, input logic [1:0] bus_row_in,
                           input logic [511:0] data, input logic [7:0] config_in, input logic [111:0] cand_plane,
                           input logic cand_valid);
    int uid;
    bit expect_valid;
    uid = tile_uid[bus_tile % 16];
    if (bus_block !== 4'(block) || bus_row_in !== 2'(bus_row)) begin
      fail($sformatf("%s bus carries block %0d row %0d, expected block %0d row %0d of tile %0d", arm, bus_block, bus_row_in, block, bus_row, bus_tile));
    end
    if (data !== block_row(uid, block, bus_row)) begin
      fail($sformatf("%s bus data wrong, tile %0d block %0d row %0d", arm, bus_tile, block, bus_row));
    end
    if (bus_row == 3) begin
      if (config_in !== tile_config[bus_tile % 16]) begin
        fail($sformatf("%s bus configuration %h, expected %h", arm, config_in, tile_config[bus_tile % 16]));
      end
      expect_valid = bus_tile > 0 && !tile_raw[(bus_tile - 1) % 16][block];
      if (cand_valid !== expect_valid) begin
        fail($sformatf("%s candidate valid %0d, expected %0d, tile %0d block %0d", arm, cand_valid, expect_valid, bus_tile, block));
      end else if (expect_valid && cand_plane !== plane_of(tile_uid[(bus_tile - 1) % 16], block)) begin
        fail($sformatf("%s candidate plane wrong, tile %0d block %0d", arm, bus_tile, block));
      end
    end
  endtask

  // one edge of the whole bench
  always @(posedge clk) begin
    int p;
    int n;
    int i;
    cycle = cycle + 1;
    tile_release <= 8'd0;
    slot_free    <= 1'b0;

    if (!core_rst_n) begin
      raw_req_valid  <= 1'b0;
      plane_wr_valid <= 1'b0;
      if (!unit_open) begin
        flush_valid <= 1'b0;
      end
    end else begin

      // events
      if (ev_framing_error) seen_framing = seen_framing + 1;
      if (ev_cand_wait) seen_cand_wait = seen_cand_wait + 1;
      if (check_pending) begin
        check_staged(tiles_complete);
        tiles_complete = tiles_complete + 1;
      end
      check_pending = ev_tile_in;
      if (ev_tile_in) begin
        seen_tile_in = seen_tile_in + 1;
      end

      // flush sender, a beat is taken at this edge
      if (flush_valid && flush_ready_q) begin
        if (unit_beat == 0) begin
          if ((good_sent - tiles_freed) > 3) begin
            fail("a first beat was taken while four tiles were resident");
          end
          if (unit_good) begin
            unit_tile = good_sent;
            tile_uid[unit_tile % 16]    = unit_uid;
            tile_config[unit_tile % 16] = core_config;
            tile_tag[unit_tile % 16]    = flush_tag;
            tile_raw[unit_tile % 16]    = raw_mask(unit_uid);
          end
        end
        unit_beat = unit_beat + 1;
        if (unit_beat == unit_length) begin
          unit_open = 1'b0;
          units_sent = units_sent + 1;
          if (unit_good) begin
            tile_done_edge[unit_tile % 256] = cycle;
            good_sent = good_sent + 1;
          end else begin
            expect_framing = expect_framing + 1;
          end
        end
      end
      if (!flush_ready_q && ((good_sent - tiles_freed) == 4)) begin
        ready_seen_low_full = 1'b1;
      end
      if (!(flush_valid && !flush_ready_q)) begin
        if (!unit_open && traffic_on && units_sent < units_to_send) begin
          open_unit();
        end
        if (unit_open && ($urandom % 100) < 32'(valid_percent)) begin
          flush_valid <= 1'b1;
          flush_data  <= beat_data(unit_uid, unit_beat);
          flush_last  <= (unit_kind == 0 && unit_beat == 31) || (unit_kind == 1 && unit_beat == unit_length - 1);
          flush_tag   <= 16'(unit_uid);
        end else begin
          flush_valid <= 1'b0;
          flush_data  <= 'x;
        end
      end
      if (config_changes && ($urandom % 50) == 0) begin
        core_config <= 8'($urandom);
      end

      // the four-cycle read path
      if (u_dut.read_issue) begin
        issue_due[issue_tail % 64] = cycle + 4;
        issue_tail = issue_tail + 1;
      end
      if (north_bus_valid) begin
        if (issue_head == issue_tail || issue_due[issue_head % 64] != cycle) begin
          fail("bus row not exactly four edges after its cycle-0 register");
        end
        issue_head = issue_head + 1;
      end else if (issue_head != issue_tail && issue_due[issue_head % 64] <= cycle) begin
        fail("a read row never reached the bus");
        issue_head = issue_head + 1;
      end

      // bus monitor
      if (north_bus_valid != east_bus_valid) begin
        fail("north and east rows out of step");
      end
      if (north_bus_valid) begin
        if (bus_tile >= good_sent) begin
          fail("a row of a tile that was never complete");
        end
        if (bus_row == 0) begin
          sent[(2 * bus_pair) % 8] = sent[(2 * bus_pair) % 8] + 1;
          sent[(2 * bus_pair + 1) % 8] = sent[(2 * bus_pair + 1) % 8] + 1;
          for (int q = 0; q < 8; q++) begin
            if (sent[q] - released[q] > max_outstanding) max_outstanding = sent[q] - released[q];
            if (sent[q] - released[q] > 4) fail($sformatf("partition %0d has five blocks outstanding", q));
          end
          if (bus_pair == 0) begin
            tile_start[bus_tile % 256] = cycle;
            if (int'(cycle - tile_done_edge[bus_tile % 256]) < min_latency) begin
              min_latency = int'(cycle - tile_done_edge[bus_tile % 256]);
            end
          end
        end
        check_row("north", 2 * bus_pair, north_bus_block, north_bus_row, north_bus_data, north_bus_config, north_bus_cand_plane, north_bus_cand_valid);
        check_row("east", 2 * bus_pair + 1, east_bus_block, east_bus_row, east_bus_data, east_bus_config, east_bus_cand_plane, east_bus_cand_valid);
        if (bus_row == 3) begin
          block_tile[block_tail % 1024] = bus_tile;
          block_index[block_tail % 1024] = 2 * bus_pair;
          block_arrive[block_tail % 1024] = cycle;
          block_tail = block_tail + 1;
          block_tile[block_tail % 1024] = bus_tile;
          block_index[block_tail % 1024] = 2 * bus_pair + 1;
          block_arrive[block_tail % 1024] = cycle;
          block_tail = block_tail + 1;
        end
        bus_row = bus_row + 1;
        if (bus_row == 4) begin
          bus_row = 0;
          bus_pair = bus_pair + 1;
          if (bus_pair == 8) begin
            bus_pair = 0;
            bus_tile = bus_tile + 1;
            tiles_bused = tiles_bused + 1;
          end
        end
      end

      // raw rows come exactly two edges after the grant
      if (raw_row_valid) begin
        if (raw_head == raw_tail || raw_due[raw_head % 64] != cycle) begin
          fail("raw row at the wrong edge");
        end else if (raw_row_data !== raw_expect[raw_head % 64]) begin
          fail("raw row data wrong");
        end
        raw_rows_checked = raw_rows_checked + 1;
        raw_head = raw_head + 1;
      end else if (raw_head != raw_tail && raw_due[raw_head % 64] <= cycle) begin
        fail("raw row missing");
        raw_head = raw_head + 1;
      end

      // packer: blocks in order, raw rows re-read, then the partition released
      if (packer_raw && raw_req_ready) begin
        n = block_tile[block_head % 1024];
        i = block_index[block_head % 1024];
        raw_due[raw_tail % 64] = cycle + 3;
        raw_expect[raw_tail % 64] = block_row(tile_uid[n % 16], i, packer_row);
        raw_tail = raw_tail + 1;
        packer_row = packer_row + 1;
        if (packer_row == 4) begin
          packer_raw = 1'b0;
          tile_release[i % 8] <= 1'b1;
          released[i % 8] = released[i % 8] + 1;
          block_head = block_head + 1;
          if (i == 15) begin
            free_due[free_tail % 64] = cycle + 64'(stream_latency);
            free_tail = free_tail + 1;
          end
        end else begin
          raw_req_row <= 2'(packer_row);
        end
      end
      if (!packer_raw) begin
        raw_req_valid <= 1'b0;
      end
      // headers are collected in order and their planes written back
      if (header_head != block_tail && cycle >= block_arrive[header_head % 1024] + 64'(code_latency)) begin
        plane_tile_q[plane_tail % 1024] = block_tile[header_head % 1024];
        plane_block_q[plane_tail % 1024] = block_index[header_head % 1024];
        plane_due_q[plane_tail % 1024] = cycle + 64'(plane_latency);
        plane_tail = plane_tail + 1;
        header_head = header_head + 1;
      end

      // the stream stall holds raw re-reads, releases and slots
      if (!packer_raw && block_head != header_head && !(cycle >= 64'(stall_begin) && cycle < 64'(stall_begin + stall_length))) begin
        n = block_tile[block_head % 1024];
        i = block_index[block_head % 1024];
        if (tile_raw[n % 16][i]) begin
          packer_raw = 1'b1;
          packer_row = 0;
          raw_req_valid <= 1'b1;
          raw_req_slot <= 2'(n % 4);
          raw_req_block <= 4'(i);
          raw_req_row <= 2'd0;
        end else begin
          tile_release[i % 8] <= 1'b1;
          released[i % 8] = released[i % 8] + 1;
          block_head = block_head + 1;
          if (i == 15) begin
            free_due[free_tail % 64] = cycle + 64'(stream_latency);
            free_tail = free_tail + 1;
          end
        end
      end

      // plane write-back
      if (plane_wr_valid && plane_wr_ready) begin
        plane_head = plane_head + 1;
      end
      if (plane_head != plane_tail && plane_due_q[plane_head % 1024] <= cycle + 1) begin
        n = plane_tile_q[plane_head % 1024];
        i = plane_block_q[plane_head % 1024];
        plane_wr_valid <= 1'b1;
        plane_wr_slot  <= 2'(n % 4);
        plane_wr_block <= 4'(i);
        plane_wr_plane <= plane_of(tile_uid[n % 16], i);
        plane_wr_coded <= !tile_raw[n % 16][i];
      end else begin
        plane_wr_valid <= 1'b0;
      end

      // slot release after the stream
      if (free_head != free_tail && free_due[free_head % 64] <= cycle) begin
        if (slot_tag[16 * (tiles_freed % 4) +: 16] !== tile_tag[tiles_freed % 16]) begin
          fail($sformatf("slot tag of tile %0d is %h, expected %h", tiles_freed, slot_tag[16 * (tiles_freed % 4) +: 16], tile_tag[tiles_freed % 16]));
        end
        slot_free <= 1'b1;
        free_head = free_head + 1;
        tiles_freed = tiles_freed + 1;
      end
    end
  end

  task automatic do_reset(input int length, input int config_delay);
    core_rst_n <= 1'b0;
    core_config_loaded <= 1'b0;
    repeat (length) @(posedge clk);
    reset_models();
    core_rst_n <= 1'b1;
    for (int k = 0; k < config_delay; k++) begin
      @(posedge clk);
      if (flush_ready_q) begin
        fail("flush_ready high before the configuration arrived");
      end
    end
    core_config_loaded <= 1'b1;
    if (read_cycles !== 4'd0) begin
      fail($sformatf("read_cycles %0d after a core reset", read_cycles));
    end
  endtask

  task automatic drain(input int limit);
    int k;
    k = 0;
    while (k < limit && !(units_sent == units_to_send && !unit_open && tiles_freed == good_sent && idle)) begin
      @(posedge clk);
      k = k + 1;
    end
    if (k == limit) begin
      fail($sformatf("traffic did not drain: sent %0d of %0d units, %0d good, %0d on the bus, %0d freed",
                     units_sent, units_to_send, good_sent, tiles_bused, tiles_freed));
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic start_phase(input string name, input int units);
    $display("phase %s", name);
    traffic_on = 1'b0;
    do_reset(4, 6);
    units_sent = 0;
    units_to_send = units;
    expect_framing = 0;
    seen_framing = 0;
    seen_tile_in = 0;
    seen_cand_wait = 0;
    raw_rows_checked = 0;
    min_latency = 1000000;
    max_outstanding = 0;
    ready_seen_low_full = 1'b0;
    stall_begin = 0;
    stall_length = 0;
    traffic_on = 1'b1;
  endtask

  function automatic real period(input int first, input int last);
    return real'(tile_start[last % 256] - tile_start[first % 256]) / real'(last - first);
  endfunction

  task automatic check_counts(input string name);
    if (seen_tile_in != good_sent) fail($sformatf("%s: %0d tile-in events for %0d tiles", name, seen_tile_in, good_sent));
    if (seen_framing != expect_framing) fail($sformatf("%s: %0d framing events, expected %0d", name, seen_framing, expect_framing));
    if (tiles_bused != good_sent) fail($sformatf("%s: %0d tiles read of %0d", name, tiles_bused, good_sent));
    if (good_sent > 0 && read_cycles !== 4'd4) fail($sformatf("%s: read_cycles %0d, expected 4", name, read_cycles));
  endtask

  initial begin
    real figure;
    cycle = 0;
    errors = 0;
    next_uid = 1;
    unit_open = 1'b0;
    unit_beat = 0;
    flush_valid = 1'b0;
    flush_data = '0;
    flush_last = 1'b0;
    flush_tag = 16'd0;
    core_config = 8'h3F;
    core_config_loaded = 1'b0;
    raw_req_valid = 1'b0;
    raw_req_slot = 2'd0;
    raw_req_block = 4'd0;
    raw_req_row = 2'd0;
    tile_release = 8'd0;
    slot_free = 1'b0;
    plane_wr_valid = 1'b0;
    plane_wr_slot = 2'd0;
    plane_wr_block = 4'd0;
    plane_wr_plane = '0;
    plane_wr_coded = 1'b0;
    traffic_on = 1'b0;
    config_changes = 1'b0;
    core_rst_n = 1'b0;
    void'($urandom(7));
    reset_models();

    // mixed traffic with gaps, raw blocks and configuration changes
    valid_percent = 70;
    raw_per_tile = 0;
    raw_percent = 10;
    bad_percent = 0;
    code_latency = 16;
    plane_latency = 0;
    stream_latency = 8;
    config_changes = 1'b1;
    start_phase("mixed", 24);
    drain(20000);
    check_counts("mixed");
    $display("  tiles %0d, raw rows %0d, candidate waits %0d, least latency from last beat to first bus row %0d",
             good_sent, raw_rows_checked, seen_cand_wait, min_latency);
    config_changes = 1'b0;

    // framing errors between good tiles
    bad_percent = 35;
    start_phase("framing", 40);
    drain(30000);
    check_counts("framing");
    $display("  units %0d, good tiles %0d, framing errors %0d", units_sent, good_sent, seen_framing);
    if (expect_framing == 0) fail("framing phase sent no bad tile");
    bad_percent = 0;

    // full rate, no raw block
    valid_percent = 100;
    raw_percent = 0;
    start_phase("rate", 40);
    drain(20000);
    check_counts("rate");
    figure = period(8, 36);
    $display("FIGURE tile_cycles %0.2f (candidate waits %0d)", figure, seen_cand_wait);
    if (figure > 32.01) fail("full-rate tiles slower than 32 cycles");
    if (seen_cand_wait != 0) fail("candidate waits at full rate");

    // r raw blocks a tile
    for (int r = 1; r <= 4; r = r * 2) begin
      raw_per_tile = r;
      start_phase($sformatf("raw%0d", r), 36);
      drain(30000);
      check_counts("raw");
      figure = period(8, 32);
      $display("FIGURE raw%0d_tile_cycles %0.2f (about %0d when the re-reads fall evenly on both groups, %0d when each costs its four cycles)",
               r, figure, 32 + 2 * r, 32 + 4 * r);
      if (figure > real'(32 + 4 * r) + 1.0) fail("raw tiles slower than 32 + 4r cycles");
    end

    // all raw
    raw_per_tile = 16;
    start_phase("allraw", 24);
    drain(40000);
    check_counts("allraw");
    figure = period(6, 22);
    $display("FIGURE raw_tile_cycles %0.2f", figure);
    if (figure > 66.0) fail("all-raw tiles slower than 66 cycles");
    raw_per_tile = 0;

    // the packer stops for a while: credits and slots fill up
    start_phase("stall", 24);
    stall_begin = int'(cycle) + 200;
    stall_length = 400;
    drain(30000);
    check_counts("stall");
    $display("  most blocks outstanding at a partition %0d, flush_ready low with four tiles resident %0d", max_outstanding, ready_seen_low_full);
    if (max_outstanding != 4) fail("credits never reached four during the stall");
    if (!ready_seen_low_full) fail("flush_ready never seen low with four tiles resident");

    // late plane write-back holds the next tile's pairs
    plane_latency = 40;
    start_phase("interlock", 12);
    drain(30000);
    check_counts("interlock");
    $display("  candidate waits %0d", seen_cand_wait);
    if (seen_cand_wait == 0) fail("late planes caused no candidate wait");
    plane_latency = 0;

    // core resets in mid-traffic, the sender either restarting or finishing its tile
    valid_percent = 80;
    raw_percent = 10;
    start_phase("reset", 400);
    for (int k = 0; k < 6; k++) begin
      repeat (150 + int'($urandom % 300)) @(posedge clk);
      traffic_on = 1'b0;
      if (unit_open && unit_kind == 0 && (k % 2) == 1) begin
        if (unit_beat != 0) begin
          unit_good = 1'b0;
        end
      end else begin
        unit_open = 1'b0;
      end
      do_reset(2 + k, 3 + k);
      units_sent = 0;
      traffic_on = 1'b1;
      $display("  reset %0d done at cycle %0d", k, cycle);
    end
    units_to_send = 10;
    units_sent = 0;
    drain(30000);
    $display("  after the last reset: %0d good tiles, all read and freed, read_cycles %0d", good_sent, read_cycles);
    if (good_sent == 0) fail("no tile after the resets");
    if (read_cycles !== 4'd4) fail($sformatf("read_cycles %0d after the resets, expected 4", read_cycles));

    $display("feeder unit test: %0d errors", errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
