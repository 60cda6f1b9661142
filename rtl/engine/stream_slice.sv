// Stream register slice

module stream_slice #(
  parameter int WIDTH     = 32,
  parameter bit FULL_RATE = 1'b1
) (
  input  logic             clock,
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Both handshake directions leave a register, so a slice cuts a long route in two.
  if (FULL_RATE) begin : full
    logic             spare_valid;
    logic [WIDTH-1:0] spare;

    // Park a word in the spare register when the output is held
    always_ff @(posedge clock)
      if (reset) begin
        out_valid   <= 1'b0;
        spare_valid <= 1'b0;
      end else if (!out_valid || out_ready) begin
        out_valid   <= spare_valid || in_valid;
        out_data    <= spare_valid ? spare : in_data;
        spare_valid <= 1'b0;
      end else if (in_valid && in_ready)
        spare_valid <= 1'b1;

    // Load the spare whenever it is empty, so the far ready never reaches its enable
    always_ff @(posedge clock)
      if (!spare_valid)
        spare <= in_data;

    assign in_ready = !spare_valid;
  end else begin : half
    // Take a word only into an empty register, which halves the rate
    always_ff @(posedge clock)
      if (reset)
        out_valid <= 1'b0;
      else if (out_valid && out_ready)
        out_valid <= 1'b0;
      else if (in_valid && in_ready)
        out_valid <= 1'b1;

    // Load the data whenever the register is empty, so the far ready never reaches its enable
    always_ff @(posedge clock)
      if (!out_valid)
        out_data <= in_data;

    assign in_ready = !out_valid;
  end

endmodule
