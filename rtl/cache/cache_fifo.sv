// Block RAM FIFO

module cache_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 256,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic             clock,
  input  logic             reset,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  // Equal pointers mean empty, so a writer must keep the queue below DEPTH entries.
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [ADDRESS_BITS-1:0] read_next;

  assign read_next = read_pointer + ADDRESS_BITS'(read_valid && read_ready);
  assign empty     = write_pointer == read_pointer;

  // Read the next head every cycle. An entry shows a cycle after the cycle of its write, so the
  // RAM never has to pass a word written in the same edge.
  cache_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
    .clock,
    .write_enable  (write_valid),
    .write_address (write_pointer),
    .write_data,
    .read_enable   (1'b1),
    .read_address  (read_next),
    .read_data
  );

  always_ff @(posedge clock)
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_valid    <= 1'b0;
    end else begin
      if (write_valid)
        write_pointer <= write_pointer + 1'b1;
      read_pointer <= read_next;
      read_valid   <= read_next != write_pointer;
    end

`ifndef SYNTHESIS
  // Stop on a write that fills the queue
  int count;

  always_ff @(posedge clock)
    if (reset)
      count <= 0;
    else begin
      count <= count + int'(write_valid) - int'(read_valid && read_ready);
      if (write_valid && count >= DEPTH - 1)
        $fatal(1, "cache_fifo: write into a queue holding %0d of %0d entries", count, DEPTH);
    end
`endif

endmodule
