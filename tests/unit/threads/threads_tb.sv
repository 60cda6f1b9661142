// Thread array testbench
`timescale 1ns / 1ps

module threads_tb;

  import mantelet_pkg::*;
  import engine_pkg::*;

  import "DPI-C" function void generator_load(input int thread, input int unsigned seed, input int unsigned mix,
                                              input int unsigned lines);
  import "DPI-C" function int unsigned generator_next(input int thread);

  localparam int PASS_CYCLES  = 4;
  localparam int POOL         = 16;
  localparam int RETRY_GAP    = 16;
  localparam int STOP_LATENCY = 2;
  localparam int TIMEOUT_LATE = 256;
  localparam int IDLE_LATENCY = 8;
  localparam int COUNT_LATENCY = 40;

  // Slot states of the reference tracker
  localparam int FREE = 0, AT_BANK = 1, RETRYING = 2, WAITING = 3;

  // Ways of answering a request, chosen at its pass
  localparam int GO_SOON = 0, GO_NEVER = 1, GO_AT_TIMEOUT = 2;

  int    passed = 0;
  int    failed = 0;
  int    edge_count = 0;
  string plant = "";
  int    errors [string];
  int    events [string];

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("[%0d] pass: %s", edge_count, name);
    end else begin
      failed++;
      $display("[%0d] FAIL: %s", edge_count, name);
    end
  endtask

  function automatic void error(input string name, input string text);
    if (!errors.exists(name)) errors[name] = 0;
    errors[name]++;
    if (errors[name] <= 5) $display("[%0d] error (%s): %s", edge_count, name, text);
  endfunction

  function automatic int error_count(input string name);
    return errors.exists(name) ? errors[name] : 0;
  endfunction

  function automatic void seen(input string name, input int count = 1);
    if (!events.exists(name)) events[name] = 0;
    events[name] += count;
  endfunction

  function automatic int event_count(input string name);
    return events.exists(name) ? events[name] : 0;
  endfunction

  // Clock and unit
  logic clock = 1'b0;
  always #5.556 clock = !clock;

  logic                  reset = 1'b1;
  logic                  bank_reset = 1'b1;
  logic                  run = 1'b0;
  logic [7:0][31:0]      seed;
  logic [7:0][23:0]      mix;
  logic [7:0][31:0]      lines;
  logic [31:0]           inbound_time = 32'hFFFF_F000;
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

  // Refuse a time-out that the bank's own DONE answers in the same cycle, as a state bank does
  logic [7:0] bank_ready;

  always_comb
    for (int b = 0; b < 8; b++)
      bank_ready[b] = thread_ready[b] && !(thread_op[b].kind == THREAD_TIMEOUT && result_valid[b] &&
                                           thread_result[b].outcome == RESULT_DONE &&
                                           thread_result[b].tag == {thread_op[b].thread, thread_op[b].slot});

  thread_array dut (
    .clock, .reset, .run, .seed, .mix, .lines, .deadline_time(inbound_time[15:0]), .request_sent_valid,
    .request_sent_tag, .request_sent_time, .threads_idle,
    .thread_valid, .thread_ready(bank_ready), .thread_op, .result_valid, .thread_result,
    .thread_room, .reserve_count, .unreserve_count, .operations_done, .current_reads);

  // Reference tracker
  int          slot_state [8][32];
  logic [1:0]  slot_kind [8][32];
  bit          slot_current [8][32];
  logic [15:0] slot_line [8][32];
  int          slot_index [8][32];
  int          slot_retry_edge [8][32];
  logic [31:0] slot_wait_time [8][32];
  bit          slot_timeout_taken [8][32];
  bit          slot_timeout_missed [8][32];
  int          slot_free_after [8][32];
  int          slot_done_edge [8][32];
  int          next_index [8];
  int          done_count [8];
  int          current_count = 0;
  int          current_edges [$];
  int          current_settled = 0;
  int          current_lag = 0;
  int          took_edge [8];
  int          bank_took_edge [8];
  int          thread_gap = 1000000;
  int          bank_gap = 1000000;
  int          open_count = 0;
  int          timeouts_in_flight = 0;

  // Bank stand-ins and the reservation pool
  int             result_edge [8][$];
  thread_result_t result_word [8][$];
  int             timeout_end [8][$];
  bit             request_open [256];
  bit             go_planned [256];
  int             go_mode [256];
  int             go_edge [256];
  logic [31:0]    go_time [256];
  int             go_list [8][$];
  int             go_pass [8];
  int             pool_free [8];
  int             held [8];
  int             live [8];
  int             return_edge [8][$];
  logic [7:0]     room_one_back = '1;
  logic [7:0]     room_two_back = '1;
  logic [7:0]     room_three_back = '1;

  // Stimulus controls
  int  ready_percent = 75;
  int  slow_returns = 0;
  bit  time_running = 1'b1;
  bit  stopped = 1'b0;
  int  stop_edge = 0;
  int  start_edge = -1;
  int  first_after_start = -1;
  int  phantom = 0;
  int  reset_tail = 0;
  int  latest = -1000000;
  int  go_percent [3] = '{55, 20, 25};
  bit  reuse_laps = 1'b0;

  function automatic void clear_model();
    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < 32; s++) begin
        slot_state[t][s] = FREE;
        slot_timeout_taken[t][s] = 1'b0;
        slot_timeout_missed[t][s] = 1'b0;
        slot_free_after[t][s] = 0;
        slot_done_edge[t][s] = -1000;
      end
      next_index[t] = 0;
      done_count[t] = 0;
      took_edge[t] = -1;
    end
    for (int b = 0; b < 8; b++) begin
      result_edge[b].delete();
      result_word[b].delete();
      timeout_end[b].delete();
      go_list[b].delete();
      return_edge[b].delete();
      go_pass[b] = -1;
      bank_took_edge[b] = -1;
      pool_free[b] = POOL;
      held[b] = 0;
      live[b] = 0;
    end
    for (int g = 0; g < 256; g++) begin
      request_open[g] = 1'b0;
      go_planned[g] = 1'b0;
    end
    open_count = 0;
    timeouts_in_flight = 0;
    current_count = 0;
    current_edges.delete();
    current_settled = 0;
  endfunction

  // Load the reference generators at a start, as the unit samples its settings
  function automatic void load_generators();
    for (int t = 0; t < 8; t++) begin
      int unsigned reference_seed = seed[t];
      int unsigned reference_mix = mix[t];
      if (plant == "sequence" && t == 5) reference_seed = reference_seed ^ 32'h1;
      if (plant == "draw" && t == 4) reference_mix = reference_mix & 32'h0000_FFFF;
      generator_load(t, reference_seed, reference_mix, lines[t]);
      next_index[t] = 0;
      done_count[t] = 0;
    end
    current_count = 0;
    current_edges.delete();
    current_settled = 0;
  endfunction

  function automatic string kind_name(input logic [1:0] kind, input bit current = 1'b0);
    if (current) return kind == THREAD_READ ? "current read" : "current non-read";
    return kind == THREAD_READ ? "read" : kind == THREAD_WRITE ? "write" : kind == THREAD_FLIP ? "flip" : "time-out";
  endfunction

  // Answer one thread pass the way a bank could
  function automatic logic [1:0] bank_outcome(input logic [7:0] tag, input int b);
    int draw = $urandom % 100;
    if (reuse_laps && (tag[7:5] != 0 || slot_index[0][tag[4:0]] / 32 % 2 == 1)) return RESULT_DONE;
    if (reuse_laps) draw = 99;
    if (draw < 35) return RESULT_DONE;
    if (draw < 68) return RESULT_RETRY;
    request_open[tag] = 1'b1;
    go_planned[tag] = 1'b1;
    draw = $urandom % 100;
    go_mode[tag] = draw < go_percent[0] ? GO_SOON : draw < go_percent[0] + go_percent[1] ? GO_NEVER : GO_AT_TIMEOUT;
    go_edge[tag] = edge_count + 8 + $urandom % 300;
    if (reuse_laps) begin
      go_mode[tag] = GO_SOON;
      go_edge[tag] = edge_count + 400 + $urandom % 100;
    end
    go_time[tag] = inbound_time + 32'(4096 + PASS_CYCLES - 12 + $urandom % 80);
    if (go_mode[tag] != GO_NEVER) go_list[b].push_back(tag);
    return RESULT_WAITING;
  endfunction

  function automatic void schedule_result(input int b, input logic [7:0] tag, input logic [1:0] outcome);
    thread_result_t word;
    word.tag = tag;
    word.outcome = outcome;
    result_edge[b].push_back(edge_count + PASS_CYCLES);
    result_word[b].push_back(word);
  endfunction

  // Check one operation taken by a bank, and start its pass
  function automatic void take(input int b, input thread_op_t observed);
    thread_op_t  op = observed;
    int          t;
    int          s;
    logic [7:0]  tag;
    int unsigned expected;
    int          lateness;

    if (plant == "tag" && op.thread == 3 && op.kind != THREAD_TIMEOUT && next_index[3] > 100) op.slot = op.slot ^ 5'd1;
    t = op.thread;
    s = op.slot;
    tag = {op.thread, op.slot};
    if (op.line[2:0] != b[2:0]) error("tag", $sformatf("thread %0d slot %0d line %04h offered to bank %0d", t, s, op.line, b));
    if (took_edge[t] == edge_count) error("tag", $sformatf("thread %0d had two operations taken in one cycle", t));

    // Measure the shortest spacing of the takes of one thread and of one bank
    if (took_edge[t] >= 0 && edge_count - took_edge[t] < thread_gap) thread_gap = edge_count - took_edge[t];
    if (bank_took_edge[b] >= 0 && edge_count - bank_took_edge[b] < bank_gap) bank_gap = edge_count - bank_took_edge[b];
    took_edge[t] = edge_count;
    bank_took_edge[b] = edge_count;

    // Time-out of a waiting request
    if (op.kind == THREAD_TIMEOUT) begin
      if (op.reserved) error("timeout", $sformatf("time-out of tag %02h carries a reservation", tag));
      if (op.current) error("timeout", $sformatf("time-out of tag %02h carries the current flag", tag));
      if (slot_state[t][s] != WAITING)
        error("timeout", $sformatf("time-out of tag %02h whose operation is not waiting (state %0d)", tag, slot_state[t][s]));
      else if (slot_timeout_taken[t][s])
        error("timeout", $sformatf("second time-out of tag %02h", tag));
      else if (op.line != slot_line[t][s])
        error("timeout", $sformatf("time-out of tag %02h names line %04h for %04h", tag, op.line, slot_line[t][s]));
      else if (inbound_time - slot_wait_time[t][s] < 32'd4096)
        error("timeout", $sformatf("time-out of tag %02h after %0d of TIME", tag, inbound_time - slot_wait_time[t][s]));
      if (slot_state[t][s] == WAITING) begin
        lateness = int'(inbound_time - slot_wait_time[t][s]) - 4096;
        if (lateness > latest) latest = lateness;
        slot_timeout_taken[t][s] = 1'b1;
        slot_free_after[t][s] = edge_count + PASS_CYCLES;
        timeout_end[b].push_back(edge_count + PASS_CYCLES);
        timeouts_in_flight++;
      end
      seen("timeout");

      // The time-out pass abandons the request unless a GO passed first
      if (request_open[tag]) begin
        request_open[tag] = 1'b0;
        go_planned[tag] = 1'b0;
        schedule_result(b, tag, RESULT_ABANDONED);
      end else begin
        seen("timeout after GO");
      end
      return;
    end

    if (!op.reserved) error("reservation", $sformatf("thread %0d slot %0d offered without its reservation flag", t, s));

    if (slot_state[t][s] == FREE) begin
      // First presentation: the next operation of the generator, in its slot
      if (stopped && edge_count > stop_edge + STOP_LATENCY)
        error("stop", $sformatf("thread %0d issued operation %0d %0d cycles after the stop", t, next_index[t], edge_count - stop_edge));
      if (s != next_index[t] % 32)
        error("tag", $sformatf("thread %0d operation %0d in slot %0d", t, next_index[t], s));
      if (edge_count < slot_free_after[t][s])
        error("reuse", $sformatf("thread %0d slot %0d reused %0d cycles after its time-out was taken", t, s,
                                 edge_count - slot_free_after[t][s] + PASS_CYCLES));
      expected = generator_next(t);
      if (op.kind != expected[17:16] || op.current != expected[18] || op.line != expected[15:0])
        error("sequence", $sformatf("thread %0d operation %0d is %s %04h, the generator gives %s %04h", t, next_index[t],
                                    kind_name(op.kind, op.current), op.line, kind_name(expected[17:16], expected[18]),
                                    expected[15:0]));
      for (int k = 0; k < 32; k++)
        if (k != s && slot_state[t][k] != FREE && slot_line[t][k] == op.line)
          error("same line", $sformatf("thread %0d operation %0d on line %04h issued while operation %0d of that line is open",
                                       t, next_index[t], op.line, slot_index[t][k]));
        else if (plant == "same-line" && slot_state[t][k] == FREE && slot_line[t][k] == op.line &&
                 edge_count - slot_done_edge[t][k] < 50)
          error("same line", $sformatf("thread %0d operation %0d on line %04h issued %0d cycles after operation %0d ended",
                                       t, next_index[t], op.line, edge_count - slot_done_edge[t][k], slot_index[t][k]));
      if (start_edge >= 0 && first_after_start < 0) first_after_start = edge_count - start_edge;
      slot_state[t][s] = AT_BANK;
      slot_kind[t][s] = op.kind;
      slot_current[t][s] = op.current;
      slot_line[t][s] = op.line;
      slot_index[t][s] = next_index[t];
      slot_timeout_taken[t][s] = 1'b0;
      slot_timeout_missed[t][s] = 1'b0;
      next_index[t]++;
      live[b]++;
      open_count++;
      seen("first presentation");
      if (op.current) seen("current read drawn");
    end else if (slot_state[t][s] == RETRYING) begin
      // Retry of the same operation, not too soon and behind older operations of its line
      if (op.kind != slot_kind[t][s] || op.current != slot_current[t][s] || op.line != slot_line[t][s])
        error("retry", $sformatf("retry of tag %02h is %s %04h for %s %04h", tag, kind_name(op.kind, op.current), op.line,
                                 kind_name(slot_kind[t][s], slot_current[t][s]), slot_line[t][s]));
      if (edge_count < slot_retry_edge[t][s] + RETRY_GAP)
        error("retry", $sformatf("tag %02h presented again %0d cycles after its RETRY", tag, edge_count - slot_retry_edge[t][s]));
      for (int k = 0; k < 32; k++)
        if (k != s && slot_state[t][k] != FREE && slot_line[t][k] == op.line && slot_index[t][k] < slot_index[t][s])
          error("same line", $sformatf("thread %0d operation %0d on line %04h retried while older operation %0d is open",
                                       t, slot_index[t][s], op.line, slot_index[t][k]));
      slot_state[t][s] = AT_BANK;
      seen("retry");
      if (op.current) seen("current read retried");
    end else begin
      error("tag", $sformatf("tag %02h offered while its operation is %s", tag, slot_state[t][s] == AT_BANK ? "at the bank" : "waiting"));
      return;
    end

    schedule_result(b, tag, bank_outcome(tag, b));
  endfunction

  // Each request leaves with its credit as its WAITING outcome arrives, one a cycle, carrying
  // TIME at that outcome
  logic [7:0]  sent_tags [$];
  logic [15:0] sent_times [$];

  always @(negedge clock) begin
    request_sent_valid <= sent_tags.size() != 0;
    if (sent_tags.size() != 0) begin
      request_sent_tag  <= sent_tags.pop_front();
      request_sent_time <= sent_times.pop_front();
    end
  end

  // Follow a result as the unit receives it
  function automatic void deliver(input int b, input thread_result_t result);
    int t = result.tag[7:5];
    int s = result.tag[4:0];
    case (result.outcome)
      RESULT_RETRY: begin
        slot_state[t][s] = RETRYING;
        slot_retry_edge[t][s] = edge_count + (plant == "retry" ? 12 : 0);
      end
      RESULT_WAITING: begin
        slot_state[t][s] = WAITING;
        slot_wait_time[t][s] = inbound_time + (plant == "timeout" ? 32'd300 : 32'd0);
        sent_tags.push_back(result.tag);
        sent_times.push_back(inbound_time[15:0]);
        seen("waiting");
      end
      default: begin
        if (result.outcome == RESULT_DONE && (slot_kind[t][s] == THREAD_READ || slot_kind[t][s] == THREAD_WRITE)) begin
          return_edge[b].push_back(edge_count + 1 + (slow_returns != 0 ? 60 + $urandom % 300 : $urandom % 12));
        end else begin
          live[b]--;
        end
        if (result.outcome == RESULT_DONE) begin
          done_count[t]++;
          seen("done");
          if (slot_current[t][s]) begin
            current_count++;
            current_edges.push_back(edge_count);
          end
        end else begin
          seen("abandoned");
          if (slot_current[t][s]) seen("current read abandoned");
        end
        if (plant == "reuse") slot_free_after[t][s] = edge_count + 2000;
        slot_done_edge[t][s] = edge_count;
        slot_state[t][s] = FREE;
        open_count--;
      end
    endcase
  endfunction

  // Planted: find a time-out selected for a bank register that holds another thread's operation,
  // in a cycle without a take, so that the answer below can meet the load of that time-out
  int         cancel_step = 0;
  int         cancel_bank = 0;
  logic [7:0] cancel_tag;

  always @(negedge clock)
    if (plant == "cancel" && cancel_step == 0 && event_count("planted") == 0 && event_count("timeout") > 5 && !bank_reset)
      for (int b = 0; b < 8; b++) begin
        automatic int t = 0;
        for (int u = 0; u < 8; u++) if (dut.select_hot[b][u]) t = u;
        if (dut.selected[b] && $onehot(dut.select_hot[b]) && thread_valid[b] && !thread_ready[b] &&
            int'(dut.held_thread[b]) != t && dut.offer_held[t] && dut.offer[t].kind == THREAD_TIMEOUT &&
            !dut.cancel[t]) begin
          cancel_bank = b;
          cancel_tag  = {3'(t), dut.offer[t].slot};
          cancel_step = 1;
          break;
        end
      end

  // Delay the reset of the bank stand-ins by the cycle that the array's own reset copies take,
  // as every unit on the engine clock is delayed alike
  always @(posedge clock)
    bank_reset <= reset;

  // Per-cycle stand-in of the banks and the cache pool
  always @(posedge clock) begin
    edge_count++;

    if (bank_reset) begin
      if (thread_valid != '0 || reserve_count != '0 || unreserve_count != '0)
        error("reset", $sformatf("ports move in reset: valid %02h, reserve %08h, unreserve %08h",
                                 thread_valid, reserve_count, unreserve_count));
      seen("reset cycle");
      clear_model();
      result_valid <= '0;
      thread_ready <= '1;
      thread_room <= '1;
      room_one_back = '1;
      room_two_back = '1;
      room_three_back = '1;
      reset_tail = 8;
    end else begin
      if (reset_tail > 0) reset_tail--;
      if (plant == "reset" && reset_tail > 0 && thread_valid != '0)
        error("reset", $sformatf("valid %02h in the planted reset window", thread_valid));

      // Idle only when nothing is open
      // Every current read that took effect is counted within COUNT_LATENCY cycles, and none early
      while (current_edges.size() != 0 && current_edges[0] + (plant == "lag" ? 20 : COUNT_LATENCY) <= edge_count) begin
        void'(current_edges.pop_front());
        current_settled++;
      end
      if (current_edges.size() != 0 && int'(current_reads) < current_settled + 1 &&
          edge_count - current_edges[0] > current_lag)
        current_lag = edge_count - current_edges[0];
      if (start_edge >= 0 && edge_count > start_edge + 4 &&
          (int'(current_reads) > current_count || int'(current_reads) < current_settled))
        error("current count", $sformatf("current_reads %0d with %0d current reads done, %0d of them %0d cycles ago",
                                         current_reads, current_count, current_settled, COUNT_LATENCY));

      if (threads_idle && open_count + phantom != 0)
        error("idle", $sformatf("threads_idle with %0d operations open", open_count + phantom));

      // Reservations taken and given back. A count arrives two cycles after its picks, which see
      // the room flag of the cycle before them.
      for (int b = 0; b < 8; b++) begin
        automatic int taken = reserve_count[b];
        automatic int given = unreserve_count[b];
        if (taken != 0 && !room_three_back[b]) error("reservation", $sformatf("bank %0d: %0d entries taken without room", b, taken));
        if (taken > 8) error("reservation", $sformatf("bank %0d: %0d entries taken in one cycle", b, taken));
        if (plant == "reservation" && taken != 0 && event_count("planted") == 0) begin
          taken--;
          seen("planted");
        end
        pool_free[b] -= taken;
        held[b] += taken - given;
        pool_free[b] += given;
        if (pool_free[b] < 0) error("reservation", $sformatf("bank %0d: pool overdrawn by %0d", b, -pool_free[b]));
        if (held[b] < 0) error("reservation", $sformatf("bank %0d: %0d more entries given back than taken", b, -held[b]));
        seen("reserved", taken);
        seen("unreserved", given);
      end

      // Operations taken, and GO passes picked in their place
      for (int b = 0; b < 8; b++) begin
        if (go_pass[b] >= 0) begin
          automatic logic [7:0] tag = 8'(go_pass[b]);
          if (request_open[tag] && go_planned[tag]) begin
            request_open[tag] = 1'b0;
            go_planned[tag] = 1'b0;
            schedule_result(b, tag, RESULT_DONE);
            seen("GO");
          end
        end else if (thread_valid[b] && bank_ready[b]) begin
          take(b, thread_op[b]);
        end
      end

      // Every live operation holds an entry
      for (int b = 0; b < 8; b++)
        if (held[b] < live[b]) error("reservation", $sformatf("bank %0d: %0d operations live on %0d entries", b, live[b], held[b]));
        else if (held[b] > live[b] + 16) error("reservation", $sformatf("bank %0d: %0d entries held for %0d operations", b, held[b], live[b]));

      // Results the unit sees now
      for (int b = 0; b < 8; b++)
        if (result_valid[b]) deliver(b, thread_result[b]);

      // Cache actions taken off the queue give their entries back
      for (int b = 0; b < 8; b++) begin
        while (return_edge[b].size() != 0 && return_edge[b][0] <= edge_count) begin
          void'(return_edge[b].pop_front());
          pool_free[b]++;
          held[b]--;
          live[b]--;
        end
        while (timeout_end[b].size() != 0 && timeout_end[b][0] <= edge_count) begin
          void'(timeout_end[b].pop_front());
          timeouts_in_flight--;
        end
      end

      // A waiting request is timed out soon after it is due
      for (int t = 0; t < 8; t++)
        for (int s = 0; s < 32; s++)
          if (slot_state[t][s] == WAITING && !slot_timeout_taken[t][s] && !slot_timeout_missed[t][s] &&
              inbound_time - slot_wait_time[t][s] >= 32'(4096 + TIMEOUT_LATE)) begin
            error("timeout", $sformatf("tag %02h not timed out %0d after it was due", {3'(t), 5'(s)}, TIMEOUT_LATE));
            slot_timeout_missed[t][s] = 1'b1;
          end

      // Drive the next cycle: results, GO passes, ready and room
      for (int b = 0; b < 8; b++) begin
        if (result_edge[b].size() != 0 && result_edge[b][0] == edge_count + 1) begin
          result_valid[b] <= 1'b1;
          thread_result[b] <= result_word[b][0];
          void'(result_edge[b].pop_front());
          void'(result_word[b].pop_front());
        end else begin
          result_valid[b] <= 1'b0;
          thread_result[b] <= '0;
        end

        go_pass[b] = -1;
        for (int k = 0; k < go_list[b].size(); k++) begin
          automatic logic [7:0] tag = 8'(go_list[b][k]);
          if (!go_planned[tag]) begin
            go_list[b].delete(k);
            k--;
          end else if ((go_mode[tag] == GO_SOON && edge_count + 1 >= go_edge[tag]) ||
                       (go_mode[tag] == GO_AT_TIMEOUT && inbound_time >= go_time[tag])) begin
            go_pass[b] = tag;
            go_list[b].delete(k);
            break;
          end
        end
        thread_ready[b] <= go_pass[b] < 0 && ($urandom % 100) < ready_percent;
        thread_room[b] <= pool_free[b] >= 8;
      end
      room_three_back = room_two_back;
      room_two_back = room_one_back;
      room_one_back = thread_room;

      // Planted: answer a held time-out from the next bank, which no bank can do, and take it in
      // the cycle of that answer. The tracker withdraws the time-out while its bank copy stays.
      if (plant == "handoff" && event_count("planted") == 0 && event_count("timeout") > 5)
        for (int b = 0; b < 8; b++)
          if (thread_valid[b] && !thread_ready[b] && thread_op[b].kind == THREAD_TIMEOUT && go_pass[b] < 0) begin
            automatic thread_result_t answer = '0;
            answer.tag = {thread_op[b].thread, thread_op[b].slot};
            answer.outcome = RESULT_DONE;
            result_valid[(b + 1) % 8] <= 1'b1;
            thread_result[(b + 1) % 8] <= answer;
            thread_ready[b] <= 1'b1;
            seen("planted");
            $display("[%0d] planted: DONE for tag %02h from bank %0d", edge_count, answer.tag, (b + 1) % 8);
            break;
          end

      // Planted: answer the chosen time-out from the next bank, which no bank can do, keep its own
      // bank busy for that cycle and free it in the next. The bank register loads the time-out in
      // the cycle in which its tracker cancels it, two cycles after the answer.
      if (plant == "cancel" && cancel_step == 2) begin
        thread_ready[cancel_bank] <= go_pass[cancel_bank] < 0;
        cancel_step = go_pass[cancel_bank] < 0 ? 3 : 0;
        if (cancel_step == 3) seen("planted");
      end else if (plant == "cancel" && cancel_step == 1) begin
        automatic thread_result_t answer = '0;
        answer.tag = cancel_tag;
        answer.outcome = RESULT_DONE;
        result_valid[(cancel_bank + 1) % 8] <= 1'b1;
        thread_result[(cancel_bank + 1) % 8] <= answer;
        thread_ready[cancel_bank] <= 1'b0;
        cancel_step = 2;
        $display("[%0d] planted: DONE for tag %02h from bank %0d", edge_count, answer.tag, (cancel_bank + 1) % 8);
      end

      // Planted: copy a RETRY for thread 2 onto a second bank in the same cycle, which no bank
      // pipeline can produce
      if (plant == "double" && next_index[2] > 20)
        for (int b = 0; b < 7; b++)
          if (result_edge[b].size() != 0 && result_edge[b][$] == edge_count + PASS_CYCLES &&
              result_word[b][$].tag[7:5] == 3'd2 && result_word[b][$].outcome == RESULT_RETRY &&
              (result_edge[b + 1].size() == 0 || result_edge[b + 1][$] < edge_count + PASS_CYCLES)) begin
            result_edge[b + 1].push_back(edge_count + PASS_CYCLES);
            result_word[b + 1].push_back(result_word[b][$]);
            break;
          end
    end

    if (time_running) inbound_time <= inbound_time + (($urandom % 6) == 0 ? 32'd0 : ($urandom % 50) == 0 ? 32'd2 : 32'd1);
  end

  // Fold the unit's outputs into one signature, printed at the end to compare two builds
  longint unsigned port_signature = 64'hCBF2_9CE4_8422_2325;

  always @(posedge clock)
    if (!reset) begin
      automatic logic [639:0] outputs = '0;
      for (int b = 0; b < 8; b++) if (thread_valid[b]) outputs[28 * b +: 28] = thread_op[b];
      outputs[216 +: 8] = thread_valid;
      outputs[224 +: 32] = reserve_count;
      outputs[256 +: 32] = unreserve_count;
      outputs[288] = threads_idle;
      outputs[320 +: 256] = operations_done;
      outputs[576 +: 32] = current_reads;
      for (int k = 0; k < 10; k++) port_signature = (port_signature ^ outputs[64 * k +: 64]) * 64'h0000_0100_0000_01B3;
    end

  // Settings of the eight threads: narrow line sets for same-line order, wide ones for spread
  function automatic void settings(input int variant);
    for (int t = 0; t < 8; t++) begin
      seed[t] = variant == 0 ? 32'h1234_0001 * (t + 1) : 32'hC0DE_0000 ^ (32'h0101_3377 * (t + 3));
      mix[t] = variant == 0 ? {8'(t == 3 ? 184 : t == 5 ? 150 : 200 + 6 * t), 8'(160 + 8 * t), 8'(96 + 4 * t)}
                            : {8'(t == 2 ? 0 : 232), 8'(200), 8'(64)};
      lines[t] = {16'(t < 3 ? 16'h000F : t < 6 ? 16'h00FF : 16'hFFFF), 16'(16'h0400 * t)};
    end
    seed[1] = 32'h0;
    mix[6] = {8'h00, 8'hFF, 8'hFF};
    if (variant == 1) lines[2] = {16'h0007, 16'h8000};
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clock);
  endtask

  // Stop the threads and wait for every slot to free
  task automatic stop_and_drain(input string name);
    int waited = 0;
    int idle_seen = -1;
    @(negedge clock);
    stopped = 1'b1;
    stop_edge = edge_count;
    if (plant == "stop") cycles(3000);
    run = 1'b0;
    while (waited < 40000 && !(open_count == 0 && timeouts_in_flight == 0 && threads_idle)) begin
      @(posedge clock);
      waited++;
    end
    check(open_count == 0 && threads_idle, $sformatf("%s: every slot frees after the stop and threads_idle rises (%0d cycles)", name, waited));
    waited = 0;
    while (waited < 1000 && (return_edge[0].size() + return_edge[1].size() + return_edge[2].size() + return_edge[3].size() +
                             return_edge[4].size() + return_edge[5].size() + return_edge[6].size() + return_edge[7].size()) != 0) begin
      @(posedge clock);
      waited++;
    end
    cycles(4);
    begin
      bit balanced = 1'b1;
      bit counted = 1'b1;
      for (int b = 0; b < 8; b++) if (held[b] != 0 || pool_free[b] != POOL) balanced = 1'b0;
      if (plant == "count") done_count[0]++;
      if (plant == "current") current_count++;
      for (int t = 0; t < 8; t++)
        if (operations_done[t] != 32'(done_count[t])) begin
          counted = 1'b0;
          $display("[%0d] thread %0d: operations_done %0d, %0d completed", edge_count, t, operations_done[t], done_count[t]);
        end
      check(balanced, $sformatf("%s: every reservation was given back (%0d taken, %0d unreserved)", name,
                                event_count("reserved"), event_count("unreserved")));
      check(counted, $sformatf("%s: operations_done counts every completed operation", name));
      check(current_reads == 32'(current_count),
            $sformatf("%s: the count of current reads equals those that took effect (%0d, %0d)", name,
                      current_reads, current_count));
    end
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));
    if (plant != "") $display("threads_tb: planted fault '%s'", plant);
    settings(0);
    clear_model();

    // Card reset, then start in the first cycle after it
    $display("[%0d] case: start after a card reset", edge_count);
    cycles(8);
    @(negedge clock);
    load_generators();
    reset = 1'b0;
    run = 1'b1;
    start_edge = edge_count;
    first_after_start = -1;
    cycles(40);
    check(first_after_start >= 0 && first_after_start <= 8,
          $sformatf("the first operation is taken %0d cycles after the start", first_after_start));

    // Mixed traffic, then TIME stopped while requests wait, then slow cache returns
    $display("[%0d] case: mixed traffic with retries, GO and time-outs", edge_count);
    cycles(12000);
    $display("[%0d] case: TIME stopped for 6,000 cycles", edge_count);
    time_running = 1'b0;
    cycles(6000);
    time_running = 1'b1;
    $display("[%0d] case: slow cache returns and settings written while running", edge_count);
    slow_returns = 1;
    ready_percent = 95;
    for (int t = 0; t < 8; t++) seed[t] = seed[t] ^ 32'h5555_0000;
    cycles(6000);
    slow_returns = 0;
    ready_percent = 60;
    cycles(6000);
    if (plant == "idle") phantom = 1;
    stop_and_drain("first run");
    phantom = 0;

    // A new start reloads the seeds and numbers from 0
    $display("[%0d] case: start again with new settings", edge_count);
    settings(1);
    @(negedge clock);
    if (plant != "start") load_generators();
    for (int t = 0; t < 8; t++) done_count[t] = 0;
    run = 1'b1;
    stopped = 1'b0;
    start_edge = edge_count;
    first_after_start = -1;
    cycles(10000);
    check(first_after_start >= 0 && first_after_start <= 8,
          $sformatf("after the new start the first operation is taken %0d cycles later", first_after_start));

    // Card reset in mid-traffic, with an access in the first cycle after it
    $display("[%0d] case: card reset in mid-traffic", edge_count);
    @(negedge clock);
    reset = 1'b1;
    run = 1'b0;
    cycles(6);
    @(negedge clock);
    clear_model();
    load_generators();
    reset = 1'b0;
    run = 1'b1;
    start_edge = edge_count;
    first_after_start = -1;
    cycles(6000);
    check(first_after_start >= 0 && first_after_start <= 8,
          $sformatf("after the reset the first operation is taken %0d cycles later", first_after_start));
    stop_and_drain("after the reset");

    // Thread 0 draws only current reads, which wait for a late GO in every second lap of its slots
    // and are done at once in the others, so each slot is issued again just after a current read
    // took effect in it
    $display("[%0d] case: slots reused just after a current read", edge_count);
    settings(1);
    mix[0] = {8'hFF, 8'h00, 8'h00};
    lines[0] = {16'hFFFF, 16'h0000};
    reuse_laps = 1'b1;
    @(negedge clock);
    load_generators();
    run = 1'b1;
    stopped = 1'b0;
    start_edge = edge_count;
    cycles(8000);
    stop_and_drain("slot reuse");
    reuse_laps = 1'b0;

    // One verdict for each rule over the whole run
    check(error_count("current count") == 0 && current_lag > 20,
          $sformatf("the count of current reads follows each within %0d cycles (longest %0d)", COUNT_LATENCY, current_lag));
    check(error_count("sequence") == 0 && event_count("first presentation") > 1000,
          $sformatf("%0d operations follow the generator bit for bit", event_count("first presentation")));
    check(event_count("current read drawn") > 100 && event_count("current read retried") > 20 &&
          event_count("current read abandoned") > 0,
          $sformatf("%0d current reads drawn, %0d presented again and %0d abandoned at their time-out",
                    event_count("current read drawn"), event_count("current read retried"),
                    event_count("current read abandoned")));
    check(error_count("tag") == 0, "every operation carries tag {thread, slot}, slot = operation mod 32, to the bank of its line");
    check(error_count("reuse") == 0, "no slot is reused while its time-out is in the bank");
    check(error_count("same line") == 0, "no operation passes an older open operation of its line");
    check(error_count("retry") == 0 && event_count("retry") > 200,
          $sformatf("%0d retries repeat their operation no sooner than 16 cycles", event_count("retry")));
    check(error_count("timeout") == 0 && event_count("timeout") > 20 && event_count("timeout after GO") > 0,
          $sformatf("%0d time-outs, each once, not before TIME + 4,096 and at most %0d after it, %0d after their GO",
                    event_count("timeout"), latest, event_count("timeout after GO")));
    check(error_count("reservation") == 0 && event_count("reserved") > 1000,
          "reservations cover every live operation and never exceed the room");
    check(error_count("stop") == 0, "no operation is issued after the stop");
    check(error_count("idle") == 0, "threads_idle never rises with an operation open");
    check(error_count("reset") == 0 && event_count("reset cycle") > 10, "no port moves in reset");
    check(thread_gap == 5, $sformatf("a thread has an operation taken every 5 cycles at best (shortest gap %0d, %0d for a bank)",
                                     thread_gap, bank_gap));

    $display("port signature %016h", port_signature);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2_000_000);
    $display("[%0d] FAIL: time-out", edge_count);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
