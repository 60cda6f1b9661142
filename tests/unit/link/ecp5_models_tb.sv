// ECP5 primitive model testbench
`timescale 1ps / 1ps

module ecp5_models_tb;

  integer passed = 0;
  integer failed = 0;

  task check(input condition, input [8*96-1:0] name);
    if (condition) begin
      passed = passed + 1;
      $display("[%0t ns] pass: %0s", $time / 1000, name);
    end else begin
      failed = failed + 1;
      $display("[%0t ns] FAIL: %0s", $time / 1000, name);
    end
  endtask

  // Reference at -120 ppm with a slow wander of 60 ppm, as the USB bridge's CLKOUT may run.
  // Each edge is placed at its exact time rounded to the picosecond, so the periods differ by
  // a picosecond now and then, as they do in the top-level testbench.
  real     reference_half;
  real     wander;
  realtime reference_next;
  reg      reference;

  initial begin
    reference = 1'b0;
    wander = 0.0;
    reference_next = 0;
    forever begin
      reference_half = 1.0e6 / 60.0 / 2.0 * (1.0 + 120.0e-6 + wander);
      reference_next = reference_next + reference_half;
      #(reference_next - $realtime) reference = !reference;
    end
  end

  initial forever begin
    #(50000000);
    wander = wander == 0.0 ? 60.0e-6 : (wander > 0.0 ? -60.0e-6 : 0.0);
  end

  // PLL A as the top level sets it, and PLL B with its 300 MHz output only
  wire usb_clk, eng_clk, sdram_clk, sdram_clk_shift, lock_a;
  wire tx_pll_clk, lock_b;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(12), .CLKOP_CPHASE(11), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(6), .CLKOS3_CPHASE(7), .CLKOS3_FPHASE(4)
  ) pll_a (
    .CLKI(reference), .CLKFB(usb_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(usb_clk), .CLKOS(eng_clk), .CLKOS2(sdram_clk), .CLKOS3(sdram_clk_shift), .LOCK(lock_a),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
  ) pll_b (
    .CLKI(reference), .CLKFB(tx_pll_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_b),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  // Measure each output against the last reference rise
  realtime reference_rise;
  realtime usb_error_max, sdram_error_max;
  integer  eng_rises, tx_rises, reference_rises;
  realtime tx_first_error_max;
  realtime tx_last_rise;

  initial begin
    reference_rise = 0;
    usb_error_max = 0;
    sdram_error_max = 0;
    tx_first_error_max = 0;
    eng_rises = 0;
    tx_rises = 0;
    reference_rises = 0;
    tx_last_rise = 0;
  end

  always @(posedge reference) begin
    reference_rise = $realtime;
    if (lock_a) reference_rises = reference_rises + 1;
  end

  always @(posedge usb_clk)
    if (lock_a && reference_rise > 0) begin
      if ($realtime - reference_rise > usb_error_max && $realtime - reference_rise < 8000)
        usb_error_max = $realtime - reference_rise;
      if (reference_rise + 16667 - $realtime < 8000 && reference_rise + 16667 - $realtime > usb_error_max)
        usb_error_max = reference_rise + 16667 - $realtime;
    end

  always @(posedge eng_clk) if (lock_a) eng_rises = eng_rises + 1;

  // The SDRAM pin clock must lag sdram_clk by two and a half VCO periods, 3,472 ps at 720 MHz
  realtime sdram_rise;
  initial sdram_rise = 0;
  always @(posedge sdram_clk) sdram_rise = $realtime;
  always @(posedge sdram_clk_shift)
    if (lock_a && sdram_rise > 0) begin
      if ($realtime - sdram_rise - 3472 > sdram_error_max) sdram_error_max = $realtime - sdram_rise - 3472;
      if (3472 - ($realtime - sdram_rise) > sdram_error_max) sdram_error_max = 3472 - ($realtime - sdram_rise);
    end

  // The first 300 MHz rise after each reference rise must coincide with it
  always @(posedge tx_pll_clk)
    if (lock_b) begin
      tx_rises = tx_rises + 1;
      if (tx_last_rise < reference_rise && $realtime - reference_rise > tx_first_error_max)
        tx_first_error_max = $realtime - reference_rise;
      tx_last_rise = $realtime;
    end

  // Delay lines
  reg  line_in;
  reg  loadn;
  reg  move;
  wire delayf_out, delayg_out;
  realtime in_edge, delayf_edge, delayg_edge;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) delayf (
    .A(line_in), .LOADN(loadn), .MOVE(move), .DIRECTION(1'b0), .Z(delayf_out), .CFLAG());
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(33)) delayg (.A(line_in), .Z(delayg_out));

  always @(posedge line_in or negedge line_in) in_edge = $realtime;
  always @(posedge delayf_out or negedge delayf_out) delayf_edge = $realtime;
  always @(posedge delayg_out or negedge delayg_out) delayg_edge = $realtime;

  // Output register at the SDRAM clock pins
  reg  data_clock;
  reg  data_reset;
  wire data_out;
  reg  high_bit, low_bit;

  ODDRX1F oddr (.D0(high_bit), .D1(low_bit), .SCLK(data_clock), .RST(data_reset), .Q(data_out));

  initial begin : steps
    integer i;
    reg oddr_ok;
    line_in = 1'b0;
    loadn = 1'b1;
    move = 1'b0;
    data_clock = 1'b0;
    data_reset = 1'b1;
    high_bit = 1'b0;
    low_bit = 1'b0;

    // Delay lines: every edge of a burst arrives after its own delay
    #100000;
    line_in = 1'b1;
    #1;
    #400;
    check(delayf_edge - in_edge == 250, "DELAYF: ten steps of 25 ps");
    line_in = 1'b0;
    #100;
    line_in = 1'b1;
    #2000;
    check(delayg_edge - in_edge == 825 && delayg_out == 1'b1, "DELAYG: 33 steps, edges 100 ps apart all pass");
    move = 1'b1;
    #10;
    move = 1'b0;
    line_in = 1'b0;
    #1000;
    check(delayf_edge - in_edge == 275, "DELAYF: a MOVE pulse adds one step");
    loadn = 1'b0;
    #10;
    loadn = 1'b1;
    line_in = 1'b1;
    #1000;
    check(delayf_edge - in_edge == 250, "DELAYF: LOADN returns to the start value");

    // ODDRX1F: D0 in the high half of SCLK, D1 in the low half
    data_reset = 1'b0;
    oddr_ok = 1'b1;
    for (i = 0; i < 8; i = i + 1) begin
      high_bit = i[0];
      low_bit = !i[1];
      #4000 data_clock = 1'b1;
      #2000 if (data_out !== i[0]) oddr_ok = 1'b0;
      #2000 data_clock = 1'b0;
      #2000 if (data_out !== !i[1]) oddr_ok = 1'b0;
    end
    check(oddr_ok, "ODDRX1F: D0 while SCLK is high, D1 while it is low");

    // PLLs over 400 us of a drifting reference
    #400000000;
    $display("[%0t ns] usb_clk within %0.1f ps of the reference, SDRAM pin clock within %0.1f ps of its phase",
             $time / 1000, usb_error_max, sdram_error_max);
    $display("[%0t ns] %0d reference rises, %0d eng_clk rises, %0d tx_pll_clk rises, first of each within %0.1f ps",
             $time / 1000, reference_rises, eng_rises, tx_rises, tx_first_error_max);
    check(lock_a && lock_b, "PLL: both lock to the drifting reference");
    check(usb_error_max < 20.0, "PLL: CLKOP stays phase-locked to CLKI");
    check(sdram_error_max < 20.0, "PLL: CLKOS3 keeps its phase to CLKOS2");
    check(tx_first_error_max < 20.0 && tx_rises >= 5 * reference_rises - 10 && tx_rises <= 5 * reference_rises + 10,
          "PLL: five 300 MHz periods in each reference period, the first on the reference rise");
    check(eng_rises >= (3 * reference_rises) / 2 - 3 && eng_rises <= (3 * reference_rises) / 2 + 3,
          "PLL: three eng_clk periods in every two reference periods");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
