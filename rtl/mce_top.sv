module mce_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  input  logic          flush_valid,
  output logic          flush_ready,
  input  logic [1023:0] flush_data,
  input  logic          flush_last,
  input  logic [15:0]   flush_tag,

  output logic          stream_valid,
  input  logic          stream_ready,
  output logic [511:0]  stream_data,
  output logic          stream_last,
  output logic [15:0]   stream_tag,

  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          scan_en,
  input  logic [80:0]   scan_in,
  output logic [80:0]   scan_out
);

  logic          core_rst_n;
  logic          reg_rst_n_sync;

  logic          flush_ready_q;
  logic          stream_valid_q;
  logic          reg_ack_q;

  logic [7:0]    core_config;
  logic          core_config_loaded;
  logic          link_req;
  logic [1:0]    link_kind;
  logic [7:0]    link_data;
  logic          link_ack;
  logic          link_armed;
  logic [15:0]   link_rdata;

  logic [63:0]   slot_tag;
  logic          ev_tile_in;
  logic          ev_framing_error;
  logic          ev_cand_wait;
  logic          ev_tile_out;
  logic          ev_raw_block;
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

  logic          head_valid;
  logic [1:0]    head_mode;
  logic [11:0]   head_length;
  logic [2:0]    head_words;
  logic [3:0]    head_block;
  logic [1:0]    head_slot;
  logic          head_pop;

  logic          beat_valid;
  logic [511:0]  beat_data;
  logic          beat_last;
  logic [15:0]   beat_tag;
  logic          beat_free;

  logic [3:0]    north_req_valid;
  logic [11:0]   north_req_word;
  logic [3:0]    north_req_lane;
  logic [3:0]    north_req_release;
  logic [3:0]    north_hdr_take;
  logic [1:0]    north_hdr_select;
  logic [511:0]  north_lane_data;
  logic          north_hdr_valid;
  logic [1:0]    north_hdr_mode;
  logic [11:0]   north_hdr_length;
  logic [2:0]    north_hdr_words;
  logic [111:0]  north_hdr_plane;
  logic [3:0]    east_req_valid;
  logic [11:0]   east_req_word;
  logic [3:0]    east_req_lane;
  logic [3:0]    east_req_release;
  logic [3:0]    east_hdr_take;
  logic [1:0]    east_hdr_select;
  logic [511:0]  east_lane_data;
  logic          east_hdr_valid;
  logic [1:0]    east_hdr_mode;
  logic [11:0]   east_hdr_length;
  logic [2:0]    east_hdr_words;
  logic [111:0]  east_hdr_plane;

  logic [3:0]    north_pk_hdr_valid;
  logic [7:0]    north_pk_hdr_mode;
  logic [47:0]   north_pk_hdr_length;
  logic [11:0]   north_pk_hdr_words;
  logic [447:0]  north_pk_hdr_plane;
  logic [3:0]    north_pk_hdr_take;
  logic [3:0]    north_pk_req_valid;
  logic [11:0]   north_pk_req_word;
  logic [1023:0] north_pk_data;
  logic [3:0]    north_pk_release;
  logic [3:0]    east_pk_hdr_valid;
  logic [7:0]    east_pk_hdr_mode;
  logic [47:0]   east_pk_hdr_length;
  logic [11:0]   east_pk_hdr_words;
  logic [447:0]  east_pk_hdr_plane;
  logic [3:0]    east_pk_hdr_take;
  logic [3:0]    east_pk_req_valid;
  logic [11:0]   east_pk_req_word;
  logic [1023:0] east_pk_data;
  logic [3:0]    east_pk_release;

  // reset synchronizers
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

  // the synchronized resets clear at once, so these gates close the ports
  // in the cycle in which a reset is asserted
  assign flush_ready = flush_ready_q & core_rst_n;
  assign stream_valid = stream_valid_q & core_rst_n;
  assign reg_ack = reg_ack_q & reg_rst_n_sync;

  // register block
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

  // staging, read path and candidate planes
  mce_feeder u_feeder (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .flush_valid          (flush_valid),
    .flush_data           (flush_data),
    .flush_last           (flush_last),
    .flush_tag            (flush_tag),
    .flush_ready_q        (flush_ready_q),
    .core_config          (core_config),
    .core_config_loaded   (core_config_loaded),
    .slot_tag             (slot_tag),
    .ev_tile_in           (ev_tile_in),
    .ev_framing_error     (ev_framing_error),
    .ev_cand_wait         (ev_cand_wait),
    .idle                 (idle),
    .read_cycles          (read_cycles),
    .raw_req_valid        (raw_req_valid),
    .raw_req_slot         (raw_req_slot),
    .raw_req_block        (raw_req_block),
    .raw_req_row          (raw_req_row),
    .raw_req_ready        (raw_req_ready),
    .raw_row_valid        (raw_row_valid),
    .raw_row_data         (raw_row_data),
    .tile_release         (tile_release),
    .slot_free            (slot_free),
    .plane_wr_valid       (plane_wr_valid),
    .plane_wr_ready       (plane_wr_ready),
    .plane_wr_slot        (plane_wr_slot),
    .plane_wr_block       (plane_wr_block),
    .plane_wr_plane       (plane_wr_plane),
    .plane_wr_coded       (plane_wr_coded),
    .north_bus_valid      (north_bus_valid),
    .north_bus_block      (north_bus_block),
    .north_bus_row        (north_bus_row),
    .north_bus_data       (north_bus_data),
    .north_bus_config     (north_bus_config),
    .north_bus_cand_plane (north_bus_cand_plane),
    .north_bus_cand_valid (north_bus_cand_valid),
    .east_bus_valid       (east_bus_valid),
    .east_bus_block       (east_bus_block),
    .east_bus_row         (east_bus_row),
    .east_bus_data        (east_bus_data),
    .east_bus_config      (east_bus_config),
    .east_bus_cand_plane  (east_bus_cand_plane),
    .east_bus_cand_valid  (east_bus_cand_valid)
  );

  // headers and plane write-back
  mce_hdr_collect u_hdr_collect (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .north_hdr_valid  (north_hdr_valid),
    .north_hdr_mode   (north_hdr_mode),
    .north_hdr_length (north_hdr_length),
    .north_hdr_words  (north_hdr_words),
    .north_hdr_plane  (north_hdr_plane),
    .north_hdr_take   (north_hdr_take),
    .north_hdr_select (north_hdr_select),
    .east_hdr_valid   (east_hdr_valid),
    .east_hdr_mode    (east_hdr_mode),
    .east_hdr_length  (east_hdr_length),
    .east_hdr_words   (east_hdr_words),
    .east_hdr_plane   (east_hdr_plane),
    .east_hdr_take    (east_hdr_take),
    .east_hdr_select  (east_hdr_select),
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

  // packer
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
    .north_req_valid   (north_req_valid),
    .north_req_word    (north_req_word),
    .north_req_lane    (north_req_lane),
    .north_req_release (north_req_release),
    .east_req_valid    (east_req_valid),
    .east_req_word     (east_req_word),
    .east_req_lane     (east_req_lane),
    .east_req_release  (east_req_release),
    .north_lane_data   (north_lane_data),
    .east_lane_data    (east_lane_data),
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
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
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

  // arm spines of the packer ports
  mce_pk_spine u_north_pk_spine (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .req_valid    (north_req_valid),
    .req_word     (north_req_word),
    .req_lane     (north_req_lane),
    .req_release  (north_req_release),
    .hdr_take     (north_hdr_take),
    .hdr_select   (north_hdr_select),
    .lane_data    (north_lane_data),
    .hdr_valid    (north_hdr_valid),
    .hdr_mode     (north_hdr_mode),
    .hdr_length   (north_hdr_length),
    .hdr_words    (north_hdr_words),
    .hdr_plane    (north_hdr_plane),
    .pk_req_valid (north_pk_req_valid),
    .pk_req_word  (north_pk_req_word),
    .pk_release   (north_pk_release),
    .pk_hdr_take  (north_pk_hdr_take),
    .pk_hdr_valid (north_pk_hdr_valid),
    .pk_hdr_mode  (north_pk_hdr_mode),
    .pk_hdr_length (north_pk_hdr_length),
    .pk_hdr_words (north_pk_hdr_words),
    .pk_hdr_plane (north_pk_hdr_plane),
    .pk_data      (north_pk_data)
  );

  mce_pk_spine #(
    .EAST (1'b1)
  ) u_east_pk_spine (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .req_valid    (east_req_valid),
    .req_word     (east_req_word),
    .req_lane     (east_req_lane),
    .req_release  (east_req_release),
    .hdr_take     (east_hdr_take),
    .hdr_select   (east_hdr_select),
    .lane_data    (east_lane_data),
    .hdr_valid    (east_hdr_valid),
    .hdr_mode     (east_hdr_mode),
    .hdr_length   (east_hdr_length),
    .hdr_words    (east_hdr_words),
    .hdr_plane    (east_hdr_plane),
    .pk_req_valid (east_pk_req_valid),
    .pk_req_word  (east_pk_req_word),
    .pk_release   (east_pk_release),
    .pk_hdr_take  (east_pk_hdr_take),
    .pk_hdr_valid (east_pk_hdr_valid),
    .pk_hdr_mode  (east_pk_hdr_mode),
    .pk_hdr_length (east_pk_hdr_length),
    .pk_hdr_words (east_pk_hdr_words),
    .pk_hdr_plane (east_pk_hdr_plane),
    .pk_data      (east_pk_data)
  );

  // partitions: even ones on the north arm, odd ones on the east arm
  mce_tile u_tile0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (3'd0),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .bus_valid      (north_bus_valid),
    .bus_block      (north_bus_block),
    .bus_row        (north_bus_row),
    .bus_data       (north_bus_data),
    .bus_config     (north_bus_config),
    .bus_cand_plane (north_bus_cand_plane),
    .bus_cand_valid (north_bus_cand_valid),
    .pk_hdr_valid   (north_pk_hdr_valid[0]),
    .pk_hdr_mode    (north_pk_hdr_mode[1:0]),
    .pk_hdr_length  (north_pk_hdr_length[11:0]),
    .pk_hdr_words   (north_pk_hdr_words[2:0]),
    .pk_hdr_plane   (north_pk_hdr_plane[111:0]),
    .pk_hdr_take    (north_pk_hdr_take[0]),
    .pk_req_valid   (north_pk_req_valid[0]),
    .pk_req_word    (north_pk_req_word[2:0]),
    .pk_data        (north_pk_data[255:0]),
    .pk_release     (north_pk_release[0])
  );

  mce_tile u_tile1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (3'd1),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .bus_valid      (east_bus_valid),
    .bus_block      (east_bus_block),
    .bus_row        (east_bus_row),
    .bus_data       (east_bus_data),
    .bus_config     (east_bus_config),
    .bus_cand_plane (east_bus_cand_plane),
    .bus_cand_valid (east_bus_cand_valid),
    .pk_hdr_valid   (east_pk_hdr_valid[0]),
    .pk_hdr_mode    (east_pk_hdr_mode[1:0]),
    .pk_hdr_length  (east_pk_hdr_length[11:0]),
    .pk_hdr_words   (east_pk_hdr_words[2:0]),
    .pk_hdr_plane   (east_pk_hdr_plane[111:0]),
    .pk_hdr_take    (east_pk_hdr_take[0]),
    .pk_req_valid   (east_pk_req_valid[0]),
    .pk_req_word    (east_pk_req_word[2:0]),
    .pk_data        (east_pk_data[255:0]),
    .pk_release     (east_pk_release[0])
  );

  mce_tile u_tile2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (3'd2),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .bus_valid      (north_bus_valid),
    .bus_block      (north_bus_block),
    .bus_row        (north_bus_row),
    .bus_data       (north_bus_data),
    .bus_config     (north_bus_config),
    .bus_cand_plane (north_bus_cand_plane),
    .bus_cand_valid (north_bus_cand_valid),
    .pk_hdr_valid   (north_pk_hdr_valid[1]),
    .pk_hdr_mode    (north_pk_hdr_mode[3:2]),
    .pk_hdr_length  (north_pk_hdr_length[23:12]),
    .pk_hdr_words   (north_pk_hdr_words[5:3]),
    .pk_hdr_plane   (north_pk_hdr_plane[223:112]),
    .pk_hdr_take    (north_pk_hdr_take[1]),
    .pk_req_valid   (north_pk_req_valid[1]),
    .pk_req_word    (north_pk_req_word[5:3]),
    .pk_data        (north_pk_data[511:256]),
    .pk_release     (north_pk_release[1])
  );

  mce_tile u_tile3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (3'd3),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .bus_valid      (east_bus_valid),
    .bus_block      (east_bus_block),
    .bus_row        (east_bus_row),
    .bus_data       (east_bus_data),
    .bus_config     (east_bus_config),
    .bus_cand_plane (east_bus_cand_plane),
    .bus_cand_valid (east_bus_cand_valid),
    .pk_hdr_valid   (east_pk_hdr_valid[1]),
    .pk_hdr_mode    (east_pk_hdr_mode[3:2]),
    .pk_hdr_length  (east_pk_hdr_length[23:12]),
    .pk_hdr_words   (east_pk_hdr_words[5:3]),
    .pk_hdr_plane   (east_pk_hdr_plane[223:112]),
    .pk_hdr_take    (east_pk_hdr_take[1]),
    .pk_req_valid   (east_pk_req_valid[1]),
    .pk_req_word    (east_pk_req_word[5:3]),
    .pk_data        (east_pk_data[511:256]),
    .pk_release     (east_pk_release[1])
  );

  mce_tile u_tile4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (3'd4),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32]),
    .bus_valid      (north_bus_valid),
    .bus_block      (north_bus_block),
    .bus_row        (north_bus_row),
    .bus_data       (north_bus_data),
    .bus_config     (north_bus_config),
    .bus_cand_plane (north_bus_cand_plane),
    .bus_cand_valid (north_bus_cand_valid),
    .pk_hdr_valid   (north_pk_hdr_valid[2]),
    .pk_hdr_mode    (north_pk_hdr_mode[5:4]),
    .pk_hdr_length  (north_pk_hdr_length[35:24]),
    .pk_hdr_words   (north_pk_hdr_words[8:6]),
    .pk_hdr_plane   (north_pk_hdr_plane[335:224]),
    .pk_hdr_take    (north_pk_hdr_take[2]),
    .pk_req_valid   (north_pk_req_valid[2]),
    .pk_req_word    (north_pk_req_word[8:6]),
    .pk_data        (north_pk_data[767:512]),
    .pk_release     (north_pk_release[2])
  );

  mce_tile u_tile5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (3'd5),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:40]),
    .scan_out       (scan_out[47:40]),
    .bus_valid      (east_bus_valid),
    .bus_block      (east_bus_block),
    .bus_row        (east_bus_row),
    .bus_data       (east_bus_data),
    .bus_config     (east_bus_config),
    .bus_cand_plane (east_bus_cand_plane),
    .bus_cand_valid (east_bus_cand_valid),
    .pk_hdr_valid   (east_pk_hdr_valid[2]),
    .pk_hdr_mode    (east_pk_hdr_mode[5:4]),
    .pk_hdr_length  (east_pk_hdr_length[35:24]),
    .pk_hdr_words   (east_pk_hdr_words[8:6]),
    .pk_hdr_plane   (east_pk_hdr_plane[335:224]),
    .pk_hdr_take    (east_pk_hdr_take[2]),
    .pk_req_valid   (east_pk_req_valid[2]),
    .pk_req_word    (east_pk_req_word[8:6]),
    .pk_data        (east_pk_data[767:512]),
    .pk_release     (east_pk_release[2])
  );

  mce_tile u_tile6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (3'd6),
    .scan_en        (scan_en),
    .scan_in        (scan_in[55:48]),
    .scan_out       (scan_out[55:48]),
    .bus_valid      (north_bus_valid),
    .bus_block      (north_bus_block),
    .bus_row        (north_bus_row),
    .bus_data       (north_bus_data),
    .bus_config     (north_bus_config),
    .bus_cand_plane (north_bus_cand_plane),
    .bus_cand_valid (north_bus_cand_valid),
    .pk_hdr_valid   (north_pk_hdr_valid[3]),
    .pk_hdr_mode    (north_pk_hdr_mode[7:6]),
    .pk_hdr_length  (north_pk_hdr_length[47:36]),
    .pk_hdr_words   (north_pk_hdr_words[11:9]),
    .pk_hdr_plane   (north_pk_hdr_plane[447:336]),
    .pk_hdr_take    (north_pk_hdr_take[3]),
    .pk_req_valid   (north_pk_req_valid[3]),
    .pk_req_word    (north_pk_req_word[11:9]),
    .pk_data        (north_pk_data[1023:768]),
    .pk_release     (north_pk_release[3])
  );

  mce_tile u_tile7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_index     (3'd7),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:56]),
    .scan_out       (scan_out[63:56]),
    .bus_valid      (east_bus_valid),
    .bus_block      (east_bus_block),
    .bus_row        (east_bus_row),
    .bus_data       (east_bus_data),
    .bus_config     (east_bus_config),
    .bus_cand_plane (east_bus_cand_plane),
    .bus_cand_valid (east_bus_cand_valid),
    .pk_hdr_valid   (east_pk_hdr_valid[3]),
    .pk_hdr_mode    (east_pk_hdr_mode[7:6]),
    .pk_hdr_length  (east_pk_hdr_length[47:36]),
    .pk_hdr_words   (east_pk_hdr_words[11:9]),
    .pk_hdr_plane   (east_pk_hdr_plane[447:336]),
    .pk_hdr_take    (east_pk_hdr_take[3]),
    .pk_req_valid   (east_pk_req_valid[3]),
    .pk_req_word    (east_pk_req_word[11:9]),
    .pk_data        (east_pk_data[1023:768]),
    .pk_release     (east_pk_release[3])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[80:64] = 17'd0;

endmodule
