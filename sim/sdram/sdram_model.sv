// SDR SDRAM behavioural model with timing checks
`timescale 1ps / 1ps

// The device figures are those of a 128 Mbit x32 part of the -6 grade at 120 MHz, in clock
// cycles. Every failed check is counted by name and the first few are printed.
module sdram_model #(
  parameter string NAME = "sdram",
  parameter int    POWER_UP_CYCLES = 12000,
  parameter int    REFRESH_LIMIT = 1875,
  parameter int    RETURN_DELAY = 2300
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic        dqm,
  input  logic        fpga_drive,
  inout  wire  [31:0] dq
);

  localparam int T_RCD = 3;
  localparam int T_RP = 3;
  localparam int T_RAS = 6;
  localparam int T_RAS_MAX = 14400;
  localparam int T_RC = 8;
  localparam int T_RRD = 2;
  localparam int T_WR = 2;
  localparam int T_RFC = 8;
  localparam int T_MRD = 2;
  localparam int BURST = 8;

  // Output window at the FPGA pins, in ps after the edge that launches a word: access time and
  // output hold of the device, shrunk by the FPGA input setup (0.5 ns) and hold (1.5 ns)
  localparam int VALID_FROM = 5500 + 500;
  localparam int VALID_UNTIL = 2000 - 1500;
  localparam int RELEASE = 5500;

  int    failures [string];
  int    failed;
  int    reads;
  int    writes;
  int    refreshes;
  int    data_cycles;
  int    mode_loads;
  int    return_delay;
  longint cycle;
  longint max_refresh_gap;

  task automatic fail(input string check, input string text);
    if (!failures.exists(check)) failures[check] = 0;
    failures[check]++;
    failed++;
    if (failed <= 10) $display("[%0t ns] %s: %s violated: %s", $time / 1000, NAME, check, text);
  endtask

  // Storage and bank state
  logic [31:0] memory [int];
  logic        bank_active [4];
  logic [11:0] bank_row [4];
  longint      bank_activated [4];
  longint      bank_ready [4];
  logic        bank_written [4];
  longint      last_activate;
  longint      refresh_ready;
  longint      mode_ready;
  longint      last_refresh;
  longint      enable_cycle;
  int          latency;
  int          init_refreshes;
  logic        init_precharged;
  logic        mode_loaded;
  logic        clock_enabled;
  logic        commanded;

  // Column bookkeeping: pinned pairs and bursts
  longint      open_column;
  logic        open_valid;
  logic [1:0]  open_bank;
  logic        open_write;
  longint      last_column;
  longint      write_start;
  logic        output_previous;
  localparam int SLOTS = 32;
  logic        read_due [SLOTS];
  int          read_slot [SLOTS];
  logic        write_due [SLOTS];
  int          write_slot [SLOTS];
  int          where;
  logic [31:0] value;

  function automatic int location(input logic [1:0] bank, input logic [11:0] row, input logic [7:0] column);
    return {bank, row, column};
  endfunction

  function automatic logic [31:0] junk(input int where);
    return 32'(where) * 32'h9E37_79B1 ^ 32'hDEAD_BEEF;
  endfunction

  initial begin
    cycle = 0;
    last_activate = -100;
    refresh_ready = 0;
    mode_ready = 0;
    last_refresh = 0;
    enable_cycle = 0;
    latency = 0;
    init_refreshes = 0;
    init_precharged = 1'b0;
    mode_loaded = 1'b0;
    clock_enabled = 1'b0;
    commanded = 1'b0;
    open_valid = 1'b0;
    last_column = -100;
    write_start = -100;
    for (int k = 0; k < SLOTS; k++) begin
      read_due[k] = 1'b0;
      write_due[k] = 1'b0;
    end
    output_previous = 1'b0;
    failed = 0;
    reads = 0;
    writes = 0;
    refreshes = 0;
    data_cycles = 0;
    max_refresh_gap = 0;
    mode_loads = 0;
    if (!$value$plusargs("return_delay=%d", return_delay)) return_delay = RETURN_DELAY;
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 1'b0;
      bank_activated[b] = -100;
      bank_ready[b] = 0;
      bank_written[b] = 1'b0;
    end
  end

  // Queue of output changes, sent in time order by one process
  localparam int PENDING = 16;
  realtime     due [PENDING];
  logic [1:0]  kind [PENDING];
  logic [31:0] word [PENDING];
  int          head = 0;
  int          tail = 0;
  event        queued;
  logic        driving = 1'b0;
  logic [31:0] driven = '0;

  task automatic send(input int delay, input logic [1:0] what, input logic [31:0] value);
    due[tail] = $realtime + delay;
    kind[tail] = what;
    word[tail] = value;
    tail = (tail + 1) % PENDING;
    -> queued;
  endtask

  initial begin
    forever begin
      if (head == tail) @(queued);
      while (head != tail) begin
        if (due[head] > $realtime) #(due[head] - $realtime);
        driving = kind[head] != 2'd0;
        driven  = kind[head] == 2'd1 ? word[head] : ~word[head] ^ 32'h0F0F_3C3C;
        head = (head + 1) % PENDING;
      end
    end
  end

  assign dq = driving ? driven : 'z;

  // Check for both ends driving the data pins
  always @(driving or fpga_drive)
    if (driving && fpga_drive) fail("bus contention", "device and FPGA drive DQ together");

  // Act on each clock edge
  always @(posedge clk) begin
    logic [2:0]  command;
    logic [7:0]  column;
    logic        auto_precharge;
    longint      precharge_at;
    cycle = cycle + 1;

    // Track the power-up wait
    if (cke && !clock_enabled) begin
      clock_enabled = 1'b1;
      enable_cycle = cycle;
    end

    // Check the refresh interval once the device is initialised
    if (mode_loaded && cycle - last_refresh > REFRESH_LIMIT && cycle - last_refresh == REFRESH_LIMIT + 1)
      fail("refresh interval", $sformatf("no refresh for %0d cycles", REFRESH_LIMIT + 1));

    // Check that no row stays open past the longest activate-to-precharge time (120 us)
    for (int b = 0; b < 4; b++)
      if (bank_active[b] && cycle - bank_activated[b] == T_RAS_MAX + 1)
        fail("tRAS max", $sformatf("row of bank %0d open for more than %0d cycles", b, T_RAS_MAX));

    // Refuse a low clock enable while data moves, because the model does not suspend bursts
    if (clock_enabled && !cke && (read_due[cycle % SLOTS] || write_due[cycle % SLOTS]))
      fail("clock suspend", "clock enable low during a burst");

    // Drive read data due at this edge, CAS latency after its command
    if (read_due[cycle % SLOTS]) begin
      where = read_slot[cycle % SLOTS];
      if (memory.exists(where)) value = memory[where];
      else value = junk(where);
      read_due[cycle % SLOTS] = 1'b0;
      if (write_due[cycle % SLOTS]) fail("bus contention", "read data during a write burst");
      send(return_delay + VALID_UNTIL, 2'd2, value);
      send(return_delay + VALID_FROM, 2'd1, value);
      output_previous = 1'b1;
      data_cycles++;
    end else if (output_previous) begin
      send(return_delay + VALID_UNTIL, 2'd2, '0);
      send(return_delay + RELEASE, 2'd0, '0);
      output_previous = 1'b0;
    end

    // Require the second column of a pinned pair
    if (open_valid && cycle > open_column + BURST) begin
      fail("auto-precharge", "no auto-precharge column eight cycles after the first");
      open_valid = 1'b0;
    end

    command = {ras_n, cas_n, we_n};
    if (cke && !cs_n && command != 3'b111) begin
      if (clock_enabled && !commanded && cycle - enable_cycle < POWER_UP_CYCLES)
        fail("power-up wait", $sformatf("first command %0d cycles after CKE", cycle - enable_cycle));
      commanded = 1'b1;
      if (cycle < refresh_ready) fail("tRFC", "command during refresh");
      if (cycle < mode_ready) fail("tMRD", "command after mode register load");
      if (command inside {3'b011, 3'b101, 3'b100} && !(mode_loaded && init_refreshes >= 2 && init_precharged))
        fail("initialisation", "access before the mode register and two refreshes");

      case (command)
        // Activate
        3'b011: begin
          if (bank_active[ba]) fail("bank state", "activate of an open bank");
          if (cycle < bank_ready[ba]) fail(bank_written[ba] ? "tWR" : "tRP", "activate before the precharge ended");
          if (cycle - bank_activated[ba] < T_RC) fail("tRC", "activate to activate of one bank");
          if (cycle - last_activate < T_RRD) fail("tRRD", "activate to activate");
          bank_active[ba] = 1'b1;
          bank_row[ba] = a;
          bank_activated[ba] = cycle;
          bank_written[ba] = 1'b0;
          last_activate = cycle;
        end

        // Read or write, with or without auto-precharge
        3'b101, 3'b100: begin
          column = a[7:0];
          auto_precharge = a[10];
          if (!bank_active[ba]) fail("bank state", "column command to an idle bank");
          if (cycle - bank_activated[ba] < T_RCD) fail("tRCD", "column command after activate");
          if (cycle - last_column < BURST) fail("burst length", "burst cut short");
          if (column[2:0] != 3'd0) fail("burst length", "burst not aligned to eight");
          if (!auto_precharge) begin
            if (open_valid) fail("auto-precharge", "two first columns in a row");
            open_valid = 1'b1;
            open_column = cycle;
            open_bank = ba;
            open_write = command == 3'b100;
          end else begin
            if (!open_valid || cycle != open_column + BURST || open_bank != ba || open_write != (command == 3'b100))
              fail("auto-precharge", "auto-precharge column not eight cycles after its pair");
            open_valid = 1'b0;
          end
          last_column = cycle;
          if (command == 3'b100) begin
            write_start = cycle;
            for (int k = 0; k < BURST; k++) begin
              write_due[(cycle + k) % SLOTS] = 1'b1;
              write_slot[(cycle + k) % SLOTS] = location(ba, bank_row[ba], column + 8'(k));
            end
            bank_written[ba] = 1'b1;
            precharge_at = cycle + BURST - 1 + T_WR;
            writes++;
          end else begin
            for (int k = 0; k < BURST; k++) begin
              read_due[(cycle + latency - 1 + k) % SLOTS] = 1'b1;
              read_slot[(cycle + latency - 1 + k) % SLOTS] = location(ba, bank_row[ba], column + 8'(k));
            end
            precharge_at = cycle + BURST;
            reads++;
          end
          if (auto_precharge) begin
            if (precharge_at - bank_activated[ba] < T_RAS) fail("tRAS", "precharge too soon after activate");
            bank_active[ba] = 1'b0;
            bank_ready[ba] = precharge_at + T_RP;
          end
        end

        // Precharge one bank or all
        3'b010: begin
          for (int b = 0; b < 4; b++)
            if (a[10] || ba == 2'(b)) begin
              if (bank_active[b] && cycle - bank_activated[b] < T_RAS) fail("tRAS", "precharge too soon after activate");
              if (bank_written[b] && cycle < write_start + BURST - 1 + T_WR) fail("tWR", "precharge after write");
              bank_active[b] = 1'b0;
              bank_ready[b] = cycle + T_RP;
            end
          if (a[10]) init_precharged = 1'b1;
        end

        // Auto refresh
        3'b001: begin
          for (int b = 0; b < 4; b++) begin
            if (bank_active[b]) fail("bank state", "refresh with a bank open");
            if (cycle < bank_ready[b]) fail(bank_written[b] ? "tWR" : "tRP", "refresh before the precharge ended");
          end
          if (mode_loaded) begin
            if (cycle - last_refresh > max_refresh_gap) max_refresh_gap = cycle - last_refresh;
            refreshes++;
          end else begin
            init_refreshes++;
          end
          last_refresh = cycle;
          refresh_ready = cycle + T_RFC;
        end

        // Load mode register
        3'b000: begin
          for (int b = 0; b < 4; b++)
            if (bank_active[b] || cycle < bank_ready[b]) fail("bank state", "mode register with a bank busy");
          if (a[2:0] != 3'b011 || a[3] || a[9]) fail("burst length", $sformatf("mode word 0x%03h", a));
          if (a[6:4] != 3'd3) fail("CAS latency", $sformatf("mode word 0x%03h", a));
          latency = int'(a[6:4]);
          mode_loads++;
          if (!mode_loaded) last_refresh = cycle;
          mode_loaded = init_refreshes >= 2 && init_precharged;
          mode_ready = cycle + T_MRD;
        end

        default: fail("bank state", "burst terminate");
      endcase
    end

    // Take write data due at this edge
    if (write_due[cycle % SLOTS]) begin
      if (!dqm) memory[write_slot[cycle % SLOTS]] = dq;
      write_due[cycle % SLOTS] = 1'b0;
      data_cycles++;
    end
  end

endmodule

// Monitor of the shared command bus
module sdram_bus_monitor (
  input logic clk,
  input logic cs0_n,
  input logic cs1_n
);

  int failures;

  initial failures = 0;

  always @(posedge clk)
    if (!cs0_n && !cs1_n) begin
      failures++;
      if (failures <= 10) $display("[%0t ns] shared bus violated: two commands in one cycle", $time / 1000);
    end

endmodule
