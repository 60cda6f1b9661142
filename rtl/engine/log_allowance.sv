// Log entry allowance

module log_allowance #(
  parameter int WIDTH = 12,
  parameter int BURST = 8,
  parameter int RATE  = 128,
  parameter int CLAMP = 1792,
  parameter bit PAIRED = 1'b1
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
  localparam int STEP_BITS = $clog2(STEP);
  localparam int RATE_BITS = $clog2(RATE);
  localparam int SPAN_BITS = $clog2(2 ** (WIDTH - 1) - CLAMP);
  localparam int CLAMP_ZEROS = $clog2(CLAMP & -CLAMP);

  // The credit is the allowance plus RATE, from zero to STEP. Both are powers of two, so an entry
  // is kept when any credit bit from RATE up is set, and the credit saturates at its top bit.
  typedef logic [STEP_BITS:0] credit_t;

  // Check the limits, which the bit tests below take to be powers of two
  if (RATE != 2 ** RATE_BITS || STEP != 2 ** STEP_BITS || CLAMP < STEP || CLAMP_ZEROS == 0 ||
      2 ** (WIDTH - 1) - CLAMP != 2 ** SPAN_BITS) begin : limits
    $error("log_allowance: RATE, BURST * RATE and 2^(WIDTH-1) - CLAMP must be powers of two");
  end

  logic [WIDTH-1:0] highest;
  credit_t          credit;

  // Drop the second entry's logic where the user never sends one, so that a count of the cells
  // with the hierarchy kept matches the device
  logic second_request;

  assign second_request = PAIRED && request[1];

  // Grow the first entry's credit by how far it lies past the highest index, up to STEP. An entry
  // equal to the highest index advances it by zero, which changes nothing.
  logic [WIDTH-1:0] first_ahead;
  logic             first_advances;
  credit_t          first_sum;
  logic             first_full;
  credit_t          first_credit;
  logic             first_keep;

  assign first_ahead    = index[0] - highest;
  assign first_advances = request[0] && !first_ahead[WIDTH-1];

  // Add the credit, the index and the inverted highest index in carry-save form, so that one carry
  // chain follows the state instead of two. Where the index's low bits are at or above the
  // highest's, the total is STEP too large, so the sum's top bit is taken one place higher.
  logic [WIDTH-1:0]     highest_inverse;
  logic [WIDTH-1:0]     credit_wide;
  logic [STEP_BITS-1:0] first_half_sum;
  logic [STEP_BITS-1:0] first_half_carry;
  logic [STEP_BITS+1:0] first_total;
  logic [STEP_BITS:0]   first_low_ahead;

  assign highest_inverse  = ~highest;
  assign credit_wide      = WIDTH'(credit);
  assign first_half_sum   = credit[STEP_BITS-1:0] ^ index[0][STEP_BITS-1:0] ^ highest_inverse[STEP_BITS-1:0];
  assign first_half_carry = credit[STEP_BITS-1:0] & index[0][STEP_BITS-1:0] |
                            credit[STEP_BITS-1:0] & highest_inverse[STEP_BITS-1:0] |
                            index[0][STEP_BITS-1:0] & highest_inverse[STEP_BITS-1:0];
  assign first_total      = {2'b0, first_half_sum} + {1'b0, first_half_carry, 1'b1};
  assign first_low_ahead  = {1'b0, index[0][STEP_BITS-1:0]} - {1'b0, highest[STEP_BITS-1:0]};
  assign first_sum        = {first_low_ahead[STEP_BITS] ? first_total[STEP_BITS] : first_total[STEP_BITS+1],
                             first_total[STEP_BITS-1:0]};
  assign first_full     = first_advances &&
                          (credit[STEP_BITS] || first_sum[STEP_BITS] || |first_ahead[WIDTH-2:STEP_BITS]);
  assign first_credit   = first_full ? credit_t'(STEP) : first_advances ? first_sum : credit;
  assign first_keep     = request[0] && |first_credit[STEP_BITS:RATE_BITS];

  // Grow the second entry's credit from the stored credit by its distance from the highest index,
  // beside the first, so that its decision does not wait for the first's sum. This equals growing
  // what the first left, because a first entry that did not fill the credit was clamped by nothing.
  // After a first entry that filled it, the second starts from STEP - RATE instead and grows by its
  // distance from the first.
  logic [WIDTH-1:0] second_after_first;
  logic [WIDTH-1:0] second_ahead;
  logic [WIDTH-1:0] second_sum;
  logic             second_advances;
  logic             second_keep;

  // Add the second's credit, index and inverted highest index in carry-save form as well
  logic [WIDTH-1:0] second_half_sum;
  logic [WIDTH-2:0] second_half_carry;

  assign second_half_sum   = credit_wide ^ index[1] ^ highest_inverse;
  assign second_half_carry = credit_wide[WIDTH-2:0] & index[1][WIDTH-2:0] |
                             credit_wide[WIDTH-2:0] & highest_inverse[WIDTH-2:0] |
                             index[1][WIDTH-2:0] & highest_inverse[WIDTH-2:0];

  assign second_after_first = index[1] - index[0];
  assign second_ahead       = index[1] - highest;
  assign second_sum         = second_half_sum + {second_half_carry, 1'b1};
  assign second_advances    = second_request &&
                              !(first_advances ? second_after_first[WIDTH-1] : second_ahead[WIDTH-1]);

  // Work out the second entry and the credit left for both decisions on the first, and pick one
  // once the first is decided. This keeps the first's decision off the second's logic.
  logic [1:0] second_keep_for;
  credit_t    left_for [2];

  for (genvar first = 0; first < 2; first++) begin : for_first
    logic       second_full;
    logic       second_rate;
    credit_t    base;
    logic [1:0] taken;

    // Find whether the sum, less RATE for a kept first entry, reaches STEP. The sum holds both
    // distances in WIDTH bits, because the first's is below STEP here.
    if (first == 1) begin : kept
      assign second_full = |second_sum[WIDTH-1:STEP_BITS+1] ||
                           second_sum[STEP_BITS] && |second_sum[STEP_BITS-1:RATE_BITS];
    end else begin : dropped
      assign second_full = |second_sum[WIDTH-1:STEP_BITS];
    end

    // Keep the second entry when RATE is left after the first, so 2 * RATE before a kept first
    always_comb
      if (!second_advances)
        second_rate = first == 1 ? |first_credit[STEP_BITS:RATE_BITS+1] : |first_credit[STEP_BITS:RATE_BITS];
      else if (first_full)
        second_rate = BURST > 1 || |second_after_first[WIDTH-2:RATE_BITS];
      else
        second_rate = first == 1 ? |second_sum[WIDTH-1:RATE_BITS+1] : |second_sum[WIDTH-1:RATE_BITS];

    assign second_keep_for[first] = second_request && second_rate;

    // Take RATE for each kept entry from the credit that the pair leaves
    always_comb
      if (!second_advances) begin
        base  = first_credit;
        taken = 2'(first) + 2'(second_keep_for[first]);
      end else if (first_full) begin
        base  = |second_after_first[WIDTH-2:RATE_BITS] ? credit_t'(STEP) :
                credit_t'(STEP - RATE) | credit_t'(second_after_first[RATE_BITS-1:0]);
        taken = 2'(second_keep_for[first]);
      end else if (second_full) begin
        base  = credit_t'(STEP);
        taken = 2'(second_keep_for[first]);
      end else begin
        base  = second_sum[STEP_BITS:0];
        taken = 2'(first) + 2'(second_keep_for[first]);
      end

    assign left_for[first] = {base[STEP_BITS:RATE_BITS] - (STEP_BITS - RATE_BITS + 1)'(taken),
                              base[RATE_BITS-1:0]};
  end

  credit_t left;

  assign second_keep = second_keep_for[first_keep];
  assign left        = left_for[first_keep];

  // Follow the reference while idle, once it is between CLAMP and 2^(WIDTH-1) ahead. The floor is
  // the reference less CLAMP, taken only over the bits above the zeros that end CLAMP.
  logic [WIDTH-1:0] floor;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] floor_ahead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             stale;

  assign floor[CLAMP_ZEROS-1:0]     = reference[CLAMP_ZEROS-1:0];
  assign floor[WIDTH-1:CLAMP_ZEROS] = reference[WIDTH-1:CLAMP_ZEROS] - (WIDTH - CLAMP_ZEROS)'(CLAMP >> CLAMP_ZEROS);
  assign floor_ahead = floor - highest;
  assign stale       = request == '0 && floor_ahead[WIDTH-1:SPAN_BITS] == '0;

  always_ff @(posedge clock)
    if (reset) begin
      highest <= '0;
      credit  <= credit_t'(STEP);
      keep    <= '0;
    end else begin
      keep <= {second_keep, first_keep};
      if (stale) begin
        highest <= floor;
        credit  <= credit_t'(STEP);
      end else begin
        if (second_advances)
          highest <= index[1];
        else if (first_advances)
          highest <= index[0];
        credit <= left;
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
