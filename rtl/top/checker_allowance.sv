// Pattern checker log allowance

module checker_allowance
  import mantelet_pkg::*;
  import engine_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic [15:0] inbound_time,

  input  logic        entry_valid,
  output logic        entry_ready,
  input  log_entry_t  entry,

  output logic        kept_valid,
  input  logic        kept_ready,
  output log_entry_t  kept,
  output dropped_t    dropped
);

  // Take every entry at once, so that the checker never waits for the log
  logic       take;
  logic       held_valid;
  log_entry_t held;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] keep;
  /* verilator lint_on UNUSEDSIGNAL */

  assign entry_ready = !reset;
  assign take        = entry_valid && entry_ready;

  always_ff @(posedge clock) begin
    if (reset)
      held_valid <= 1'b0;
    else
      held_valid <= take;
    if (take)
      held <= entry;
  end

  // Thread read entries can wait long for their lines, so the allowance counts in 16 bits of TIME
  log_allowance #(.WIDTH(16), .BURST(4), .RATE(256), .CLAMP(16384), .PAIRED(1'b0)) checker_rule (
    .clock     (clock),
    .reset     (reset),
    .reference (inbound_time),
    .request   ({1'b0, take}),
    .index     ({16'd0, entry.index[15:0]}),
    .keep      (keep)
  );

  // Pass a kept entry on, and report the class of one not kept
  always_ff @(posedge clock)
    if (reset) begin
      kept_valid <= 1'b0;
      dropped    <= '0;
    end else begin
      if (held_valid && keep[0])
        kept_valid <= 1'b1;
      else if (kept_ready)
        kept_valid <= 1'b0;
      dropped <= '{valid: held_valid && !keep[0], class_code: held.class_code};
    end

  always_ff @(posedge clock)
    if (held_valid && keep[0])
      kept <= held;

`ifndef SYNTHESIS
  // Stop when a kept entry finds the last one still waiting. Checker entries come at least four
  // cycles apart, and the log's merge takes one within two.
  always_ff @(posedge clock)
    if (!reset && held_valid && keep[0] && kept_valid && !kept_ready)
      $fatal(1, "%m: checker entry kept while the last one still waits");
`endif

endmodule
