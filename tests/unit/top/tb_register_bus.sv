// Register bus testbench

`timescale 1ns/1ps

module tb_register_bus;
  import mantelet_pkg::*;

  logic usb_clk = 0;
  logic eng_clk = 0;
  logic card_reset = 1;

  always #8.333 usb_clk = !usb_clk;
  always #5.555 eng_clk = !eng_clk;

  wire  [7:0] usb_d;
  logic       usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
  logic       log_valid = 0;
  logic       log_ready;
  log_entry_t log_entry = '0;
  logic       streams_busy = 0;
  logic       link_reset_request, hold_off, engine_reset, engine_sweep, engine_ready, card_request;
  logic [2:0] control;

  bridge_model bridge (
    .clkout(usb_clk), .data(usb_d), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n));

  register_system dut (
    .usb_clk(usb_clk), .eng_clk(eng_clk), .card_reset(card_reset),
    .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .log_valid(log_valid), .log_ready(log_ready), .log_entry(log_entry), .streams_busy(streams_busy),
    .link_reset_request(link_reset_request), .hold_off(hold_off), .engine_reset(engine_reset),
    .engine_sweep(engine_sweep), .engine_ready(engine_ready),
    .control(control), .card_request(card_request));

  int passed = 0;
  int failed = 0;
  int link_pulses = 0;

  always @(posedge eng_clk)
    if (link_reset_request) link_pulses++;

  // Count the sweep requests and note whether its port is ready as each reset ends
  int  sweep_requests = 0;
  int  reset_cycles = 0;
  bit  ready_at_release = 0;
  bit  reset_before = 1;

  always @(negedge eng_clk) begin
    if (engine_sweep) sweep_requests++;
    if (reset_before && !engine_reset) ready_at_release = engine_ready;
    if (engine_reset) reset_cycles++;
    reset_before = engine_reset;
  end

  // Check one condition and report it
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("tb_register_bus: pass %s", what);
    end else begin
      failed++;
      $display("tb_register_bus: FAIL %s", what);
    end
  endtask

  // Send request bytes and collect the answer
  task automatic transact(input byte unsigned request [], input int answer_length, output byte unsigned answer []);
    int waited;
    foreach (request[i]) bridge.send(request[i]);
    waited = 0;
    while (bridge.from_card.size() < answer_length && waited < 20000) begin
      @(posedge usb_clk);
      waited++;
    end
    answer = new[bridge.from_card.size()];
    foreach (answer[i]) answer[i] = bridge.from_card.pop_front();
  endtask

  task automatic read_register(input logic [15:0] address, output byte unsigned status, output logic [31:0] value);
    byte unsigned answer [];
    transact('{8'h52, address[15:8], address[7:0]}, 5, answer);
    if (answer.size() != 5) begin
      status = 8'hFF;
      value = 'x;
    end else begin
      status = answer[0];
      value = {answer[1], answer[2], answer[3], answer[4]};
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, output byte unsigned status);
    byte unsigned answer [];
    transact('{8'h57, address[15:8], address[7:0], value[31:24], value[23:16], value[15:8], value[7:0]}, 1, answer);
    status = answer.size() == 1 ? answer[0] : 8'hFF;
  endtask

  task automatic push_entry(input logic [3:0] class_code, input logic [15:0] line, input logic [31:0] index);
    log_entry = '0;
    log_entry.class_code = class_code;
    log_entry.thread = 4'd8;
    log_entry.opcode = 4'd7;
    log_entry.line = line;
    log_entry.index = index;
    log_valid = 1;
    do @(posedge eng_clk); while (!log_ready);
    #0.1 log_valid = 0;
  endtask

  // Log alone, driven cycle by cycle against a queue
  logic        unit_reset = 1;
  logic        unit_valid = 0;
  logic        unit_ready;
  log_entry_t  unit_entry = '0;
  logic        unit_pop = 0;
  logic        unit_clear = 0;
  logic [31:0] unit_word;
  logic [8:0]  unit_count;
  logic [31:0] unit_lost;
  logic [31:0] unit_classes [1:8];

  violation_log unit_log (
    .eng_clk(eng_clk), .card_reset(unit_reset),
    .log_valid(unit_valid), .log_ready(unit_ready), .log_entry(unit_entry), .dropped('0), .dropped_total('0),
    .pop(unit_pop), .pop_word(unit_word), .clear(unit_clear),
    .entry_count(unit_count), .lost_count(unit_lost), .class_count(unit_classes));

  logic [95:0] held [$];
  longint      held_cycle [$];
  int          held_word = 0;
  int          held_lost = 0;
  longint      unit_cycle = 0;
  longint      last_pop = -100;
  int          unit_errors = 0;
  int          words_popped = 0;
  int          early_pops = 0;
  int          empty_pops = 0;
  int          clears_with_entry = 0;
  int          entries_lost = 0;

  // Report one mismatch of the log alone, the first few in full
  task automatic unit_mismatch(input string what);
    unit_errors++;
    if (unit_errors <= 5)
      $display("tb_register_bus: FAIL log alone, cycle %0d: %s", unit_cycle, what);
  endtask

  // Run one eng_clk cycle of the log alone. A pop closer than three cycles to the last is not made,
  // because the access handshake never serves two reads that close.
  task automatic unit_step(input bit valid, input bit pop, input bit clear);
    int visible;
    logic [31:0] expected;

    @(negedge eng_clk);
    unit_cycle++;
    pop = pop && !clear && unit_cycle - last_pop >= 3;
    unit_valid = valid;
    unit_entry = log_entry_t'({$urandom, $urandom, $urandom});
    unit_pop = pop;
    unit_clear = clear;
    if (unit_reset)
      return;

    // Compare the count, the lost entries and the popped word
    visible = 0;
    foreach (held_cycle[i])
      if (held_cycle[i] <= unit_cycle - 3) visible++;
    if (unit_count != visible)
      unit_mismatch($sformatf("LOG_COUNT %0d, %0d expected", unit_count, visible));
    if (unit_lost != held_lost)
      unit_mismatch($sformatf("LOG_LOST %0d, %0d expected", unit_lost, held_lost));
    if (pop) begin
      last_pop = unit_cycle;
      expected = visible == 0 ? 32'd0 : held[0][95 - 32 * held_word -: 32];
      if (unit_word != expected)
        unit_mismatch($sformatf("word %0d reads 0x%08x, 0x%08x expected", held_word, unit_word, expected));
      if (visible == 0)
        empty_pops++;
      else begin
        words_popped++;
        if (held_cycle[0] == unit_cycle - 3) early_pops++;
      end
    end

    // Apply the edge: a clear drops the entry arriving with it, and a full log loses one
    if (clear) begin
      if (valid) clears_with_entry++;
      held.delete();
      held_cycle.delete();
      held_word = 0;
    end else begin
      if (valid && held.size() == 256) begin
        held_lost++;
        entries_lost++;
      end
      else if (valid) begin
        held.push_back(unit_entry);
        held_cycle.push_back(unit_cycle);
      end
      if (pop && visible != 0) begin
        if (held_word == 2) begin
          void'(held.pop_front());
          void'(held_cycle.pop_front());
          held_word = 0;
        end else
          held_word++;
      end
    end
  endtask

  // Reset the log alone for four cycles with traffic offered
  task automatic unit_card_reset();
    unit_reset = 1;
    repeat (4) unit_step($urandom_range(1), 0, 0);
    unit_valid = 0;
    unit_reset = 0;
    held.delete();
    held_cycle.delete();
    held_word = 0;
    held_lost = 0;
  endtask

  // Pop one entry at offsets 0 to 6 cycles after its write, then its other words
  task automatic unit_first_entries();
    for (int offset = 0; offset <= 6; offset++) begin
      repeat (4) unit_step(0, 0, 0);
      unit_step(1, offset == 0, 0);
      for (int k = 1; k <= offset; k++) unit_step(0, k == offset, 0);
      repeat (12) unit_step(0, 1, 0);
    end
  endtask

  task automatic unit_log_test();
    int rate;

    $display("tb_register_bus: log alone, first entries after a card reset");
    unit_card_reset();
    unit_first_entries();
    check(held.size() == 0 && unit_errors == 0, "log alone: each first entry pops whole at every offset from its write");

    $display("tb_register_bus: log alone, clear beside entries in flight");
    for (int offset = 0; offset <= 3; offset++) begin
      repeat (6) unit_step(1, 0, 0);
      unit_step(1, 0, 1);
      for (int k = 0; k < offset; k++) unit_step(1, 0, 0);
      repeat (5) unit_step(0, 0, 0);
      repeat (3 * (offset + 1) * 3) unit_step(0, 1, 0);
    end
    unit_first_entries();
    check(unit_errors == 0, "log alone: a clear drops the entries in flight and the one arriving with it");

    $display("tb_register_bus: log alone, random traffic with pops at the closest spacing");
    for (int block = 0; block < 40; block++) begin
      rate = block % 5 == 0 ? 0 : block % 5 == 1 ? 5 : block % 5 == 2 ? 30 : block % 5 == 3 ? 90 : 100;
      for (int i = 0; i < 1000; i++)
        unit_step($urandom_range(99) < rate, $urandom_range(1), $urandom_range(1999) == 0);
      if (block % 10 == 9) begin
        unit_card_reset();
        unit_first_entries();
      end
    end
    $display("tb_register_bus: log alone, %0d words popped, %0d in the first cycle counted, %0d empty reads, %0d lost, %0d clears with an entry",
             words_popped, early_pops, empty_pops, entries_lost, clears_with_entry);
    check(unit_errors == 0 && words_popped > 5000 && early_pops > 0 && entries_lost > 0,
          $sformatf("log alone: LOG_COUNT, LOG_LOST and every popped word match the queue (%0d mismatches)", unit_errors));
  endtask

  byte unsigned status;
  logic [31:0]  value;
  byte unsigned answer [];
  logic [31:0]  words [3];

  initial begin
    unit_log_test();

    repeat (20) @(posedge usb_clk);
    card_reset = 0;
    repeat (20) @(posedge usb_clk);

    $display("tb_register_bus: sweep after the card reset");
    read_register(16'h0004, status, value);
    check(status == 8'h00 && value[2] && !value[1], "STATUS shows the sweep after the card reset");

    $display("tb_register_bus: reading identity registers");
    read_register(16'h0000, status, value);
    check(status == 8'h00 && value == 32'h4D4E544C, $sformatf("ID reads 0x%08x status %0d", value, status));
    read_register(16'h0001, status, value);
    check(status == 8'h00 && value == 32'd3, "BUILD reads 3");

    $display("tb_register_bus: absent register and unknown command");
    read_register(16'h0057, status, value);
    check(status == 8'h02 && value == 0, "address 0x0057 is absent");
    transact('{8'h11, 8'h22, 8'h33}, 1, answer);
    check(answer.size() == 1 && answer[0] == 8'h03, "unknown command answers 0x03 once");
    read_register(16'h0000, status, value);
    check(status == 8'h00 && value == 32'h4D4E544C && bridge.from_card.size() == 0, "bus recovers at the next command byte");

    $display("tb_register_bus: bridge without transmit space");
    bridge.full = 1;
    fork
      begin
        repeat (60) @(posedge usb_clk);
        bridge.full = 0;
      end
      read_register(16'h0000, status, value);
    join
    check(status == 8'h00 && value == 32'h4D4E544C, "answer waits for TXE# and arrives whole");

    $display("tb_register_bus: engine-side registers");
    read_register(16'h0021, status, value);
    check(status == 8'h01, "access during the sweep after the card reset times out");
    do read_register(16'h0004, status, value); while (value[2]);
    check(status == 8'h00 && value[2:0] == 3'b001, "STATUS shows the sweep finished and the link up");
    check(sweep_requests == 0, $sformatf("no second sweep after the card reset (%0d requests)", sweep_requests));
    check(ready_at_release, "engine port ready in the first cycle after the card reset ends");
    write_register(16'h000B, 32'h12345678, status);
    check(status == 8'h00, "SEED[3] write done");
    read_register(16'h000B, status, value);
    check(status == 8'h00 && value == 32'h12345678, "SEED[3] reads back");
    write_register(16'h0012, 32'hFFFFFFFF, status);
    read_register(16'h0012, status, value);
    check(value == 32'h00FFFFFF, "MIX[2] keeps 24 bits");
    write_register(16'h0012, 32'h00D8_C080, status);
    read_register(16'h0012, status, value);
    check(value == 32'h00D8_C080 && dut.mix[2] == 24'hD8_C080, "MIX[2] holds CURRENT_LIMIT in bits 23:16");
    read_register(16'h0021, status, value);
    check(status == 8'h00 && value == 32'd1000, "RX_FLITS mirrors the link");
    read_register(16'h0027, status, value);
    check(value == 32'd52, "SNOOP_LATENCY_MAX mirrors the link");
    read_register(16'h0028, status, value);
    check(status == 8'h00 && value == 32'h8000_0123, "SNOOP_CURRENT_SWITCH mirrors the decoder");
    read_register(16'h0029, status, value);
    check(status == 8'h00 && value == 32'd9, "CURRENT_FORWARDS mirrors the engine");
    read_register(16'h002A, status, value);
    check(status == 8'h00 && value == 32'd11, "CURRENT_READS mirrors the threads");
    write_register(16'h0002, 32'h5, status);
    read_register(16'h0002, status, value);
    check(value == 32'h5 && control == 3'h5, "CONTROL written");

    $display("tb_register_bus: violation log");
    push_entry(4'd3, 16'h1234, 32'd77);
    push_entry(4'd5, 16'h00AB, 32'd78);
    repeat (10) @(posedge eng_clk);
    read_register(16'h0040, status, value);
    check(value == 2, $sformatf("LOG_COUNT is %0d after two entries", value));
    read_register(16'h0033, status, value);
    check(value == 1, "VIOLATIONS[3] counts one");
    read_register(16'h0035, status, value);
    check(value == 1, "VIOLATIONS[5] counts one");
    foreach (words[i]) read_register(16'h0042, status, words[i]);
    check(words[0][31:28] == 4'd3 && words[0][27:24] == 4'd8 && words[0][23:20] == 4'd7, "first word holds class, thread and opcode");
    check(words[1][31:16] == 16'h1234 && words[2] == 32'd77, "second and third words hold line and flit index");
    read_register(16'h0040, status, value);
    check(value == 1, "three pops take one entry");
    write_register(16'h0043, 32'h1, status);
    read_register(16'h0040, status, value);
    check(value == 0, "LOG_CLEAR empties the log");
    read_register(16'h0042, status, value);
    check(status == 8'h00 && value == 0, "popping an empty log reads zero");

    $display("tb_register_bus: log overflow");
    for (int i = 0; i < 257; i++) push_entry(4'd1, i[15:0], i);
    repeat (10) @(posedge eng_clk);
    read_register(16'h0040, status, value);
    check(value == 256, $sformatf("LOG_COUNT stops at 256 (%0d)", value));
    read_register(16'h0041, status, value);
    check(value == 1, "LOG_LOST counts the entry that did not fit");
    read_register(16'h0031, status, value);
    check(value == 257, "VIOLATIONS[1] counts every entry");
    foreach (words[i]) read_register(16'h0042, status, words[i]);
    check(words[1][31:16] == 16'h0000 && words[2] == 32'd0, "oldest entry after the clear pops first");
    foreach (words[i]) read_register(16'h0042, status, words[i]);
    check(words[1][31:16] == 16'h0001 && words[2] == 32'd1, "entries pop in arrival order");

    $display("tb_register_bus: link reset request");
    write_register(16'h0003, 32'h2, status);
    repeat (20) @(posedge eng_clk);
    check(status == 8'h00 && link_pulses == 1, "RESET bit 1 gives one link reset pulse");

    $display("tb_register_bus: engine reset in mid-traffic");
    streams_busy = 1;
    write_register(16'h0003, 32'h4, status);
    repeat (20) @(posedge eng_clk);
    check(hold_off && !engine_reset, "engine quiesce holds the bridge off before the sweep");
    read_register(16'h0004, status, value);
    check(status == 8'h00 && value[1], "STATUS shows the engine quiescing");
    check(control[0] == 1'b0, "threads stop at the start of the quiesce");
    streams_busy = 0;
    wait (engine_reset);
    reset_cycles = 0;
    repeat (4) @(posedge eng_clk);
    check(hold_off, "bridge is held off through the sweep");
    read_register(16'h0021, status, value);
    check(status == 8'h01, $sformatf("access during the sweep times out with 0x01 (got 0x%02x)", status));
    wait (!engine_reset);
    check(sweep_requests == 1, $sformatf("one sweep for the engine reset (%0d requests)", sweep_requests));
    check(reset_cycles >= 512 && reset_cycles <= 512 + 16,
          $sformatf("engine held for its sweep alone (%0d cycles for 512 lines)", reset_cycles));
    check(ready_at_release, "engine port ready in the first cycle after the engine reset ends");
    @(posedge eng_clk);
    read_register(16'h000B, status, value);
    check(status == 8'h00 && value == 32'h12345678, "first access after the sweep is served and seeds are kept");
    check(!hold_off, "receiver accepts again after the sweep");

    $display("tb_register_bus: USB reset");
    write_register(16'h0003, 32'h10, status);
    check(status == 8'h00, "RESET bit 4 is answered before the USB reset");
    read_register(16'h0000, status, value);
    check(status == 8'h00 && value == 32'h4D4E544C, "first access after the USB reset is served");

    $display("tb_register_bus: card reset request");
    write_register(16'h0003, 32'h1, status);
    repeat (4) @(posedge usb_clk);
    check(status == 8'h00 && card_request, "RESET bit 0 is answered, then raises the card request");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_register_bus: FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
