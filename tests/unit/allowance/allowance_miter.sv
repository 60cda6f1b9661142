// Allowance equivalence miter

module allowance_miter #(
  parameter int WIDTH      = 12,
  parameter int BURST      = 8,
  parameter int RATE       = 128,
  parameter int CLAMP      = 1792,
  parameter bit SINGLE     = 1'b0,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic [WIDTH-1:0]      reference,
  input  logic [1:0]            request,
  input  logic [1:0][WIDTH-1:0] index
);

  // Tie the second request low where the source has one entry a cycle
  logic [1:0] used;
  logic [1:0] keep;
  logic [1:0] expected;

  assign used = SINGLE ? {1'b0, request[0]} : request;

  log_allowance #(.WIDTH(WIDTH), .BURST(BURST), .RATE(RATE), .CLAMP(CLAMP)) unit (
    .clock     (clock),
    .reset     (reset),
    .reference (reference),
    .request   (used),
    .index     (index),
    .keep      (keep)
  );

  log_allowance_reference #(.WIDTH(WIDTH), .BURST(BURST), .RATE(RATE), .CLAMP(CLAMP)) golden (
    .clock     (clock),
    .reset     (reset),
    .reference (reference),
    .request   (used),
    .index     (index),
    .keep      (expected)
  );

  // Start from a reset, then leave every input free
  logic started = 1'b0;

  always_ff @(posedge clock)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (reset);

  // Compare the decisions
  always_comb
    if (started)
      assert (keep == expected);

  // Tie the state of both together, so that induction needs no long run. The credit is the
  // reference's allowance plus RATE, and the allowance never leaves -RATE to (BURST - 1) * RATE.
  if (INVARIANTS) begin : invariants
    always_comb
      if (started) begin
        assert (unit.highest == golden.highest);
        assert ($signed({1'b0, unit.credit}) == $signed(golden.allowance) + RATE);
        assert ($signed(golden.allowance) >= -RATE && $signed(golden.allowance) <= (BURST - 1) * RATE);
      end
  end

endmodule
