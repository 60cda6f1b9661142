// Log entry allowance, reference of the allowance test

// The allowance as it stood before its arithmetic was rewritten, kept as the reference that the
// rewritten module must match. Only the module name differs.
module log_allowance_reference #(
  parameter int WIDTH = 12,
  parameter int BURST = 8,
  parameter int RATE  = 128,
  parameter int CLAMP = 1792
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic [WIDTH-1:0]      reference,

  input  logic [1:0]            request,
  input  logic [1:0][WIDTH-1:0] index,
  output logic [1:0]            keep
);

  // The allowance grows with the highest index seen, up to FULL, and each kept entry takes RATE.
  // The indexes are the low bits of a count, so an idle source lets its highest index follow the
  // reference once it is CLAMP behind and fills its allowance. Every later entry then lies at
  // least FULL + RATE above the true highest index, as the age check below requires, so the result
  // is the same as with the full count.
  localparam int FULL = (BURST - 1) * RATE;
  localparam int STEP = FULL + RATE;
  localparam int ALLOWANCE_BITS = $clog2(STEP) + 2;

  typedef logic signed [ALLOWANCE_BITS-1:0] allowance_t;

  logic [WIDTH-1:0] highest;
  allowance_t       allowance;

  // Compare both entries with the highest index, the second also with the first
  logic [WIDTH-1:0] first_ahead;
  logic [WIDTH-1:0] second_ahead_of_highest;
  logic [WIDTH-1:0] second_ahead_of_first;
  logic [WIDTH-1:0] second_ahead;
  logic             first_advances;
  logic             second_advances;

  assign first_ahead             = index[0] - highest;
  assign second_ahead_of_highest = index[1] - highest;
  assign second_ahead_of_first   = index[1] - index[0];

  assign first_advances  = request[0] && first_ahead != '0 && !first_ahead[WIDTH-1];
  assign second_ahead    = first_advances ? second_ahead_of_first : second_ahead_of_highest;
  assign second_advances = request[1] && second_ahead != '0 && !second_ahead[WIDTH-1];

  // Limit each advance to what fills the allowance from empty
  function automatic allowance_t growth(logic advances, logic [WIDTH-1:0] ahead);
    if (!advances)
      return '0;
    if (ahead >= WIDTH'(STEP))
      return allowance_t'(STEP);
    return allowance_t'(ahead);
  endfunction

  function automatic allowance_t filled(allowance_t value);
    return value > allowance_t'(FULL) ? allowance_t'(FULL) : value;
  endfunction

  // Decide the first entry, then the second with the allowance that the first left
  allowance_t first_allowance;
  allowance_t second_allowance;
  allowance_t left_allowance;
  logic       first_keep;
  logic       second_keep;

  assign first_allowance  = filled(allowance + growth(first_advances, first_ahead));
  assign first_keep       = request[0] && !first_allowance[ALLOWANCE_BITS-1];
  assign second_allowance = filled(first_allowance - (first_keep ? allowance_t'(RATE) : '0) +
                                   growth(second_advances, second_ahead));
  assign second_keep      = request[1] && !second_allowance[ALLOWANCE_BITS-1];
  assign left_allowance   = second_allowance - (second_keep ? allowance_t'(RATE) : '0);

  // Follow the reference while idle
  logic [WIDTH-1:0] behind;
  logic             stale;

  assign behind = reference - highest;
  assign stale  = request == '0 && !behind[WIDTH-1] && behind >= WIDTH'(CLAMP);

  always_ff @(posedge clock)
    if (reset) begin
      highest   <= '0;
      allowance <= allowance_t'(FULL);
      keep      <= '0;
    end else begin
      keep <= {second_keep, first_keep};
      if (stale) begin
        highest   <= reference - WIDTH'(CLAMP);
        allowance <= allowance_t'(FULL);
      end else begin
        if (second_advances)
          highest <= index[1];
        else if (first_advances)
          highest <= index[0];
        allowance <= left_allowance;
      end
    end

`ifndef SYNTHESIS
  // Stop on an entry older than the clamp allows, which would break the match with the full count
  localparam int AGE_LIMIT = CLAMP - STEP;

  always_ff @(posedge clock)
    if (!reset)
      for (int r = 0; r < 2; r++)
        if (request[r] && WIDTH'(reference - index[r]) >= WIDTH'(AGE_LIMIT))
          $error("%m: entry index %0d is %0d behind the reference, over %0d", index[r],
                 WIDTH'(reference - index[r]), AGE_LIMIT);
`endif

endmodule
