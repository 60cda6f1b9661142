// Reset handover into a clock that may stop

module cdc_reset (
  input  logic source_clock,
  input  logic source_reset,
  input  logic destination_clock,
  output logic destination_reset = 1'b1
);

  // Start asserted, so that the destination is held in reset from configuration
  logic pending = 1'b1;
  (* async_reg = "true" *) logic pending_metastable = 1'b1;
  (* async_reg = "true" *) logic pending_seen = 1'b1;
  logic acknowledge = 1'b1;
  logic acknowledge_seen;

  // Hold the request until the destination has answered, because its clock may be stopped.
  always_ff @(posedge source_clock or posedge source_reset)
    if (source_reset) pending <= 1'b1;
    else if (acknowledge_seen) pending <= 1'b0;

  // Set the destination side at once and release it through two of its flip-flops. The
  // destination is then in reset from its first edge, even when its clock was stopped as the
  // request came.
  always_ff @(posedge destination_clock or posedge pending)
    if (pending) begin
      pending_metastable <= 1'b1;
      pending_seen       <= 1'b1;
      destination_reset  <= 1'b1;
    end else begin
      pending_metastable <= 1'b0;
      pending_seen       <= pending_metastable;
      destination_reset  <= pending_seen | acknowledge;
    end

  // Answer once the destination clock has run with the request, and release with the answer
  always_ff @(posedge destination_clock)
    acknowledge <= pending_seen;

  cdc_bit_sync #(.INITIAL(1'b1)) to_source (.clock(source_clock), .in(acknowledge), .out(acknowledge_seen));

endmodule
