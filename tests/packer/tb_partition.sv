// Behavioural partition for the packer testbench: it offers the headers of
// the blocks it was given and answers word requests, with registered inputs
// and outputs as the partition ports require.
module tb_partition #(
  parameter int P = 0,
  parameter int MAX_BLOCKS = 1024
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arrive,
  input  int           header_delay,

  output logic         pk_hdr_valid,
  output logic [1:0]   pk_hdr_mode,
  output logic [11:0]  pk_hdr_length,
  output logic [2:0]   pk_hdr_words,
  output logic [111:0] pk_hdr_plane,
  input  logic         pk_hdr_take,
  input  logic         pk_req_valid,
  input  logic [2:0]   pk_req_word,
  output logic [255:0] pk_data,
  input  logic         pk_release,

  output int           arrived,
  output int           released
);

  logic [31:0]  info  [MAX_BLOCKS];
  logic [111:0] plane [MAX_BLOCKS];
  logic [255:0] words [5 * MAX_BLOCKS];
  longint       ready [MAX_BLOCKS / 8];
  string        directory;

  logic         take_q;
  logic         request_q;
  logic [2:0]   word_q;
  logic         release_q;
  int           taken;
  int           shown;
  longint       now;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({directory, "/info.hex"}, info);
    $readmemh({directory, "/plane.hex"}, plane);
    $readmemh({directory, "/words.hex"}, words);
  end

  // block k of this partition is block 8k + P of the stream
  function automatic int sequence_of(int k);
    return 8 * k + P;
  endfunction

  always_comb begin
    shown = taken + int'(take_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q       <= 1'b0;
      request_q    <= 1'b0;
      release_q    <= 1'b0;
      taken        <= 0;
      released     <= 0;
      arrived      <= 0;
      now          <= 0;
      pk_hdr_valid <= 1'b0;
      pk_data      <= '0;
    end else begin
      now       <= now + 1;
      take_q    <= pk_hdr_take;
      request_q <= pk_req_valid;
      word_q    <= pk_req_word;
      release_q <= pk_release;
      if (arrive) begin
        ready[arrived] <= now + 7 + longint'(header_delay);
        arrived        <= arrived + 1;
      end
      taken <= shown;
      if (release_q) begin
        released <= released + 1;
      end
      pk_data <= request_q ? words[5 * sequence_of(released) + int'(word_q)] : '0;
      pk_hdr_valid  <= (shown < arrived) && (ready[shown] <= now);
      pk_hdr_mode   <= info[sequence_of(shown)][17:16];
      pk_hdr_words  <= info[sequence_of(shown)][14:12];
      pk_hdr_length <= info[sequence_of(shown)][11:0];
      pk_hdr_plane  <= plane[sequence_of(shown)];
    end
  end

  // protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (pk_hdr_take) begin
        assert (pk_hdr_valid) else $error("partition %0d: header taken while not offered", P);
      end
      if (request_q) begin
        assert (released < taken) else $error("partition %0d: word of block %0d asked before its header was taken", P, released);
        assert (word_q < info[sequence_of(released)][14:12]) else $error("partition %0d: word %0d past the block", P, word_q);
      end
      if (release_q) begin
        assert (released < taken) else $error("partition %0d: release of a block whose header was not taken", P);
      end
      assert (arrived - released <= 4) else $error("partition %0d: more than four blocks outstanding", P);
    end
  end

endmodule
