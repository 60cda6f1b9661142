// Log entry allowance

module log_allowance #(
  parameter int WIDTH = 12,
  parameter int BURST = 8,
  parameter int RATE  = 128,
  parameter int CLAMP = 1792,
  parameter bit PAIRED = 1'b1,
  parameter bit LOOKAHEAD = 1'b0
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic [WIDTH-1:0]      reference,

  input  logic [1:0]            request,
  input  logic [1:0][WIDTH-1:0] index,
  output logic [1:0]            keep,

  // What reference, request and index will hold in the next cycle, read only with LOOKAHEAD. The
  // requests need to match only outside reset. The inputs default to zero, so that a user without
  // them can leave them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH-1:0]      next_reference = '0,
  input  logic [1:0]            next_request = '0,
  input  logic [1:0][WIDTH-1:0] next_index = '0
  /* verilator lint_on UNUSEDSIGNAL */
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
  logic [WIDTH-1:0] highest_next;
  credit_t          credit;

  // Drop the second entry's logic where the user never sends one, so that a count of the cells
  // with the hierarchy kept matches the device
  logic second_request;

  assign second_request = PAIRED && request[1];

  // The floor of an idle source is the reference less CLAMP. Only the bits above the zeros that end
  // CLAMP are subtracted.
  logic [WIDTH-1:0]             floor;
  logic [WIDTH-CLAMP_ZEROS-1:0] floor_high;

  assign floor = {floor_high, reference[CLAMP_ZEROS-1:0]};

  // Distances from the highest index, the decisions to advance it, the idle test and the credit
  // sums. The first sum holds the credit grown by the first entry's distance below STEP, the second
  // the credit grown by the second entry's whole distance. The lookahead form takes the distances'
  // signs before its registers.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] first_ahead;
  logic [WIDTH-1:0] second_ahead;
  logic [WIDTH-1:0] second_after_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             first_advances;
  logic             second_advances;
  logic             stale;
  credit_t          first_sum;
  logic [WIDTH-1:0] second_sum;

  if (LOOKAHEAD) begin : lookahead
    // Subtract the next highest index from the next entry a cycle early, and register the
    // distances, the floor and the decisions to advance, so that only the credit sums and the
    // choices follow the state. The next highest index does not depend on the credit. The
    // reference lies CLAMP to 2^(WIDTH-1) ahead exactly when its distance reads 0 and then all
    // ones from SPAN_BITS up.
    logic [WIDTH-1:0] next_first_ahead;
    logic [WIDTH-1:0] next_second_ahead;
    logic [WIDTH-1:0] next_second_after_first;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0] next_behind;
    /* verilator lint_on UNUSEDSIGNAL */
    logic             next_first_advances;

    assign next_first_ahead        = next_index[0] - highest_next;
    assign next_second_ahead       = next_index[1] - highest_next;
    assign next_second_after_first = next_index[1] - next_index[0];
    assign next_behind             = next_reference - highest_next;
    assign next_first_advances     = next_request[0] && !next_first_ahead[WIDTH-1];

    always_ff @(posedge clock) begin
      first_ahead        <= next_first_ahead;
      second_ahead       <= next_second_ahead;
      second_after_first <= next_second_after_first;
      floor_high         <= next_reference[WIDTH-1:CLAMP_ZEROS] - (WIDTH - CLAMP_ZEROS)'(CLAMP >> CLAMP_ZEROS);
      first_advances     <= next_first_advances;
      second_advances    <= PAIRED && next_request[1] &&
                            !(next_first_advances ? next_second_after_first[WIDTH-1] : next_second_ahead[WIDTH-1]);
      stale              <= next_request == '0 &&
                            next_behind[WIDTH-1:SPAN_BITS] == (WIDTH - SPAN_BITS)'(2 ** (WIDTH - 1 - SPAN_BITS) - 1);
    end

    assign first_sum  = credit + credit_t'(first_ahead[STEP_BITS-1:0]);
    assign second_sum = WIDTH'(credit) + second_ahead;
  end else begin : direct
    // Add the credit, the index and the inverted highest index in carry-save form, so that one
    // carry chain follows the state instead of two. Where the index's low bits are at or above the
    // highest's, the total is STEP too large, so the sum's top bit is taken one place higher.
    logic [WIDTH-1:0]     highest_inverse;
    logic [WIDTH-1:0]     credit_wide;
    logic [STEP_BITS-1:0] first_half_sum;
    logic [STEP_BITS-1:0] first_half_carry;
    logic [STEP_BITS+1:0] first_total;
    logic [STEP_BITS:0]   first_low_ahead;
    logic [WIDTH-1:0]     second_half_sum;
    logic [WIDTH-2:0]     second_half_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0]     floor_ahead;
    /* verilator lint_on UNUSEDSIGNAL */

    assign floor_high = reference[WIDTH-1:CLAMP_ZEROS] - (WIDTH - CLAMP_ZEROS)'(CLAMP >> CLAMP_ZEROS);

    assign first_ahead        = index[0] - highest;
    assign second_ahead       = index[1] - highest;
    assign second_after_first = index[1] - index[0];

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

    assign second_half_sum   = credit_wide ^ index[1] ^ highest_inverse;
    assign second_half_carry = credit_wide[WIDTH-2:0] & index[1][WIDTH-2:0] |
                               credit_wide[WIDTH-2:0] & highest_inverse[WIDTH-2:0] |
                               index[1][WIDTH-2:0] & highest_inverse[WIDTH-2:0];
    assign second_sum        = second_half_sum + {second_half_carry, 1'b1};

    // Follow the reference while idle, once the floor is at most 2^SPAN_BITS past the highest
    // index
    assign floor_ahead = floor - highest;
    assign stale       = request == '0 && floor_ahead[WIDTH-1:SPAN_BITS] == '0;

    assign first_advances  = request[0] && !first_ahead[WIDTH-1];
    assign second_advances = second_request &&
                             !(first_advances ? second_after_first[WIDTH-1] : second_ahead[WIDTH-1]);
  end

  // Grow the first entry's credit by how far it lies past the highest index, up to STEP. An entry
  // equal to the highest index advances it by zero, which changes nothing.
  logic    first_far;
  logic    first_full;
  credit_t first_credit;
  logic    first_keep;

  assign first_far      = credit[STEP_BITS] || |first_ahead[WIDTH-2:STEP_BITS];
  assign first_full     = first_advances && (first_far || first_sum[STEP_BITS]);
  assign first_credit   = first_full ? credit_t'(STEP) : first_advances ? first_sum : credit;

  // Decide the first entry straight from the sum's top bits, which come last
  assign first_keep = request[0] && (first_advances ? first_far || |first_sum[STEP_BITS:RATE_BITS] :
                                                      |credit[STEP_BITS:RATE_BITS]);

  // Grow the second entry's credit from the stored credit by its distance from the highest index,
  // beside the first, so that its decision does not wait for the first's sum. This equals growing
  // what the first left, because a first entry that did not fill the credit was clamped by nothing.
  // After a first entry that filled it, the second starts from STEP - RATE instead and grows by its
  // distance from the first.
  logic second_keep;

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

  // Follow the reference while idle, once it is between CLAMP and 2^(WIDTH-1) ahead. Clear the
  // next highest index in reset only where the distances are registered from it.
  always_comb
    if (LOOKAHEAD && reset)
      highest_next = '0;
    else if (stale)
      highest_next = floor;
    else if (second_advances)
      highest_next = index[1];
    else if (first_advances)
      highest_next = index[0];
    else
      highest_next = highest;

  always_ff @(posedge clock)
    if (reset) begin
      highest <= '0;
      credit  <= credit_t'(STEP);
      keep    <= '0;
    end else begin
      highest <= highest_next;
      keep    <= {second_keep, first_keep};
      credit  <= stale ? credit_t'(STEP) : left;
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

  // Stop when the lookahead form's next inputs differ from what arrives a cycle later, which would
  // leave its registered distances and decisions wrong
  if (LOOKAHEAD) begin : next_check
    /* verilator lint_off PROCASSINIT */
    logic                  held_valid = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic [WIDTH-1:0]      held_reference;
    logic [1:0]            held_request;
    logic [1:0][WIDTH-1:0] held_index;

    always_ff @(posedge clock) begin
      held_valid     <= 1'b1;
      held_reference <= next_reference;
      held_request   <= next_request;
      held_index     <= next_index;
    end

    always_ff @(posedge clock)
      if (held_valid && (held_reference != reference || held_index != index ||
                         !reset && held_request != request))
        $error("%m: next inputs of the last cycle differ from the inputs");
  end
`endif

endmodule
