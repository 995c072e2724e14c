module mce_feeder (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  input  logic          flush_valid,
  input  logic [1023:0] flush_data,
  input  logic          flush_last,
  input  logic [15:0]   flush_tag,
  output logic          flush_ready_q,

  input  logic [7:0]    core_config,
  input  logic          core_config_loaded,
  output logic [63:0]   slot_tag,
  output logic          ev_tile_in,
  output logic          ev_framing_error,
  output logic          ev_cand_wait,
  output logic          idle,
  output logic [3:0]    read_cycles,

  input  logic          raw_req_valid,
  input  logic [1:0]    raw_req_slot,
  input  logic [3:0]    raw_req_block,
  input  logic [1:0]    raw_req_row,
  output logic          raw_req_ready,
  output logic          raw_row_valid,
  output logic [511:0]  raw_row_data,

  input  logic [7:0]    tile_release,
  input  logic          slot_free,

  input  logic          plane_wr_valid,
  output logic          plane_wr_ready,
  input  logic [1:0]    plane_wr_slot,
  input  logic [3:0]    plane_wr_block,
  input  logic [111:0]  plane_wr_plane,
  input  logic          plane_wr_coded,

  output logic          north_bus_valid,
  output logic [3:0]    north_bus_block,
  output logic [1:0]    north_bus_row,
  output logic [511:0]  north_bus_data,
  output logic [7:0]    north_bus_config,
  output logic [111:0]  north_bus_cand_plane,
  output logic          north_bus_cand_valid,
  output logic          east_bus_valid,
  output logic [3:0]    east_bus_block,
  output logic [1:0]    east_bus_row,
  output logic [511:0]  east_bus_data,
  output logic [7:0]    east_bus_config,
  output logic [111:0]  east_bus_cand_plane,
  output logic          east_bus_cand_valid
);

  logic          write_req;
  logic          write_group;
  logic [5:0]    write_addr;
  logic [1023:0] write_data;
  logic          write_load;
  logic          write_grant;
  logic [2:0]    tiles_staged;
  logic [2:0]    tiles_read;
  logic [31:0]   slot_config;

  logic          pair_req;
  logic [1:0]    pair_hold;
  logic          pair_grant;
  logic          read_group;
  logic          read_issue;
  logic [5:0]    read_addr;
  logic [2:0]    read_pair;
  logic [1:0]    read_row;
  logic [1:0]    read_slot;

  logic          cand_read;
  logic [1:0]    cand_slot;
  logic [3:0]    cand_block;
  logic [15:0]   plane_written;
  logic          north_cand_valid;
  logic [111:0]  north_cand_plane;
  logic          east_cand_valid;
  logic [111:0]  east_cand_plane;

  logic          north_entry_valid;
  logic [3:0]    north_entry_block;
  logic [1:0]    north_entry_row;
  logic [511:0]  north_entry_data;
  logic [7:0]    north_entry_config;
  logic          east_entry_valid;
  logic [3:0]    east_entry_block;
  logic [1:0]    east_entry_row;
  logic [511:0]  east_entry_data;
  logic [7:0]    east_entry_config;

  mce_flush_in u_flush_in (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .flush_valid        (flush_valid),
    .flush_data         (flush_data),
    .flush_last         (flush_last),
    .flush_tag          (flush_tag),
    .flush_ready_q      (flush_ready_q),
    .core_config        (core_config),
    .core_config_loaded (core_config_loaded),
    .write_req          (write_req),
    .write_group        (write_group),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .write_load         (write_load),
    .write_grant        (write_grant),
    .tiles_read         (tiles_read),
    .slot_free          (slot_free),
    .tiles_staged       (tiles_staged),
    .slot_tag           (slot_tag),
    .slot_config        (slot_config),
    .ev_tile_in         (ev_tile_in),
    .ev_framing_error   (ev_framing_error),
    .idle               (idle)
  );

  mce_read_seq u_read_seq (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .tiles_staged  (tiles_staged),
    .tiles_read    (tiles_read),
    .tile_release  (tile_release),
    .plane_written (plane_written),
    .pair_req      (pair_req),
    .pair_hold     (pair_hold),
    .read_group    (read_group),
    .pair_grant    (pair_grant),
    .read_issue    (read_issue),
    .read_addr     (read_addr),
    .read_pair     (read_pair),
    .read_row      (read_row),
    .read_slot     (read_slot),
    .cand_read     (cand_read),
    .cand_slot     (cand_slot),
    .cand_block    (cand_block),
    .ev_cand_wait  (ev_cand_wait)
  );

  mce_stage u_stage (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .raw_req_valid      (raw_req_valid),
    .raw_req_slot       (raw_req_slot),
    .raw_req_block      (raw_req_block),
    .raw_req_row        (raw_req_row),
    .raw_req_ready      (raw_req_ready),
    .raw_row_valid      (raw_row_valid),
    .raw_row_data       (raw_row_data),
    .pair_req           (pair_req),
    .pair_hold          (pair_hold),
    .read_group         (read_group),
    .pair_grant         (pair_grant),
    .read_issue         (read_issue),
    .read_addr          (read_addr),
    .read_pair          (read_pair),
    .read_row           (read_row),
    .read_slot          (read_slot),
    .write_req          (write_req),
    .write_group        (write_group),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .write_load         (write_load),
    .write_grant        (write_grant),
    .slot_config        (slot_config),
    .north_entry_valid  (north_entry_valid),
    .north_entry_block  (north_entry_block),
    .north_entry_row    (north_entry_row),
    .north_entry_data   (north_entry_data),
    .north_entry_config (north_entry_config),
    .east_entry_valid   (east_entry_valid),
    .east_entry_block   (east_entry_block),
    .east_entry_row     (east_entry_row),
    .east_entry_data    (east_entry_data),
    .east_entry_config  (east_entry_config)
  );

  mce_plane_store u_plane_store (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .plane_wr_valid   (plane_wr_valid),
    .plane_wr_ready   (plane_wr_ready),
    .plane_wr_slot    (plane_wr_slot),
    .plane_wr_block   (plane_wr_block),
    .plane_wr_plane   (plane_wr_plane),
    .plane_wr_coded   (plane_wr_coded),
    .cand_read        (cand_read),
    .cand_slot        (cand_slot),
    .cand_block       (cand_block),
    .plane_written    (plane_written),
    .north_cand_valid (north_cand_valid),
    .north_cand_plane (north_cand_plane),
    .east_cand_valid  (east_cand_valid),
    .east_cand_plane  (east_cand_plane)
  );

  mce_arm_spine u_north_spine (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .entry_valid    (north_entry_valid),
    .entry_block    (north_entry_block),
    .entry_row      (north_entry_row),
    .entry_data     (north_entry_data),
    .entry_config   (north_entry_config),
    .cand_valid     (north_cand_valid),
    .cand_plane     (north_cand_plane),
    .bus_valid      (north_bus_valid),
    .bus_block      (north_bus_block),
    .bus_row        (north_bus_row),
    .bus_data       (north_bus_data),
    .bus_config     (north_bus_config),
    .bus_cand_plane (north_bus_cand_plane),
    .bus_cand_valid (north_bus_cand_valid)
  );

  mce_arm_spine u_east_spine (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .entry_valid    (east_entry_valid),
    .entry_block    (east_entry_block),
    .entry_row      (east_entry_row),
    .entry_data     (east_entry_data),
    .entry_config   (east_entry_config),
    .cand_valid     (east_cand_valid),
    .cand_plane     (east_cand_plane),
    .bus_valid      (east_bus_valid),
    .bus_block      (east_bus_block),
    .bus_row        (east_bus_row),
    .bus_data       (east_bus_data),
    .bus_config     (east_bus_config),
    .bus_cand_plane (east_bus_cand_plane),
    .bus_cand_valid (east_bus_cand_valid)
  );

  mce_read_monitor u_read_monitor (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .read_issue      (read_issue),
    .north_bus_valid (north_bus_valid),
    .east_bus_valid  (east_bus_valid),
    .read_cycles     (read_cycles)
  );

  // a row loaded into the cycle-0 registers at edge e is on the bus from edge e+3
  assert property (@(posedge clk) disable iff (!core_rst_n)
    ($past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3) && $past(core_rst_n, 4))
    |-> (north_bus_valid == $past(read_issue, 4)) && (east_bus_valid == $past(read_issue, 4)));

  assert property (@(posedge clk) disable iff (!core_rst_n)
    ($past(core_rst_n, 4) && north_bus_valid)
    |-> (north_bus_block == {$past(read_pair, 4), 1'b0}) && (north_bus_row == $past(read_row, 4)));

  assert property (@(posedge clk) disable iff (!core_rst_n)
    ($past(core_rst_n, 4) && east_bus_valid)
    |-> (east_bus_block == {$past(read_pair, 4), 1'b1}) && (east_bus_row == $past(read_row, 4)));

endmodule
