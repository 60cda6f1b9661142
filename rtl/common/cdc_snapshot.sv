// Handshake copy of a slowly changing bus

module cdc_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_value,
  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] destination_value
);

  // Start empty, because the destination reads the copy while the source clock may never have run
  /* verilator lint_off PROCASSINIT */
  logic [WIDTH-1:0] held = '0;
  logic request = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  // Capture a new value once the last one was taken
  //
  // The reset clears the copy and the request at once, because the source clock may be stopped
  // while the destination side is reset and released.
  always_ff @(posedge source_clock or posedge source_reset)
    if (source_reset) begin
      request <= 1'b0;
      held    <= '0;
    end else if (request == acknowledge_seen) begin
      held    <= source_value;
      request <= ~request;
    end

  cdc_bit_sync to_destination (.clock(destination_clock), .in(request), .out(request_seen));

  // The held value is stable for two destination cycles before the request is seen.
  always_ff @(posedge destination_clock)
    if (destination_reset) begin
      acknowledge       <= 1'b0;
      destination_value <= '0;
    end else if (request_seen != acknowledge) begin
      destination_value <= held;
      acknowledge       <= ~acknowledge;
    end

  cdc_bit_sync to_source (.clock(source_clock), .in(acknowledge), .out(acknowledge_seen));

endmodule
