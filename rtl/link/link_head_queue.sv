// Queue head registers

module link_head_queue #(
  parameter int WIDTH = 36,
  parameter bit EARLY_FLAGS = 1'b0
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             has_one,
  output logic             has_two,
  output logic             will_have_one,
  output logic             will_have_two,
  output logic             has_one_next,
  output logic             has_two_next,
  output logic             has_three_next,
  output logic [2:0]       held,
  output logic [WIDTH-1:0] head [2],
  input  logic [1:0]       pop
);

  logic [WIDTH-1:0] entry [3];
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             full;

  // Take each word into a register of its own first, because the FIFO sits away from the
  // composer and its valid signal is not a register. The word enters the heads a cycle later.
  //
  // A full queue takes the staged word in the cycle that it pops. Otherwise two pops leave one
  // entry at the next choice, and a queue that is never empty delivers only three words in two
  // flits. The staged register refills a cycle later then, which keeps the pops out of the
  // FIFO's read handshake.
  logic             staged;
  logic [WIDTH-1:0] staged_data;
  logic             append;

  assign append   = staged && (!full || pop != 2'd0);
  assign in_ready = !staged || !full;

  always_ff @(posedge clock)
    if (reset) staged <= 1'b0;
    else if (in_ready) staged <= in_valid;
    else if (append) staged <= 1'b0;

  always_ff @(posedge clock)
    if (in_ready) staged_data <= in_data;

  assign held          = 3'(count) + 3'(staged);
  assign head[0]       = entry[0];
  assign head[1]       = entry[1];
  assign count_next    = count - pop + 2'(append);
  assign will_have_one = count_next != 2'd0;
  assign will_have_two = count_next >= 2'd2;

  // Count a word in the fill flags as it is staged, when asked to. The word then reaches the
  // heads in the next cycle, which is a cycle before the pop that the flags can start: the
  // choice is made a cycle before the boundary and the pops and the gather happen at the
  // boundary. A full queue never takes the word in early, but it already shows two entries.
  logic incoming;

  assign incoming       = EARLY_FLAGS && in_valid && in_ready;
  assign has_one_next   = !reset && (will_have_one || incoming);
  assign has_two_next   = !reset && (will_have_two || (count_next == 2'd1 && incoming));
  assign has_three_next = !reset && (count_next == 2'd3 || (count_next == 2'd2 && incoming));

  // Drop the popped entries and append the staged one, and keep the fill flags registered
  always_ff @(posedge clock)
    if (reset) begin
      count   <= '0;
      full    <= 1'b0;
      has_one <= 1'b0;
      has_two <= 1'b0;
    end else begin
      count   <= count_next;
      full    <= count_next == 2'd3;
      has_one <= has_one_next;
      has_two <= has_two_next;
    end

  // Load every entry at or above the count after the pops with the staged word, and move the
  // others down by the pops. Entries above the count are not read, so one of them may take the
  // staged word while none is staged, and the staged test stays out of the select. Each
  // entry's load is then one LUT of pop and count, kept as its own signal so that the wide data
  // select behind it stays shallow.
  (* keep *) logic [2:0] load_staged;

  always_comb
    for (int i = 0; i < 3; i++) load_staged[i] = 3'(i) + 3'(pop) >= 3'(count);

  always_ff @(posedge clock)
    for (int i = 0; i < 3; i++) begin
      logic [2:0] source;
      source = 3'(i) + 3'(pop);
      if (load_staged[i]) entry[i] <= staged_data;
      else if (source < 3'd3) entry[i] <= entry[source[1:0]];
    end

endmodule
