// Reset handover into a clock that may stop

module cdc_reset (
  input  logic source_clock,
  input  logic source_reset,
  input  logic destination_clock,
  output logic destination_reset = 1'b1
);

  // Start asserted, so that the destination is held in reset from configuration
  logic pending = 1'b1;
  logic pending_seen;
  logic acknowledge = 1'b1;
  logic acknowledge_seen;

  // Hold the request until the destination has answered, because its clock may be stopped.
  always_ff @(posedge source_clock)
    if (source_reset) pending <= 1'b1;
    else if (acknowledge_seen) pending <= 1'b0;

  cdc_bit_sync #(.INITIAL(1'b1)) to_destination (.clock(destination_clock), .in(pending), .out(pending_seen));

  // Answer and release together
  always_ff @(posedge destination_clock) begin
    acknowledge       <= pending_seen;
    destination_reset <= pending_seen | acknowledge;
  end

  cdc_bit_sync #(.INITIAL(1'b1)) to_source (.clock(source_clock), .in(acknowledge), .out(acknowledge_seen));

endmodule
