module tb_regs;

  localparam int CLK_HALF_PS = 444;
  localparam int REG_HALF_PS = 2500;
  localparam int ACCESS_TIMEOUT_PS = 4_000_000;

  localparam logic [7:0] ADDR_CONFIG      = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h04;
  localparam logic [7:0] ADDR_TILES_IN    = 8'h08;
  localparam logic [7:0] ADDR_TILES_OUT   = 8'h0C;
  localparam logic [7:0] ADDR_RAW_BLOCKS  = 8'h10;
  localparam logic [7:0] ADDR_CAND_WAITS  = 8'h14;
  localparam logic [7:0] ADDR_ID          = 8'h18;
  localparam logic [7:0] ADDR_READ_CYCLES = 8'h1C;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_3F03;
  localparam logic [31:0] CONFIG_MASK  = 32'h0000_3F03;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic core_rst_n;
  logic reg_rst_n_sync;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack_q;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        link_req;
  logic [1:0]  link_kind;
  logic [7:0]  link_data;
  logic        link_ack;
  logic        link_armed;
  logic [15:0] link_rdata;
  logic [7:0]  core_config;
  logic        core_config_loaded;

  logic ev_tile_in = 1'b0;
  logic ev_framing_error = 1'b0;
  logic ev_cand_wait = 1'b0;
  logic ev_tile_out = 1'b0;
  logic ev_raw_block = 1'b0;
  logic idle = 1'b1;
  logic [3:0] read_cycles = 4'd0;

  // clocks, the register clock at an offset phase
  always #(CLK_HALF_PS) clk = ~clk;

  initial begin
    #1300;
    forever begin
      #(REG_HALF_PS) reg_clk = ~reg_clk;
    end
  end

  // reset synchronizers and output gating as in the top
  mce_sync u_core_reset_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (core_rst_n)
  );

  mce_sync u_reg_reset_sync (
    .clk     (reg_clk),
    .clear_n (reg_rst_n),
    .d       (1'b1),
    .q       (reg_rst_n_sync)
  );

  assign reg_ack = reg_ack_q & reg_rst_n_sync;

  mce_regs u_regs (
    .reg_clk            (reg_clk),
    .reg_rst_n_sync     (reg_rst_n_sync),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack_q          (reg_ack_q),
    .reg_rdata          (reg_rdata),
    .link_req           (link_req),
    .link_kind          (link_kind),
    .link_data          (link_data),
    .link_ack           (link_ack),
    .link_armed         (link_armed),
    .link_rdata         (link_rdata),
    .core_config_loaded (core_config_loaded),
    .core_rst_n         (core_rst_n)
  );

  mce_core_cfg u_core_cfg (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .link_req           (link_req),
    .link_kind          (link_kind),
    .link_data          (link_data),
    .link_ack           (link_ack),
    .link_armed         (link_armed),
    .link_rdata         (link_rdata),
    .core_config        (core_config),
    .core_config_loaded (core_config_loaded),
    .ev_tile_in         (ev_tile_in),
    .ev_framing_error   (ev_framing_error),
    .ev_cand_wait       (ev_cand_wait),
    .ev_tile_out        (ev_tile_out),
    .ev_raw_block       (ev_raw_block),
    .idle               (idle),
    .read_cycles        (read_cycles)
  );

  // results
  int passes = 0;
  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // model of what the registers must hold
  logic [31:0] config_model = CONFIG_RESET;
  int unsigned tiles_in_model = 0;
  int unsigned tiles_out_model = 0;
  int unsigned raw_blocks_model = 0;
  int unsigned cand_waits_model = 0;
  bit framing_model = 1'b0;
  int core_resets = 0;
  int reg_resets = 0;

  time core_released_at = 0;

  // resets that meet the handshake between the two sides
  int reg_reset_with_ack = 0;
  int reg_reset_with_request = 0;
  int core_reset_with_ack = 0;
  int core_reset_with_request = 0;
  int both_resets = 0;

  always @(negedge reg_rst_n) begin
    if (link_ack) reg_reset_with_ack++;
    if (link_req && !link_ack) reg_reset_with_request++;
    if (!rst_n) both_resets++;
  end

  always @(negedge rst_n) begin
    if (link_ack) core_reset_with_ack++;
    if (link_req && !link_ack) core_reset_with_request++;
  end

  always @(negedge rst_n) begin
    core_resets++;
  end

  always @(posedge rst_n) begin
    core_released_at = $time;
  end

  always @(negedge reg_rst_n) begin
    reg_resets++;
    config_model = CONFIG_RESET;
  end

  // core events, counted as the core counts them
  bit events_on = 1'b0;
  int event_percent = 30;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      tiles_in_model = 0;
      tiles_out_model = 0;
      raw_blocks_model = 0;
      cand_waits_model = 0;
      framing_model = 1'b0;
    end else begin
      if (ev_tile_in) tiles_in_model = (tiles_in_model + 1) % 65536;
      if (ev_tile_out) tiles_out_model = (tiles_out_model + 1) % 65536;
      if (ev_raw_block) raw_blocks_model = (raw_blocks_model + 1) % 65536;
      if (ev_cand_wait) cand_waits_model = (cand_waits_model + 1) % 65536;
      if (ev_framing_error) framing_model = 1'b1;
    end
    #100;
    ev_tile_in = events_on && core_rst_n && ($urandom_range(99) < event_percent);
    ev_tile_out = events_on && core_rst_n && ($urandom_range(99) < event_percent);
    ev_raw_block = events_on && core_rst_n && ($urandom_range(99) < event_percent);
    ev_cand_wait = events_on && core_rst_n && ($urandom_range(99) < event_percent);
    idle = events_on ? 1'($urandom_range(1)) : 1'b1;
    if (events_on && core_rst_n) begin
      read_cycles = 4'($urandom_range(15, 1));
    end
  end

  // port rules seen from outside
  logic req_before = 1'b0;
  logic ack_before = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_ack && !ack_before && !req_before) begin
      check(1'b0, "reg_ack rose without reg_req");
    end
    req_before <= reg_req;
    ack_before <= reg_ack;
  end

  always @(reg_ack or reg_rst_n) begin
    #1;
    if (!reg_rst_n && reg_ack) begin
      check(1'b0, "reg_ack high while reg_rst_n is asserted");
    end
  end

  // At the instant reg_ack rises the core must hold a written CONFIG, or be
  // waiting for its configuration, which the next push brings.
  bit config_expected = 1'b0;
  logic [7:0] config_expected_value;
  int config_expected_resets;

  always @(posedge reg_ack) begin
    if (config_expected) begin
      check(!core_config_loaded || core_config == config_expected_value,
            $sformatf("core holds CONFIG 0x%02h at the rising edge of reg_ack", config_expected_value));
    end
  end

  // register accesses
  int config_write_cycles_min = 1000;
  int config_write_cycles_max = 0;
  int read_cycles_min = 1000;
  int read_cycles_max = 0;

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit core_disturbed, output int cycles);
    int started_core_resets;
    int started_reg_resets;
    time raised;
    time waited;
    bit steady;
    started_core_resets = core_resets;
    started_reg_resets = reg_resets;
    @(posedge reg_clk);
    #200;
    config_expected = write && addr == ADDR_CONFIG;
    config_expected_value = {wdata[13:8], wdata[1:0]};
    config_expected_resets = core_resets;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    raised = $time;
    steady = rst_n && core_config_loaded && raised - core_released_at > 100_000;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited = $time - raised;
    end while (!reg_ack && waited < ACCESS_TIMEOUT_PS);
    check(reg_ack, $sformatf("access to 0x%02h completes", addr));
    config_expected = 1'b0;
    rdata = reg_rdata;
    cycles = int'((waited + REG_HALF_PS) / (2 * REG_HALF_PS));
    core_disturbed = core_resets != started_core_resets || !rst_n || !core_rst_n;
    if (write && addr == ADDR_CONFIG && reg_ack) begin
      config_model = wdata & CONFIG_MASK;
      if (!core_disturbed && steady) begin
        check(core_config_loaded && core_config == {config_model[13:8], config_model[1:0]},
              $sformatf("core holds CONFIG 0x%08h when reg_ack rises", config_model));
      end
    end
    if (!core_disturbed && steady && reg_resets == started_reg_resets) begin
      if (write && addr == ADDR_CONFIG) begin
        if (cycles < config_write_cycles_min) config_write_cycles_min = cycles;
        if (cycles > config_write_cycles_max) config_write_cycles_max = cycles;
      end
      if (!write && addr >= ADDR_TILES_IN && addr <= ADDR_CAND_WAITS) begin
        if (cycles < read_cycles_min) read_cycles_min = cycles;
        if (cycles > read_cycles_max) read_cycles_max = cycles;
      end
    end
    @(posedge reg_clk);
    #200;
    reg_req = 1'b0;
    waited = 0;
    raised = $time;
    do begin
      @(negedge reg_clk);
      waited = $time - raised;
    end while (reg_ack && waited < ACCESS_TIMEOUT_PS);
    check(!reg_ack, "reg_ack falls after reg_req");
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit disturbed;
    int cycles;
    access(1'b0, addr, 32'd0, value, disturbed, cycles);
    check(value === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] ignored;
    bit disturbed;
    int cycles;
    access(1'b1, addr, value, ignored, disturbed, cycles);
  endtask

  // resets driven within 200 ps after an edge of their own clock
  task automatic core_reset_pulse(input int edges);
    @(posedge clk);
    #100;
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #100;
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int edges);
    @(posedge reg_clk);
    #100;
    reg_rst_n = 1'b0;
    repeat (edges) @(posedge reg_clk);
    #100;
    reg_rst_n = 1'b1;
  endtask

  function automatic logic [31:0] status_of(input bit framing, input bit idle_level);
    return {28'd0, idle_level, framing, 2'b00};
  endfunction

  // the specification bounds no push time, so the bench waits for it
  task automatic quiesce();
    time started;
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    started = $time;
    while ((!core_config_loaded || u_regs.cfg_pending || !u_regs.settled || !rst_n || !reg_rst_n)
           && $time - started < ACCESS_TIMEOUT_PS) begin
      @(posedge reg_clk);
    end
    check(core_config_loaded && !u_regs.cfg_pending, "configuration pushed");
    repeat (2) @(posedge reg_clk);
  endtask

  // every register against the model, with the core out of reset and loaded
  task automatic check_all(input string when);
    quiesce();
    read_expect(ADDR_CONFIG, config_model, {when, ": CONFIG"});
    check(core_config_loaded && core_config == {config_model[13:8], config_model[1:0]},
          $sformatf("%s: core copy 0x%02h matches CONFIG", when, core_config));
    read_expect(ADDR_STATUS, status_of(framing_model, idle), {when, ": STATUS"});
    read_expect(ADDR_TILES_IN, tiles_in_model, {when, ": TILES_IN"});
    read_expect(ADDR_TILES_OUT, tiles_out_model, {when, ": TILES_OUT"});
    read_expect(ADDR_RAW_BLOCKS, raw_blocks_model, {when, ": RAW_BLOCKS"});
    read_expect(ADDR_CAND_WAITS, cand_waits_model, {when, ": CAND_WAITS"});
    read_expect(ADDR_ID, 32'h4D43_4531, {when, ": ID"});
    read_expect(ADDR_READ_CYCLES, {28'd0, read_cycles}, {when, ": READ_CYCLES"});
  endtask

  // pushes seen by the bench
  int pushes = 0;
  time loaded_at = 0;
  time reset_config_at = 0;

  always @(posedge core_config_loaded) begin
    loaded_at = $time;
  end

  always @(posedge clk) begin
    if (core_config == 8'hFF && $past(core_config) != 8'hFF) begin
      reset_config_at = $time;
    end
  end

  bit pending_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n && u_core_cfg.serve && link_kind == 2'd0) begin
      pushes++;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n_sync && u_regs.cfg_pending) begin
      pending_seen = 1'b1;
    end
  end

  // directed cases
  task automatic case_power_up();
    logic [31:0] value;
    bit disturbed;
    int cycles;
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #20000;
    fork
      core_reset_pulse(3);
      reg_reset_pulse(2);
    join
    wait (core_config_loaded);
    check(core_config == 8'hFF, "reset CONFIG pushed after power-up");
    check(pushes == 1, $sformatf("one push after power-up, saw %0d", pushes));
    read_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG reset value");
    read_expect(ADDR_ID, 32'h4D43_4531, "ID");
    read_expect(ADDR_STATUS, 32'h0000_0008, "STATUS after reset");
    read_expect(ADDR_TILES_IN, 32'd0, "TILES_IN after reset");
    read_expect(ADDR_READ_CYCLES, 32'd0, "READ_CYCLES after reset");
    read_expect(8'h20, 32'd0, "unlisted 0x20");
    read_expect(8'h01, 32'd0, "unlisted 0x01");
    read_expect(8'hFC, 32'd0, "unlisted 0xFC");
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    write_reg(ADDR_TILES_IN, 32'hFFFF_FFFF);
    write_reg(8'h40, 32'hFFFF_FFFF);
    read_expect(ADDR_ID, 32'h4D43_4531, "ID after a write");
    read_expect(ADDR_TILES_IN, 32'd0, "TILES_IN after a write");
    read_expect(8'h40, 32'd0, "unlisted 0x40 after a write");
    access(1'b1, ADDR_STATUS, 32'hFFFF_FFFB, value, disturbed, cycles);
    read_expect(ADDR_STATUS, 32'h0000_0008, "STATUS after writing its read-only bits");
  endtask

  task automatic case_config_writes();
    logic [31:0] value;
    write_reg(ADDR_CONFIG, 32'hFFFF_FFFF);
    read_expect(ADDR_CONFIG, 32'h0000_3F03, "CONFIG keeps only its fields");
    for (int i = 0; i < 24; i++) begin
      value = $urandom;
      write_reg(ADDR_CONFIG, value);
      read_expect(ADDR_CONFIG, value & CONFIG_MASK, "CONFIG read back");
    end
    write_reg(ADDR_CONFIG, 32'h0000_0000);
    check(core_config == 8'h00, "CONFIG 0 reaches the core");
  endtask

  task automatic case_counters();
    events_on = 1'b1;
    event_percent = 40;
    repeat (3000) @(posedge clk);
    check_all("after random events");
    events_on = 1'b1;
    event_percent = 100;
    repeat (65530) @(posedge clk);
    check_all("counters near the wrap");
    events_on = 1'b1;
    repeat (20) @(posedge clk);
    check_all("counters past the wrap");
    event_percent = 30;
  endtask

  task automatic case_framing();
    @(posedge clk);
    #100;
    ev_framing_error = 1'b1;
    @(posedge clk);
    #100;
    ev_framing_error = 1'b0;
    repeat (4) @(posedge clk);
    read_expect(ADDR_STATUS, status_of(1'b1, idle), "framing_error set");
    write_reg(ADDR_STATUS, 32'h0000_000B);
    read_expect(ADDR_STATUS, status_of(1'b1, idle), "framing_error kept on a write of 0");
    write_reg(ADDR_STATUS, 32'h0000_0004);
    framing_model = 1'b0;
    read_expect(ADDR_STATUS, status_of(1'b0, idle), "framing_error cleared");
  endtask

  // accesses while the core is held in reset, and in the first cycle after
  task automatic case_core_reset_accesses();
    logic [31:0] value;
    bit disturbed;
    int cycles;
    time released;
    events_on = 1'b1;
    repeat (200) @(posedge clk);
    events_on = 1'b0;
    @(posedge clk);
    #100;
    rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    access(1'b1, ADDR_CONFIG, 32'h0000_0A02, value, disturbed, cycles);
    check(cycles <= 4, $sformatf("CONFIG write during a core reset is acknowledged at once (%0d cycles)", cycles));
    read_expect(ADDR_CONFIG, 32'h0000_0A02, "CONFIG during a core reset");
    read_expect(ADDR_STATUS, 32'h0000_0002, "STATUS during a core reset");
    read_expect(ADDR_TILES_IN, 32'd0, "TILES_IN during a core reset");
    read_expect(ADDR_CAND_WAITS, 32'd0, "CAND_WAITS during a core reset");
    read_expect(ADDR_READ_CYCLES, 32'd0, "READ_CYCLES during a core reset");
    write_reg(ADDR_STATUS, 32'h0000_0004);
    check(!core_config_loaded, "core waits for its configuration during reset");
    @(posedge clk);
    #100;
    rst_n = 1'b1;
    released = $time;
    // first register cycle after the release
    read_expect(ADDR_TILES_OUT, 32'd0, "TILES_OUT in the first cycle after a core reset");
    wait (core_config_loaded);
    $display("core configuration loaded %0d ps after the core reset was released", loaded_at - released);
    check(core_config == 8'h2A, "the CONFIG written during the reset reaches the core");
    check_all("after a core reset with accesses");
  endtask

  // a core reset at every phase of each kind of access
  task automatic case_core_reset_sweep();
    logic [31:0] value;
    bit disturbed;
    int cycles;
    logic [7:0] addr;
    bit write;
    logic [31:0] wdata;
    for (int step = 0; step < 96; step++) begin
      events_on = 1'b1;
      case (step % 4)
        0: begin
          write = 1'b1;
          addr = ADDR_CONFIG;
          wdata = $urandom;
        end
        1: begin
          write = 1'b0;
          addr = ADDR_TILES_IN;
          wdata = 0;
        end
        2: begin
          write = 1'b0;
          addr = ADDR_STATUS;
          wdata = 0;
        end
        default: begin
          write = 1'b1;
          addr = ADDR_STATUS;
          wdata = 32'h4;
        end
      endcase
      fork
        access(write, addr, wdata, value, disturbed, cycles);
        begin
          repeat (step / 4) @(posedge clk);
          core_reset_pulse(2 + (step % 3) * 7);
        end
      join
      if (write && addr == ADDR_STATUS) begin
        framing_model = 1'b0;
      end
      // an access in the first register cycle after the release
      read_expect(ADDR_CONFIG, config_model, "CONFIG in the first cycle after a core reset");
      if (step % 8 == 7) begin
        check_all($sformatf("core reset sweep step %0d", step));
      end
    end
    check_all("after the core reset sweep");
  endtask

  // a register reset alone, at every phase of each kind of access
  task automatic case_reg_reset_sweep();
    logic [31:0] value;
    bit disturbed;
    int cycles;
    logic [7:0] addr;
    bit write;
    logic [31:0] wdata;
    logic [7:0] held;
    int pushes_before;
    for (int step = 0; step < 48; step++) begin
      write_reg(ADDR_CONFIG, 32'h0000_0501);
      held = core_config;
      check(held == 8'h15, "core holds CONFIG 0x501");
      events_on = 1'b1;
      case (step % 3)
        0: begin
          write = 1'b1;
          addr = ADDR_CONFIG;
          wdata = 32'h0000_2A01;
        end
        1: begin
          write = 1'b0;
          addr = ADDR_RAW_BLOCKS;
          wdata = 0;
        end
        default: begin
          write = 1'b0;
          addr = ADDR_STATUS;
          wdata = 0;
        end
      endcase
      pending_seen = 1'b0;
      pushes_before = pushes;
      fork
        access(write, addr, wdata, value, disturbed, cycles);
        begin
          repeat (step / 3) @(posedge reg_clk);
          #(step * 311);
          reg_reset_pulse(1 + step % 4);
        end
      join
      check_all($sformatf("register reset sweep step %0d", step));
      check(pending_seen, "cfg_pending seen after a register reset");
      check(pushes > pushes_before, "a push follows a register reset");
    end
  endtask

  // during a register reset the core keeps its configuration
  task automatic case_reg_reset_hold();
    time released;
    write_reg(ADDR_CONFIG, 32'h0000_0C00);
    check(core_config == 8'h30, "core holds CONFIG 0xC00");
    @(posedge reg_clk);
    #100;
    reg_rst_n = 1'b0;
    repeat (40) begin
      @(posedge clk);
      check(core_config == 8'h30 && core_config_loaded, "core keeps its configuration during a register reset");
    end
    @(posedge reg_clk);
    #100;
    reg_rst_n = 1'b1;
    released = $time;
    read_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG in the first cycle after a register reset");
    wait (core_config == 8'hFF);
    $display("reset CONFIG reached the core %0d ps after the register reset was released", reset_config_at - released);
    check_all("after a register reset");
  endtask

  // both resets together, released in either order
  task automatic case_both_resets();
    for (int order = 0; order < 2; order++) begin
      write_reg(ADDR_CONFIG, 32'h0000_1102);
      events_on = 1'b1;
      fork
        core_reset_pulse(order == 0 ? 5 : 40);
        reg_reset_pulse(order == 0 ? 6 : 2);
        begin
          logic [31:0] value;
          bit disturbed;
          int cycles;
          repeat (3) @(posedge clk);
          access(1'b0, ADDR_TILES_IN, 32'd0, value, disturbed, cycles);
        end
      join
      check_all($sformatf("after both resets, order %0d", order));
    end
  endtask

  // random accesses, events and resets of either side
  task automatic case_soak(input int rounds);
    logic [31:0] value;
    bit disturbed;
    int cycles;
    for (int round = 0; round < rounds; round++) begin
      events_on = 1'b1;
      fork
        begin
          for (int i = 0; i < 6; i++) begin
            case ($urandom_range(5))
              0: access(1'b1, ADDR_CONFIG, $urandom, value, disturbed, cycles);
              1: access(1'b0, ADDR_STATUS, 0, value, disturbed, cycles);
              2: access(1'b1, ADDR_STATUS, 32'h4, value, disturbed, cycles);
              3: access(1'b0, 8'(4 * $urandom_range(2, 5)), 0, value, disturbed, cycles);
              4: access(1'b0, ADDR_CONFIG, 0, value, disturbed, cycles);
              default: access(1'b1, 8'($urandom), $urandom, value, disturbed, cycles);
            endcase
          end
        end
        begin
          repeat ($urandom_range(40)) @(posedge clk);
          case ($urandom_range(3))
            0: core_reset_pulse($urandom_range(1, 30));
            1: reg_reset_pulse($urandom_range(1, 6));
            2: begin
              fork
                core_reset_pulse($urandom_range(1, 30));
                reg_reset_pulse($urandom_range(1, 6));
              join
            end
            default: begin
            end
          endcase
        end
      join
      // the bench cannot tell which clear a reset overtook
      framing_model = 1'b0;
      write_reg(ADDR_STATUS, 32'h4);
      check_all($sformatf("soak round %0d", round));
    end
  endtask

  // watchdog
  initial begin
    #(400_000_000);
    $display("FAIL: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case_power_up();
    case_config_writes();
    case_framing();
    case_counters();
    case_core_reset_accesses();
    case_core_reset_sweep();
    case_reg_reset_hold();
    case_reg_reset_sweep();
    case_both_resets();
    case_soak(60);
    $display("CONFIG write to reg_ack: %0d to %0d register cycles", config_write_cycles_min, config_write_cycles_max);
    $display("counter read to reg_ack: %0d to %0d register cycles", read_cycles_min, read_cycles_max);
    $display("pushes seen: %0d", pushes);
    $display("register resets with the core's ack high %0d, with a request pending %0d", reg_reset_with_ack, reg_reset_with_request);
    $display("core resets with the core's ack high %0d, with a request pending %0d", core_reset_with_ack, core_reset_with_request);
    $display("register resets during a core reset %0d", both_resets);
    check(reg_reset_with_ack > 0 && reg_reset_with_request > 0, "register resets met both halves of the handshake");
    check(core_reset_with_ack > 0 && core_reset_with_request > 0, "core resets met both halves of the handshake");
    check(both_resets > 0, "both resets together");
    $display("%0d passed, %0d failed", passes, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
