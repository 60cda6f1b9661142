// Device memory testbench
`timescale 1ps / 1ps

module sdram_memory_tb;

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

  // Clocks: sdram 120 MHz with its pin copy 3,472 ps later, engine 90 MHz
  localparam int SHIFT = 3472;

  logic sdram_clk = 1'b0;
  logic eng_clk = 1'b0;
  logic sdram_clk_shift;

  always #4167 sdram_clk = !sdram_clk;
  always #5556 eng_clk = !eng_clk;
  assign #(SHIFT) sdram_clk_shift = sdram_clk;

  logic sdram_card_reset = 1'b1;
  logic eng_card_reset = 1'b1;
  logic sdram_reset_request = 1'b0;
  logic sdram_initialising;
  logic [1:0] training_failed;
  logic [1:0][6:0] delay_tap;

  logic [1:0]        request_valid = '0;
  logic [1:0]        request_ready;
  logic [1:0]        request_write;
  logic [1:0][15:0]  request_line;
  logic [1:0]        write_valid = '0;
  logic [1:0]        write_ready;
  logic [1:0][127:0] write_data;
  logic [1:0]        read_valid;
  logic [1:0]        read_ready = '0;
  logic [1:0][15:0]  read_line;
  logic [1:0][127:0] read_data;

  wire  [11:0] sd_a;
  wire  [1:0]  sd_ba;
  wire         sd_ras_n, sd_cas_n, sd_we_n, sd_cke;
  wire  [31:0] sd0_dq, sd1_dq;
  wire         sd0_dqm, sd1_dqm, sd0_cs_n, sd1_cs_n, sd0_clk, sd1_clk;

  sdram_memory dut (
    .sdram_clk, .sdram_clk_shift, .sdram_card_reset, .sdram_reset_request, .sdram_initialising,
    .training_failed, .delay_tap,
    .eng_clk, .eng_card_reset,
    .request_valid, .request_ready, .request_write, .request_line,
    .write_valid, .write_ready, .write_data,
    .read_valid, .read_ready, .read_line, .read_data,
    .sd_a, .sd_ba, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_cke,
    .sd0_dq, .sd1_dq, .sd0_dqm, .sd1_dqm, .sd0_cs_n, .sd1_cs_n, .sd0_clk, .sd1_clk);

  // Devices, seen through the board delay of the returning data
  sdram_model #(.NAME("device 0")) device_0 (
    .clk(sd0_clk), .cke(sd_cke), .cs_n(sd0_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd0_dqm), .fpga_drive(!dut.pads.data_0[0].pad.tristate),
    .dq(sd0_dq));

  sdram_model #(.NAME("device 1")) device_1 (
    .clk(sd1_clk), .cke(sd_cke), .cs_n(sd1_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd1_dqm), .fpga_drive(!dut.pads.data_1[0].pad.tristate),
    .dq(sd1_dq));

  sdram_bus_monitor bus (.clk(sd0_clk), .cs0_n(sd0_cs_n), .cs1_n(sd1_cs_n));

  // Reference memory per device and the reads expected back
  logic [511:0] reference [2][int];
  logic [15:0]  expected_line [2][$];
  logic [511:0] expected_data [2][$];
  logic         expected_known [2][$];
  int           lines_read [2];
  int           lines_written [2];
  int           read_beat [2];
  logic [511:0] read_assembly [2];

  // Traffic controls
  bit    running [2];
  int    write_percent = 50;
  int    line_span = 16'hFFFF;
  bit    throttle = 1'b0;
  bit    pause_after_two_beats [2];
  bit    paused [2];
  int    reads_only_known = 1;

  function automatic logic [511:0] pattern(input int device, input logic [15:0] line, input int serial);
    logic [511:0] value;
    for (int w = 0; w < 16; w++) value[32 * w +: 32] = {line, 8'(serial), 4'(w), 4'(device)} ^ (32'h9E37_79B9 * (w + 1));
    return value;
  endfunction

  // Drive one device: four beats and then the request for a write, the request alone for a read.
  // Every stream is driven and sampled at the falling edge, and a word moves at the rising edge
  // after a falling edge that saw valid and ready. A card reset abandons the line being sent.
  for (genvar d = 0; d < 2; d++) begin : driver
    initial begin
      logic [15:0]  line;
      logic [511:0] value;
      bit           write;
      bit           abandoned;
      int           serial = 0;
      @(negedge eng_card_reset);
      forever begin
        @(negedge eng_clk);
        if (!running[d] || eng_card_reset) continue;
        line  = 16'((($urandom % (line_span + 1)) & 16'hFFFE) | d);
        write = ($urandom % 100) < write_percent || (reads_only_known != 0 && !reference[d].exists(int'(line)));
        abandoned = 1'b0;
        if (write) begin
          serial++;
          value = pattern(d, line, serial);
          for (int b = 0; b < 4 && !abandoned; b++) begin
            write_valid[d] = 1'b1;
            write_data[d]  = value[128 * b +: 128];
            while (!write_ready[d] && !eng_card_reset) @(negedge eng_clk);
            abandoned = eng_card_reset;
            if (!abandoned) @(negedge eng_clk);
            write_valid[d] = 1'b0;
            if (b == 1 && pause_after_two_beats[d]) begin
              paused[d] = 1'b1;
              while (pause_after_two_beats[d]) @(negedge eng_clk);
              paused[d] = 1'b0;
            end
          end
        end
        if (abandoned) continue;
        request_valid[d] = 1'b1;
        request_write[d] = write;
        request_line[d]  = line;
        #1;
        while (!request_ready[d] && !eng_card_reset) @(negedge eng_clk);
        abandoned = eng_card_reset;
        if (!abandoned) @(negedge eng_clk);
        request_valid[d] = 1'b0;
        if (abandoned) continue;
        if (write) begin
          reference[d][int'(line)] = value;
          lines_written[d]++;
        end else begin
          // Look the line up only when it exists, because a lookup would create it
          expected_line[d].push_back(line);
          if (reference[d].exists(int'(line))) begin
            expected_known[d].push_back(1'b1);
            expected_data[d].push_back(reference[d][int'(line)]);
          end else begin
            expected_known[d].push_back(1'b0);
            expected_data[d].push_back('0);
          end
        end
        if (throttle) repeat (40) @(negedge eng_clk);
      end
    end
  end

  // Take read data and compare it with the reference, sampling mid-cycle
  for (genvar d = 0; d < 2; d++) begin : reader
    always @(negedge eng_clk) begin
      read_ready[d] = !eng_card_reset;
      if (read_valid[d] && read_ready[d]) begin
        read_assembly[d][128 * read_beat[d] +: 128] = read_data[d];
        if (expected_line[d].size() == 0) error($sformatf("device %0d returned line %04h unasked", d, read_line[d]));
        else if (read_line[d] != expected_line[d][0]) error($sformatf("device %0d returned line %04h for %04h", d, read_line[d], expected_line[d][0]));
        if (read_beat[d] == 3) begin
          if (expected_line[d].size() != 0) begin
            if (expected_known[d][0] && read_assembly[d] != expected_data[d][0]) begin
              int w = 0;
              while (w < 15 && read_assembly[d][32 * w +: 32] == expected_data[d][0][32 * w +: 32]) w++;
              error($sformatf("device %0d line %04h read back wrong data, word %0d %08h for %08h", d,
                              expected_line[d][0], w, read_assembly[d][32 * w +: 32], expected_data[d][0][32 * w +: 32]));
            end
            void'(expected_line[d].pop_front());
            void'(expected_data[d].pop_front());
            void'(expected_known[d].pop_front());
          end
          lines_read[d]++;
          read_beat[d] = 0;
        end else begin
          read_beat[d]++;
        end
      end
    end
  end

  // Check that no stream moves while the controllers are reset or initialising
  int moved_in_reset = 0;

  always @(negedge eng_clk)
    if (!eng_card_reset && (dut.core.phase == dut.core.RESETTING || dut.core.phase == dut.core.INITIALISE ||
                            dut.core.phase == dut.core.POWER_UP || dut.core.phase == dut.core.HOLDING))
      for (int d = 0; d < 2; d++)
        if ((request_valid[d] && request_ready[d]) || (write_valid[d] && write_ready[d])) moved_in_reset++;

  // Watch the clock enable and the power-up wait once the devices are initialised
  bit initialised = 1'b0;
  int clock_enable_low = 0;
  int power_up_again = 0;

  always @(posedge sdram_clk)
    if (initialised) begin
      if (!sd_cke) clock_enable_low++;
      if (dut.core.phase == dut.core.POWER_UP) power_up_again++;
    end

  // Check the read FIFO never overflows and bursts never run dry
  int overflows = 0;

  always @(negedge sdram_clk)
    for (int d = 0; d < 2; d++)
      if (dut.core.return_push[d] && (d == 0 ? !dut.core.device[0].port.returns.write_ready : !dut.core.device[1].port.returns.write_ready))
        overflows++;

  // Measure data cycles on each device over a window
  task automatic measure(input int cycles, output real efficiency [2]);
    int start [2];
    start[0] = device_0.data_cycles;
    start[1] = device_1.data_cycles;
    repeat (cycles) @(posedge sdram_clk);
    efficiency[0] = real'(device_0.data_cycles - start[0]) / cycles;
    efficiency[1] = real'(device_1.data_cycles - start[1]) / cycles;
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while ((expected_line[0].size() != 0 || expected_line[1].size() != 0 || request_valid != 0) && waited < limit) begin
      @(posedge eng_clk);
      waited++;
    end
  endtask

  // Passing taps for the board delay, from the capture window of the budget
  function automatic bit tap_fits(input int tap, input int return_delay);
    int low = (7837 - SHIFT - return_delay + 24) / 25;
    int high = (10670 - SHIFT - return_delay) / 25;
    if (low < 0) low = 0;
    if (high > 127) high = 127;
    return tap >= low - 1 && tap <= high + 1;
  endfunction

  // Margin of a tap to the nearer edge of that window in ps, the window not clipped to the taps
  function automatic int tap_margin(input int tap, input int return_delay);
    int setup = 10670 - SHIFT - return_delay - 25 * tap;
    int hold = 25 * tap - (7837 - SHIFT - return_delay);
    return setup < hold ? setup : hold;
  endfunction

  // Run the cases
  real efficiency [2];
  int  return_delay;
  int  written_before;
  int  loads_before;
  bit  first_taken;
  bit  corrupt;
  bit  cut;
  int  refreshes_before [2];
  int  hold_cycles;

  initial begin
    if (!$value$plusargs("return_delay=%d", return_delay)) return_delay = 2300;
    throttle = $test$plusargs("throttle");
    corrupt = $test$plusargs("corrupt");
    running[0] = 1'b0;
    running[1] = 1'b0;
    pause_after_two_beats[0] = 1'b0;
    pause_after_two_beats[1] = 1'b0;
    $display("sdram_memory_tb: return delay %0d ps", return_delay);

    repeat (20) @(posedge sdram_clk);
    sdram_card_reset = 1'b0;
    eng_card_reset = 1'b0;

    // Power-up, initialisation and training
    $display("[%0t ns] case: power-up and training", $time / 1000);
    wait (!sdram_initialising);
    initialised = 1'b1;
    $display("[%0t ns] taps %0d and %0d", $time / 1000, delay_tap[0], delay_tap[1]);
    check(training_failed == 2'b00, "training finds a read window on both devices");
    check(tap_fits(delay_tap[0], return_delay) && tap_fits(delay_tap[1], return_delay),
          "trained taps lie in the capture window of the board delay");
    $display("[%0t ns] tap margins %0d and %0d ps", $time / 1000, tap_margin(delay_tap[0], return_delay),
             tap_margin(delay_tap[1], return_delay));
    check(tap_margin(delay_tap[0], return_delay) >= 500 && tap_margin(delay_tap[1], return_delay) >= 500,
          "trained taps leave the 500 ps of assumed drift on both sides of the window");

    // One device alone
    $display("[%0t ns] case: random lines on device 0 alone", $time / 1000);
    line_span = 16'h00FF;
    running[0] = 1'b1;
    wait (lines_read[0] >= 150);
    running[0] = 1'b0;
    drain(20000);
    // Flip one bit of every stored word on request, to see the reference check fail
    if (corrupt) foreach (device_0.memory[where]) device_0.memory[where] ^= 32'h0000_0100;
    check(errors == 0 && lines_written[0] > 50, $sformatf("%0d lines written and %0d read back on device 0", lines_written[0], lines_read[0]));

    // Both devices on mixed traffic, measuring the share of data cycles
    $display("[%0t ns] case: mixed traffic on both devices", $time / 1000);
    line_span = 16'hFFFF;
    reads_only_known = 0;
    running[0] = 1'b1;
    running[1] = 1'b1;
    repeat (2000) @(posedge sdram_clk);
    measure(24000, efficiency);
    $display("[%0t ns] efficiency %0.1f%% and %0.1f%% of the peak", $time / 1000, efficiency[0] * 100, efficiency[1] * 100);
    check(efficiency[0] >= 0.625 && efficiency[1] >= 0.625, "each device carries at least 62.5% of its peak with the other busy");
    running[0] = 1'b0;
    running[1] = 1'b0;
    drain(20000);
    check(errors == 0, $sformatf("mixed traffic reads back the reference, %0d and %0d lines read", lines_read[0], lines_read[1]));
    check(device_0.max_refresh_gap <= 1875 && device_1.max_refresh_gap <= 1875 && device_0.refreshes > 10,
          $sformatf("refresh never starved: longest gaps %0d and %0d cycles", device_0.max_refresh_gap, device_1.max_refresh_gap));

    // SDRAM reset in mid-traffic, a write half sent when it starts
    $display("[%0t ns] case: SDRAM reset in mid-traffic", $time / 1000);
    reads_only_known = 1;
    write_percent = 50;
    running[0] = 1'b1;
    running[1] = 1'b1;
    repeat (300) @(posedge eng_clk);
    pause_after_two_beats[0] = 1'b1;
    wait (paused[0]);
    written_before = lines_written[0] + lines_written[1];
    loads_before = device_0.mode_loads;
    @(posedge sdram_clk);
    sdram_reset_request <= 1'b1;
    @(posedge sdram_clk);
    sdram_reset_request <= 1'b0;
    // Let the write go on once the ports have closed, so that it waits for them to reopen
    wait (dut.core.phase == dut.core.DRAINING);
    pause_after_two_beats[0] = 1'b0;
    @(negedge eng_clk);
    while (!write_ready[0]) @(negedge eng_clk);
    first_taken = write_valid[0];
    wait (!sdram_initialising);
    $display("[%0t ns] ports reopened, taps %0d and %0d", $time / 1000, delay_tap[0], delay_tap[1]);
    repeat (3000) @(posedge eng_clk);
    running[0] = 1'b0;
    running[1] = 1'b0;
    drain(20000);
    check(device_0.mode_loads == loads_before + 1 && training_failed == 2'b00, "devices initialised and trained again");
    check(moved_in_reset == 0, "no stream moves while the controllers are reset or initialising");
    check(first_taken, "the half-sent write moves its next beat in the first cycle the port is open");
    check(errors == 0 && lines_written[0] + lines_written[1] > written_before,
          "traffic across the reset, the half-sent write included, reads back the reference");

    // Lines written before the reset, read again
    $display("[%0t ns] case: contents kept across the reset", $time / 1000);
    write_percent = 0;
    running[0] = 1'b1;
    running[1] = 1'b1;
    repeat (1500) @(posedge eng_clk);
    running[0] = 1'b0;
    running[1] = 1'b0;
    drain(20000);
    check(errors == 0, "lines written before the reset read back unchanged");

    // Card reset in mid-traffic, between the two columns of a write. It is held for 6,400 cycles,
    // about the 2,048 oscillator cycles that the reference monitor holds it after a request.
    $display("[%0t ns] case: card reset in mid-traffic", $time / 1000);
    if (!$value$plusargs("hold_cycles=%d", hold_cycles)) hold_cycles = 6400;
    write_percent = 50;
    running[0] = 1'b1;
    running[1] = 1'b1;
    repeat (300) @(posedge eng_clk);
    @(posedge sdram_clk iff (dut.core.device[0].controller.burst_active && dut.core.device[0].controller.burst_write &&
                             !dut.core.device[0].controller.burst_training && dut.core.device[0].controller.burst_word == 4'd3));
    cut = 1'b1;
    loads_before = device_0.mode_loads;
    refreshes_before[0] = device_0.refreshes;
    refreshes_before[1] = device_1.refreshes;
    sdram_card_reset <= 1'b1;
    eng_card_reset <= 1'b1;
    repeat (hold_cycles) @(posedge sdram_clk);
    sdram_card_reset <= 1'b0;
    eng_card_reset <= 1'b0;
    $display("[%0t ns] card reset released, %0d and %0d refreshes while it was held", $time / 1000,
             device_0.refreshes - refreshes_before[0], device_1.refreshes - refreshes_before[1]);
    check(device_0.refreshes - refreshes_before[0] >= hold_cycles / 1875 &&
          device_1.refreshes - refreshes_before[1] >= hold_cycles / 1875, "refresh goes on through the card reset");

    // Keep nothing across the card reset: the lines and reads in flight are gone
    for (int d = 0; d < 2; d++) begin
      reference[d].delete();
      expected_line[d].delete();
      expected_data[d].delete();
      expected_known[d].delete();
      read_beat[d] = 0;
    end
    reads_only_known = 1;
    written_before = lines_written[0] + lines_written[1];
    wait (!sdram_initialising);
    $display("[%0t ns] ports reopened, taps %0d and %0d", $time / 1000, delay_tap[0], delay_tap[1]);
    repeat (3000) @(posedge eng_clk);
    running[0] = 1'b0;
    running[1] = 1'b0;
    drain(20000);
    check(cut, "the card reset arrived between the two columns of a write");
    check(device_0.mode_loads == loads_before + 1 && training_failed == 2'b00,
          "devices initialised and trained again after the card reset");
    check(clock_enable_low == 0 && power_up_again == 0, $sformatf(
          "clock enable kept high and no second power-up wait (%0d cycles low, %0d waiting)", clock_enable_low, power_up_again));
    check(errors == 0 && lines_written[0] + lines_written[1] > written_before,
          "traffic after the card reset reads back the reference");
    check(moved_in_reset == 0, "no stream moves while the controllers are held, reset or initialising");
    check(device_0.max_refresh_gap <= 1875 && device_1.max_refresh_gap <= 1875,
          $sformatf("refresh never starved across the card reset: longest gaps %0d and %0d cycles",
                    device_0.max_refresh_gap, device_1.max_refresh_gap));

    // Protocol and device checks over the whole run
    check(device_0.failed == 0 && device_1.failed == 0, "device timing checks: none violated");
    check(bus.failures == 0, "shared bus never carries two commands in one cycle");
    check(!dut.core.schedule_error && dut.core.underrun == 2'b00 && overflows == 0,
          "column slots, write bursts and read FIFO stay within their rules");
    check(expected_line[0].size() == 0 && expected_line[1].size() == 0, "every read was answered");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(8_000_000_000);
    $display("[%0t ns] FAIL: time-out", $time / 1000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
