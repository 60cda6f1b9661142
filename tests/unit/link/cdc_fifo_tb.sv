// Asynchronous FIFO testbench
`timescale 1ps / 1ps

module cdc_fifo_tb #(
  parameter bit FETCH_AHEAD = 1'b1,
  parameter bit BLOCK_RAM = 1'b0,
  parameter bit WRITE_REGISTERED = 1'b0
);

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("[%0t ns] pass: %s", $time / 1000, name);
    end else begin
      failed++;
      $display("[%0t ns] FAIL: %s", $time / 1000, name);
    end
  endtask

  task automatic error(input string text);
    errors++;
    if (errors <= 20) $display("[%0t ns] error: %s", $time / 1000, text);
  endtask

  // Write side at 90 MHz, read side at 150 MHz or 60 MHz
  logic write_clock = 1'b0, read_clock = 1'b0;
  int   read_half = 3333;

  always #5556 write_clock = !write_clock;
  always #(read_half) read_clock = !read_clock;

  logic        write_reset, read_reset;
  logic        write_valid, write_ready, read_valid, read_ready;
  logic [31:0] write_data, read_data;
  logic [4:0]  write_free;

  cdc_async_fifo #(.WIDTH(32), .DEPTH(16), .FETCH_AHEAD(FETCH_AHEAD), .BLOCK_RAM(BLOCK_RAM),
                   .WRITE_REGISTERED(WRITE_REGISTERED)) dut (
    .write_clock, .write_reset, .write_valid, .write_ready, .write_data, .write_free,
    .read_clock, .read_reset, .read_valid, .read_ready, .read_data);

  // Words carry a generation, which each reset moves on, and a serial number within it
  logic [7:0]  generation;
  logic [23:0] serial;
  logic        writing;
  int          written, taken;

  // A reset of either side holds the write side and discards what it holds, so the writer starts
  // a new generation whenever the hold begins.
  logic held_last;

  always @(posedge write_clock) begin
    held_last <= dut.write_hold || write_reset;
    if (write_valid && write_ready) begin
      serial  <= serial + 24'd1;
      written <= written + 1;
    end
    if (dut.write_hold || write_reset) serial <= '0;
    if ((dut.write_hold || write_reset) && !held_last) generation <= generation + 8'd1;
    write_valid <= writing && ($urandom % 4 != 0);
    write_data  <= {((dut.write_hold || write_reset) && !held_last) ? generation + 8'd1 : generation,
                    (dut.write_hold || write_reset) ? 24'd0 : (write_valid && write_ready) ? serial + 24'd1 : serial};
  end

  // Check the ports mid-cycle, where every level has settled
  always @(negedge write_clock) begin
    if (write_reset && write_ready) error("write side accepts in reset");
    if (dut.write_hold && write_ready) error("write side accepts while held");
  end

  always @(negedge read_clock) begin
    if (read_reset && read_valid) error("read side offers data in reset");
    if (dut.read_hold && read_valid) error("read side offers data while held");
  end

  // Check order within a generation and a fresh start after each reset
  logic [7:0]  last_generation;
  logic [23:0] last_serial;
  logic        started;

  always @(posedge read_clock) begin
    read_ready <= $urandom % 3 != 0;
    if (read_valid && read_ready) begin
      taken <= taken + 1;
      if (started && read_data[31:24] == last_generation) begin
        if (read_data[23:0] != last_serial + 24'd1)
          error($sformatf("word %h follows %h", read_data, {last_generation, last_serial}));
      end else if (started && read_data[31:24] != last_generation + 8'd1 && read_data[31:24] != last_generation) begin
        error($sformatf("generation %0d follows %0d", read_data[31:24], last_generation));
      end else if (started && read_data[23:0] != 24'd0) begin
        error($sformatf("generation %0d starts at %0d", read_data[31:24], read_data[23:0]));
      end
      last_generation <= read_data[31:24];
      last_serial     <= read_data[23:0];
      started         <= 1'b1;
    end
  end

  function automatic bit written_first();
    return serial == 24'd0 && write_valid && write_ready;
  endfunction

  task automatic reset_write(input int cycles);
    @(posedge write_clock);
    write_reset <= 1'b1;
    repeat (cycles) @(posedge write_clock);
    write_reset <= 1'b0;
  endtask

  task automatic reset_read(input int cycles);
    @(posedge read_clock) read_reset <= 1'b1;
    repeat (cycles) @(posedge read_clock);
    read_reset <= 1'b0;
  endtask

  // Wait until the read side has taken the last word written
  task automatic settle(input string name);
    int waited;
    writing = 1'b0;
    waited = 0;
    while (waited < 2000 && !(last_generation == generation && last_serial + 24'd1 == serial && !read_valid)) begin
      @(posedge read_clock);
      waited++;
    end
    check(errors == 0 && last_generation == generation && last_serial + 24'd1 == serial,
          {name, ": every word of the last generation arrived once and in order"});
  endtask

  initial begin
    int count_before;
    write_reset = 1'b1;
    read_reset = 1'b1;
    write_valid = 1'b0;
    read_ready = 1'b0;
    generation = '0;
    serial = '0;
    writing = 1'b0;
    written = 0;
    taken = 0;
    started = 1'b0;
    held_last = 1'b1;
    last_generation = '0;
    last_serial = '1;
    repeat (4) @(posedge write_clock);
    write_reset = 1'b0;
    read_reset = 1'b0;

    // Flow into a faster read clock
    $display("[%0t ns] traffic, read side faster", $time / 1000);
    writing = 1'b1;
    #20000000;
    settle("faster read clock");
    check(taken > 500, $sformatf("faster read clock: %0d words moved", taken));

    // Flow into a slower read clock, which keeps the FIFO full
    $display("[%0t ns] traffic, read side slower", $time / 1000);
    read_half = 8333;
    count_before = taken;
    writing = 1'b1;
    #20000000;
    settle("slower read clock");
    check(taken - count_before > 500, "slower read clock: words moved");

    // Flow into a read clock more than twice as fast, whose synchronizer no longer covers a
    // write that lands a cycle after its pointer moved
    $display("[%0t ns] traffic, read side three times faster", $time / 1000);
    read_half = 1852;
    count_before = taken;
    writing = 1'b1;
    #20000000;
    settle("read clock three times faster");
    check(taken - count_before > 500, "read clock three times faster: words moved");
    read_half = 3333;

    // Reset each side alone in mid-traffic
    for (int round = 0; round < 4; round++) begin
      $display("[%0t ns] write side reset in traffic, round %0d", $time / 1000, round);
      writing = 1'b1;
      #3000000;
      reset_write(1 + round);
      #3000000;
      settle($sformatf("write side reset %0d", round));

      $display("[%0t ns] read side reset in traffic, round %0d", $time / 1000, round);
      writing = 1'b1;
      #3000000;
      reset_read(1 + round);
      #3000000;
      settle($sformatf("read side reset %0d", round));
      read_half = round % 2 == 0 ? 3333 : 8333;
    end

    // Write in the first cycle that the write side leaves reset
    $display("[%0t ns] access in the first cycle after reset", $time / 1000);
    writing = 1'b1;
    reset_write(2);
    wait (write_ready);
    write_valid = 1'b1;
    @(posedge write_clock);
    check(written_first(), "first cycle: a word is taken in the first cycle that the write side is ready");
    #2000000;
    settle("first cycle after reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400000000;
    $display("[%0t ns] FAIL: time limit reached", $time / 1000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
