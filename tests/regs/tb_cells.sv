module tb_cells;

  logic clk = 1'b0;
  logic clear_n = 1'b1;
  logic d = 1'b0;
  logic q;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  logic         stage_ce = 1'b0;
  logic         stage_we = 1'b0;
  logic [5:0]   stage_addr = 6'd0;
  logic [255:0] stage_wdata = '0;
  logic [255:0] stage_rdata;
  logic         plane_ce = 1'b0;
  logic         plane_we = 1'b0;
  logic [5:0]   plane_addr = 6'd0;
  logic [27:0]  plane_wdata = '0;
  logic [27:0]  plane_rdata;

  always #444 clk = ~clk;

  mce_sync u_sync (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (d),
    .q       (q)
  );

  mce_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  mce_sram_stage u_stage (
    .clk   (clk),
    .ce    (stage_ce),
    .we    (stage_we),
    .addr  (stage_addr),
    .wdata (stage_wdata),
    .rdata (stage_rdata)
  );

  mce_sram_plane u_plane (
    .clk   (clk),
    .ce    (plane_ce),
    .we    (plane_we),
    .addr  (plane_addr),
    .wdata (plane_wdata),
    .rdata (plane_rdata)
  );

  int passes = 0;
  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  int gated_edges = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // inputs change 100 ps after a rising edge, outputs are looked at 100 ps after it
  task automatic step();
    @(posedge clk);
    #100;
  endtask

  task automatic case_sync();
    d = 1'b1;
    clear_n = 1'b0;
    #10;
    check(q == 1'b0, "synchronizer clears at once");
    repeat (3) step();
    check(q == 1'b0, "synchronizer stays clear");
    clear_n = 1'b1;
    step();
    check(q == 1'b0, "no output one edge after the clear ends");
    step();
    check(q == 1'b1, "output two edges after the clear ends");
    d = 1'b0;
    step();
    check(q == 1'b1, "a fall takes more than one edge");
    step();
    check(q == 1'b0, "a fall takes two edges");
    d = 1'b1;
    step();
    check(q == 1'b0, "a rise takes more than one edge");
    step();
    check(q == 1'b1, "a rise takes two edges");
    #200;
    clear_n = 1'b0;
    #10;
    check(q == 1'b0, "synchronizer clears between edges");
    clear_n = 1'b1;
  endtask

  task automatic case_gate();
    int counted;
    step();
    counted = gated_edges;
    enable = 1'b1;
    repeat (4) step();
    check(gated_edges - counted == 4, "clock passes while enabled");
    enable = 1'b0;
    counted = gated_edges;
    repeat (4) step();
    check(gated_edges == counted, "clock stops while disabled");
    test_enable = 1'b1;
    repeat (3) step();
    check(gated_edges - counted == 3, "test enable opens the gate");
    test_enable = 1'b0;
  endtask

  task automatic case_srams();
    logic [255:0] stage_words [64];
    logic [27:0] plane_words [64];
    for (int a = 0; a < 64; a++) begin
      stage_words[a] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      plane_words[a] = 28'($urandom);
    end

    // fill with ones, then write the words over them
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 64; a++) begin
        stage_ce = 1'b1;
        stage_we = 1'b1;
        stage_addr = 6'(a);
        stage_wdata = pass == 0 ? '1 : stage_words[a];
        plane_ce = 1'b1;
        plane_we = 1'b1;
        plane_addr = 6'(a);
        plane_wdata = pass == 0 ? '1 : plane_words[a];
        step();
      end
    end

    for (int a = 63; a >= 0; a--) begin
      stage_we = 1'b0;
      stage_addr = 6'(a);
      plane_we = 1'b0;
      plane_addr = 6'(a);
      step();
      check(stage_rdata === stage_words[a], $sformatf("staging word %0d read back", a));
      check(plane_rdata === plane_words[a], $sformatf("plane word %0d read back", a));
    end

    // the output holds only until the next edge
    stage_ce = 1'b0;
    plane_ce = 1'b0;
    step();
    check(stage_rdata !== stage_words[0] || plane_rdata !== plane_words[0] || $isunknown(stage_rdata),
          "read data does not survive an edge without a read");
  endtask

  initial begin
    #1;
    case_sync();
    case_gate();
    case_srams();
    $display("%0d passed, %0d failed", passes, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
