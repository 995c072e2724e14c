module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF = 0.444;
  localparam real REG_HALF = 2.5;
  localparam real REG_PHASE = 1.3;
  localparam real RELEASE_DELAY = 0.1;
  localparam int RESET_REG_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

  // ports
  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n = 1'bx;
  logic          reg_rst_n = 1'bx;
  logic          flush_valid = 1'bx;
  logic [1023:0] flush_data = 'x;
  logic          flush_last = 1'bx;
  logic [15:0]   flush_tag = 'x;
  logic          stream_ready = 1'bx;
  logic          reg_req = 1'bx;
  logic          reg_write = 1'bx;
  logic [7:0]    reg_addr = 'x;
  logic [31:0]   reg_wdata = 'x;
  logic          scan_en = 1'b0;
  logic [80:0]   scan_in = 'x;
  wire           flush_ready;
  wire           stream_valid;
  wire  [511:0]  stream_data;
  wire           stream_last;
  wire  [15:0]   stream_tag;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire  [80:0]   scan_out;

  mce_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .flush_valid  (flush_valid),
    .flush_ready  (flush_ready),
    .flush_data   (flush_data),
    .flush_last   (flush_last),
    .flush_tag    (flush_tag),
    .stream_valid (stream_valid),
    .stream_ready (stream_ready),
    .stream_data  (stream_data),
    .stream_last  (stream_last),
    .stream_tag   (stream_tag),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // results
  logic core_checking = 1'b0;
  logic reg_checking = 1'b0;
  int   samples = 0;
  int   unknown_samples = 0;
  int   core_cycles = 0;
  int   ready_cycle = -1;
  int   stream_data_unknown = 0;
  int   reg_rdata_unknown = 0;
  int   scan_out_unknown = 0;
  bit   reported [string];
  bit   listed [string];

  task automatic expect_known(string name, logic unknown);
    listed[name] = 1'b1;
    samples++;
    if (unknown) begin
      unknown_samples++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("%s is unknown at %0t", name, $realtime);
      end
    end
  endtask

  // Both resets are asserted just after the start with the clocks running.
  // The control inputs are unknown while their own reset is asserted, and
  // the payload inputs stay unknown throughout.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(RELEASE_DELAY);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    #(RELEASE_DELAY);
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_checking = 1'b1;

    @(posedge clk);
    #(RELEASE_DELAY);
    rst_n = 1'b1;
    flush_valid = 1'b0;
    stream_ready = 1'b1;
    core_checking = 1'b1;

    repeat (CHECK_CYCLES) @(posedge clk);
    finish_run();
  end

  // core clock domain, sampled mid-cycle
  always @(negedge clk) begin
    if (core_checking) begin
      expect_known("flush_ready", $isunknown(flush_ready));
      expect_known("stream_valid", $isunknown(stream_valid));
      expect_known("stream_last", $isunknown(stream_last));
      core_cycles++;
      if (ready_cycle < 0 && flush_ready === 1'b1) begin
        ready_cycle = core_cycles;
      end
      if ($isunknown(stream_data) || $isunknown(stream_tag)) begin
        stream_data_unknown++;
        expect_known("stream_data with stream_valid", stream_valid !== 1'b0);
      end
      if ($isunknown(scan_out)) begin
        scan_out_unknown++;
      end
    end
  end

  // register clock domain
  always @(negedge reg_clk) begin
    if (reg_checking) begin
      expect_known("reg_ack", $isunknown(reg_ack));
      if ($isunknown(reg_rdata)) begin
        reg_rdata_unknown++;
        expect_known("reg_rdata with reg_ack", reg_ack !== 1'b0);
      end
    end
  end

`ifdef RESET_X_NETLIST
  `include "reset_x_netlist.svh"
`else
  // internal signals by their RTL names
  always @(negedge clk) begin
    if (core_checking) begin
      expect_known("core_rst_n", $isunknown(dut.core_rst_n));

      expect_known("u_core_cfg.link_ack", $isunknown(dut.u_core_cfg.link_ack));
      expect_known("u_core_cfg.link_armed", $isunknown(dut.u_core_cfg.link_armed));
      expect_known("u_core_cfg.core_config_loaded", $isunknown(dut.u_core_cfg.core_config_loaded));
      expect_known("u_core_cfg.core_config", $isunknown(dut.u_core_cfg.core_config));

      expect_known("u_feeder.u_flush_in.flush_ready_q", $isunknown(dut.u_feeder.u_flush_in.flush_ready_q));
      expect_known("u_feeder.u_flush_in.write_req", $isunknown(dut.u_feeder.u_flush_in.write_req));
      expect_known("u_feeder.u_flush_in.tiles_staged", $isunknown(dut.u_feeder.u_flush_in.tiles_staged));
      expect_known("u_feeder.u_flush_in.ev_tile_in", $isunknown(dut.u_feeder.u_flush_in.ev_tile_in));
      expect_known("u_feeder.u_flush_in.ev_framing_error", $isunknown(dut.u_feeder.u_flush_in.ev_framing_error));
      expect_known("u_feeder.u_flush_in.idle", $isunknown(dut.u_feeder.u_flush_in.idle));

      expect_known("u_feeder.u_read_seq.pair_req", $isunknown(dut.u_feeder.u_read_seq.pair_req));
      expect_known("u_feeder.u_read_seq.pair_hold", $isunknown(dut.u_feeder.u_read_seq.pair_hold));
      expect_known("u_feeder.u_read_seq.read_issue", $isunknown(dut.u_feeder.u_read_seq.read_issue));
      expect_known("u_feeder.u_read_seq.cand_read", $isunknown(dut.u_feeder.u_read_seq.cand_read));
      expect_known("u_feeder.u_read_seq.tiles_read", $isunknown(dut.u_feeder.u_read_seq.tiles_read));
      expect_known("u_feeder.u_read_seq.ev_cand_wait", $isunknown(dut.u_feeder.u_read_seq.ev_cand_wait));

      expect_known("u_feeder.u_stage.write_grant", $isunknown(dut.u_feeder.u_stage.write_grant));
      expect_known("u_feeder.u_stage.pair_grant", $isunknown(dut.u_feeder.u_stage.pair_grant));
      expect_known("u_feeder.u_stage.raw_req_ready", $isunknown(dut.u_feeder.u_stage.raw_req_ready));
      expect_known("u_feeder.u_stage.raw_row_valid", $isunknown(dut.u_feeder.u_stage.raw_row_valid));
      expect_known("u_feeder.u_stage.north_entry_valid", $isunknown(dut.u_feeder.u_stage.north_entry_valid));
      expect_known("u_feeder.u_stage.east_entry_valid", $isunknown(dut.u_feeder.u_stage.east_entry_valid));

      expect_known("u_feeder.u_plane_store.plane_wr_ready", $isunknown(dut.u_feeder.u_plane_store.plane_wr_ready));
      expect_known("u_feeder.u_plane_store.plane_written", $isunknown(dut.u_feeder.u_plane_store.plane_written));
      expect_known("u_feeder.u_plane_store.north_cand_valid", $isunknown(dut.u_feeder.u_plane_store.north_cand_valid));
      expect_known("u_feeder.u_plane_store.east_cand_valid", $isunknown(dut.u_feeder.u_plane_store.east_cand_valid));

      expect_known("u_feeder.u_north_spine.bus_valid", $isunknown(dut.u_feeder.u_north_spine.bus_valid));
      expect_known("u_feeder.u_north_spine.bus_cand_valid", $isunknown(dut.u_feeder.u_north_spine.bus_cand_valid));
      expect_known("u_feeder.u_east_spine.bus_valid", $isunknown(dut.u_feeder.u_east_spine.bus_valid));
      expect_known("u_feeder.u_east_spine.bus_cand_valid", $isunknown(dut.u_feeder.u_east_spine.bus_cand_valid));

      expect_known("u_hdr_collect.north_hdr_take", $isunknown(dut.u_hdr_collect.north_hdr_take));
      expect_known("u_hdr_collect.east_hdr_take", $isunknown(dut.u_hdr_collect.east_hdr_take));
      expect_known("u_hdr_collect.head_valid", $isunknown(dut.u_hdr_collect.head_valid));
      expect_known("u_hdr_collect.plane_wr_valid", $isunknown(dut.u_hdr_collect.plane_wr_valid));

      expect_known("u_packer.head_pop", $isunknown(dut.u_packer.head_pop));
      expect_known("u_packer.north_req_valid", $isunknown(dut.u_packer.north_req_valid));
      expect_known("u_packer.north_req_release", $isunknown(dut.u_packer.north_req_release));
      expect_known("u_packer.east_req_valid", $isunknown(dut.u_packer.east_req_valid));
      expect_known("u_packer.east_req_release", $isunknown(dut.u_packer.east_req_release));
      expect_known("u_packer.tile_release", $isunknown(dut.u_packer.tile_release));
      expect_known("u_packer.raw_req_valid", $isunknown(dut.u_packer.raw_req_valid));
      expect_known("u_packer.ev_raw_block", $isunknown(dut.u_packer.ev_raw_block));
      expect_known("u_packer.beat_valid", $isunknown(dut.u_packer.beat_valid));
      expect_known("u_packer.beat_last", $isunknown(dut.u_packer.beat_last));

      expect_known("u_north_pk_spine.pk_req_valid", $isunknown(dut.u_north_pk_spine.pk_req_valid));
      expect_known("u_north_pk_spine.pk_release", $isunknown(dut.u_north_pk_spine.pk_release));
      expect_known("u_north_pk_spine.pk_hdr_take", $isunknown(dut.u_north_pk_spine.pk_hdr_take));
      expect_known("u_north_pk_spine.hdr_valid", $isunknown(dut.u_north_pk_spine.hdr_valid));
      expect_known("u_east_pk_spine.pk_req_valid", $isunknown(dut.u_east_pk_spine.pk_req_valid));
      expect_known("u_east_pk_spine.pk_release", $isunknown(dut.u_east_pk_spine.pk_release));
      expect_known("u_east_pk_spine.pk_hdr_take", $isunknown(dut.u_east_pk_spine.pk_hdr_take));
      expect_known("u_east_pk_spine.hdr_valid", $isunknown(dut.u_east_pk_spine.hdr_valid));

      expect_known("u_stream_out.stream_valid_q", $isunknown(dut.u_stream_out.stream_valid_q));
      expect_known("u_stream_out.beat_free", $isunknown(dut.u_stream_out.beat_free));
      expect_known("u_stream_out.slot_free", $isunknown(dut.u_stream_out.slot_free));
      expect_known("u_stream_out.ev_tile_out", $isunknown(dut.u_stream_out.ev_tile_out));
    end
  end

  // staging and plane SRAM pins
  for (genvar b = 0; b < 8; b++) begin : g_bank
    always @(negedge clk) begin
      if (core_checking) begin
        expect_known($sformatf("u_feeder.u_stage.g_bank[%0d].u_sram.u_ram.ce_in", b),
                     $isunknown(dut.u_feeder.u_stage.g_bank[b].u_sram.u_ram.ce_in));
        expect_known($sformatf("u_feeder.u_stage.g_bank[%0d].u_sram.u_ram.we_in", b),
                     $isunknown(dut.u_feeder.u_stage.g_bank[b].u_sram.u_ram.we_in));
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_plane
    always @(negedge clk) begin
      if (core_checking) begin
        expect_known($sformatf("u_feeder.u_plane_store.g_channel[%0d].u_sram.u_ram.ce_in", c),
                     $isunknown(dut.u_feeder.u_plane_store.g_channel[c].u_sram.u_ram.ce_in));
        expect_known($sformatf("u_feeder.u_plane_store.g_channel[%0d].u_sram.u_ram.we_in", c),
                     $isunknown(dut.u_feeder.u_plane_store.g_channel[c].u_sram.u_ram.we_in));
      end
    end
  end

  // partitions: packer port outputs and clock gate enables
  `define TILE_CHECKS(TILE) \
    always @(negedge clk) begin \
      if (core_checking) begin \
        expect_known(`"TILE.pk_hdr_valid`", $isunknown(dut.TILE.pk_hdr_valid)); \
        expect_known(`"TILE.pk_data`", $isunknown(dut.TILE.pk_data)); \
        expect_known(`"TILE.g_frag[0].u_frag.slot_enable`", $isunknown(dut.TILE.g_frag[0].u_frag.slot_enable)); \
        expect_known(`"TILE.g_frag[0].u_frag.channel_enable`", $isunknown(dut.TILE.g_frag[0].u_frag.channel_enable)); \
        expect_known(`"TILE.g_frag[0].u_frag.length_enable`", $isunknown(dut.TILE.g_frag[0].u_frag.length_enable)); \
        expect_known(`"TILE.g_frag[1].u_frag.slot_enable`", $isunknown(dut.TILE.g_frag[1].u_frag.slot_enable)); \
        expect_known(`"TILE.g_frag[1].u_frag.channel_enable`", $isunknown(dut.TILE.g_frag[1].u_frag.channel_enable)); \
        expect_known(`"TILE.g_frag[1].u_frag.length_enable`", $isunknown(dut.TILE.g_frag[1].u_frag.length_enable)); \
        expect_known(`"TILE.g_pack[0].u_pack.load`", $isunknown(dut.TILE.g_pack[0].u_pack.load)); \
        expect_known(`"TILE.g_pack[1].u_pack.load`", $isunknown(dut.TILE.g_pack[1].u_pack.load)); \
      end \
    end

  `TILE_CHECKS(u_tile0)
  `TILE_CHECKS(u_tile1)
  `TILE_CHECKS(u_tile2)
  `TILE_CHECKS(u_tile3)
  `TILE_CHECKS(u_tile4)
  `TILE_CHECKS(u_tile5)
  `TILE_CHECKS(u_tile6)
  `TILE_CHECKS(u_tile7)

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      expect_known("reg_rst_n_sync", $isunknown(dut.reg_rst_n_sync));
      expect_known("u_regs.reg_ack_q", $isunknown(dut.u_regs.reg_ack_q));
      expect_known("u_regs.link_req", $isunknown(dut.u_regs.link_req));
    end
  end
`endif

  task automatic finish_run();
    $display("checked %0d signals in %0d samples, %0d unknown", listed.num(), samples, unknown_samples);
    $display("stream_data or stream_tag unknown in %0d core cycles, reg_rdata unknown in %0d register cycles",
             stream_data_unknown, reg_rdata_unknown);
    $display("scan_out unknown in %0d core cycles", scan_out_unknown);
    if (ready_cycle < 0) begin
      $error("flush_ready never rose after the resets");
    end else begin
      $display("flush_ready rose in core cycle %0d after the release of rst_n", ready_cycle);
    end
    if (unknown_samples == 0 && ready_cycle >= 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  endtask

endmodule
