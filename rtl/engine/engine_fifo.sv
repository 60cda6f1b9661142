// Small synchronous FIFO

module engine_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                  clock,
  input  logic                  reset,

  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,

  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data
);

  logic [WIDTH-1:0]        memory [DEPTH];
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic                    pop;
  logic [ADDRESS_BITS-1:0] read_next;

  // Store without a full check because every writer holds a credit for its entry.
  always_ff @(posedge clock)
    if (write_valid)
      memory[write_pointer] <= write_data;

  assign read_data = memory[read_pointer];
  assign pop       = read_valid && read_ready;
  assign read_next = read_pointer + 1'b1;

  // Move the pointers and keep the not-empty flag in a register. A pop empties the FIFO exactly
  // when the next read slot is the write slot, because a full FIFO has its pointers equal.
  always_ff @(posedge clock)
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_valid    <= 1'b0;
    end else begin
      if (write_valid)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_next;
      read_valid <= write_valid || (read_valid && !(pop && read_next == write_pointer));
    end

`ifndef SYNTHESIS
  // Stop on a write into a full FIFO, which a writer without its credit would cause
  always_ff @(posedge clock)
    if (!reset && write_valid && read_valid && write_pointer == read_pointer && !pop)
      $fatal(1, "%m: write into a full FIFO of %0d entries", DEPTH);
`endif

endmodule
