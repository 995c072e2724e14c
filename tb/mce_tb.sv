module mce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // cycles from the edge that takes the last flush beat of a lone uniform tile
  // to its first stream beat, with the encoder idle and stream_ready high; 0
  // leaves the check off until the specification states the number
  localparam int READ_PATH_LATENCY = 59;

  localparam int MAX_TILES = 1024;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_STREAM = 16384;
  localparam int BEATS_PER_TILE = 32;
  localparam int BLOCKS_PER_TILE = 16;
  localparam int RESIDENT_TILES = 4;
  localparam int FILL_TILES = 4;
  localparam int MIN_PERIODS = 4;
  localparam real TILE_CYCLES_LIMIT = 32.0;
  localparam real RAW_TILE_CYCLES_LIMIT = 66.0;
  localparam int PERIOD_SLACK = 1;
  localparam int RAW_BLOCK_CYCLES = 4;
  localparam int ALL_RAW_CYCLES = 65;
  localparam int READ_PATH_CYCLES = 4;
  // after rst_n rises the core needs two edges of its synchronizer and the
  // configuration's return crossing of two more before flush_ready can rise
  localparam int RELEASE_QUIET = 4;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int REG_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 40;

  localparam real REG_PERIOD = 5.0;
  localparam real REG_PHASE = 1.3;
  localparam real REG_SKEW = 1.0;
  localparam real REG_RESET_SKEW = 0.1;

  localparam logic [7:0] ADDR_CONFIG = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_TILES_IN = 8'h08;
  localparam logic [7:0] ADDR_TILES_OUT = 8'h0C;
  localparam logic [7:0] ADDR_RAW_BLOCKS = 8'h10;
  localparam logic [7:0] ADDR_CAND_WAITS = 8'h14;
  localparam logic [7:0] ADDR_ID = 8'h18;
  localparam logic [7:0] ADDR_READ_CYCLES = 8'h1C;
  localparam logic [7:0] ADDR_UNLISTED = 8'h40;
  localparam logic [31:0] ID_VALUE = 32'h4D43_4531;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0008;
  localparam logic [7:0] DEFAULT_CONFIG = 8'hFF;
  localparam logic [7:0] HELD_CONFIG = 8'h55;
  localparam logic [31:0] UNIFORM_COLOR = 32'h5A3C_9612;
  localparam logic [15:0] UNIFORM_TAG = 16'hC0DE;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic flush_valid = 1'b0;
  logic [1023:0] flush_data = '0;
  logic flush_last = 1'b0;
  logic [15:0] flush_tag = '0;
  logic stream_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [80:0] scan_in = '0;
  wire flush_ready;
  wire stream_valid;
  wire [511:0] stream_data;
  wire stream_last;
  wire [15:0] stream_tag;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [80:0] scan_out;

  mce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_data(flush_data),
    .flush_last(flush_last),
    .flush_tag(flush_tag),
    .stream_valid(stream_valid),
    .stream_ready(stream_ready),
    .stream_data(stream_data),
    .stream_last(stream_last),
    .stream_tag(stream_tag),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  string after_name = "";
  real clk_period = 0.888;
  int seed = 1;
  int cycle_limit = 60000;
  bit setup_done = 1'b0;
  bit started = 1'b0;
  bit measure_tile_cycles = 1'b0;
  bit measure_raw_cycles = 1'b0;
  bit check_periods = 1'b0;
  bit random_traffic = 1'b0;
  bit stall_traffic = 1'b0;
  bit require_cand_waits_zero = 1'b0;
  bit measure_latency = 1'b0;
  bit require_busy_reset = 1'b0;
  bit early_config = 1'b0;
  bit late_core_reset = 1'b0;
  bit config_write_busy = 1'b0;
  bit race_busy = 1'b0;
  bit race_clear = 1'b0;

  // case data; every entry is filled with ones before the files are read, and
  // a line read clears its top bits, so a missing or extra line is seen
  logic [63:0] tile_mem [MAX_TILES];
  logic [1027:0] flush_mem [MAX_BEATS];
  logic [512:0] stream_mem [MAX_STREAM];
  int tile_count = 0;
  int case_tiles = 0;
  int beat_total = 0;
  int stream_total = 0;
  int tile_start [MAX_TILES + 1];
  int stream_offset [MAX_TILES + 1];
  int beat_owner [MAX_BEATS];
  int beat_tile [MAX_STREAM];

  // results per tile
  int first_cycle [MAX_TILES];
  int last_cycle [MAX_TILES];
  int take_cycle [MAX_TILES];
  bit paused_before [MAX_TILES];

  // progress and checks
  int cycle = 0;
  int reg_cycle = 0;
  int progress_cycle = 0;
  int error_count = 0;
  int release_cycle = -100;
  int taken_count = 0;
  int take_tile = 0;
  int last_take_edge = 0;
  int flush_limit = 0;
  int offer_index = 0;
  int stream_index = 0;
  int stream_beats_seen = 0;
  int tiles_out_seen = 0;
  int stream_mismatches = 0;
  int skipped_tiles = 0;
  int skipped_beats = 0;
  int cut_tile = 0;
  bit cut_request = 1'b0;
  bit stream_ready_at_edge = 1'b0;
  bit stream_busy = 1'b0;
  bit flush_ready_seen = 1'b0;
  int segment_start = 0;
  logic [7:0] current_config = DEFAULT_CONFIG;
  bit reg_reset_busy = 1'b0;
  bit stream_hold = 1'b0;
  int core_resets = 0;
  int reg_resets = 0;
  int config_writes = 0;
  int framing_checks = 0;
  int reg_accesses = 0;
  int gap_cycles = 0;
  int idle_cycles = 0;
  int refused_cycles = 0;
  int ready_low_cycles = 0;
  logic [31:0] flush_random = 32'h1;
  logic [31:0] ready_random = 32'h1;
  int gap_left = 0;
  int ready_low_left = 0;

  // tile fields
  function automatic logic [15:0] tile_tag(input int t);
    return tile_mem[t][15:0];
  endfunction

  function automatic logic [7:0] tile_config(input int t);
    return tile_mem[t][23:16];
  endfunction

  function automatic int tile_beats(input int t);
    return int'(tile_mem[t][31:24]);
  endfunction

  function automatic int tile_expect(input int t);
    return int'(tile_mem[t][39:32]);
  endfunction

  function automatic int tile_raw(input int t);
    return int'(tile_mem[t][47:40]);
  endfunction

  function automatic bit tile_dropped(input int t);
    return tile_mem[t][48];
  endfunction

  function automatic bit tile_core_reset(input int t);
    return tile_mem[t][49];
  endfunction

  function automatic bit tile_reg_reset(input int t);
    return tile_mem[t][50];
  endfunction

  function automatic int tile_end(input int t);
    return tile_start[t] + tile_beats(t);
  endfunction

  function automatic int tile_bound(input int t);
    int bound;
    if (tile_raw(t) == BLOCKS_PER_TILE)
      return ALL_RAW_CYCLES;
    bound = BEATS_PER_TILE + RAW_BLOCK_CYCLES * tile_raw(t);
    if (tile_expect(t) > bound)
      bound = tile_expect(t);
    return bound;
  endfunction

  // the cycle of slack covers the arbitration of raw re-reads against flush
  // writes, so a tile without raw blocks gets none
  function automatic int period_slack(input int t);
    if (tile_raw(t) > 0)
      return PERIOD_SLACK;
    return 0;
  endfunction

  function automatic bit tiles_alike(input int a, input int b);
    return tile_raw(a) == tile_raw(b) && tile_expect(a) == tile_expect(b);
  endfunction

  // a tile that ends in flush_last or in a 32nd beat raises framing_error
  // when dropped; one cut short by a core reset does not
  function automatic bit framing_check_due(input int t);
    bit terminated;
    terminated = flush_mem[tile_end(t) - 1][1024] || tile_beats(t) >= BEATS_PER_TILE;
    return tile_dropped(t) && terminated;
  endfunction

  function automatic bit pause_due(input int t);
    return tile_core_reset(t) || tile_reg_reset(t) || tile_config(t) != current_config;
  endfunction

  function automatic logic [31:0] config_word(input logic [7:0] value);
    return {18'b0, value[7:2], 6'b0, value[1:0]};
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // case files
  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // a case is read in after the tiles already loaded, so that a run can offer
  // a second case's tiles right after the first's
  function automatic bit read_case(input string name);
    string directory;
    int first;
    directory = {case_root, "/", name};
    if (!readable({directory, "/tiles.hex"}) || !readable({directory, "/flush.hex"}) ||
        !readable({directory, "/stream.hex"})) begin
      fail({"case files missing in ", directory});
      return 1'b0;
    end
    first = tile_count;
    $readmemh({directory, "/tiles.hex"}, tile_mem, first);
    $readmemh({directory, "/flush.hex"}, flush_mem, beat_total);
    $readmemh({directory, "/stream.hex"}, stream_mem, stream_total);

    while (tile_count < MAX_TILES - 1 && tile_mem[tile_count][63:51] == '0)
      tile_count++;
    if (tile_count == first || tile_count > MAX_TILES - 8) begin
      fail($sformatf("%s/tiles.hex holds %0d tiles", name, tile_count - first));
      return 1'b0;
    end
    for (int t = first; t < tile_count; t++) begin
      tile_start[t] = beat_total;
      stream_offset[t] = stream_total;
      if (tile_beats(t) == 0 || (tile_dropped(t) && tile_expect(t) != 0)) begin
        fail($sformatf("tile %0d has an inconsistent line in tiles.hex", t));
        return 1'b0;
      end
      for (int b = 0; b < tile_beats(t); b++)
        beat_owner[beat_total + b] = t;
      for (int b = 0; b < tile_expect(t); b++)
        beat_tile[stream_total + b] = t;
      beat_total += tile_beats(t);
      stream_total += tile_expect(t);
      if (beat_total > MAX_BEATS - 64 || stream_total > MAX_STREAM - 8) begin
        fail("case larger than the bench's memories");
        return 1'b0;
      end
    end
    tile_start[tile_count] = beat_total;
    stream_offset[tile_count] = stream_total;
    if (flush_mem[beat_total - 1][1027:1025] != 3'b000 || flush_mem[beat_total][1025] != 1'b1) begin
      fail($sformatf("%s/flush.hex does not hold the beats that its tiles.hex offers", name));
      return 1'b0;
    end
    if ((stream_total > 0 && stream_mem[stream_total - 1][512] != 1'b0) || stream_mem[stream_total][512] != 1'b1) begin
      fail($sformatf("%s/stream.hex does not hold the beats that its tiles.hex expects", name));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_case();
    for (int i = 0; i < MAX_TILES; i++)
      tile_mem[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++)
      flush_mem[i] = '1;
    for (int i = 0; i < MAX_STREAM; i++)
      stream_mem[i] = '1;
    if (!read_case(test_name))
      return 1'b0;
    if (after_name != "" && !read_case(after_name))
      return 1'b0;
    for (int t = 0; t < MAX_TILES; t++) begin
      first_cycle[t] = -1;
      last_cycle[t] = -1;
      take_cycle[t] = -1;
      paused_before[t] = 1'b0;
    end
    case_tiles = tile_count;
    return 1'b1;
  endfunction

  // clocks
  initial begin
    wait (setup_done);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk)
    cycle++;

  always @(negedge reg_clk)
    reg_cycle++;

  // port monitor, sampling each clk cycle at the falling edge where every
  // output has settled; a handshake seen here completes at the next rising edge
  always @(negedge clk) begin
    if (cut_request) begin
      cut_request = 1'b0;
      if (stream_index > stream_offset[cut_tile]) begin
        fail("stream beats arrived for tiles offered after the core reset");
      end else begin
        for (int t = segment_start; t < cut_tile; t++)
          if (tile_expect(t) > 0 && last_cycle[t] < 0)
            skipped_tiles++;
        skipped_beats += stream_offset[cut_tile] - stream_index;
        stream_index = stream_offset[cut_tile];
      end
    end

    if (cycle >= 3) begin
      if (!rst_n && flush_ready)
        fail("flush_ready high while rst_n is asserted");
      if (!rst_n && stream_valid)
        fail("stream_valid high while rst_n is asserted");
      if (rst_n && cycle - release_cycle <= RELEASE_QUIET && flush_ready)
        fail($sformatf("flush_ready high %0d cycles after rst_n was released", cycle - release_cycle));
      if (stream_valid && !stream_ready_at_edge)
        fail("stream_valid in a cycle after an edge at which stream_ready was low");
    end
    stream_ready_at_edge = stream_ready;
    stream_busy = stream_valid;
    flush_ready_seen = flush_ready;
    if (started && rst_n && taken_count < flush_limit) begin
      if (!flush_valid)
        idle_cycles++;
      else if (!flush_ready)
        refused_cycles++;
    end

    if (flush_valid && flush_ready) begin
      if (offer_index != taken_count)
        fail("flush beat taken out of order");
      taken_count++;
      last_take_edge = cycle + 1;
      progress_cycle = cycle;
      while (take_tile < tile_count && taken_count >= tile_end(take_tile)) begin
        take_cycle[take_tile] = cycle + 1;
        take_tile++;
      end
    end

    if (stream_valid) begin
      progress_cycle = cycle;
      stream_beats_seen++;
      check_stream_beat();
    end
  end

  task automatic check_stream_beat();
    int t;
    int local_beat;
    bit expect_last;
    logic [511:0] expect_data;
    if (stream_index >= stream_total) begin
      fail($sformatf("extra stream beat (tag 0x%04h, last %0b) after the %0d expected", stream_tag, stream_last,
                     stream_total));
      return;
    end
    t = beat_tile[stream_index];
    local_beat = stream_index - stream_offset[t];
    expect_last = local_beat == tile_expect(t) - 1;
    expect_data = stream_mem[stream_index][511:0];
    if (local_beat == 0)
      first_cycle[t] = cycle;
    if (stream_data != expect_data || stream_last != expect_last || stream_tag != tile_tag(t)) begin
      stream_mismatches++;
      if (stream_tag != tile_tag(t))
        fail($sformatf("tile %0d beat %0d: stream_tag 0x%04h, expected 0x%04h", t, local_beat, stream_tag,
                       tile_tag(t)));
      if (stream_last != expect_last)
        fail($sformatf("tile %0d beat %0d: stream_last %0b, expected %0b", t, local_beat, stream_last,
                       expect_last));
      if (stream_data != expect_data)
        for (int bit_index = 0; bit_index < 512; bit_index++)
          if (stream_data[bit_index] != expect_data[bit_index]) begin
            fail($sformatf("tile %0d beat %0d: stream_data differs first at bit %0d (tile bit %0d)", t,
                           local_beat, bit_index, 512 * local_beat + bit_index));
            break;
          end
    end
    stream_index++;
    if (expect_last) begin
      last_cycle[t] = cycle;
      tiles_out_seen++;
    end
  endtask

  always @(negedge reg_clk) begin
    if (reg_cycle >= 3 && !reg_rst_n && reg_ack)
      fail("reg_ack high while reg_rst_n is asserted");
    if (reg_ack)
      progress_cycle = cycle;
  end

  // watchdog
  always @(posedge clk) begin
    if (started && (cycle - progress_cycle > PROGRESS_LIMIT || cycle > cycle_limit)) begin
      fail($sformatf("watchdog: no progress since cycle %0d (flush beats taken %0d of %0d, stream beats %0d of %0d)",
                     progress_cycle, taken_count, flush_limit, stream_index, stream_total));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // flush sender: holds a beat until it is taken, and in random runs leaves
  // gaps only between beats
  always @(posedge clk) begin
    #(clk_period / 10.0);
    if (flush_valid && taken_count > offer_index)
      flush_valid = 1'b0;
    if (!flush_valid && taken_count < flush_limit) begin
      if (random_traffic && gap_left == 0) begin
        flush_random = next_random(flush_random);
        if (flush_random[6:0] == 7'd0)
          gap_left = 8 + int'(flush_random[12:8]);
        else if (flush_random[17:16] == 2'd0)
          gap_left = 1;
      end
      if (gap_left > 0) begin
        gap_left--;
        gap_cycles++;
      end else begin
        offer_index = taken_count;
        flush_data = flush_mem[offer_index][1023:0];
        flush_last = flush_mem[offer_index][1024];
        flush_tag = tile_tag(beat_owner[offer_index]);
        flush_valid = 1'b1;
      end
    end
  end

  // stream_ready: high, random with low bursts, or held low for a stall
  always @(posedge clk) begin
    #(clk_period / 10.0);
    if (stall_traffic && stream_hold) begin
      stream_ready = 1'b0;
    end else if (random_traffic && started) begin
      ready_random = next_random(ready_random);
      if (ready_low_left == 0 && ready_random[5:0] == 6'd0)
        ready_low_left = 16 + int'(ready_random[13:8]);
      if (ready_low_left > 0) begin
        ready_low_left--;
        stream_ready = 1'b0;
      end else begin
        stream_ready = ready_random[21:20] != 2'd0;
      end
    end else begin
      stream_ready = 1'b1;
    end
    if (!stream_ready)
      ready_low_cycles++;
  end

  // register port, four-phase on reg_clk, sampled at its falling edge
  task automatic wait_ack(input logic level, input string what);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack != level && waited < REG_TIMEOUT);
    if (reg_ack != level)
      fail($sformatf("reg_ack did not go to %0b for %s", level, what));
  endtask

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    string what;
    what = $sformatf("%s of 0x%02h", write ? "write" : "read", address);
    @(posedge reg_clk);
    #(REG_SKEW);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_ack(1'b1, what);
    value = reg_rdata;
    @(posedge reg_clk);
    #(REG_SKEW);
    reg_req = 1'b0;
    wait_ack(1'b0, what);
    reg_accesses++;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic write_config(input logic [7:0] value);
    reg_write_word(ADDR_CONFIG, config_word(value));
    current_config = value;
    config_writes++;
  endtask

  // the handshake ends while the next tile's first beats are taken
  task automatic background_config(input logic [7:0] value);
    config_write_busy = 1'b1;
    write_config(value);
    config_write_busy = 1'b0;
  endtask

  task automatic wait_config_copied();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[0])
        return;
    end
    fail("STATUS.cfg_pending stays set");
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[3])
        return;
    end
    fail("STATUS.idle never set after the last stream beat");
  endtask

  task automatic wait_taken(input int count);
    while (taken_count < count)
      @(posedge clk);
  endtask

  // register reset: first a CONFIG write that the reset cuts after reg_ack
  // rose and that stays requested through it, then a CONFIG read and a
  // STATUS read, each raised in the first cycle after a further reset
  task automatic reg_reset_sequence();
    logic [31:0] value;
    @(posedge reg_clk);
    #(REG_SKEW);
    reg_write = 1'b1;
    reg_addr = ADDR_CONFIG;
    reg_wdata = config_word(HELD_CONFIG);
    reg_req = 1'b1;
    wait_ack(1'b1, "the CONFIG write ahead of the register reset");
    @(posedge reg_clk);
    #(REG_RESET_SKEW);
    reg_rst_n = 1'b0;
    reg_resets++;
    #(REG_RESET_SKEW);
    if (reg_ack)
      fail("reg_ack stays high after reg_rst_n is asserted");
    repeat (3)
      @(posedge reg_clk);
    #(REG_RESET_SKEW);
    reg_rst_n = 1'b1;
    wait_ack(1'b1, "the CONFIG write held through the register reset");
    @(posedge reg_clk);
    #(REG_SKEW);
    reg_req = 1'b0;
    wait_ack(1'b0, "the CONFIG write held through the register reset");
    expect_register(ADDR_CONFIG, config_word(HELD_CONFIG), "CONFIG after a write held through the register reset");

    @(posedge reg_clk);
    #(REG_RESET_SKEW);
    reg_rst_n = 1'b0;
    reg_resets++;
    repeat (3)
      @(posedge reg_clk);
    #(REG_RESET_SKEW);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    #(REG_SKEW);
    reg_write = 1'b0;
    reg_addr = ADDR_CONFIG;
    reg_wdata = 32'h0;
    reg_req = 1'b1;
    wait_ack(1'b1, "the CONFIG read raised after the register reset");
    value = reg_rdata;
    @(posedge reg_clk);
    #(REG_SKEW);
    reg_req = 1'b0;
    wait_ack(1'b0, "the CONFIG read raised after the register reset");
    if (value != config_word(DEFAULT_CONFIG))
      fail($sformatf("CONFIG reads 0x%08h after the register reset, expected 0x%08h", value,
                     config_word(DEFAULT_CONFIG)));

    // a STATUS read raised in the first cycle after a third reset waits for
    // the copy of CONFIG that the reset starts
    @(posedge reg_clk);
    #(REG_RESET_SKEW);
    reg_rst_n = 1'b0;
    reg_resets++;
    repeat (3)
      @(posedge reg_clk);
    #(REG_RESET_SKEW);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    #(REG_SKEW);
    reg_write = 1'b0;
    reg_addr = ADDR_STATUS;
    reg_req = 1'b1;
    wait_ack(1'b1, "the STATUS read raised after the register reset");
    value = reg_rdata;
    @(posedge reg_clk);
    #(REG_SKEW);
    reg_req = 1'b0;
    wait_ack(1'b0, "the STATUS read raised after the register reset");
    if (value[31:4] != 28'h0 || value[1])
      fail($sformatf("STATUS reads 0x%08h after the register reset, expected core_reset clear", value));
  endtask

  task automatic reg_reset_in_traffic(input int t);
    wait (taken_count >= tile_start[t] + tile_beats(t) / 2);
    reg_reset_sequence();
    reg_reset_busy = 1'b0;
  endtask

  // An access raised just before rst_n falls reaches the core as it enters
  // reset, so the register block must give up the transfer. It is the CONFIG
  // write for the tile after the reset where that tile needs one, else a
  // STATUS clear or read. The caller forks it at a rising edge of reg_clk.
  task automatic racing_access(input int t);
    logic write;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] value;
    string what;
    race_busy = 1'b1;
    write = 1'b1;
    address = ADDR_STATUS;
    data = 32'h4;
    if (tile_config(t) != current_config) begin
      address = ADDR_CONFIG;
      data = config_word(tile_config(t));
    end else if (!race_clear) begin
      write = 1'b0;
      data = 32'h0;
    end
    what = $sformatf("the %s of 0x%02h met by the core reset", write ? "write" : "read", address);
    #(REG_SKEW);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_ack(1'b1, what);
    value = reg_rdata;
    @(posedge reg_clk);
    #(REG_SKEW);
    reg_req = 1'b0;
    wait_ack(1'b0, what);
    reg_accesses++;
    if (address == ADDR_CONFIG) begin
      current_config = tile_config(t);
      config_writes++;
    end
    if (!write && value != 32'h2 && (value & ~32'hC) != 32'h0)
      fail($sformatf("STATUS reads 0x%08h when the core reset meets the read", value));
    race_busy = 1'b0;
  endtask

  function automatic int stream_left();
    int t;
    if (stream_index >= stream_total)
      return 0;
    t = beat_tile[stream_index];
    return stream_offset[t] + tile_expect(t) - stream_index;
  endfunction

  // core reset in mid-traffic: the tile buffer offers the next beat from the
  // cycle of assertion on and keeps it offered through the reset
  task automatic core_reset_sequence(input int t);
    int waited;
    int assert_cycle;
    bit stream_was_busy;
    bit flush_was_ready;
    bit short_reset;
    logic [31:0] status;
    waited = 0;
    @(posedge clk);
    // The second core reset waits for the first beat of the tile before, cuts
    // it while headers are still offered, and lasts under one cycle, the
    // shortest that the reset controller gives.
    short_reset = late_core_reset && core_resets == 1 && t > 0;
    if (short_reset) begin
      while (stream_index <= stream_offset[t - 1] && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      repeat (2)
        @(posedge clk);
      while (!stream_busy && waited < 300) begin
        @(posedge clk);
        waited++;
      end
    end else begin
      // Within the next two reg_clk edges the request reaches the core, and
      // rst_n falls with the next stream beat of a tile already under way.
      @(posedge reg_clk);
      while (!(stream_left() >= 2 && stream_index > stream_offset[beat_tile[stream_index]]) && waited < 60) begin
        @(posedge reg_clk);
        waited++;
      end
      fork
        racing_access(t);
      join_none
      #(REG_SKEW);
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (!stream_busy && waited < 9);
    end
    #(clk_period / 20.0);
    stream_was_busy = stream_busy;
    flush_was_ready = flush_ready_seen;
    rst_n = 1'b0;
    assert_cycle = cycle;
    core_resets++;
    cut_tile = t;
    cut_request = 1'b1;
    flush_limit = tile_start[t] + 1;
    $display("core reset before tile %0d at cycle %0d, stream_valid %0b and flush_ready %0b in the cycle before",
             t, cycle, stream_was_busy, flush_was_ready);
    if (require_busy_reset && !stream_was_busy)
      fail("the stream was idle when the core reset was asserted");

    // accesses while the core is in reset
    if (!short_reset) begin
      wait (!race_busy);
      if (tile_config(t) != current_config)
        write_config(tile_config(t));
      expect_register(ADDR_CONFIG, config_word(current_config), "CONFIG during the core reset");
      reg_read(ADDR_STATUS, status);
      if (status[3:1] != 3'b001)
        fail($sformatf("STATUS reads 0x%08h during the core reset, expected core_reset alone", status));
      reg_write_word(ADDR_STATUS, 32'h4);
      reg_read(ADDR_STATUS, status);
      if (status[3:1] != 3'b001)
        fail($sformatf("STATUS reads 0x%08h after a clear during the core reset, expected core_reset alone", status));
      expect_register(ADDR_TILES_IN, 32'h0, "TILES_IN during the core reset");
      expect_register(ADDR_TILES_OUT, 32'h0, "TILES_OUT during the core reset");
      expect_register(ADDR_RAW_BLOCKS, 32'h0, "RAW_BLOCKS during the core reset");
      expect_register(ADDR_CAND_WAITS, 32'h0, "CAND_WAITS during the core reset");
      expect_register(ADDR_READ_CYCLES, 32'h0, "READ_CYCLES during the core reset");
      while (cycle - assert_cycle < 4)
        @(posedge clk);
    end
    segment_start = t;

    @(posedge clk);
    #(clk_period / 20.0);
    rst_n = 1'b1;
    release_cycle = cycle;

    // access in the first reg_clk cycle after the release
    write_config(current_config);
    expect_register(ADDR_CONFIG, config_word(current_config), "CONFIG after the core reset");
  endtask

  task automatic check_framing_error(input int t);
    logic [31:0] status;
    wait (!reg_reset_busy);
    repeat (8)
      @(posedge clk);
    reg_read(ADDR_STATUS, status);
    if (!status[2])
      fail($sformatf("tile %0d was malformed but STATUS.framing_error is clear (0x%08h)", t, status));
    reg_write_word(ADDR_STATUS, 32'h4);
    reg_read(ADDR_STATUS, status);
    if (status[2])
      fail("STATUS.framing_error stays set after a write of 1");
    framing_checks++;
  endtask

  task automatic prepare_tile(input int t);
    bit paused;
    paused = 1'b0;
    if (tile_reg_reset(t)) begin
      if (reg_reset_busy)
        wait (!reg_reset_busy);
      else
        reg_reset_sequence();
      current_config = DEFAULT_CONFIG;
      wait_config_copied();
      paused = 1'b1;
    end
    if (tile_core_reset(t)) begin
      core_reset_sequence(t);
      paused = 1'b1;
    end
    if (tile_config(t) != current_config) begin
      write_config(tile_config(t));
      paused = 1'b1;
    end
    paused_before[t] = paused_before[t] | paused;
  endtask

  // stalls of the stream: from the start until four tiles are resident, and
  // again in mid-tile once two tiles have left
  initial begin
    int low;
    int waited;
    int fourth;
    int coded;
    int third;
    int longest;
    wait (setup_done);
    if (stall_traffic) begin
      stream_hold = 1'b1;
      wait (started);
      wait (taken_count > 0);
      low = 0;
      waited = 0;
      while (low < 64 && waited < 3000) begin
        @(posedge clk);
        waited++;
        low = flush_ready_seen ? 0 : low + 1;
      end
      fourth = -1;
      coded = 0;
      for (int t = 0; t < case_tiles && fourth < 0; t++)
        if (tile_expect(t) > 0) begin
          coded++;
          if (coded == RESIDENT_TILES)
            fourth = t;
        end
      if (low < 64)
        fail("flush_ready did not fall while the stream was held");
      else if (fourth >= 0 && taken_count != tile_end(fourth))
        fail($sformatf("flush_ready fell after %0d beats, expected %0d (four resident tiles)", taken_count,
                       tile_end(fourth)));
      if (stream_beats_seen != 0)
        fail("stream beats sent while stream_ready was low");
      $display("stream held low for %0d cycles, flush_ready low after %0d beats", waited + 64, taken_count);
      stream_hold = 1'b0;

      third = -1;
      coded = 0;
      for (int t = 0; t < case_tiles && third < 0; t++)
        if (tile_expect(t) > 0) begin
          coded++;
          if (coded == 3)
            third = t;
        end
      if (third >= 0) begin
        wait (stream_index > stream_offset[third]);
        stream_hold = 1'b1;
        low = 0;
        longest = 0;
        for (int i = 0; i < 400; i++) begin
          @(posedge clk);
          low = flush_ready_seen ? 0 : low + 1;
          if (low > longest)
            longest = low;
        end
        progress_cycle = cycle;
        if (longest < 32)
          fail("flush_ready did not fall during the stall in mid-tile");
        $display("stream held low for 400 cycles in tile %0d, flush_ready low for %0d", third, longest);
        stream_hold = 1'b0;
      end
    end
  end

  // lone uniform tile on an idle encoder: its coding is sixteen uniform
  // blocks of 34 bits, two beats
  task automatic latency_tile();
    int t;
    int latency;
    logic [1023:0] bits;
    t = tile_count;
    for (int b = 0; b < BEATS_PER_TILE; b++) begin
      flush_mem[beat_total + b] = {3'b000, b == BEATS_PER_TILE - 1, {32{UNIFORM_COLOR}}};
      beat_owner[beat_total + b] = t;
    end
    tile_mem[t] = {16'h0, 8'd0, 8'd2, 8'd32, current_config, UNIFORM_TAG};
    bits = '0;
    for (int i = 0; i < 16; i++)
      bits[34 * i +: 34] = {UNIFORM_COLOR, 2'b00};
    stream_mem[stream_total] = {1'b0, bits[511:0]};
    stream_mem[stream_total + 1] = {1'b0, bits[1023:512]};
    beat_tile[stream_total] = t;
    beat_tile[stream_total + 1] = t;
    tile_start[t + 1] = beat_total + BEATS_PER_TILE;
    stream_offset[t + 1] = stream_total + 2;
    tile_count++;
    stream_total += 2;
    beat_total += BEATS_PER_TILE;
    flush_limit = beat_total;
    wait_taken(beat_total);
    while (stream_index < stream_total)
      @(posedge clk);
    latency = first_cycle[t] - take_cycle[t];
    $display("read path latency %0d cycles from the edge that takes the last flush beat to the first stream beat",
             latency);
    if (READ_PATH_LATENCY != 0 && latency != READ_PATH_LATENCY)
      fail($sformatf("read path latency %0d cycles, the specification gives %0d", latency, READ_PATH_LATENCY));
  endtask

  // the sum of the bounds over the longest window after the fill whose two
  // ends have the same raw counts, so that re-read costs carried in and out
  // of it cancel; every tile keeps its cycle of slack here, raw or not,
  // because a window that ends in longer tiles than it starts with ends later
  // by the growth of the latency to the last beat
  task automatic check_window(input int order [MAX_TILES], input int count, input int first);
    int start;
    int from;
    int to;
    int allowed;
    int taken;
    int carried;
    start = first > FILL_TILES ? first : FILL_TILES;
    from = -1;
    to = -1;
    for (int a = start; a < count; a++)
      for (int b = count - 1; b >= a + MIN_PERIODS; b--)
        if (b - a > to - from && tile_raw(order[a - 1]) == tile_raw(order[b - 1]) &&
            tile_raw(order[a]) == tile_raw(order[b])) begin
          from = a;
          to = b;
        end
    carried = 0;
    if (from < 0) begin
      from = start;
      to = count - 1;
      if (to - from < MIN_PERIODS) begin
        fail($sformatf("only %0d tiles after the pipeline filled, too few to check the rate", count - from));
        return;
      end
      carried = RAW_BLOCK_CYCLES * (tile_raw(order[from - 1]) + tile_raw(order[from]));
    end
    allowed = carried;
    for (int k = from + 1; k <= to; k++)
      allowed += tile_bound(order[k]) + PERIOD_SLACK;
    taken = last_cycle[order[to]] - last_cycle[order[from]];
    $display("tiles %0d to %0d: %0d cycles against bounds summing to %0d (%0.2f against %0.2f a tile)", order[from + 1],
             order[to], taken, allowed - (to - from) * PERIOD_SLACK - carried, real'(taken) / real'(to - from),
             real'(allowed - (to - from) * PERIOD_SLACK - carried) / real'(to - from));
    if (taken > allowed)
      fail($sformatf("tiles %0d to %0d took %0d cycles, allowed %0d", order[from + 1], order[to], taken, allowed));
  endtask

  // figures
  task automatic report_rates();
    int order [MAX_TILES];
    int count;
    int first;
    int period;
    int worst;
    real average;
    count = 0;
    first = 0;
    for (int t = 0; t < case_tiles; t++)
      if (tile_expect(t) > 0 && last_cycle[t] >= 0) begin
        if (paused_before[t])
          first = count;
        order[count] = t;
        count++;
      end

    if (measure_tile_cycles || measure_raw_cycles) begin
      if (first < FILL_TILES)
        first = FILL_TILES;
      if (count - 1 - first < MIN_PERIODS) begin
        fail($sformatf("only %0d tiles after the pipeline filled, too few to measure a rate", count - first));
      end else begin
        average = real'(last_cycle[order[count - 1]] - last_cycle[order[first]]) / real'(count - 1 - first);
        worst = 0;
        for (int k = first + 1; k < count; k++) begin
          period = last_cycle[order[k]] - last_cycle[order[k - 1]];
          if (period > worst)
            worst = period;
        end
        $display("steady state over %0d tiles: %0.2f cycles a tile between last beats, %0.2f between first beats",
                 count - 1 - first, average,
                 real'(first_cycle[order[count - 1]] - first_cycle[order[first]]) / real'(count - 1 - first));
        $display("longest period %0d cycles", worst);
        if (measure_tile_cycles) begin
          $display("FIGURE tile_cycles %0.2f", average);
          if (average > TILE_CYCLES_LIMIT)
            fail($sformatf("%0.2f cycles a tile, the specification's limit is %0.0f", average, TILE_CYCLES_LIMIT));
        end else begin
          $display("FIGURE raw_tile_cycles %0.2f", average);
          if (average > RAW_TILE_CYCLES_LIMIT)
            fail($sformatf("%0.2f cycles an all-raw tile, the specification's limit is %0.0f", average,
                           RAW_TILE_CYCLES_LIMIT));
        end
      end
    end

    // a tile's own bound holds only where it follows tiles like it, because
    // raw re-reads delay a later tile and a long tile after a short one
    // stretches its own period
    if (check_periods) begin
      for (int k = 1; k < count; k++) begin
        bit steady;
        string note;
        period = last_cycle[order[k]] - last_cycle[order[k - 1]];
        steady = k >= 2 && !paused_before[order[k]] && !paused_before[order[k - 1]];
        for (int j = k - 2; j < k && steady; j++)
          steady = j >= 0 && tiles_alike(order[j], order[k]);
        note = "";
        if (steady)
          note = ", checked";
        $display("tile %0d tag 0x%04h: %0d raw blocks, %0d beats, period %0d cycles, bound %0d%s", order[k],
                 tile_tag(order[k]), tile_raw(order[k]), tile_expect(order[k]), period, tile_bound(order[k]), note);
        if (steady && period > tile_bound(order[k]) + period_slack(order[k]))
          fail($sformatf("tile %0d took %0d cycles after tiles like it, bound %0d", order[k], period,
                         tile_bound(order[k])));
      end
      check_window(order, count, first);
    end
  endtask

  // end of run: drained stream, counters and status
  task automatic final_checks();
    int tiles_expected;
    int raw_expected;
    logic [31:0] value;
    wait (!reg_reset_busy);
    wait (!config_write_busy);
    while (stream_index < stream_total)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    if (taken_count != beat_total)
      fail($sformatf("%0d flush beats taken, %0d offered", taken_count, beat_total));
    wait_idle();

    tiles_expected = 0;
    raw_expected = 0;
    for (int t = segment_start; t < case_tiles; t++)
      if (tile_expect(t) > 0) begin
        tiles_expected++;
        raw_expected += tile_raw(t);
      end
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONFIG, config_word(current_config), "CONFIG");
    expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS at the end");
    expect_register(ADDR_TILES_IN, tiles_expected & 32'hFFFF, "TILES_IN");
    expect_register(ADDR_TILES_OUT, tiles_expected & 32'hFFFF, "TILES_OUT");
    expect_register(ADDR_RAW_BLOCKS, raw_expected & 32'hFFFF, "RAW_BLOCKS");
    reg_read(ADDR_CAND_WAITS, value);
    $display("CAND_WAITS reads %0d", value);
    if (require_cand_waits_zero && value != 0)
      fail($sformatf("CAND_WAITS reads %0d at full rate, expected 0", value));
    expect_register(ADDR_UNLISTED, 32'h0, "an unlisted address");
    reg_write_word(ADDR_UNLISTED, 32'hFFFF_FFFF);
    expect_register(ADDR_UNLISTED, 32'h0, "an unlisted address after a write");
    expect_register(ADDR_CONFIG, config_word(current_config), "CONFIG after a write to an unlisted address");
  endtask

  // worst staging read to partition input register since the last core reset
  task automatic check_read_cycles();
    int tiles_sent;
    logic [31:0] value;
    tiles_sent = 0;
    for (int t = segment_start; t < tile_count; t++)
      if (tile_expect(t) > 0)
        tiles_sent++;
    reg_read(ADDR_READ_CYCLES, value);
    $display("READ_CYCLES reads 0x%08h after %0d tiles sent since the last core reset", value, tiles_sent);
    $display("FIGURE sram_to_tile_cycles %0d", value);
    if (value[31:4] != 28'h0)
      fail($sformatf("READ_CYCLES reads 0x%08h, bits 31:4 must be 0", value));
    if (value > READ_PATH_CYCLES)
      fail($sformatf("READ_CYCLES reads %0d cycles from staging read to partition input, limit %0d", value,
                     READ_PATH_CYCLES));
    else if (tiles_sent > 0 && value != READ_PATH_CYCLES)
      fail($sformatf("READ_CYCLES reads %0d after %0d tiles were sent, the read path takes exactly %0d", value,
                     tiles_sent, READ_PATH_CYCLES));
  endtask

  initial begin : main
    int first;
    int last;
    bit loaded;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("after=%s", after_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    measure_tile_cycles = test_name == "workload";
    require_cand_waits_zero = test_name == "workload";
    measure_raw_cycles = test_name == "raw";
    check_periods = test_name == "rawmix" || test_name == "boundary" || test_name == "short_runs";
    measure_latency = test_name == "boundary";
    random_traffic = test_name == "random1" || test_name == "random2" || test_name == "dense_random";
    stall_traffic = test_name == "stall";
    require_busy_reset = test_name == "core_reset";
    early_config = test_name == "config";
    late_core_reset = test_name == "core_reset";
    race_clear = test_name == "framing";
    flush_random = next_random(32'h9E37_79B9 ^ seed);
    ready_random = next_random(32'h85EB_CA6B ^ (seed << 8));
    setup_done = 1'b1;
    $display("test %s, case %s/%s%s, clk %0.3f ns, reg_clk %0.1f ns, seed %0d", test_name, case_root, test_name,
             after_name == "" ? "" : {" then ", after_name}, clk_period, REG_PERIOD, seed);
    loaded = load_case();
    if (!loaded) begin
      $display("BENCH FAIL");
      $finish;
    end
    $display("%0d tiles, %0d flush beats, %0d stream beats", tile_count, beat_total, stream_total);

    // power-up reset
    repeat (4)
      @(posedge reg_clk);
    #(REG_RESET_SKEW);
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(clk_period / 20.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    progress_cycle = cycle;
    started = 1'b1;

    // tiles in runs that need no action between them
    first = 0;
    while (first < case_tiles) begin
      prepare_tile(first);
      last = first;
      while (last + 1 < case_tiles && !framing_check_due(last) && !pause_due(last + 1))
        last++;
      if (last + 1 < case_tiles && tile_reg_reset(last + 1)) begin
        reg_reset_busy = 1'b1;
        fork
          reg_reset_in_traffic(last);
        join_none
      end
      flush_limit = tile_end(last);
      // The next CONFIG is written once this tile's first beat is taken, and
      // the next tile follows as soon as reg_ack rises, so that the last block
      // pair under the old value and the first under the new one are read
      // back to back. A partition then sees the new value on its bus while it
      // still codes its last block of the tile before.
      if (early_config && last + 1 < case_tiles && tile_config(last + 1) != current_config &&
          !tile_core_reset(last + 1) && !tile_reg_reset(last + 1) && !framing_check_due(last)) begin
        wait_taken(tile_start[last] + 1);
        wait (!config_write_busy);
        current_config = tile_config(last + 1);
        fork
          background_config(tile_config(last + 1));
        join_none
        wait (reg_ack);
        $display("CONFIG 0x%02h acknowledged at cycle %0d, %0d beats of tile %0d taken", current_config, cycle,
                 taken_count - tile_start[last], last);
        paused_before[last + 1] = 1'b1;
      end
      wait_taken(tile_end(last));
      if (framing_check_due(last))
        check_framing_error(last);
      first = last + 1;
    end

    final_checks();
    report_rates();
    if (measure_latency)
      latency_tile();
    check_read_cycles();

    $display("%0d flush beats taken, %0d stream beats checked, %0d tiles out, %0d mismatching beats", taken_count,
             stream_beats_seen, tiles_out_seen, stream_mismatches);
    $display("%0d core resets (%0d tiles and %0d beats cut), %0d register resets, %0d CONFIG writes", core_resets,
             skipped_tiles, skipped_beats, reg_resets, config_writes);
    $display("%0d framing checks, %0d register accesses", framing_checks, reg_accesses);
    $display("%0d cycles with a beat waiting and flush_valid low (%0d of them random gaps), %0d with flush_ready low",
             idle_cycles, gap_cycles, refused_cycles);
    if (random_traffic || stall_traffic)
      $display("%0d cycles with stream_ready low", ready_low_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
