module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // The word at one free address is kept, and a read of any other address, or
  // an edge without a read, gives a free word.
  logic [5:0]  watch;
  logic [27:0] word;
  logic [27:0] other;

  always_ff @(posedge clk) begin
    watch <= watch;
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in && (addr_in == watch)) begin
      word <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in && (addr_in == watch)) begin
      rd_out <= word;
    end else begin
      rd_out <= other;
    end
  end

endmodule
