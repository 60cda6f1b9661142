// Log entry allowance

module log_allowance #(
  parameter int WIDTH      = 12,
  parameter int BLOCK_BITS = 10,
  parameter int LIMIT      = 4,
  parameter int CLAMP      = 1792
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic [WIDTH-1:0]      reference,

  input  logic [1:0]            request,
  input  logic [1:0][WIDTH-1:0] index,
  output logic [1:0]            keep
);

  // The rule counts kept entries in the block of the highest index seen. The indexes are the low
  // bits of a count, so an idle source lets its highest index follow the reference once it is
  // CLAMP behind. Every later entry then lies at least a block above the true highest index, as
  // the age check below requires, so the result is the same as with the full count.
  localparam int COUNT_BITS = $clog2(LIMIT + 1);

  logic [WIDTH-1:0]      highest;
  logic [COUNT_BITS-1:0] count;

  // Compare both entries with the highest index, the second also with the first
  logic [WIDTH-1:0] first_ahead;
  logic [WIDTH-1:0] second_ahead_of_highest;
  logic [WIDTH-1:0] second_ahead_of_first;
  logic             first_advances;
  logic             second_advances;
  logic             first_new_block;
  logic             second_new_block;

  assign first_ahead             = index[0] - highest;
  assign second_ahead_of_highest = index[1] - highest;
  assign second_ahead_of_first   = index[1] - index[0];

  assign first_advances  = request[0] && first_ahead != '0 && !first_ahead[WIDTH-1];
  assign first_new_block = first_advances && index[0][WIDTH-1:BLOCK_BITS] != highest[WIDTH-1:BLOCK_BITS];

  always_comb
    if (first_advances) begin
      second_advances  = request[1] && second_ahead_of_first != '0 && !second_ahead_of_first[WIDTH-1];
      second_new_block = second_advances && index[1][WIDTH-1:BLOCK_BITS] != index[0][WIDTH-1:BLOCK_BITS];
    end else begin
      second_advances  = request[1] && second_ahead_of_highest != '0 && !second_ahead_of_highest[WIDTH-1];
      second_new_block = second_advances && index[1][WIDTH-1:BLOCK_BITS] != highest[WIDTH-1:BLOCK_BITS];
    end

  // Decide the first entry, then the second with the count that the first left
  logic [COUNT_BITS-1:0] first_count;
  logic [COUNT_BITS-1:0] second_count;
  logic                  first_keep;
  logic                  second_keep;

  assign first_count  = first_new_block ? '0 : count;
  assign first_keep   = request[0] && first_count < COUNT_BITS'(LIMIT);
  assign second_count = second_new_block ? '0 : first_count + COUNT_BITS'(first_keep);
  assign second_keep  = request[1] && second_count < COUNT_BITS'(LIMIT);

  // Follow the reference while idle
  logic [WIDTH-1:0] behind;
  logic             stale;

  assign behind = reference - highest;
  assign stale  = request == '0 && !behind[WIDTH-1] && behind >= WIDTH'(CLAMP);

  always_ff @(posedge clock)
    if (reset) begin
      highest <= '0;
      count   <= '0;
      keep    <= '0;
    end else begin
      keep <= {second_keep, first_keep};
      if (stale) begin
        highest <= reference - WIDTH'(CLAMP);
        count   <= '0;
      end else begin
        if (second_advances)
          highest <= index[1];
        else if (first_advances)
          highest <= index[0];
        count <= second_count + COUNT_BITS'(second_keep);
      end
    end

`ifndef SYNTHESIS
  // Stop on an entry older than the clamp allows, which would break the match with the full count
  localparam int AGE_LIMIT = CLAMP - (1 << BLOCK_BITS);

  always_ff @(posedge clock)
    if (!reset)
      for (int r = 0; r < 2; r++)
        if (request[r] && WIDTH'(reference - index[r]) >= WIDTH'(AGE_LIMIT))
          $error("%m: entry index %0d is %0d behind the reference, over %0d", index[r],
                 WIDTH'(reference - index[r]), AGE_LIMIT);
`endif

endmodule
