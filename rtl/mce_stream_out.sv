module mce_stream_out (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_last,
  input  logic [15:0]  beat_tag,
  output logic         beat_free,

  input  logic         stream_ready,
  output logic         stream_valid_q,
  output logic [511:0] stream_data,
  output logic         stream_last,
  output logic [15:0]  stream_tag,

  output logic         slot_free,
  output logic         ev_tile_out
);

  logic         ready_q;
  logic         beat_held;
  logic         tile_sent;
  logic         beat_clk;
  logic [511:0] data_n;
  logic [15:0]  tag_n;

  // The held beat goes out only in a cycle whose opening edge sampled
  // stream_ready high, which gives the port its ready latency of one.
  assign stream_valid_q = beat_held & ready_q;
  assign beat_free      = !beat_held | ready_q;
  assign slot_free      = tile_sent;
  assign ev_tile_out    = tile_sent;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q     <= 1'b0;
      beat_held   <= 1'b0;
      tile_sent   <= 1'b0;
      stream_last <= 1'b0;
    end else begin
      ready_q   <= stream_ready;
      beat_held <= beat_valid | (beat_held & !ready_q);
      tile_sent <= beat_held & ready_q & stream_last;
      if (beat_valid) begin
        stream_last <= beat_last;
      end
    end
  end

  // beat register, clocked only when a beat enters; held inverted, so that
  // the inverting outputs of its flip-flops drive the port
  mce_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    data_n <= ~beat_data;
    tag_n  <= ~beat_tag;
  end

  assign stream_data = ~data_n;
  assign stream_tag  = ~tag_n;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!beat_valid | beat_free);
    end
  end

endmodule
