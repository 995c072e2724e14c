module mce_read_monitor (
  input  logic       clk,
  input  logic       core_rst_n,

  input  logic       read_issue,
  input  logic       north_bus_valid,
  input  logic       east_bus_valid,

  output logic [3:0] read_cycles
);

  localparam int DEPTH = 4;

  logic [3:0]             now;
  logic                   issued;
  logic [DEPTH-1:0][3:0]  stamp;
  logic [2:0]             write_ptr;

  logic [1:0]             bus_valid;
  logic [1:0][2:0]        read_ptr;
  logic [1:0][2:0]        fill;
  logic [1:0]             empty;
  logic [1:0]             full;
  logic [1:0][3:0]        elapsed;
  logic [1:0]             overdue;
  logic [1:0][3:0]        sample;
  logic [3:0]             arm_worst;

  assign bus_valid = {east_bus_valid, north_bus_valid};

  // free-running cycle count
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      now <= 4'd0;
    end else begin
      now <= now + 4'd1;
    end
  end

  // A read is stamped in the cycle after its cycle-0 edge, so the issue is
  // taken from a register and not from the arbiter's late grant.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issued <= 1'b0;
      write_ptr <= 3'd0;
    end else begin
      issued <= read_issue;
      write_ptr <= write_ptr + 3'(issued);
    end
  end

  // Every read sends one row to each arm, so both arms share the stamps and
  // keep a read pointer each.
  always_ff @(posedge clk) begin
    if (issued) begin
      stamp[write_ptr[1:0]] <= now;
    end
  end

  // per arm, 0 north and 1 east
  for (genvar a = 0; a < 2; a++) begin : g_arm
    assign fill[a] = write_ptr - read_ptr[a];
    assign empty[a] = fill[a] == 3'd0;
    assign full[a] = fill[a] == 3'(DEPTH);
    assign elapsed[a] = now - stamp[read_ptr[a][1:0]];

    // A row still waiting 14 cycles after its stamp will take 15 or more, so
    // it saturates the figure at once and a late row is never lost to the wrap.
    assign overdue[a] = !empty[a] && elapsed[a] == 4'd14;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        read_ptr[a] <= 3'd0;
        sample[a] <= 4'd0;
      end else begin
        read_ptr[a] <= read_ptr[a] + 3'(bus_valid[a]);
        sample[a] <= (bus_valid[a] || overdue[a]) ? elapsed[a] + 4'd1 : 4'd0;
      end
    end

    stamp_overflow : assert property (@(posedge clk) disable iff (!core_rst_n)
      !(issued && full[a] && !bus_valid[a]));
    stamp_underflow : assert property (@(posedge clk) disable iff (!core_rst_n)
      !(bus_valid[a] && empty[a]));
  end

  // worst of both arms since the core reset
  assign arm_worst = sample[1] > sample[0] ? sample[1] : sample[0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_cycles <= 4'd0;
    end else if (arm_worst > read_cycles) begin
      read_cycles <= arm_worst;
    end
  end

endmodule
