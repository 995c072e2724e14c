module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;

  // shift mode: scan enable high and every clock at 100 MHz, resets released
  `SCAN_TOP dut (
`ifdef SCAN_REG_CLOCK
    .reg_clk   (clk),
    .reg_rst_n (1'b1),
`endif
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  // bit c of pattern line k enters chain c at rising edge k + 1, and the
  // outputs are read at each falling edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $fatal(1, "no +pattern= file");
    end
    $readmemh(pattern_file, pattern);
    scan_in = pattern[0];
    for (int k = 1; k <= CYCLES; k++) begin
      @(negedge clk);
      $display("OUT %0d %b", k, scan_out);
      if (k < CYCLES) begin
        scan_in = pattern[k];
      end
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
