module tb_mce_tile;
  timeunit 1ps;
  timeprecision 1ps;

  parameter int NUM_FITTERS = 4;

  localparam int MAX_BLOCKS = 4096;
  localparam logic [2:0] INDEX = 3'd5;
  localparam int LATENCY_LIMIT = 16;
  localparam int STEP_LIMIT = 400000;
  localparam int REPORT_LIMIT = 20;

  logic         clk;
  logic         rst_n;
  logic [7:0]   scan_out;
  logic         bus_valid;
  logic [3:0]   bus_block;
  logic [1:0]   bus_row;
  logic [511:0] bus_data;
  logic [7:0]   bus_config;
  logic [111:0] bus_cand_plane;
  logic         bus_cand_valid;
  logic         pk_hdr_valid;
  logic [1:0]   pk_hdr_mode;
  logic [11:0]  pk_hdr_length;
  logic [2:0]   pk_hdr_words;
  logic [111:0] pk_hdr_plane;
  logic         pk_hdr_take;
  logic         pk_req_valid;
  logic [2:0]   pk_req_word;
  logic [255:0] pk_data;
  logic         pk_release;

  mce_tile #(
    .NUM_FITTERS (NUM_FITTERS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_index     (INDEX),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .bus_valid      (bus_valid),
    .bus_block      (bus_block),
    .bus_row        (bus_row),
    .bus_data       (bus_data),
    .bus_config     (bus_config),
    .bus_cand_plane (bus_cand_plane),
    .bus_cand_valid (bus_cand_valid),
    .pk_hdr_valid   (pk_hdr_valid),
    .pk_hdr_mode    (pk_hdr_mode),
    .pk_hdr_length  (pk_hdr_length),
    .pk_hdr_words   (pk_hdr_words),
    .pk_hdr_plane   (pk_hdr_plane),
    .pk_hdr_take    (pk_hdr_take),
    .pk_req_valid   (pk_req_valid),
    .pk_req_word    (pk_req_word),
    .pk_data        (pk_data),
    .pk_release     (pk_release)
  );

  real period_ns;
  int  half_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    half_period = int'(period_ns * 500.0);
    clk = 1'b0;
    forever #(half_period) clk = ~clk;
  end

  // vectors from the reference model: 4 rows, {stored valid, stored plane, config},
  // {mode, length, words, plane} and 5 words a block
  logic [511:0] rows_mem [4 * MAX_BLOCKS];
  logic [120:0] meta_mem [MAX_BLOCKS];
  logic [128:0] head_mem [MAX_BLOCKS];
  logic [255:0] word_mem [5 * MAX_BLOCKS];

  string vectors;
  string scenario;
  string misuse;
  int    blocks;
  int    seed;
  int    verbose;

  // traffic shape
  int min_gap;
  int take_wait;
  int word_wait;
  int release_wait;
  int stall_every;
  int stall_length;
  int noise;
  int reset_at;

  // sender
  int edge_count;
  int next_block;
  int sending;
  int send_row;
  int last_start;
  int outstanding;
  int send_waits;
  int row3_edge [MAX_BLOCKS];

  // packer
  int header_block;
  int take_skip;
  int take_timer;
  int taken [$];
  int word_order [$];
  int word_block;
  int word_timer;
  int release_timer;
  int release_due;
  int stall_timer;
  int check_valid [2];
  int check_block [2];
  int check_word [2];
  bit shown [MAX_BLOCKS];
  bit done_block [MAX_BLOCKS];

  // results
  int errors;
  int headers_checked;
  int words_checked;
  int released;
  int dropped;
  int latency_max;
  int latency_min;
  int latency_count [64];
  int reset_steps;
  int full_steps;
  int release_starts;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endtask

  function automatic int block_words(input int b);
    return int'(head_mem[b][114:112]);
  endfunction

  task automatic idle_bus();
    bus_valid      = 1'b0;
    bus_block      = 4'($urandom);
    bus_row        = 2'($urandom);
    bus_data       = {16{$urandom}};
    bus_config     = 8'($urandom);
    bus_cand_plane = {4{$urandom}};
    bus_cand_valid = 1'($urandom);
    // rows of other partitions pass by on the same bus
    if (($urandom % 100) < noise) begin
      bus_valid = 1'b1;
      while (bus_block[2:0] == INDEX) begin
        bus_block = 4'($urandom);
      end
    end
  endtask

  task automatic drive_row(input int b, input int r);
    bus_valid      = 1'b1;
    bus_block      = {1'($urandom), INDEX};
    bus_row        = 2'(r);
    bus_data       = rows_mem[4 * b + r];
    bus_config     = 8'($urandom);
    bus_cand_plane = {4{$urandom}};
    bus_cand_valid = 1'($urandom);
    // configuration and stored plane count only with row 3
    if (r == 3) begin
      bus_config     = meta_mem[b][7:0];
      bus_cand_plane = meta_mem[b][119:8];
      bus_cand_valid = meta_mem[b][120];
      row3_edge[b]   = edge_count + 1;
      if (verbose != 0) $display("edge %0d row 3 of %0d", edge_count, b);
    end
  endtask

  task automatic check_header(input int b);
    logic [128:0] seen;

    seen = {pk_hdr_mode, pk_hdr_length, pk_hdr_words, pk_hdr_plane};
    headers_checked++;
    if (seen !== head_mem[b]) begin
      fail($sformatf("block %0d header mode %0d length %0d words %0d plane %h, expected mode %0d length %0d words %0d plane %h",
                     b, pk_hdr_mode, pk_hdr_length, pk_hdr_words, pk_hdr_plane,
                     head_mem[b][128:127], head_mem[b][126:115], head_mem[b][114:112], head_mem[b][111:0]));
    end
  endtask

  // one step follows each rising edge: outputs of that edge are read and the inputs
  // for the next edge are driven
  task automatic packer_step();
    int latency;
    int w;
    bit requested;

    // word requested two steps ago
    if (check_valid[1] != 0) begin
      words_checked++;
      if (pk_data !== word_mem[5 * check_block[1] + check_word[1]]) begin
        fail($sformatf("block %0d word %0d is %h, expected %h", check_block[1], check_word[1],
                       pk_data, word_mem[5 * check_block[1] + check_word[1]]));
      end
    end else if (pk_data !== 256'd0) begin
      fail("pk_data is not zero without a request");
    end
    check_valid[1] = check_valid[0];
    check_block[1] = check_block[0];
    check_word[1]  = check_word[0];
    check_valid[0] = 0;

    pk_hdr_take  = 1'b0;
    pk_req_valid = 1'b0;
    pk_req_word  = 3'($urandom);
    pk_release   = 1'b0;

    if (stall_timer > 0) begin
      stall_timer--;
    end else if ((stall_every > 0) && (($urandom % stall_every) == 0)) begin
      stall_timer = 1 + ($urandom % stall_length);
    end

    // words of the oldest block not yet released, in a random order
    requested = 1'b0;
    if (release_due != 0) begin
      if (release_timer > 0) begin
        release_timer--;
      end else begin
        pk_release = 1'b1;
        if (verbose != 0) $display("edge %0d release %0d", edge_count, taken[0]);
        release_due = 0;
        done_block[taken[0]] = 1'b1;
        void'(taken.pop_front());
        outstanding--;
        released++;
      end
    end else if ((taken.size() > 0) && (stall_timer == 0)) begin
      if (word_block != taken[0]) begin
        word_block = taken[0];
        word_order.delete();
        for (int j = 0; j < block_words(word_block); j++) begin
          word_order.push_back(j);
        end
        word_order.shuffle();
        word_timer = 0;
      end
      if (word_timer > 0) begin
        word_timer--;
      end else if (word_order.size() > 0) begin
        w = word_order.pop_front();
        pk_req_valid   = 1'b1;
        pk_req_word    = 3'(w);
        if (verbose != 0) $display("edge %0d request %0d word %0d", edge_count, word_block, w);
        check_valid[0] = 1;
        check_block[0] = word_block;
        check_word[0]  = w;
        requested      = 1'b1;
        word_timer     = (word_wait > 0) ? int'($urandom % (word_wait + 1)) : 0;
        if (word_order.size() == 0) begin
          release_due   = 1;
          release_timer = (release_wait > 0) ? int'($urandom % (release_wait + 1)) : 0;
        end
      end
    end

    // header, taken after this step's requests so that a block's words wait for the next edge
    if (take_skip != 0) begin
      take_skip = 0;
    end else if (pk_hdr_valid !== 1'b1) begin
      if ({pk_hdr_mode, pk_hdr_length, pk_hdr_words, pk_hdr_plane} !== '0) begin
        fail("header fields are not zero without pk_hdr_valid");
      end
    end else if (header_block >= next_block) begin
      fail($sformatf("header offered for block %0d that was not sent", header_block));
    end else begin
      if (!shown[header_block]) begin
        shown[header_block] = 1'b1;
        latency = edge_count - row3_edge[header_block];
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        latency_count[(latency > 63) ? 63 : latency]++;
        check_header(header_block);
        take_timer = (take_wait > 0) ? int'($urandom % (take_wait + 1)) : 0;
      end
      if ((stall_timer == 0) && (take_timer == 0)) begin
        check_header(header_block);
        pk_hdr_take = 1'b1;
        if (verbose != 0) $display("edge %0d take %0d", edge_count, header_block);
        taken.push_back(header_block);
        header_block++;
        take_skip = 1;
      end else if (take_timer > 0) begin
        take_timer--;
      end
    end

    // the last word's request and the release may share an edge
    if ((release_due != 0) && requested && (release_timer == 0)) begin
      pk_release = 1'b1;
      if (verbose != 0) $display("edge %0d release %0d", edge_count, taken[0]);
      release_due = 0;
      done_block[taken[0]] = 1'b1;
      void'(taken.pop_front());
      outstanding--;
      released++;
    end
  endtask

  task automatic sender_step();
    if (sending != 0) begin
      send_row++;
      drive_row(next_block - 1, send_row);
      if (send_row == 3) begin
        sending = 0;
      end
    end else if ((next_block < blocks) && (edge_count + 1 - last_start >= min_gap)) begin
      if (outstanding < 4) begin
        // a block that follows a release at the same edge reuses the buffer freed by it
        if (pk_release === 1'b1) release_starts++;
        outstanding++;
        sending    = 1;
        send_row   = 0;
        last_start = edge_count + 1;
        next_block++;
        drive_row(next_block - 1, 0);
      end else begin
        send_waits++;
        idle_bus();
      end
    end else begin
      idle_bus();
    end
  endtask

  // a core reset in mid-traffic drops every block the partition holds
  task automatic reset_traffic();
    for (int s = 0; s < 3; s++) begin
      rst_n        = 1'b0;
      bus_valid    = 1'b1;
      bus_block    = {1'b0, INDEX};
      bus_row      = 2'($urandom);
      bus_data     = rows_mem[0];
      pk_hdr_take  = 1'b1;
      pk_req_valid = 1'b1;
      pk_release   = 1'b1;
      @(posedge clk);
      #1;
      edge_count++;
      reset_steps++;
      if (pk_hdr_valid !== 1'b0 && s > 0) begin
        fail("pk_hdr_valid during reset");
      end
    end
    for (int b = 0; b < next_block; b++) begin
      if (!done_block[b]) dropped++;
      done_block[b] = 1'b1;
    end
    rst_n        = 1'b1;
    sending      = 0;
    outstanding  = 0;
    header_block = next_block;
    take_skip    = 0;
    take_timer   = 0;
    release_due  = 0;
    word_block   = -1;
    stall_timer  = 0;
    taken.delete();
    word_order.delete();
    check_valid[0] = 0;
    check_valid[1] = 0;
    pk_hdr_take  = 1'b0;
    pk_req_valid = 1'b0;
    pk_release   = 1'b0;
    last_start   = -1000;
  endtask

  task automatic step();
    @(posedge clk);
    #1;
    edge_count++;
    idle_bus();
    pk_hdr_take  = 1'b0;
    pk_req_valid = 1'b0;
    pk_release   = 1'b0;
  endtask

  task automatic send_block(input int b, input int gap);
    for (int r = 0; r < 4; r++) begin
      drive_row(b, r);
      step();
    end
    repeat (gap) step();
  endtask

  task automatic wait_header();
    while (pk_hdr_valid !== 1'b1) step();
  endtask

  // traffic that breaks the partition's protocol, for the assertions to catch
  task automatic misuse_run();
    noise = 0;
    step();
    case (misuse)
      "take_without_header": begin
        pk_hdr_take = 1'b1;
      end
      "request_without_block": begin
        pk_req_valid = 1'b1;
      end
      "release_without_block": begin
        pk_release = 1'b1;
      end
      "request_before_take": begin
        send_block(0, 0);
        wait_header();
        pk_req_valid = 1'b1;
        pk_req_word  = 3'd0;
      end
      "double_take": begin
        send_block(0, 12);
        send_block(1, 0);
        wait_header();
        pk_hdr_take = 1'b1;
        step();
        pk_hdr_take = 1'b1;
      end
      "word_past_block": begin
        send_block(0, 0);
        wait_header();
        pk_hdr_take = 1'b1;
        step();
        step();
        pk_req_valid = 1'b1;
        pk_req_word  = 3'd5;
      end
      "row_without_row_zero": begin
        drive_row(0, 1);
      end
      "rows_apart": begin
        drive_row(0, 0);
        step();
        step();
      end
      "block_without_buffer": begin
        for (int b = 0; b < 5; b++) begin
          send_block(b, 12);
        end
      end
      "blocks_too_close": begin
        repeat (16) step();
        send_block(0, 0);
        send_block(1, 0);
      end
      default: begin
        $display("unknown misuse %s", misuse);
      end
    endcase
    repeat (30) step();
    $display("RESULT FAIL misuse=%s went unnoticed", misuse);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "tests/cases/tile";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "rate";
    if (!$value$plusargs("blocks=%d", blocks)) blocks = 64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    void'($urandom(seed));

    $readmemh({vectors, "/rows.hex"}, rows_mem);
    $readmemh({vectors, "/meta.hex"}, meta_mem);
    $readmemh({vectors, "/head.hex"}, head_mem);
    $readmemh({vectors, "/words.hex"}, word_mem);

    min_gap      = 16;
    take_wait    = 0;
    word_wait    = 0;
    release_wait = 0;
    stall_every  = 0;
    stall_length = 1;
    noise        = 50;
    reset_at     = 0;
    case (scenario)
      "rate": begin
      end
      "stall": begin
        stall_every  = 40;
        stall_length = 150;
        release_wait = 2;
      end
      "random": begin
        min_gap      = 16 + int'($urandom % 4);
        take_wait    = 6;
        word_wait    = 2;
        release_wait = 3;
        stall_every  = 60;
        stall_length = 40;
      end
      "reset": begin
        stall_every  = 50;
        stall_length = 60;
        reset_at     = 200 + int'($urandom % 200);
      end
      default: begin
        $display("unknown scenario %s", scenario);
        $finish;
      end
    endcase

    edge_count   = 0;
    next_block   = 0;
    sending      = 0;
    last_start   = -1000;
    outstanding  = 0;
    header_block = 0;
    take_skip    = 0;
    take_timer   = 0;
    word_block   = -1;
    word_timer   = 0;
    release_due  = 0;
    stall_timer  = 0;
    check_valid[0] = 0;
    check_valid[1] = 0;
    errors       = 0;
    latency_max  = 0;
    latency_min  = 1000;
    reset_steps  = 0;
    full_steps   = 0;
    release_starts = 0;

    rst_n        = 1'b0;
    pk_hdr_take  = 1'b0;
    pk_req_valid = 1'b0;
    pk_req_word  = 3'd0;
    pk_release   = 1'b0;
    idle_bus();
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    if ($value$plusargs("misuse=%s", misuse)) begin
      misuse_run();
    end

    while ((released + dropped < blocks) && (edge_count < STEP_LIMIT)) begin
      @(posedge clk);
      #1;
      edge_count++;
      // the scenario's reset lands between blocks as well as inside one
      if ((reset_at > 0) && (edge_count == reset_at)) begin
        reset_traffic();
        reset_at = (reset_at < 2000) ? reset_at + 1500 + int'($urandom % 7) : 0;
      end
      packer_step();
      sender_step();
      if (outstanding == 4) full_steps++;
    end

    // the partition is empty at the end
    pk_hdr_take  = 1'b0;
    pk_req_valid = 1'b0;
    pk_release   = 1'b0;
    idle_bus();
    repeat (4) begin
      @(posedge clk);
      #1;
      if (pk_hdr_valid !== 1'b0) fail("header left after the last release");
    end

    if (edge_count >= STEP_LIMIT) fail("traffic did not finish");
    if ((scenario == "rate") && (latency_max > LATENCY_LIMIT)) fail($sformatf("header latency %0d", latency_max));
    if ((scenario == "rate") && (send_waits != 0)) fail($sformatf("sender waited %0d times at full rate", send_waits));

    $write("LATENCY");
    for (int l = 0; l < 64; l++) begin
      if (latency_count[l] != 0) $write(" %0d:%0d", l, latency_count[l]);
    end
    $write("\n");
    $display("RESULT %s scenario=%s fitters=%0d blocks=%0d released=%0d dropped=%0d headers=%0d words=%0d edges=%0d latency_min=%0d latency_max=%0d sender_waits=%0d four_outstanding=%0d starts_on_release=%0d errors=%0d",
             (errors == 0) ? "PASS" : "FAIL", scenario, NUM_FITTERS, blocks, released, dropped,
             headers_checked, words_checked, edge_count, latency_min, latency_max, send_waits,
             full_steps, release_starts, errors);
    $display("BENCH %s", (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
