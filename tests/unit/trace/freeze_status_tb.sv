// Trace freeze status testbench
`timescale 1ps / 1ps

module freeze_status_tb;

  localparam int  TRIALS = 400;
  localparam int  SETTLE_CYCLES = 40;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("[%0t ns] pass: %s", $time / 1000, name);
    end else begin
      failed++;
      $display("[%0t ns] FAIL: %s", $time / 1000, name);
    end
  endtask

  // Link clocks at 150 MHz with a slight drift, engine 90 MHz, USB 60 MHz
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic eng_clk = 1'b0;
  logic usb_clk = 1'b0;

  always #3333 rx_clk = !rx_clk;
  always #3331 tx_clk = !tx_clk;
  always #5556 eng_clk = !eng_clk;
  always #8333 usb_clk = !usb_clk;

  logic         eng_reset = 1'b1;
  logic         usb_reset = 1'b1;
  logic         rx_trace_valid = 1'b0;
  logic [127:0] rx_trace_flit = '0;
  logic         tx_trace_valid = 1'b0;
  logic [127:0] tx_trace_flit = '0;
  logic         freeze_request = 1'b0;
  logic         first_entry = 1'b0;
  logic         unfreeze = 1'b0;
  logic [12:0]  trace_select = '0;
  logic [143:0] trace_data;
  logic         frozen;
  logic [9:0]   rx_position;
  logic [9:0]   tx_position;

  flit_trace dut (
    .rx_clk, .rx_trace_valid, .rx_trace_flit, .rx_trace_status(16'h0000),
    .tx_clk, .tx_trace_valid, .tx_trace_flit, .tx_trace_status(16'h0000),
    .eng_clk, .eng_reset, .freeze_request, .first_entry, .unfreeze,
    .usb_clk, .usb_reset, .trace_select, .trace_data, .frozen, .rx_position, .tx_position);

  // Offer a flit in every cycle, so the last write lands as late as the freeze allows
  int unsigned rx_serial = 0;
  int unsigned tx_serial = 0;

  always @(posedge rx_clk)
    if (!eng_reset) begin
      rx_trace_valid <= 1'b1;
      rx_trace_flit  <= {32'(rx_serial), 96'h0};
      rx_serial++;
    end

  always @(posedge tx_clk)
    if (!eng_reset) begin
      tx_trace_valid <= 1'b1;
      tx_trace_flit  <= {32'(tx_serial), 96'h0};
      tx_serial++;
    end

  // Sample the status as a register read would, at the first cycle that shows frozen and in
  // every cycle after it while frozen stays high
  bit         frozen_before = 1'b0;
  bit         rise_seen = 1'b0;
  logic [9:0] rise_position [2];
  int         rise_count = 0;
  int         moved_cycles = 0;

  always @(posedge usb_clk) begin
    if (frozen && !frozen_before) begin
      rise_position[0] = rx_position;
      rise_position[1] = tx_position;
      rise_seen = 1'b1;
      rise_count++;
    end else if (frozen && (rx_position != rise_position[0] || tx_position != rise_position[1])) begin
      moved_cycles++;
      if (moved_cycles <= 5)
        $display("[%0t ns] error: positions %0d and %0d moved to %0d and %0d while frozen read high", $time / 1000,
                 rise_position[0], rise_position[1], rx_position, tx_position);
      rise_position[0] = rx_position;
      rise_position[1] = tx_position;
    end
    frozen_before = frozen;
  end

  int stale_trials [2];
  int stale_worst = 0;
  int hung_trials = 0;

  // Freeze once, either at a random phase with the trace running or a few cycles after the last
  // clear, then compare the positions read at the rise with the final ones
  task automatic trial(input int number, input bit by_entry, input int gap);
    logic [9:0] final_position [2];
    if (gap < 0) begin
      #($urandom % 20_000);
      @(negedge eng_clk);
    end else begin
      repeat (gap) @(negedge eng_clk);
    end
    rise_seen = 1'b0;
    if (by_entry) first_entry = 1'b1;
    else freeze_request = 1'b1;
    @(negedge eng_clk);
    first_entry = 1'b0;
    fork
      wait (rise_seen && frozen);
      #(2_000_000);
    join_any
    disable fork;
    if (!rise_seen) begin
      hung_trials++;
      $display("[%0t ns] error: trial %0d: frozen did not rise", $time / 1000, number);
    end
    repeat (SETTLE_CYCLES) @(posedge usb_clk);
    final_position[0] = rx_position;
    final_position[1] = tx_position;
    for (int d = 0; d < 2; d++)
      if (rise_seen && rise_position[d] != final_position[d]) begin
        int behind = int'(10'(final_position[d] - rise_position[d]));
        stale_trials[d]++;
        if (behind > stale_worst) stale_worst = behind;
        if (stale_trials[d] <= 5)
          $display("[%0t ns] error: trial %0d: direction %0d read position %0d as frozen rose, %0d once settled",
                   $time / 1000, number, d, rise_position[d], final_position[d]);
      end

    // Release with the log clear
    @(negedge eng_clk);
    freeze_request = 1'b0;
    unfreeze = 1'b1;
    @(negedge eng_clk);
    unfreeze = 1'b0;
  endtask

  task automatic wait_unfrozen();
    fork
      wait (!frozen);
      #(2_000_000);
    join_any
    disable fork;
    #(300_000);
  endtask

  initial begin
    #(200_000);
    eng_reset = 1'b0;
    usb_reset = 1'b0;
    #(2_000_000);

    $display("[%0t ns] case: %0d freezes at random phases, flits in every cycle both ways", $time / 1000, TRIALS);
    for (int n = 0; n < TRIALS; n++) begin
      trial(n, n % 2 == 0, -1);
      wait_unfrozen();
      if (n % 100 == 99) $display("[%0t ns] %0d freezes done", $time / 1000, n + 1);
    end

    // A first entry can follow a log clear at once
    $display("[%0t ns] case: %0d freezes 1 to 24 engine cycles after the clear of the last one", $time / 1000, TRIALS);
    for (int n = 0; n < TRIALS; n++) begin
      trial(TRIALS + n, n % 3 != 0, 1 + n % 24);
      if (n % 100 == 99) $display("[%0t ns] %0d freezes done", $time / 1000, n + 1);
    end
    wait_unfrozen();

    check(hung_trials == 0 && rise_count == 2 * TRIALS, $sformatf("frozen rose after each of %0d freezes (%0d rises)", 2 * TRIALS, rise_count));
    check(stale_trials[0] == 0, $sformatf("the receive position read with frozen is the frozen one (%0d stale of %0d, worst %0d behind)",
                                          stale_trials[0], 2 * TRIALS, stale_worst));
    check(stale_trials[1] == 0, $sformatf("the transmit position read with frozen is the frozen one (%0d stale of %0d, worst %0d behind)",
                                          stale_trials[1], 2 * TRIALS, stale_worst));
    check(moved_cycles == 0, $sformatf("no position moves while frozen reads high (%0d cycles moved)", moved_cycles));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(4_000_000_000);
    $display("[%0t ns] FAIL: time-out", $time / 1000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
