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
  input  logic [WIDTH-1:0]      next_reference,
  input  logic [1:0]            next_request,
  input  logic [1:0][WIDTH-1:0] next_index
);

  // Hold the reference, requests and indexes a cycle, as the bank's stage K does, so that the
  // lookahead form sees them a cycle early. Stage K clears the requests in reset.
  logic [WIDTH-1:0]      reference;
  logic [1:0]            request;
  logic [1:0][WIDTH-1:0] index;

  always_ff @(posedge clock) begin
    reference <= next_reference;
    request   <= next_request;
    index     <= next_index;
  end

  // Tie the second request low where the source has one entry a cycle
  logic [1:0] next_used;
  logic [1:0] used;
  logic [1:0] direct_keep;
  logic [1:0] lookahead_keep;
  logic [1:0] expected;

  assign next_used = SINGLE ? {1'b0, next_request[0]} : next_request;
  assign used      = reset ? 2'b00 : SINGLE ? {1'b0, request[0]} : request;

  log_allowance #(.WIDTH(WIDTH), .BURST(BURST), .RATE(RATE), .CLAMP(CLAMP)) direct (
    .clock     (clock),
    .reset     (reset),
    .reference (reference),
    .request   (used),
    .index     (index),
    .keep      (direct_keep)
  );

  log_allowance #(.WIDTH(WIDTH), .BURST(BURST), .RATE(RATE), .CLAMP(CLAMP), .LOOKAHEAD(1'b1)) lookahead (
    .clock          (clock),
    .reset          (reset),
    .reference      (reference),
    .request        (used),
    .index          (index),
    .keep           (lookahead_keep),
    .next_reference (next_reference),
    .next_request   (next_used),
    .next_index     (next_index)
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

  // Compare the decisions of both forms
  always_comb
    if (started) begin
      assert (direct_keep == expected);
      assert (lookahead_keep == expected);
    end

  // Tie the state of all three together, so that induction needs no long run. The credit is the
  // reference's allowance plus RATE, and the allowance never leaves -RATE to (BURST - 1) * RATE.
  // The lookahead form's registered distances, floor and decisions to advance are those of the
  // held inputs and its highest index, outside reset for the decisions.
  logic [WIDTH-1:0] first_ahead;
  logic [WIDTH-1:0] second_ahead;
  logic [WIDTH-1:0] second_after_first;
  logic             first_advances;

  assign first_ahead        = index[0] - golden.highest;
  assign second_ahead       = index[1] - golden.highest;
  assign second_after_first = index[1] - index[0];
  assign first_advances     = used[0] && !first_ahead[WIDTH-1];

  if (INVARIANTS) begin : invariants
    always_comb
      if (started) begin
        assert (direct.highest == golden.highest);
        assert ($signed({1'b0, direct.credit}) == $signed(golden.allowance) + RATE);
        assert (lookahead.highest == golden.highest);
        assert (lookahead.credit == direct.credit);
        assert ($signed(golden.allowance) >= -RATE && $signed(golden.allowance) <= (BURST - 1) * RATE);
        assert (lookahead.first_ahead == first_ahead);
        assert (lookahead.second_ahead == second_ahead);
        assert (lookahead.second_after_first == second_after_first);
        assert (lookahead.floor == WIDTH'(reference - CLAMP));
        if (!reset) begin
          assert (lookahead.first_advances == first_advances);
          assert (lookahead.second_advances ==
                  (used[1] && !(first_advances ? second_after_first[WIDTH-1] : second_ahead[WIDTH-1])));
          assert (lookahead.stale == golden.stale);
        end
      end
  end

endmodule
