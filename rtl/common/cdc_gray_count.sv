// Gray-coded counter crossing

module cdc_gray_count #(
  parameter int WIDTH = 16
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic             increment,
  input  logic             destination_clock,
  output logic [WIDTH-1:0] destination_count
);

  // Start from zero, because the destination reads the count while the source clock may never
  // have run
  /* verilator lint_off PROCASSINIT */
  logic [WIDTH-1:0] source_count = '0;
  logic [WIDTH-1:0] count_gray = '0;
  /* verilator lint_on PROCASSINIT */
  logic [WIDTH-1:0] seen_gray;

  // Count in binary and register the Gray copy
  //
  // The reset clears the count at once, because the source clock may be stopped while the
  // destination side is reset and released. Only the card reset clears it, and that holds every
  // destination until the cleared count has crossed, so no destination sees the jump.
  always_ff @(posedge source_clock or posedge source_reset)
    if (source_reset) begin
      source_count <= '0;
      count_gray   <= '0;
    end else if (increment) begin
      source_count <= source_count + 1'b1;
      count_gray   <= (source_count + 1'b1) ^ ((source_count + 1'b1) >> 1);
    end

  // Only one bit changes per source cycle, so a sample taken mid-change is the old or the new count.
  cdc_bit_sync #(.WIDTH(WIDTH)) sync (.clock(destination_clock), .in(count_gray), .out(seen_gray));

  // Convert back to binary in two steps
  //
  // Each bit is the parity of every Gray bit at or above it. The parities of groups of four are
  // registered first, so that no bit needs a chain as long as the counter.
  localparam int GROUPS = (WIDTH + 3) / 4;

  logic [WIDTH-1:0]  gray_held;
  logic [GROUPS-1:0] group_parity;

  always_ff @(posedge destination_clock) begin
    gray_held <= seen_gray;
    for (int group = 0; group < GROUPS; group++) begin
      logic parity;
      parity = 1'b0;
      for (int i = 4 * group; i < 4 * group + 4 && i < WIDTH; i++) parity ^= seen_gray[i];
      group_parity[group] <= parity;
    end
  end

  always_ff @(posedge destination_clock)
    for (int i = 0; i < WIDTH; i++) begin
      logic parity;
      parity = 1'b0;
      for (int j = i; j < 4 * (i / 4) + 4 && j < WIDTH; j++) parity ^= gray_held[j];
      for (int group = i / 4 + 1; group < GROUPS; group++) parity ^= group_parity[group];
      destination_count[i] <= parity;
    end

endmodule
