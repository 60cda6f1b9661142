// Tracker time-out boundary testbench
`timescale 1ns / 1ps

module timeout_tb;

  import mantelet_pkg::*;
  import engine_pkg::*;

  localparam int PASS_CYCLES = 4;
  localparam int STAMP_CYCLES = 100;
  localparam int HOLD_CYCLES = 300;
  localparam int TARGET_THREAD = 0;
  localparam logic [15:0] TARGET_LINE = 16'h0101;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("[%0d] pass: %s", cycle, name);
    end else begin
      failed++;
      $display("[%0d] FAIL: %s", cycle, name);
    end
  endtask

  // Clock and unit
  logic clock = 1'b0;
  always #5.556 clock = !clock;

  logic                  reset = 1'b1;
  logic                  run = 1'b0;
  logic [7:0][31:0]      seed;
  logic [7:0][23:0]      mix;
  logic [7:0][31:0]      lines;
  logic [31:0]           inbound_time = '0;
  logic [15:0]           reference_lag = '0;
  logic [15:0]           deadline_time;
  logic                  request_sent_valid = 1'b0;
  logic [7:0]            request_sent_tag = '0;
  logic [15:0]           request_sent_time = '0;
  logic                  threads_idle;
  logic [7:0]            thread_valid;
  logic [7:0]            thread_ready = '1;
  thread_op_t [7:0]      thread_op;
  logic [7:0]            result_valid = '0;
  thread_result_t [7:0]  thread_result = '0;
  logic [7:0]            thread_room = '1;
  logic [7:0][3:0]       reserve_count;
  logic [7:0][3:0]       unreserve_count;
  logic [7:0][31:0]      operations_done;
  logic [31:0]           current_reads;

  // The decoder's reference trails TIME by the flits still inside the engine
  assign deadline_time = inbound_time[15:0] - reference_lag;

  thread_array dut (
    .clock, .reset, .run, .seed, .mix, .lines, .deadline_time, .request_sent_valid, .request_sent_tag,
    .request_sent_time, .threads_idle,
    .thread_valid, .thread_ready, .thread_op, .result_valid, .thread_result,
    .thread_room, .reserve_count, .unreserve_count, .operations_done, .current_reads);

  // Bank stand-ins: the target thread's operation that the test asks for waits for a response,
  // every other operation is done at its pass
  bit             want_waiting = 1'b0;
  bit             want_current = 1'b0;
  bit             target_current = 1'b0;
  bit             hold_credit = 1'b0;
  bit             target_open = 1'b0;
  bit             target_sent = 1'b0;
  logic [7:0]     target_tag;
  logic [15:0]    target_line;
  logic [31:0]    target_pass_time;
  logic [31:0]    target_start;
  int             timeouts_offered = 0;
  logic [31:0]    timeout_time;
  logic [15:0]    timeout_line;
  bit             timeout_reserved;
  int             early_timeouts = 0;
  int             stray_timeouts = 0;
  int             result_cycle [8][$];
  thread_result_t result_word [8][$];

  function automatic void schedule(input int b, input logic [7:0] tag, input logic [1:0] outcome, input int delay);
    thread_result_t word;
    word.tag = tag;
    word.outcome = outcome;
    result_cycle[b].push_back(cycle + delay);
    result_word[b].push_back(word);
  endfunction

  always @(posedge clock) begin
    cycle++;
    if (!reset)
      for (int b = 0; b < 8; b++)
        if (thread_valid[b] && thread_ready[b]) begin
          automatic thread_op_t op = thread_op[b];
          automatic logic [7:0] tag = {op.thread, op.slot};
          if (op.kind == THREAD_TIMEOUT) begin
            if (target_open && tag == target_tag) begin
              timeouts_offered++;
              timeout_time = inbound_time;
              timeout_line = op.line;
              timeout_reserved = op.reserved;
              if (!target_sent || inbound_time - target_start < 32'd4096) early_timeouts++;
              target_open = 1'b0;
              schedule(b, tag, RESULT_ABANDONED, PASS_CYCLES);
            end else begin
              stray_timeouts++;
              $display("[%0d] error: time-out of tag %02h, which has no open request", cycle, tag);
            end
          end else if (want_waiting && op.thread == 3'(TARGET_THREAD) && (op.current || !want_current)) begin
            want_waiting = 1'b0;
            target_open = 1'b1;
            target_current = op.current;
            target_tag = tag;
            target_line = op.line;
            target_pass_time = inbound_time;
            target_sent = 1'b0;
            schedule(b, tag, RESULT_WAITING, PASS_CYCLES);
          end else begin
            schedule(b, tag, RESULT_DONE, PASS_CYCLES);
          end
        end
  end

  // Deliver one result a bank a cycle, away from the active edge
  always @(negedge clock)
    for (int b = 0; b < 8; b++)
      if (result_cycle[b].size() != 0 && result_cycle[b][0] <= cycle) begin
        result_valid[b]  <= 1'b1;
        thread_result[b] <= result_word[b][0];
        void'(result_cycle[b].pop_front());
        void'(result_word[b].pop_front());
      end else begin
        result_valid[b] <= 1'b0;
      end

  // Send the target's request as it passes, unless the test holds its credit back
  always @(negedge clock) begin
    request_sent_valid <= 1'b0;
    if (target_open && !target_sent && !hold_credit) begin
      target_sent = 1'b1;
      target_start = inbound_time;
      request_sent_valid <= 1'b1;
      request_sent_tag   <= target_tag;
      request_sent_time  <= inbound_time[15:0];
    end
  end

  // Advance TIME as flits arrive, five flits in six engine cycles
  task automatic advance_to(input logic [31:0] target);
    while (inbound_time != target) begin
      @(negedge clock);
      if (cycle % 6 != 0) inbound_time = inbound_time + 1;
    end
  endtask

  task automatic open_request(input logic [31:0] start, input string name);
    int waited = 0;
    @(negedge clock);
    inbound_time = start;
    want_waiting = 1'b1;
    while (want_waiting && waited < 20000) begin
      @(negedge clock);
      waited++;
    end
    if (want_waiting) $display("[%0d] error: %s: the target thread offered no operation", cycle, name);
    $display("[%0d] %s: tag %02h waits for its response, pass at TIME %08h", cycle, name, target_tag, target_pass_time);
    repeat (PASS_CYCLES + STAMP_CYCLES) @(negedge clock);
  endtask

  // A request must not time out at 4,095 and must time out at 4,096 after it leaves
  task automatic boundary(input logic [31:0] start, input string name);
    int offered_before;
    int waited = 0;
    open_request(start, name);
    start = target_start;
    offered_before = timeouts_offered;
    advance_to(start + 32'd4095);
    repeat (HOLD_CYCLES) @(negedge clock);
    check(timeouts_offered == offered_before,
          $sformatf("%s: no time-out while TIME stands 4,095 after the start", name));
    inbound_time = start + 32'd4096;
    while (timeouts_offered == offered_before && waited < HOLD_CYCLES) begin
      @(negedge clock);
      waited++;
    end
    check(timeouts_offered == offered_before + 1 && timeout_time == start + 32'd4096,
          $sformatf("%s: time-out offered %0d cycles after TIME reached 4,096 after the start", name, waited));
    check(timeout_line == target_line && !timeout_reserved,
          $sformatf("%s: the time-out names line %04h, without a reservation", name, timeout_line));
    repeat (2 * HOLD_CYCLES) @(negedge clock);
  endtask

  // A request held for its credit counts from the time it leaves, not from its pass
  task automatic held_for_credit(input logic [31:0] start, input string name);
    int offered_before;
    int waited = 0;
    hold_credit = 1'b1;
    open_request(start, name);
    offered_before = timeouts_offered;
    advance_to(start + 32'd5000);
    check(timeouts_offered == offered_before,
          $sformatf("%s: no time-out while the request waits 5,000 for its credit", name));
    hold_credit = 1'b0;
    @(negedge clock);
    @(negedge clock);
    $display("[%0d] %s: the request leaves at TIME %08h", cycle, name, target_start);
    advance_to(target_start + 32'd4095);
    repeat (HOLD_CYCLES) @(negedge clock);
    check(timeouts_offered == offered_before,
          $sformatf("%s: no time-out at 4,095 after it leaves, %0d after its pass", name,
                    inbound_time - target_pass_time));
    inbound_time = target_start + 32'd4096;
    while (timeouts_offered == offered_before && waited < HOLD_CYCLES) begin
      @(negedge clock);
      waited++;
    end
    check(timeouts_offered == offered_before + 1 && timeout_time == target_start + 32'd4096,
          $sformatf("%s: time-out offered %0d cycles after TIME reached 4,096 after it left", name, waited));
    repeat (2 * HOLD_CYCLES) @(negedge clock);
  endtask

  // The time-out waits for the decoder's reference, which trails TIME while flits are inside the
  // engine, and a reference behind the start is not a time-out
  task automatic reference_behind(input logic [31:0] start, input string name);
    int offered_before;
    int waited = 0;
    reference_lag = 16'd200;
    open_request(start, name);
    offered_before = timeouts_offered;
    repeat (HOLD_CYCLES) @(negedge clock);
    check(timeouts_offered == offered_before,
          $sformatf("%s: no time-out while the reference stands 200 behind the start", name));
    advance_to(target_start + 32'd4096 + 32'd199);
    repeat (HOLD_CYCLES) @(negedge clock);
    check(timeouts_offered == offered_before,
          $sformatf("%s: no time-out while the reference stands 4,095 after the start", name));
    reference_lag = 16'd0;
    while (timeouts_offered == offered_before && waited < HOLD_CYCLES) begin
      @(negedge clock);
      waited++;
    end
    check(timeouts_offered == offered_before + 1,
          $sformatf("%s: time-out offered %0d cycles after the reference reached 4,096", name, waited));
    repeat (2 * HOLD_CYCLES) @(negedge clock);
  endtask

  // A response at 4,095 ends the request, and no time-out follows it
  task automatic answered_in_time(input logic [31:0] start, input string name);
    int offered_before;
    open_request(start, name);
    offered_before = timeouts_offered;
    advance_to(start + 32'd4095);
    @(negedge clock);
    target_open = 1'b0;
    schedule(int'(target_line[2:0]), target_tag, RESULT_DONE, 0);
    repeat (HOLD_CYCLES) @(negedge clock);
    advance_to(start + 32'd4096 + 32'd600);
    repeat (HOLD_CYCLES) @(negedge clock);
    check(timeouts_offered == offered_before && stray_timeouts == 0,
          $sformatf("%s: no time-out after a response at 4,095", name));
  endtask

  initial begin
    for (int t = 0; t < 8; t++) begin
      seed[t]  = 32'h1000 + 32'(t);
      mix[t]   = {8'hE0, 8'hC0, 8'h80};
      lines[t] = t == TARGET_THREAD ? {16'h0000, TARGET_LINE} : {16'h0FF0, 16'(t)};
    end
    repeat (5) @(negedge clock);
    reset = 1'b0;
    repeat (5) @(negedge clock);
    run = 1'b1;

    $display("[%0d] case: time-out boundary, TIME well inside its range", cycle);
    boundary(32'h0000_2000, "inside");

    $display("[%0d] case: time-out boundary across a wrap of the tracker's 16-bit stamp", cycle);
    boundary(32'h1234_F7A0, "wrap of 16 bits");

    $display("[%0d] case: time-out boundary across the wrap of TIME", cycle);
    boundary(32'hFFFF_F800, "wrap of 32 bits");

    $display("[%0d] case: time-out boundary of a current read's RD_CUR", cycle);
    want_current = 1'b1;
    boundary(32'h0010_0000, "current read");
    want_current = 1'b0;
    check(target_current, "current read: the request that timed out is a current read");

    $display("[%0d] case: a request held for its credit", cycle);
    held_for_credit(32'h0008_0000, "credit held");

    $display("[%0d] case: the decoder's reference behind the start", cycle);
    reference_behind(32'h000C_0000, "reference behind");

    $display("[%0d] case: response just before the deadline", cycle);
    answered_in_time(32'h0004_0000, "response at 4,095");

    check(early_timeouts == 0 && stray_timeouts == 0,
          $sformatf("no time-out before 4,096 or without an open request (%0d early, %0d stray)", early_timeouts,
                    stray_timeouts));
    check(operations_done[TARGET_THREAD] > 4, $sformatf("the target thread goes on after each end (%0d done)",
                                                        operations_done[TARGET_THREAD]));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(5_000_000);
    $display("[%0d] FAIL: time-out of the testbench", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
