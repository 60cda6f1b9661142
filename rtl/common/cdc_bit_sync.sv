// Two-flop bit synchronizer

module cdc_bit_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] INITIAL = '0
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Each bit is synchronized on its own, so only independent levels may share one instance.
  (* async_reg = "true" *) logic [WIDTH-1:0] metastable = INITIAL;
  (* async_reg = "true" *) logic [WIDTH-1:0] stable = INITIAL;

  always_ff @(posedge clock) begin
    metastable <= in;
    stable     <= metastable;
  end

  assign out = stable;

endmodule
