// Line pattern checker

module line_checker
  import mantelet_pkg::*;
  import cache_pkg::*;
(
  input  logic         clock,
  input  logic         reset,

  input  logic         beat_valid,
  input  logic [1:0]   beat,
  input  logic [127:0] data,
  input  logic [15:0]  expected_line,      // taken with beat 0
  input  logic [11:0]  expected_version,   // taken with beat 0
  input  logic         host_write,         // taken with beat 0

  output logic         result_valid,
  output logic         corrupt,
  output logic         stale,
  output logic [31:0]  header
);

  // Every word must be one xorshift step from the word before it, and word 1 one step from
  // header ^ PATTERN_SALT. Checked pairwise this way, a line matches its header's pattern exactly
  // when every pair holds, and each compared bit is an XOR of at most eight inputs instead of 25.

  localparam logic [31:0] SALT_STEP = xorshift32(PATTERN_SALT);

  logic [3:0][31:0] words;
  logic [3:0][31:0] expected;
  logic [31:0]      last_word;
  logic [1:0]       next_beat;
  logic             in_line;
  logic             beat_error;
  logic             header_error;
  logic             line_error;
  logic [31:0]      line_header;
  logic [11:0]      line_version;
  logic [3:0]       writer;

  assign words = data;

  // Predict each word from the word before it
  always_comb begin
    expected[0] = xorshift32(last_word);
    expected[1] = xorshift32(words[0]) ^ (beat == 2'd0 ? SALT_STEP : 32'd0);
    expected[2] = xorshift32(words[1]);
    expected[3] = xorshift32(words[2]);
  end

  // Compare the beat, leaving the header word to the header test
  always_comb begin
    beat_error = words[3:1] != expected[3:1];
    if (beat != 2'd0 && (words[0] != expected[0] || !in_line || beat != next_beat))
      beat_error = 1'b1;
  end

  // Test the header: its line, and writer 8 for a host write or 0 to 8 otherwise
  assign writer       = words[0][19:16];
  assign header_error = words[0][15:0] != expected_line ||
                        (host_write ? writer != WRITER_HOST : writer > WRITER_HOST);

  // Collect the line
  always_ff @(posedge clock)
    if (reset) begin
      in_line   <= 1'b0;
      next_beat <= 2'd0;
    end else if (beat_valid) begin
      in_line   <= beat != 2'd3;
      next_beat <= beat + 2'd1;
    end

  always_ff @(posedge clock)
    if (beat_valid) begin
      last_word <= words[3];
      if (beat == 2'd0) begin
        line_header  <= words[0];
        line_version <= expected_version;
        line_error   <= beat_error || header_error;
      end else
        line_error <= line_error || beat_error;
    end

  // Give the result the cycle after beat 3
  always_ff @(posedge clock)
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= beat_valid && beat == 2'd3;

  always_ff @(posedge clock)
    if (beat_valid && beat == 2'd3) begin
      corrupt <= line_error || beat_error;
      stale   <= !(line_error || beat_error) && line_header[31:20] != line_version;
      header  <= line_header;
    end

endmodule
