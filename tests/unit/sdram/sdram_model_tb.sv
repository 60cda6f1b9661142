// SDRAM model checks against bad command sequences
`timescale 1ps / 1ps

module sdram_model_tb;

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

  logic clk = 1'b0;
  always #4167 clk = !clk;

  logic        cke = 1'b0;
  logic        cs_n = 1'b1;
  logic        cs1_n = 1'b1;
  logic [2:0]  command = 3'b111;
  logic [1:0]  ba = '0;
  logic [11:0] a = '0;
  logic        dqm = 1'b1;
  logic        fpga_drive = 1'b0;
  logic [31:0] fpga_data = '0;
  wire  [31:0] dq;

  assign dq = fpga_drive ? fpga_data : 'z;

  sdram_model #(.NAME("model"), .POWER_UP_CYCLES(20)) model (
    .clk, .cke, .cs_n, .ras_n(command[2]), .cas_n(command[1]), .we_n(command[0]),
    .ba, .a, .dqm, .fpga_drive, .dq);

  sdram_bus_monitor bus (.clk, .cs0_n(cs_n), .cs1_n(cs1_n));

  localparam logic [2:0] NOP = 3'b111;
  localparam logic [2:0] ACTIVATE = 3'b011;
  localparam logic [2:0] READ = 3'b101;
  localparam logic [2:0] WRITE = 3'b100;
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH = 3'b001;
  localparam logic [2:0] MODE = 3'b000;

  // Issue one command in the next cycle, then idle for the given cycles
  task automatic issue(input logic [2:0] what, input logic [1:0] bank, input logic [11:0] address, input int idle);
    @(negedge clk);
    cs_n    = what == NOP;
    command = what;
    ba      = bank;
    a       = address;
    @(negedge clk);
    cs_n    = 1'b1;
    command = NOP;
    repeat (idle) @(negedge clk);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // A line as the controller sends it: activate, two bursts eight cycles apart
  task automatic line(input logic [2:0] what, input logic [1:0] bank, input logic [11:0] row);
    issue(ACTIVATE, bank, row, 1);
    issue(what, bank, 12'h000, 6);
    issue(what, bank, 12'h408, 30);
  endtask

  function automatic int count(input string name);
    return model.failures.exists(name) ? model.failures[name] : 0;
  endfunction

  // Run a sequence and require the named check to fire
  int baseline;

  task automatic expect_check(input string name);
    check(count(name) > baseline, $sformatf("%s check fires on its bad sequence (%0d)", name, count(name) - baseline));
  endtask

  initial begin
    $display("sdram_model_tb: good sequence first, then one bad sequence per check");
    dqm = 1'b0;

    // A command baseline the power-up wait has passed
    cke = 1'b1;
    baseline = count("power-up wait");
    issue(PRECHARGE, 0, 12'h400, 25);
    expect_check("power-up wait");

    // An access baseline initialisation
    baseline = count("initialisation");
    issue(ACTIVATE, 0, 12'h001, 4);
    issue(PRECHARGE, 0, 12'h400, 4);
    expect_check("initialisation");

    // A good initialisation and lines
    baseline = model.failed;
    issue(PRECHARGE, 0, 12'h400, 4);
    issue(REFRESH, 0, 12'h000, 9);
    issue(REFRESH, 0, 12'h000, 9);
    issue(MODE, 0, 12'h033, 3);
    line(WRITE, 2'd1, 12'h010);
    line(READ, 2'd1, 12'h010);
    line(WRITE, 2'd2, 12'h020);
    check(model.failed == baseline, "a good initialisation and three lines raise no check");

    // A second initialisation without the power-up wait, as after a card or SDRAM reset
    issue(PRECHARGE, 0, 12'h400, 4);
    issue(REFRESH, 0, 12'h000, 9);
    issue(REFRESH, 0, 12'h000, 9);
    issue(MODE, 0, 12'h033, 3);
    line(READ, 2'd1, 12'h010);
    check(model.failed == baseline && model.mode_loads == 2, "a second initialisation and a line raise no check");

    // Column command too soon after activate
    baseline = count("tRCD");
    issue(ACTIVATE, 0, 12'h001, 0);
    issue(READ, 0, 12'h000, 6);
    issue(READ, 0, 12'h408, 30);
    expect_check("tRCD");

    // Precharge too soon after activate
    baseline = count("tRAS");
    issue(ACTIVATE, 0, 12'h001, 1);
    issue(PRECHARGE, 0, 12'h000, 10);
    expect_check("tRAS");

    // Activate too soon after precharge
    baseline = count("tRP");
    issue(ACTIVATE, 0, 12'h001, 6);
    issue(PRECHARGE, 0, 12'h000, 0);
    issue(ACTIVATE, 0, 12'h001, 6);
    issue(PRECHARGE, 0, 12'h000, 10);
    expect_check("tRP");

    // Activate to activate of one bank too soon, with tRP kept
    baseline = count("tRC");
    issue(ACTIVATE, 0, 12'h001, 1);
    issue(PRECHARGE, 0, 12'h000, 2);
    issue(ACTIVATE, 0, 12'h001, 6);
    issue(PRECHARGE, 0, 12'h000, 10);
    expect_check("tRC");

    // Activate too soon after a write with auto-precharge
    baseline = count("tWR");
    issue(ACTIVATE, 0, 12'h001, 1);
    issue(WRITE, 0, 12'h000, 6);
    issue(WRITE, 0, 12'h408, 9);
    issue(ACTIVATE, 0, 12'h001, 6);
    issue(PRECHARGE, 0, 12'h000, 10);
    expect_check("tWR");

    // Activate during a refresh
    baseline = count("tRFC");
    issue(REFRESH, 0, 12'h000, 2);
    issue(ACTIVATE, 0, 12'h001, 6);
    issue(PRECHARGE, 0, 12'h000, 10);
    expect_check("tRFC");

    // Second burst started baseline the first ends
    baseline = count("burst length");
    issue(ACTIVATE, 0, 12'h001, 1);
    issue(READ, 0, 12'h000, 2);
    issue(READ, 0, 12'h408, 30);
    expect_check("burst length");

    // First burst without its auto-precharge pair
    baseline = count("auto-precharge");
    issue(ACTIVATE, 0, 12'h001, 1);
    issue(READ, 0, 12'h000, 12);
    issue(PRECHARGE, 0, 12'h400, 10);
    expect_check("auto-precharge");

    // Mode word with CAS latency 2, then burst length 4
    baseline = count("CAS latency");
    issue(MODE, 0, 12'h023, 3);
    expect_check("CAS latency");
    baseline = count("burst length");
    issue(MODE, 0, 12'h032, 3);
    expect_check("burst length");
    issue(MODE, 0, 12'h033, 3);

    // Both devices selected in one cycle
    baseline = bus.failures;
    @(negedge clk);
    cs1_n = 1'b0;
    issue(REFRESH, 0, 12'h000, 9);
    cs1_n = 1'b1;
    check(bus.failures > baseline, "shared bus check fires on two commands in one cycle");

    // FPGA driving while read data comes back
    baseline = count("bus contention");
    issue(ACTIVATE, 0, 12'h001, 1);
    issue(READ, 0, 12'h000, 3);
    fpga_drive = 1'b1;
    wait_cycles(3);
    fpga_drive = 1'b0;
    issue(READ, 0, 12'h408, 30);
    expect_check("bus contention");

    // Clock enable dropped inside a write burst
    baseline = count("clock suspend");
    issue(ACTIVATE, 0, 12'h001, 1);
    issue(WRITE, 0, 12'h000, 1);
    cke = 1'b0;
    wait_cycles(2);
    cke = 1'b1;
    wait_cycles(12);
    issue(PRECHARGE, 0, 12'h400, 10);
    expect_check("clock suspend");

    // No refresh for longer than the limit
    baseline = count("refresh interval");
    wait_cycles(1900);
    expect_check("refresh interval");

    // A row left open past 120 us, as a line cut by a reset and closed only by the next
    // initialisation would be
    baseline = count("tRAS max");
    issue(ACTIVATE, 0, 12'h001, 14500);
    issue(PRECHARGE, 0, 12'h400, 10);
    expect_check("tRAS max");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
