module mce_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n_sync,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack_q,
  output logic [31:0] reg_rdata,

  output logic        link_req,
  output logic [1:0]  link_kind,
  output logic [7:0]  link_data,
  input  logic        link_ack,
  input  logic        link_armed,
  input  logic [15:0] link_rdata,
  input  logic        core_config_loaded,
  input  logic        core_rst_n
);

  localparam logic [7:0] ADDR_CONFIG      = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h04;
  localparam logic [7:0] ADDR_TILES_IN    = 8'h08;
  localparam logic [7:0] ADDR_TILES_OUT   = 8'h0C;
  localparam logic [7:0] ADDR_RAW_BLOCKS  = 8'h10;
  localparam logic [7:0] ADDR_CAND_WAITS  = 8'h14;
  localparam logic [7:0] ADDR_ID          = 8'h18;
  localparam logic [7:0] ADDR_READ_CYCLES = 8'h1C;

  localparam logic [31:0] ID_VALUE = 32'h4D43_4531;

  // CONFIG is kept in the core's order {fitter_enable, edge_enable, candidate_enable}
  localparam logic [7:0] CONFIG_RESET = 8'hFF;

  localparam logic [1:0] KIND_PUSH  = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_CONFIG,
    PORT_QUEUED,
    PORT_BUSY,
    PORT_DONE
  } port_state_t;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_WAIT,
    LINK_RELEASE
  } link_state_t;

  logic        request_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [5:0]  wdata_fitter_q;
  logic        wdata_clear_q;
  logic [1:0]  wdata_enable_q;

  logic        ack_seen;
  logic        armed_seen;
  logic        loaded_seen;
  logic        core_up;
  logic [1:0]  settle;
  logic        settled;

  port_state_t port_state;
  link_state_t link_state;
  logic        link_push;
  logic        push_carries;
  logic        config_dirty;
  logic [7:0]  config_value;

  logic        is_config;
  logic        is_status;
  logic        is_id;
  logic        is_counter;
  logic        core_read;
  logic        core_clear;
  logic [15:0] config_word;
  logic [15:0] local_word;
  logic        access_start;
  logic        config_write;
  logic [7:0]  config_next;
  logic        core_access;
  logic        link_ready;
  logic        push_wanted;
  logic        push_start;
  logic        port_start;
  logic        link_done;
  logic        link_abort;
  logic        cfg_pending;
  logic        core_reset;
  logic [15:0] core_word;
  logic [15:0] reset_word;
  logic [15:0] read_word;
  logic        read_id;

  // port inputs
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_fitter_q <= reg_wdata[13:8];
    wdata_clear_q <= reg_wdata[2];
    wdata_enable_q <= reg_wdata[1:0];
  end

  // levels from the core
  mce_sync u_ack_sync (
    .clk     (reg_clk),
    .clear_n (reg_rst_n_sync),
    .d       (link_ack),
    .q       (ack_seen)
  );

  mce_sync u_armed_sync (
    .clk     (reg_clk),
    .clear_n (reg_rst_n_sync),
    .d       (link_armed),
    .q       (armed_seen)
  );

  mce_sync u_loaded_sync (
    .clk     (reg_clk),
    .clear_n (reg_rst_n_sync),
    .d       (core_config_loaded),
    .q       (loaded_seen)
  );

  mce_sync u_core_up_sync (
    .clk     (reg_clk),
    .clear_n (reg_rst_n_sync),
    .d       (core_rst_n),
    .q       (core_up)
  );

  // The synchronizers read 0 for two edges after the reset ends. Nothing
  // starts before then, or an access would take the core to be in reset.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // decode
  assign is_config = addr_q == ADDR_CONFIG;
  assign is_status = addr_q == ADDR_STATUS;
  assign is_id = addr_q == ADDR_ID;
  assign is_counter = addr_q == ADDR_TILES_IN
                   || addr_q == ADDR_TILES_OUT
                   || addr_q == ADDR_RAW_BLOCKS
                   || addr_q == ADDR_CAND_WAITS
                   || addr_q == ADDR_READ_CYCLES;
  assign core_read = !write_q && (is_status || is_counter);
  assign core_clear = write_q && is_status && wdata_clear_q;

  assign config_word = {2'd0, config_value[7:2], 6'd0, config_value[1:0]};
  assign local_word = is_config ? config_word : (is_id ? ID_VALUE[15:0] : 16'd0);

  assign access_start = settled && request_q && port_state == PORT_IDLE;
  assign config_write = access_start && write_q && is_config;
  assign config_next = {wdata_fitter_q, wdata_enable_q};
  assign core_access = port_state == PORT_QUEUED || (access_start && (core_read || core_clear));

  // link control
  assign link_ready = settled && link_state == LINK_IDLE && !ack_seen && armed_seen && core_up;
  assign push_wanted = config_dirty || !loaded_seen || config_write;
  assign push_start = link_ready && push_wanted;
  assign port_start = link_ready && !push_wanted && core_access;
  assign link_done = link_state == LINK_WAIT && ack_seen;
  assign link_abort = link_state == LINK_WAIT && !ack_seen && (!core_up || !armed_seen);

  // cfg_pending is held at 0 during a core reset, so STATUS then reads exactly core_reset
  assign cfg_pending = core_up && (config_dirty || (link_state == LINK_WAIT && link_push));
  assign core_reset = !core_up || !loaded_seen;

  // read data from the core, or as read during a core reset
  assign core_word = is_status ? {12'd0, link_rdata[3:2], core_reset, cfg_pending} : link_rdata;
  assign reset_word = is_status ? {14'd0, 1'b1, cfg_pending} : 16'd0;

  // configuration register
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      config_value <= CONFIG_RESET;
    end else if (config_write) begin
      config_value <= config_next;
    end
  end

  // push wanted, again after a push that a core reset cut short
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      config_dirty <= 1'b1;
    end else if (push_start) begin
      config_dirty <= 1'b0;
    end else if (config_write) begin
      config_dirty <= 1'b1;
    end else if (link_abort && link_push) begin
      config_dirty <= 1'b1;
    end
  end

  // request and acknowledge toward the core
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      link_state <= LINK_IDLE;
      link_req <= 1'b0;
      link_push <= 1'b0;
      push_carries <= 1'b0;
    end else begin
      unique case (link_state)
        LINK_IDLE: begin
          if (push_start) begin
            link_state <= LINK_WAIT;
            link_req <= 1'b1;
            link_push <= 1'b1;
            push_carries <= config_write || port_state == PORT_CONFIG;
          end else if (port_start) begin
            link_state <= LINK_WAIT;
            link_req <= 1'b1;
            link_push <= 1'b0;
          end
        end
        LINK_WAIT: begin
          if (link_done || link_abort) begin
            link_state <= LINK_RELEASE;
            link_req <= 1'b0;
          end
        end
        LINK_RELEASE: begin
          if (!ack_seen) begin
            link_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  // held from the edge that raises link_req until the next one
  always_ff @(posedge reg_clk) begin
    if (push_start) begin
      link_kind <= KIND_PUSH;
      link_data <= config_write ? config_next : config_value;
    end else if (port_start) begin
      link_kind <= write_q ? KIND_CLEAR : KIND_READ;
      link_data <= {5'd0, addr_q[4:2]};
    end
  end

  // register port
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      port_state <= PORT_IDLE;
      reg_ack_q <= 1'b0;
      read_word <= '0;
      read_id <= 1'b0;
    end else begin
      unique case (port_state)
        PORT_IDLE: begin
          if (access_start) begin
            if (write_q && is_config) begin
              port_state <= PORT_CONFIG;
            end else if (port_start) begin
              port_state <= PORT_BUSY;
            end else if (core_read || core_clear) begin
              port_state <= PORT_QUEUED;
            end else begin
              port_state <= PORT_DONE;
              reg_ack_q <= 1'b1;
              read_word <= write_q ? 16'd0 : local_word;
              read_id <= !write_q && is_id;
            end
          end
        end
        PORT_CONFIG: begin
          if (!core_up || link_abort || (link_done && link_push && push_carries)) begin
            port_state <= PORT_DONE;
            reg_ack_q <= 1'b1;
            read_word <= '0;
            read_id <= 1'b0;
          end
        end
        PORT_QUEUED: begin
          if (!core_up) begin
            port_state <= PORT_DONE;
            reg_ack_q <= 1'b1;
            read_word <= write_q ? 16'd0 : reset_word;
            read_id <= 1'b0;
          end else if (port_start) begin
            port_state <= PORT_BUSY;
          end
        end
        PORT_BUSY: begin
          if (link_done) begin
            port_state <= PORT_DONE;
            reg_ack_q <= 1'b1;
            read_word <= write_q ? 16'd0 : core_word;
            read_id <= 1'b0;
          end else if (link_abort) begin
            port_state <= PORT_DONE;
            reg_ack_q <= 1'b1;
            read_word <= write_q ? 16'd0 : reset_word;
            read_id <= 1'b0;
          end
        end
        PORT_DONE: begin
          if (!request_q) begin
            port_state <= PORT_IDLE;
            reg_ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // only ID has bits above 15
  assign reg_rdata = {read_id ? ID_VALUE[31:16] : 16'd0, read_word};

  // handshake rules
  link_data_held : assert property (@(posedge reg_clk) disable iff (!reg_rst_n_sync)
    link_req && $past(link_req) |-> $stable(link_kind) && $stable(link_data));
  link_starts_idle : assert property (@(posedge reg_clk) disable iff (!reg_rst_n_sync)
    $rose(link_req) |-> $past(!ack_seen));
  port_ack_needs_request : assert property (@(posedge reg_clk) disable iff (!reg_rst_n_sync)
    $rose(reg_ack_q) |-> $past(request_q));
  port_ack_held : assert property (@(posedge reg_clk) disable iff (!reg_rst_n_sync)
    $fell(reg_ack_q) |-> $past(!request_q));

endmodule
