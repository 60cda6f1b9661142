// Line to chunk converter

module chunk_sender (
  input  logic         clock,
  input  logic         reset,

  input  logic         line_valid,
  output logic         line_ready,
  input  logic [15:0]  line_address,   // taken with beat 0
  input  logic [1:0]   beat,
  input  logic [127:0] data,

  output logic         chunk_valid,
  input  logic         chunk_ready,
  output logic [95:0]  chunk
);

  // Chunks 0, 1, 3 and 4 each need the next beat, chunks 2 and 5 come from the beat already
  // held, so a line leaves as six chunks in six cycles while its four beats arrive. No chunk
  // needs the low 32 bits of a held beat.

  logic [2:0]   step;
  logic [127:32] held;
  logic         needs_beat;
  logic         advance;
  logic         send;
  logic [87:0]  payload;

  assign needs_beat = step != 3'd2 && step != 3'd5;
  assign advance    = !chunk_valid || chunk_ready;
  assign send       = advance && (line_valid || !needs_beat);
  assign line_ready = advance && needs_beat;

  // Select the chunk's line bits from the beat held and the beat arriving
  always_comb
    unique case (step)
      3'd0:    payload = {line_address, data[71:0]};
      3'd1:    payload = {data[31:0], held[127:72]};
      3'd2:    payload = held[119:32];
      3'd3:    payload = {data[79:0], held[127:120]};
      3'd4:    payload = {data[39:0], held[127:80]};
      default: payload = held[127:40];
    endcase

  // Step through the chunks of one line at a time
  always_ff @(posedge clock)
    if (reset) begin
      step        <= 3'd0;
      chunk_valid <= 1'b0;
    end else begin
      if (advance)
        chunk_valid <= send;
      if (send)
        step <= step == 3'd5 ? 3'd0 : step + 3'd1;
    end

  always_ff @(posedge clock) begin
    if (send)
      chunk <= {step, 5'd0, payload};
    if (line_valid && line_ready)
      held <= data[127:32];
  end

`ifndef SYNTHESIS
  // Stop on a beat out of order, which would mix two lines
  logic [1:0] beat_expected;

  always_comb
    unique case (step)
      3'd0:    beat_expected = 2'd0;
      3'd1:    beat_expected = 2'd1;
      3'd3:    beat_expected = 2'd2;
      default: beat_expected = 2'd3;
    endcase

  always_ff @(posedge clock)
    if (!reset && line_valid && line_ready && beat != beat_expected)
      $fatal(1, "chunk_sender: beat %0d arrived where beat %0d belongs", beat, beat_expected);
`endif

endmodule
