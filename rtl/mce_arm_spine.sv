module mce_arm_spine (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         entry_valid,
  input  logic [3:0]   entry_block,
  input  logic [1:0]   entry_row,
  input  logic [511:0] entry_data,
  input  logic [7:0]   entry_config,
  input  logic         cand_valid,
  input  logic [111:0] cand_plane,

  output logic         bus_valid,
  output logic [3:0]   bus_block,
  output logic [1:0]   bus_row,
  output logic [511:0] bus_data,
  output logic [7:0]   bus_config,
  output logic [111:0] bus_cand_plane,
  output logic         bus_cand_valid
);

  logic         last_row;
  logic         last_clk;
  logic [511:0] bus_data_n;
  logic [7:0]   bus_config_n;
  logic [111:0] bus_cand_plane_n;

  assign last_row = entry_valid & (entry_row == 2'd3);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bus_valid      <= 1'b0;
      bus_block      <= 4'd0;
      bus_row        <= 2'd0;
      bus_cand_valid <= 1'b0;
    end else begin
      bus_valid <= entry_valid;
      if (entry_valid) begin
        bus_block <= entry_block;
        bus_row   <= entry_row;
      end
      if (last_row) begin
        bus_cand_valid <= cand_valid;
      end
    end
  end

  // Data, configuration and candidate are held inverted here. The flip-flops
  // have an inverted output only, so a stage that inverts between two others
  // needs no inverter before or after it.
  always_ff @(posedge clk) begin
    bus_data_n <= ~entry_data;
  end

  assign bus_data       = ~bus_data_n;
  assign bus_config     = ~bus_config_n;
  assign bus_cand_plane = ~bus_cand_plane_n;

  // the partition takes configuration and candidate with row 3
  mce_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last_row),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    bus_config_n     <= ~entry_config;
    bus_cand_plane_n <= ~cand_plane;
  end

endmodule
