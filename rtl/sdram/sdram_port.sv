// Engine-side SDRAM port of one device

module sdram_port (
  input  logic         eng_clk,
  input  logic         eng_reset,
  input  logic         sdram_clk,
  input  logic         sdram_reset,

  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_write,
  input  logic [15:0]  request_line,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [127:0] write_data,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [15:0]  read_line,
  output logic [127:0] read_data,

  input  logic         close_request,
  output logic         closed,
  output logic         open,

  output logic         command_valid,
  input  logic         command_take,
  output logic         command_write,
  output logic [15:0]  command_line,
  output logic         data_valid,
  input  logic         data_take,
  output logic [127:0] data,
  input  logic         return_push,
  input  logic [143:0] return_word,
  output logic [4:0]   return_free
);

  // Follow the controller's close request, closing both streams before answering
  logic close_seen;
  logic acknowledge;

  cdc_bit_sync close_to_engine (.clock(eng_clk), .in(close_request), .out(close_seen));

  always_ff @(posedge eng_clk)
    if (eng_reset) begin
      open        <= 1'b0;
      acknowledge <= 1'b1;
    end else begin
      open        <= !close_seen;
      acknowledge <= !open;
    end

  cdc_bit_sync acknowledge_to_sdram (.clock(sdram_clk), .in(acknowledge), .out(closed));

  // Count beats written ahead of their request. A write request is taken only once its four
  // beats are in the data FIFO, so the controller never waits for data inside a burst.
  logic [4:0] beats_ahead;
  logic [4:0] beats_ahead_next;
  logic       command_ready;
  logic       beat_ready;
  logic [3:0] command_free;
  logic [4:0] beat_free;
  logic       request_accept;
  logic       beat_accept;

  // Give the engine registered room flags, so that its issue and request logic starts from
  // registers here. The FIFOs' free counts lag by a cycle and can be one too high, and a transfer
  // can be taken in the cycle that the flag is formed, so each flag keeps a margin of two entries.
  logic command_room;
  logic beat_room;
  logic beats_covered;

  assign request_ready  = command_room && (!request_write || beats_covered);
  assign write_ready    = beat_room;
  assign request_accept = request_valid && request_ready;
  assign beat_accept    = write_valid && write_ready;

  assign beats_ahead_next = beats_ahead + (beat_accept ? 5'd1 : 5'd0) - ((request_accept && request_write) ? 5'd4 : 5'd0);

  always_ff @(posedge eng_clk)
    if (eng_reset) beats_ahead <= '0;
    else beats_ahead <= beats_ahead_next;

  always_ff @(posedge eng_clk)
    if (eng_reset) begin
      command_room  <= 1'b0;
      beat_room     <= 1'b0;
      beats_covered <= 1'b0;
    end else begin
      command_room  <= !close_seen && command_free >= 4'd3;
      beat_room     <= !close_seen && beat_free >= 5'd3;
      beats_covered <= beats_ahead_next >= 5'd4;
    end

  // Crossings into sdram_clk and back
  cdc_async_fifo #(.WIDTH(17), .DEPTH(8), .FETCH_AHEAD(1'b0)) commands (
    .write_clock(eng_clk), .write_reset(eng_reset),
    .write_valid(request_accept),
    .write_ready(command_ready), .write_data({request_write, request_line}), .write_free(command_free),
    .read_clock(sdram_clk), .read_reset(sdram_reset),
    .read_valid(command_valid), .read_ready(command_take), .read_data({command_write, command_line}));

  cdc_async_fifo #(.WIDTH(128), .DEPTH(16), .FETCH_AHEAD(1'b0)) beats (
    .write_clock(eng_clk), .write_reset(eng_reset),
    .write_valid(beat_accept), .write_ready(beat_ready), .write_data(write_data), .write_free(beat_free),
    .read_clock(sdram_clk), .read_reset(sdram_reset),
    .read_valid(data_valid), .read_ready(data_take), .read_data(data));

`ifndef SYNTHESIS
  // Stop on a transfer that a room flag lets through into a full FIFO
  always_ff @(posedge eng_clk)
    if (!eng_reset) begin
      if (request_accept && !command_ready)
        $fatal(1, "sdram_port: request taken with the command FIFO full");
      if (beat_accept && !beat_ready)
        $fatal(1, "sdram_port: beat taken with the data FIFO full");
    end
`endif

  cdc_async_fifo #(.WIDTH(144), .DEPTH(16), .BLOCK_RAM(1'b1)) returns (
    .write_clock(sdram_clk), .write_reset(sdram_reset),
    .write_valid(return_push), .write_ready(), .write_data(return_word), .write_free(return_free),
    .read_clock(eng_clk), .read_reset(eng_reset),
    .read_valid(read_valid), .read_ready(read_ready), .read_data({read_line, read_data}));

endmodule
