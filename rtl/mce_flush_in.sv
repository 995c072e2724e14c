module mce_flush_in (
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

  output logic          write_req,
  output logic          write_group,
  output logic [5:0]    write_addr,
  output logic [1023:0] write_data,
  output logic          write_load,
  input  logic          write_grant,

  input  logic [2:0]    tiles_read,
  input  logic          slot_free,
  output logic [2:0]    tiles_staged,
  output logic [63:0]   slot_tag,
  output logic [31:0]   slot_config,

  output logic          ev_tile_in,
  output logic          ev_framing_error,
  output logic          idle
);

  // port register
  logic          in_full;
  logic [1023:0] in_data;
  logic          in_last;
  logic [15:0]   in_tag;
  logic [7:0]    in_config;

  logic          in_clk;

  // parked beat, its data held in the write data registers
  logic          skid_full;
  logic [4:0]    skid_beat;

  // framing and tile counts
  logic [4:0]    in_beat;
  logic [2:0]    in_tile;
  logic [2:0]    write_tile;
  logic [2:0]    free_tile;

  logic          in_error;
  logic          in_complete;
  logic          in_good;
  logic          in_leave;
  logic          skid_load;

  logic          head_valid;
  logic [4:0]    head_beat;
  logic          head_first_ok;
  logic [2:0]    write_ahead;
  logic          tile_written;

  logic [1:0]    held;
  logic [1:0]    held_after;
  logic          space_ok;
  logic          ahead_in;
  logic          ahead_next;
  logic [2:0]    tile_ahead;
  logic [2:0]    free_next;
  logic [2:0]    slots_used;
  logic          slot_ok;

  logic [3:0][15:0] tag_copy_n;
  logic [3:0][7:0]  config_copy_n;
  logic [3:0]       copy_load;

  // framing of the beat in the port register
  assign in_error    = in_last ^ (in_beat == 5'd31);
  assign in_complete = in_last & (in_beat == 5'd31);
  assign in_good     = in_full & !in_error;

  // head of the queue, the parked beat being older
  assign head_valid = skid_full | in_good;
  assign head_beat  = skid_full ? skid_beat : in_beat;

  // first beat of tile m waits for the end of the block read of tile m-2
  assign write_ahead   = write_tile - tiles_read;
  assign head_first_ok = (head_beat != 5'd0) | (write_ahead <= 3'd1);

  assign write_req    = head_valid & head_first_ok;
  assign write_group  = write_tile[0];
  assign write_addr   = {write_tile[1], head_beat};
  assign write_data   = in_data;
  assign tile_written = write_grant & (head_beat == 5'd31);

  // A beat leaves the port register for the write data registers whether
  // granted or not. Refused, it stays there parked, and a granted parked beat
  // keeps them for one more edge, until the bank has taken it.
  assign write_load = in_good & !skid_full;
  assign in_leave   = in_full & (in_error | !skid_full);
  assign skid_load  = write_load & !write_grant;

  // ready for the beat two edges ahead: room in the queue
  assign held       = {1'b0, skid_full} + {1'b0, in_good};
  assign held_after = held - {1'b0, write_grant};
  assign space_ok   = flush_ready_q ? (held_after == 2'd0) : (held_after <= 2'd1);

  // ready for the beat two edges ahead: a free slot for its tile
  assign ahead_in   = in_full & in_complete;
  assign ahead_next = flush_ready_q & (in_full ? (in_beat == 5'd30) : (in_beat == 5'd31));
  assign tile_ahead = in_tile + {2'b00, ahead_in} + {2'b00, ahead_next};
  assign free_next  = free_tile + {2'b00, slot_free};
  assign slots_used = tile_ahead - free_next;
  assign slot_ok    = slots_used <= 3'd3;

  // port register, loaded whenever the port is ready
  mce_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (flush_ready_q),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data   <= flush_data;
    in_last   <= flush_last;
    in_tag    <= flush_tag;
    in_config <= core_config;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_full <= 1'b0;
    end else if (flush_ready_q) begin
      in_full <= flush_valid;
    end else if (in_leave) begin
      in_full <= 1'b0;
    end
  end

  // parked beat
  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_beat <= in_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      skid_full <= 1'b0;
    end else begin
      skid_full <= skid_load | (skid_full & !write_grant);
    end
  end

  // beat and tile counters
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_beat <= 5'd0;
      in_tile <= 3'd0;
    end else if (in_leave) begin
      if (in_error | in_complete) begin
        in_beat <= 5'd0;
      end else begin
        in_beat <= in_beat + 5'd1;
      end
      if (in_complete) begin
        in_tile <= in_tile + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_tile <= 3'd0;
      free_tile  <= 3'd0;
    end else begin
      if (tile_written) begin
        write_tile <= write_tile + 3'd1;
      end
      free_tile <= free_next;
    end
  end

  // tag and configuration copies, taken with the first beat and held
  // inverted to spare the inverters of the flip-flops on both sides
  for (genvar s = 0; s < 4; s++) begin : g_copy
    logic copy_clk;

    assign copy_load[s] = in_leave & (in_beat == 5'd0) & (in_tile[1:0] == 2'(s));

    mce_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_load[s]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      tag_copy_n[s]    <= ~in_tag;
      config_copy_n[s] <= ~in_config;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_tag[16*s +: 16]  = ~tag_copy_n[s];
      slot_config[8*s +: 8] = ~config_copy_n[s];
    end
  end

  assign tiles_staged = write_tile;

  // ready and status
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush_ready_q    <= 1'b0;
      ev_tile_in       <= 1'b0;
      ev_framing_error <= 1'b0;
      idle             <= 1'b0;
    end else begin
      flush_ready_q    <= core_config_loaded & space_ok & slot_ok;
      ev_tile_in       <= tile_written;
      ev_framing_error <= in_leave & in_error;
      idle             <= (free_tile == write_tile) & !skid_full & !in_full & (in_beat == 5'd0);
    end
  end

  // a taken beat never finds the port register still occupied
  always_ff @(posedge clk) begin
    if (core_rst_n & flush_ready_q & in_full) begin
      assert (in_leave);
    end
    if (core_rst_n & write_grant) begin
      assert (head_valid);
    end
    if (core_rst_n & write_grant & (head_beat == 5'd0)) begin
      assert ((write_tile - free_tile) <= 3'd3);
    end
  end

endmodule
