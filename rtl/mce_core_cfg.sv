module mce_core_cfg (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        link_req,
  input  logic [1:0]  link_kind,
  input  logic [7:0]  link_data,
  output logic        link_ack,
  output logic        link_armed,
  output logic [15:0] link_rdata,

  output logic [7:0]  core_config,
  output logic        core_config_loaded,

  input  logic        ev_tile_in,
  input  logic        ev_framing_error,
  input  logic        ev_cand_wait,
  input  logic        ev_tile_out,
  input  logic        ev_raw_block,
  input  logic        idle,
  input  logic [3:0]  read_cycles
);

  localparam logic [1:0] KIND_PUSH  = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  localparam logic [7:0] CONFIG_RESET = 8'hFF;

  logic        request_seen;
  logic [1:0]  settle;
  logic        settled;
  logic        serve;
  logic [15:0] tiles_in;
  logic [15:0] tiles_out;
  logic [15:0] raw_blocks;
  logic [15:0] cand_waits;
  logic        framing_error;
  logic [15:0] snapshot;

  // request from the register clock
  mce_sync u_request_sync (
    .clk     (clk),
    .clear_n (core_rst_n),
    .d       (link_req),
    .q       (request_seen)
  );

  // the synchronizer reads 0 for two edges after the reset ends
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // After a reset a request is served only once it has been seen low, so a
  // request held across the reset is never served twice. The register side
  // drops such a request when it sees link_armed low.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_armed <= 1'b0;
    end else if (settled && !request_seen) begin
      link_armed <= 1'b1;
    end
  end

  assign serve = link_armed && request_seen && !link_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_ack <= 1'b0;
    end else if (serve) begin
      link_ack <= 1'b1;
    end else if (!request_seen) begin
      link_ack <= 1'b0;
    end
  end

  // configuration copy
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_config <= CONFIG_RESET;
      core_config_loaded <= 1'b0;
    end else if (serve && link_kind == KIND_PUSH) begin
      core_config <= link_data;
      core_config_loaded <= 1'b1;
    end
  end

  // counters and error bit
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tiles_in <= '0;
      tiles_out <= '0;
      raw_blocks <= '0;
      cand_waits <= '0;
    end else begin
      if (ev_tile_in) begin
        tiles_in <= tiles_in + 16'd1;
      end
      if (ev_tile_out) begin
        tiles_out <= tiles_out + 16'd1;
      end
      if (ev_raw_block) begin
        raw_blocks <= raw_blocks + 16'd1;
      end
      if (ev_cand_wait) begin
        cand_waits <= cand_waits + 16'd1;
      end
    end
  end

  // an error in the cycle of a clear is kept
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      framing_error <= 1'b0;
    end else if (ev_framing_error) begin
      framing_error <= 1'b1;
    end else if (serve && link_kind == KIND_CLEAR) begin
      framing_error <= 1'b0;
    end
  end

  // snapshot for a read, selected by the register's word address
  always_comb begin
    case (link_data[2:0])
      3'd1:    snapshot = {12'd0, idle, framing_error, 2'b00};
      3'd2:    snapshot = tiles_in;
      3'd3:    snapshot = tiles_out;
      3'd4:    snapshot = raw_blocks;
      3'd5:    snapshot = cand_waits;
      3'd7:    snapshot = {12'd0, read_cycles};
      default: snapshot = '0;
    endcase
  end

  // No reset here: the register side may still be taking the word when a
  // core reset cuts link_ack, so it must not change until the next read.
  always_ff @(posedge clk) begin
    if (serve && link_kind == KIND_READ) begin
      link_rdata <= snapshot;
    end
  end

  // handshake rules
  ack_needs_request : assert property (@(posedge clk) disable iff (!core_rst_n)
    $rose(link_ack) |-> $past(request_seen));
  ack_needs_arming : assert property (@(posedge clk) disable iff (!core_rst_n)
    link_ack |-> link_armed);
  word_held_with_ack : assert property (@(posedge clk) disable iff (!core_rst_n)
    link_ack && $past(link_ack) |-> $stable(link_rdata));

endmodule
