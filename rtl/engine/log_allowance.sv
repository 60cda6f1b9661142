// Log entry allowance

module log_allowance #(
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
  assign first_sum      = {1'b0, credit[STEP_BITS-1:0]} + {1'b0, first_ahead[STEP_BITS-1:0]};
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
  logic             second_full;
  logic             second_rate;
  logic             second_keep;

  assign second_after_first = index[1] - index[0];
  assign second_ahead       = index[1] - highest;
  assign second_sum         = WIDTH'(credit) + second_ahead;
  assign second_advances    = request[1] &&
                              !(first_advances ? second_after_first[WIDTH-1] : second_ahead[WIDTH-1]);

  // Find whether the sum, less RATE for a kept first entry, reaches STEP. The sum holds both
  // distances in WIDTH bits, because the first's is below STEP here.
  assign second_full = first_keep ? |second_sum[WIDTH-1:STEP_BITS+1] ||
                                    second_sum[STEP_BITS] && |second_sum[STEP_BITS-1:RATE_BITS]
                                  : |second_sum[WIDTH-1:STEP_BITS];

  // Keep the second entry when RATE is left after the first, so 2 * RATE before a kept first
  always_comb
    if (!second_advances)
      second_rate = first_keep ? |first_credit[STEP_BITS:RATE_BITS+1] : |first_credit[STEP_BITS:RATE_BITS];
    else if (first_full)
      second_rate = BURST > 1 || |second_after_first[WIDTH-2:RATE_BITS];
    else
      second_rate = first_keep ? |second_sum[WIDTH-1:RATE_BITS+1] : |second_sum[WIDTH-1:RATE_BITS];

  assign second_keep = request[1] && second_rate;

  // Take RATE for each kept entry from the credit that the pair leaves
  credit_t base;
  logic    [1:0] taken;
  credit_t left;

  always_comb
    if (!second_advances) begin
      base  = first_credit;
      taken = 2'(first_keep) + 2'(second_keep);
    end else if (first_full) begin
      base  = |second_after_first[WIDTH-2:RATE_BITS] ? credit_t'(STEP) :
              credit_t'(STEP - RATE) | credit_t'(second_after_first[RATE_BITS-1:0]);
      taken = 2'(second_keep);
    end else if (second_full) begin
      base  = credit_t'(STEP);
      taken = 2'(second_keep);
    end else begin
      base  = second_sum[STEP_BITS:0];
      taken = 2'(first_keep) + 2'(second_keep);
    end

  assign left = {base[STEP_BITS:RATE_BITS] - (STEP_BITS - RATE_BITS + 1)'(taken), base[RATE_BITS-1:0]};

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
