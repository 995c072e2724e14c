module mce_stage (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  input  logic          raw_req_valid,
  input  logic [1:0]    raw_req_slot,
  input  logic [3:0]    raw_req_block,
  input  logic [1:0]    raw_req_row,
  output logic          raw_req_ready,
  output logic          raw_row_valid,
  output logic [511:0]  raw_row_data,

  input  logic          pair_req,
  input  logic [1:0]    pair_hold,
  input  logic          read_group,
  output logic          pair_grant,
  input  logic          read_issue,
  input  logic [5:0]    read_addr,
  input  logic [2:0]    read_pair,
  input  logic [1:0]    read_row,
  input  logic [1:0]    read_slot,

  input  logic          write_req,
  input  logic          write_group,
  input  logic [5:0]    write_addr,
  input  logic [1023:0] write_data,
  input  logic          write_load,
  output logic          write_grant,

  input  logic [31:0]   slot_config,

  output logic          north_entry_valid,
  output logic [3:0]    north_entry_block,
  output logic [1:0]    north_entry_row,
  output logic [511:0]  north_entry_data,
  output logic [7:0]    north_entry_config,
  output logic          east_entry_valid,
  output logic [3:0]    east_entry_block,
  output logic [1:0]    east_entry_row,
  output logic [511:0]  east_entry_data,
  output logic [7:0]    east_entry_config
);

  logic [1:0]   raw_grant;
  logic [1:0]   group_pair_grant;
  logic [1:0]   group_write_grant;
  logic [1:0]   group_read;
  logic [5:0]   raw_addr;

  // cycle-0 registers beside each bank pair, write data shared by banks w and 4+w
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][5:0]   bank_addr;
  logic [3:0][255:0] bank_wdata_n;
  logic [255:0]      rd_out       [8];

  // read tags, cycle 0 and cycle 1
  logic         read_valid_0;
  logic         read_group_0;
  logic [2:0]   read_pair_0;
  logic [1:0]   read_row_0;
  logic [1:0]   read_slot_0;
  logic         read_valid_1;
  logic         read_group_1;
  logic [2:0]   read_pair_1;
  logic [1:0]   read_row_1;
  logic [1:0]   read_slot_1;
  logic         raw_valid_0;
  logic         raw_group_0;
  logic         raw_odd_0;
  logic         raw_valid_1;
  logic         raw_group_1;
  logic         raw_odd_1;

  logic [511:0] north_rows;
  logic [511:0] east_rows;
  logic [511:0] raw_rows;
  logic         raw_clk;

  // group arbiters
  for (genvar g = 0; g < 2; g++) begin : g_group
    mce_stage_arbiter u_arbiter (
      .clk         (clk),
      .core_rst_n  (core_rst_n),
      .raw_req     (raw_req_valid & (raw_req_slot[0] == 1'(g))),
      .pair_req    (pair_req & (read_group == 1'(g))),
      .pair_hold   (pair_hold[g]),
      .write_req   (write_req & (write_group == 1'(g))),
      .raw_grant   (raw_grant[g]),
      .pair_grant  (group_pair_grant[g]),
      .write_grant (group_write_grant[g])
    );
  end

  assign raw_req_ready = |raw_grant;
  assign pair_grant    = |group_pair_grant;
  assign write_grant   = |group_write_grant;
  assign group_read    = {read_issue & read_group, read_issue & !read_group};

  // row r of block i is beat 4(i/4)+r at half (i mod 4)/2
  assign raw_addr = {raw_req_slot[1], raw_req_block[3:2], raw_req_row, raw_req_block[1]};

  // Bank word w of group g is bank 4g+w, and banks 2k and 2k+1 stand together
  // and always take the same request, so they share their cycle-0 registers.
  // A raw row needs one of the two pairs of its group.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!core_rst_n) begin
        bank_ce[k] <= 1'b0;
        bank_we[k] <= 1'b0;
      end else begin
        bank_ce[k] <= (raw_grant[k / 2] & (raw_req_block[0] == 1'(k % 2))) | group_read[k / 2] | group_write_grant[k / 2];
        bank_we[k] <= group_write_grant[k / 2];
      end
    end
  end

  // the address matters only with the enable, so it loads freely
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (raw_grant[k / 2]) begin
        bank_addr[k] <= raw_addr;
      end else if (group_write_grant[k / 2]) begin
        bank_addr[k] <= write_addr;
      end else begin
        bank_addr[k] <= read_addr;
      end
    end
  end

  // The write data registers also hold a beat that was refused, so they load
  // from the port register only, and never while a parked beat waits. They
  // hold the beat inverted, so that neither they nor the port register need an
  // inverter behind their inverted-output flip-flops.
  for (genvar w = 0; w < 4; w++) begin : g_word
    logic word_clk;

    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      bank_wdata_n[w] <= ~write_data[256*w +: 256];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    mce_sram_stage u_sram (
      .clk   (clk),
      .ce    (bank_ce[b / 2]),
      .we    (bank_we[b / 2]),
      .addr  (bank_addr[b / 2]),
      .wdata (~bank_wdata_n[b % 4]),
      .rdata (rd_out[b])
    );
  end

  // tags follow the read to the mux
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid_0 <= 1'b0;
      read_valid_1 <= 1'b0;
      raw_valid_0  <= 1'b0;
      raw_valid_1  <= 1'b0;
    end else begin
      read_valid_0 <= read_issue;
      read_valid_1 <= read_valid_0;
      raw_valid_0  <= raw_req_ready;
      raw_valid_1  <= raw_valid_0;
    end
  end

  // the tags are used only with their valid bits
  always_ff @(posedge clk) begin
    read_group_0 <= read_group;
    read_pair_0  <= read_pair;
    read_row_0   <= read_row;
    read_slot_0  <= read_slot;
    read_group_1 <= read_group_0;
    read_pair_1  <= read_pair_0;
    read_row_1   <= read_row_0;
    read_slot_1  <= read_slot_0;
    raw_group_0  <= raw_req_slot[0];
    raw_odd_0    <= raw_req_block[0];
    raw_group_1  <= raw_group_0;
    raw_odd_1    <= raw_odd_0;
  end

  // read mux, words 0-1 to the north bus and 2-3 to the east bus
  assign north_rows = read_group_1 ? {rd_out[5], rd_out[4]} : {rd_out[1], rd_out[0]};
  assign east_rows  = read_group_1 ? {rd_out[7], rd_out[6]} : {rd_out[3], rd_out[2]};

  always_comb begin
    case ({raw_group_1, raw_odd_1})
      2'b00:   raw_rows = {rd_out[1], rd_out[0]};
      2'b01:   raw_rows = {rd_out[3], rd_out[2]};
      2'b10:   raw_rows = {rd_out[5], rd_out[4]};
      default: raw_rows = {rd_out[7], rd_out[6]};
    endcase
  end

  // bus entry and raw row registers, cycle 2
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      north_entry_valid <= 1'b0;
      east_entry_valid  <= 1'b0;
      raw_row_valid     <= 1'b0;
    end else begin
      north_entry_valid <= read_valid_1;
      east_entry_valid  <= read_valid_1;
      raw_row_valid     <= raw_valid_1;
    end
  end

  // the bus carries a row in most cycles at full rate, so it loads freely
  always_ff @(posedge clk) begin
    north_entry_data   <= north_rows;
    east_entry_data    <= east_rows;
    north_entry_block  <= {read_pair_1, 1'b0};
    north_entry_row    <= read_row_1;
    north_entry_config <= slot_config[8*read_slot_1 +: 8];
    east_entry_block   <= {read_pair_1, 1'b1};
    east_entry_row     <= read_row_1;
    east_entry_config  <= slot_config[8*read_slot_1 +: 8];
  end

  // raw row register
  mce_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (raw_valid_1),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_row_data <= raw_rows;
  end

  // a raw re-read and a block read never meet in one group
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(raw_req_ready & read_issue & (raw_req_slot[0] == read_group)));
      assert (!(write_grant & read_issue & (write_group == read_group)));
      assert (!(write_grant & raw_req_ready & (write_group == raw_req_slot[0])));
    end
  end

endmodule
