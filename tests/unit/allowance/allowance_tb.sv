// Allowance testbench against the reference

module allowance_tb #(
  parameter int WIDTH  = 12,
  parameter int BURST  = 8,
  parameter int RATE   = 128,
  parameter int CLAMP  = 1792,
  parameter bit SINGLE = 1'b0,
  parameter int CYCLES = 4_000_000,
  parameter int SEED   = 1
);

  localparam int AGE_LIMIT = CLAMP - BURST * RATE;

  logic                  clock = 1'b0;
  logic                  reset = 1'b1;
  logic [WIDTH-1:0]      reference = '0;
  logic [1:0]            request = '0;
  logic [1:0][WIDTH-1:0] index = '0;
  logic [1:0]            keep;
  logic [1:0]            expected;

  log_allowance #(.WIDTH(WIDTH), .BURST(BURST), .RATE(RATE), .CLAMP(CLAMP)) unit (
    .clock     (clock),
    .reset     (reset),
    .reference (reference),
    .request   (request),
    .index     (index),
    .keep      (keep)
  );

  log_allowance_reference #(.WIDTH(WIDTH), .BURST(BURST), .RATE(RATE), .CLAMP(CLAMP)) golden (
    .clock     (clock),
    .reset     (reset),
    .reference (reference),
    .request   (request),
    .index     (index),
    .keep      (expected)
  );

  always #5 clock = !clock;

  // Draw an entry no older than the age limit, mostly near the reference or the last entry
  function automatic logic [WIDTH-1:0] drawn(logic [WIDTH-1:0] last);
    int unsigned choice;
    int unsigned age;
    logic [WIDTH-1:0] candidate;

    choice = $urandom_range(99);
    if (choice < 40)
      age = $urandom_range(7);
    else if (choice < 70)
      age = $urandom_range(RATE * 2 < AGE_LIMIT ? RATE * 2 : AGE_LIMIT - 1);
    else
      age = $urandom_range(AGE_LIMIT - 1);
    candidate = reference - WIDTH'(age);
    if (choice >= 90 && WIDTH'(reference - last) < WIDTH'(AGE_LIMIT))
      candidate = last;
    return candidate;
  endfunction

  int unsigned cycle;
  int unsigned mismatches;
  int unsigned phase_left;
  int unsigned density;  // entries in 4,096 cycles
  int unsigned stride;
  int unsigned kept [2];
  int unsigned requested [2];
  int unsigned stale_count;
  int unsigned full_pairs;
  logic [WIDTH-1:0] last;

  initial begin
    void'($urandom(SEED));
    $display("allowance-test: WIDTH %0d BURST %0d RATE %0d CLAMP %0d, %0d request(s) a cycle, %0d cycles",
             WIDTH, BURST, RATE, CLAMP, SINGLE ? 1 : 2, CYCLES);
    last = '0;
    phase_left = 0;
    repeat (3) @(posedge clock);

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);

      // Compare the decisions of the last edge
      if (!reset && keep != expected) begin
        mismatches++;
        if (mismatches <= 10)
          $display("allowance-test: cycle %0d keep %b, reference %b", cycle, keep, expected);
      end
      if (!reset)
        for (int r = 0; r < 2; r++) begin
          if (expected[r]) kept[r]++;
        end

      // Draw a new phase of traffic every few thousand cycles
      if (phase_left == 0) begin
        phase_left = $urandom_range(200, 20000);
        case ($urandom_range(7))
          0: density = 4096;
          1: density = 512;
          2: density = 64;
          3: density = 16;
          4: density = 4;
          5: density = 0;
          default: density = $urandom_range(64);
        endcase
        stride = $urandom_range(3) == 0 ? 3 : 2;
      end
      phase_left--;

      // Move the reference by up to two indexes a cycle, as the flit index and TIME do
      reference = reference + WIDTH'($urandom_range(stride));

      // Reset both now and then, so that a reset in mid-traffic is seen
      reset = $urandom_range(199_999) == 0;

      request = '0;
      if ($urandom_range(4095) < density) begin
        request[0] = $urandom_range(3) != 0;
        request[1] = !SINGLE && $urandom_range(1) == 1;
      end
      index[0] = drawn(last);
      case ($urandom_range(2))
        0: index[1] = index[0];
        1: index[1] = index[0] + WIDTH'($urandom_range(WIDTH'(reference - index[0])));
        default: index[1] = drawn(index[0]);
      endcase
      if (request[1])
        last = index[1];
      else if (request[0])
        last = index[0];

      // Count the cases that the run reaches
      #1;
      if (golden.stale)
        stale_count++;
      if (request[1] && unit.first_full && unit.second_advances)
        full_pairs++;
      for (int r = 0; r < 2; r++)
        if (request[r]) requested[r]++;

      if (cycle % 1_000_000 == 999_999)
        $display("allowance-test: %0d cycles, %0d mismatches", cycle + 1, mismatches);
    end

    $display("allowance-test: kept %0d and %0d of %0d and %0d entries, %0d idle moves, %0d pairs after a full first",
             kept[0], kept[1], requested[0], requested[1], stale_count, full_pairs);
    if (mismatches == 0 && kept[0] > 0 && kept[0] < requested[0] && stale_count > 0 &&
        (SINGLE || kept[1] > 0 && kept[1] < requested[1] && full_pairs > 0))
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
