// Reset synchronizer

module reset_synchronizer (
  input  logic clock,
  input  logic in,
  output logic out
);

  // Start asserted, because the domain clock runs before the card reset reaches it
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic metastable = 1'b1;
  (* async_reg = "true" *) logic stable = 1'b1;
  /* verilator lint_on PROCASSINIT */

  // Set both flip-flops at once and release through them. The clock may be stopped when the reset
  // arrives, and the domain must be in reset at its first edge once the clock runs again.
  always_ff @(posedge clock or posedge in)
    if (in) begin
      metastable <= 1'b1;
      stable     <= 1'b1;
    end else begin
      metastable <= 1'b0;
      stable     <= metastable;
    end

  assign out = stable;

endmodule
