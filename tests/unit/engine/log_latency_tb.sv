// Log latency of queued thread reads
`timescale 1ps / 1ps

module log_latency_tb;

  import mantelet_pkg::*;
  import engine_pkg::*;

  localparam int  POWER_UP = 1200;
  localparam int  READS = 16;
  localparam int  BANK = 5;
  localparam int  BOUND_FLITS = 960;
  localparam real FLIT_PS = 13_333.3;

  // A read that follows its own victim waits behind at most HOST_POOL write-backs with their reads
  localparam int  OWN_VICTIM_FLITS = 392;

  // Receive traces, one frozen by each entry of a burst
  localparam int  TRACES = 4 * READS;

  // Every 32nd flit has a bad CRC, twice the rate that the receiver tolerates, and is traced but
  // not counted in TIME
  localparam int  BAD_EVERY = 32;

  int passed = 0;
  int failed = 0;

  // Pass every victim of a burst ahead of its reads, as a bank does when its victim passes win
  // the arbiter over the thread operations, instead of each victim just ahead of its read
  bit victims_first = 1'b0;

  // Banks that run each burst at once. The four odd banks share device 1.
  int burst_banks[$] = '{BANK};

  // Banks that write lines back to device 1 without pause while a burst runs, as host writes to
  // uncached lines would
  int flood_banks[$] = '{};
  bit flooding = 1'b0;
  int floods_running = 0;
  string banks_text;
  string order_text;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("[%0t ns] pass: %s", $time / 1000, name);
    end else begin
      failed++;
      $display("[%0t ns] FAIL: %s", $time / 1000, name);
    end
  endtask

  // Clocks: engine 90 MHz, SDRAM 120 MHz with its copy half a period later, receive link
  // 150 MHz and USB 60 MHz
  logic clock = 1'b0;
  logic sdram_clk = 1'b0;
  logic sdram_clk_shift;
  logic rx_clk = 1'b0;
  logic usb_clk = 1'b0;

  always #5556 clock = !clock;
  always #4167 sdram_clk = !sdram_clk;
  assign sdram_clk_shift = !sdram_clk;
  always #3333 rx_clk = !rx_clk;
  always #8333 usb_clk = !usb_clk;

  logic                 reset = 1'b1;
  logic                 sdram_card_reset = 1'b1;
  logic                 flushing;
  logic [7:0]           cache_valid = '0;
  cache_action_t [7:0]  cache_action = '0;
  logic [7:0]           cache_free;
  logic [7:0]           thread_room;
  logic [7:0][3:0]      reserve_count = '0;
  logic [7:0]           check_valid;
  write_check_t [7:0]   write_check;
  logic                 completion_valid;
  message_t             completion;
  logic                 chunk_valid;
  logic [95:0]          chunk;
  logic                 log_valid;
  log_entry_t           log_entry;
  logic [1:0]           request_valid;
  logic [1:0]           request_ready;
  logic [1:0]           request_write;
  logic [1:0][15:0]     request_line;
  logic [1:0]           write_valid;
  logic [1:0]           write_ready;
  logic [1:0][127:0]    write_data;
  logic [1:0]           read_valid;
  logic [1:0]           read_ready;
  logic [1:0][15:0]     read_line;
  logic [1:0][127:0]    read_data;

  device_cache dut (
    .clock, .reset, .sweep_request(1'b0), .flushing,
    .cache_valid, .cache_action, .cache_free, .thread_room, .reserve_count, .unreserve_count('0),
    .chunk_in_valid(1'b0), .chunk_in_index(3'd0), .chunk_in_line(16'd0), .chunk_in(96'd0),
    .check_valid, .check_ready('0), .check(write_check),
    .completion_valid, .completion_ready(1'b1), .completion, .chunk_valid, .chunk_ready(1'b1), .chunk,
    .log_valid, .log_ready(1'b1), .log_entry,
    .request_valid, .request_ready, .request_write, .request_line,
    .write_valid, .write_ready, .write_data,
    .read_valid, .read_ready, .read_line, .read_data);

  // Device memory and its two devices
  logic            sdram_initialising;
  logic [1:0]      training_failed;
  logic [1:0][6:0] delay_tap;
  wire  [11:0]     sd_a;
  wire  [1:0]      sd_ba;
  wire             sd_ras_n, sd_cas_n, sd_we_n, sd_cke;
  wire  [31:0]     sd0_dq, sd1_dq;
  wire             sd0_dqm, sd1_dqm, sd0_cs_n, sd1_cs_n, sd0_clk, sd1_clk;

  sdram_memory #(.POWER_UP_CYCLES(POWER_UP)) memory (
    .sdram_clk, .sdram_clk_shift, .sdram_card_reset, .sdram_reset_request(1'b0), .sdram_initialising,
    .training_failed, .delay_tap,
    .eng_clk(clock), .eng_card_reset(reset),
    .request_valid, .request_ready, .request_write, .request_line,
    .write_valid, .write_ready, .write_data,
    .read_valid, .read_ready, .read_line, .read_data,
    .sd_a, .sd_ba, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_cke,
    .sd0_dq, .sd1_dq, .sd0_dqm, .sd1_dqm, .sd0_cs_n, .sd1_cs_n, .sd0_clk, .sd1_clk);

  sdram_model #(.NAME("device 0"), .POWER_UP_CYCLES(POWER_UP)) device_0 (
    .clk(sd0_clk), .cke(sd_cke), .cs_n(sd0_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd0_dqm), .fpga_drive(!memory.pads.data_0[0].pad.tristate), .dq(sd0_dq));

  sdram_model #(.NAME("device 1"), .POWER_UP_CYCLES(POWER_UP)) device_1 (
    .clk(sd1_clk), .cke(sd_cke), .cs_n(sd1_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd1_dqm), .fpga_drive(!memory.pads.data_1[0].pad.tristate), .dq(sd1_dq));

  // Flit times since the start, one flit every 13.33 ns
  function automatic logic [31:0] flit_time();
    return 32'($realtime / FLIT_PS);
  endfunction

  // Receive one flit every second rx_clk cycle, and count the good ones as TIME
  logic        slot_phase = 1'b0;
  logic        slot_valid = 1'b0;
  logic        slot_good;
  logic [31:0] slot_count = '0;
  logic [31:0] good_count = '0;
  logic [15:0] slot_status;

  assign slot_good = slot_count % BAD_EVERY != BAD_EVERY - 1;

  always_ff @(posedge rx_clk) begin
    slot_phase <= !slot_phase;
    slot_valid <= slot_phase;
    if (slot_phase) begin
      slot_count  <= slot_count + 32'd1;
      good_count  <= good_count + 32'(slot_good);
      slot_status <= {1'b1, slot_good, good_count[13:0]};
    end
  end

  // Bring TIME into the engine clock through the card's own crossing
  logic [31:0] inbound_time;

  cdc_gray_count #(.WIDTH(32)) time_crossing (
    .source_clock(rx_clk), .source_reset(reset), .increment(slot_phase && slot_good),
    .destination_clock(clock), .destination_count(inbound_time));

  // Flit time of each pass, kept by its TIME
  int unsigned pass_flit [int unsigned];

  function automatic logic [31:0] pass_time();
    if (!pass_flit.exists(inbound_time)) pass_flit[inbound_time] = flit_time();
    return inbound_time;
  endfunction

  // Log entries as they leave the cache, with their latency from the pass
  int          entries = 0;
  int          burst_entry = 0;
  int          worst = 0;
  int          over_bound = 0;
  int          over_own = 0;
  logic [15:0] worst_line;
  logic [31:0] entry_time [TRACES];

  always @(posedge clock)
    if (!reset && log_valid) begin
      automatic int latency = int'(flit_time() - pass_flit[log_entry.index]);
      entries++;
      if (burst_entry < TRACES) entry_time[burst_entry] = log_entry.index;
      burst_entry <= burst_entry + 1;
      if (latency > worst) begin
        worst = latency;
        worst_line = log_entry.line;
      end
      if (latency > BOUND_FLITS) over_bound++;
      if (latency > OWN_VICTIM_FLITS) over_own++;
      $display("[%0t ns] log entry class %0d line %04x pass at TIME %0d, %0d flit times later", $time / 1000,
               log_entry.class_code, log_entry.line, log_entry.index, latency);
    end

  // Trace the received flits once for each entry of a burst, trace k frozen by entry k as the
  // card's trace is by the first entry after a clear
  logic                  trace_reset = 1'b1;
  logic                  trace_unfreeze = 1'b0;
  logic [TRACES-1:0]     trace_frozen;
  logic [9:0]            trace_position [TRACES];
  logic [12:0]           trace_select [TRACES] = '{default: '0};
  logic [143:0]          trace_data [TRACES];

  for (genvar k = 0; k < TRACES; k++) begin : trace
    flit_trace receive (
      .rx_clk, .rx_trace_valid(slot_valid), .rx_trace_flit(128'(slot_count)), .rx_trace_status(slot_status),
      .tx_clk(rx_clk), .tx_trace_valid(1'b0), .tx_trace_flit('0), .tx_trace_status('0),
      .eng_clk(clock), .eng_reset(trace_reset), .freeze_request(1'b0),
      .first_entry(!reset && log_valid && burst_entry == k), .unfreeze(trace_unfreeze),
      .usb_clk, .usb_reset(trace_reset), .trace_select(trace_select[k]), .trace_data(trace_data[k]),
      .frozen(trace_frozen[k]), .rx_position(trace_position[k]), .tx_position());
  end

  // Read the oldest flit of every frozen trace and check that it is no later than the flit of the
  // entry that froze it, then release the traces
  task automatic check_traces(input string name, input int count);
    int          missing = 0;
    int          closest = 1 << 30;
    int          waited = 0;
    logic [13:0] oldest;
    int          distance;

    while ((trace_frozen & ((TRACES'(1) << count) - TRACES'(1))) != (TRACES'(1) << count) - TRACES'(1) &&
           waited < 1000) begin
      @(posedge usb_clk);
      waited++;
    end
    for (int k = 0; k < count; k++) trace_select[k] = {3'b000, trace_position[k]};
    repeat (3) @(posedge usb_clk);
    for (int k = 0; k < count; k++) begin
      oldest = trace_data[k][13:0];
      distance = int'(14'(entry_time[k][13:0] - oldest));
      if (!trace_frozen[k] || distance >= 8192) missing++;
      else if (distance < closest) closest = distance;
    end
    $display("[%0t ns] %s: fewest flits between the oldest traced flit and an entry's flit: %0d", $time / 1000,
             name, closest);
    check(missing == 0, $sformatf("%s: the receive trace frozen by each entry holds the flit of its TIME (%0d missing)",
                                  name, missing));
    trace_unfreeze = 1'b1;
    repeat (4) @(negedge clock);
    trace_unfreeze = 1'b0;
  endtask

  // Take reservations for the bank, at most eight in a cycle that shows room, as the threads do
  // before they present their operations
  task automatic reserve(input int count = 1, input int bank = BANK);
    while (count > 0) begin
      @(negedge clock);
      while (!thread_room[bank]) @(negedge clock);
      reserve_count[bank] = 4'(count > 8 ? 8 : count);
      count -= count > 8 ? 8 : count;
      @(negedge clock);
      reserve_count[bank] = 4'd0;
    end
  endtask

  // Hand the cache one action of a bank pass
  task automatic pass(input cache_action_t action, input int bank = BANK);
    @(negedge clock);
    cache_valid[bank] = 1'b1;
    cache_action[bank] = action;
    @(negedge clock);
    cache_valid[bank] = 1'b0;
  endtask

  // Hand the cache an eviction once the bank's queue has room for it
  task automatic victim_pass(input logic [15:0] line, input logic [5:0] old_line, input int bank = BANK);
    cache_action_t victim = '0;
    @(negedge clock);
    while (!cache_free[bank]) @(negedge clock);
    victim.kind = CACHE_VICTIM;
    victim.line = line;
    victim.old_line = old_line;
    cache_valid[bank] = 1'b1;
    cache_action[bank] = victim;
    @(negedge clock);
    cache_valid[bank] = 1'b0;
  endtask

  function automatic logic [15:0] line_of(input int set, input int high, input int bank = BANK);
    return 16'((high << 10) | (set << 3) | bank);
  endfunction

  function automatic cache_action_t thread_action(input logic [2:0] kind, input int k, input logic [15:0] line);
    cache_action_t action = '0;
    action.kind = kind;
    action.tag = 8'(k);
    action.line = line;
    action.version = 12'd7;
    action.word = '{dev: DEV_E, host: HOST_I, bias: 1'b0, busy: 1'b0, ver: 12'd7};
    action.pass_time = pass_time();
    return action;
  endfunction

  // Sixteen reads that miss in one bank, one pass a cycle, each of a line that memory holds no
  // pattern for, so that each is logged as corrupt
  task automatic bank_burst(input int bank, input bit dirty_victims, input int held_high, input int write_high,
                            input int read_high);
    // Fill the sets with written lines first, each behind the victim pass of the line it displaces,
    // so that each miss then evicts a dirty line
    if (dirty_victims) begin
      for (int k = 0; k < READS; k++) begin
        reserve(1, bank);
        victim_pass(line_of(k, write_high, bank), 6'(held_high), bank);
        pass(thread_action(CACHE_THREAD_WRITE, k, line_of(k, write_high, bank)), bank);
      end
      repeat (2000) @(negedge clock);
    end

    // Reserve for every read, then pass them back to back
    reserve(READS, bank);
    if (dirty_victims && victims_first)
      for (int k = 0; k < READS; k++) victim_pass(line_of(k, read_high, bank), 6'(write_high), bank);
    for (int k = 0; k < READS; k++) begin
      if (dirty_victims && !victims_first) victim_pass(line_of(k, read_high, bank), 6'(write_high), bank);
      pass(thread_action(CACHE_THREAD_READ, 16 + k, line_of(k, read_high, bank)), bank);
    end
  endtask

  // Write a line into each of sixteen sets of a bank and write it back at the next round, over and
  // over, so that the bank keeps one write-back after another at its SDRAM
  task automatic flood_bank(input int bank);
    int round = 0;
    floods_running++;
    while (flooding) begin
      for (int k = 0; k < READS && flooding; k++) begin
        reserve(1, bank);
        victim_pass(line_of(k, 40 + (round + 1) % 20, bank), 6'(40 + round % 20), bank);
        pass(thread_action(CACHE_THREAD_WRITE, k, line_of(k, 40 + (round + 1) % 20, bank)), bank);
      end
      round++;
    end
    floods_running--;
  endtask

  initial forever begin
    wait (flooding);
    foreach (flood_banks[i]) begin
      automatic int bank = flood_banks[i];
      fork
        flood_bank(bank);
      join_none
    end
    wait fork;
    wait (!flooding);
  end

  // Run the burst in every bank of the list at once and check every entry
  task automatic burst(input string name, input bit dirty_victims, input int held_high, input int write_high,
                       input int read_high);
    int first = entries;
    int waited = 0;
    int reads = READS * burst_banks.size();
    worst = 0;
    over_bound = 0;
    over_own = 0;
    burst_entry = 0;
    flooding = flood_banks.size() > 0;

    foreach (burst_banks[i]) begin
      automatic int bank = burst_banks[i];
      fork
        bank_burst(bank, dirty_victims, held_high, write_high, read_high);
      join_none
    end
    wait fork;

    while (entries - first < reads && waited < 200_000) begin
      @(negedge clock);
      waited++;
    end
    flooding = 1'b0;
    while (floods_running > 0) @(negedge clock);
    $display("[%0t ns] %s: %0d entries, worst %0d flit times after the pass (line %04x)", $time / 1000, name,
             entries - first, worst, worst_line);
    check(entries - first == reads, $sformatf("%s: each of the %0d reads logs once", name, reads));
    check(over_bound == 0, $sformatf("%s: every entry reaches the log within %0d flit times of its pass (worst %0d, %0d over)",
                                     name, BOUND_FLITS, worst, over_bound));
    check_traces(name, reads);
    if (dirty_victims && !victims_first && burst_banks.size() == 1)
      check(over_own == 0, $sformatf("%s: every entry within the %0d flit times of the host and victim limit (%0d over)",
                                     name, OWN_VICTIM_FLITS, over_own));
    repeat (2000) @(negedge clock);
  endtask

  initial begin
    victims_first = $test$plusargs("victims_first");
    if ($test$plusargs("shared_device")) burst_banks = '{1, 3, 5, 7};
    if ($test$plusargs("flood")) flood_banks = '{1, 3, 7};
    banks_text = {burst_banks.size() > 1 ? "banks 1, 3, 5 and 7 at once" : $sformatf("bank %0d", BANK),
                  flood_banks.size() > 0 ? ", banks 1, 3 and 7 writing back" : ""};
    order_text = victims_first ? ", every victim first" : "";
    repeat (10) @(negedge clock);
    reset = 1'b0;
    trace_reset = 1'b0;
    sdram_card_reset = 1'b0;
    @(negedge clock);
    while (sdram_initialising !== 1'b0) @(negedge clock);
    // Let the ports open after the data-input training
    #(20_000_000);
    $display("[%0t ns] SDRAM initialised, taps %0d and %0d", $time / 1000, delay_tap[0], delay_tap[1]);

    $display("[%0t ns] case: sixteen reads miss on empty sets of %s", $time / 1000, banks_text);
    burst("empty sets", 1'b0, 0, 0, 2);

    // Repeat at other phases of the SDRAM clock and refresh
    for (int round = 0; round < 4; round++) begin
      $display("[%0t ns] case: sixteen reads miss on sets of %s that hold dirty lines, round %0d%s", $time / 1000,
               banks_text, round + 1, order_text);
      #($urandom % 100_000);
      burst($sformatf("dirty sets, round %0d", round + 1), 1'b1, 2 * round + 2, 2 * round + 3, 2 * round + 4);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("[%0t ns] FAIL: time-out", $time / 1000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
