// Composer answer drain testbench
`timescale 1ps / 1ps

module link_composer_tb;

  import mantelet_pkg::*;
  import link_pkg::*;

  // Scoreboard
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

  // Clocks and resets
  logic tx_clk = 1'b0, rx_clk = 1'b0, eng_clk = 1'b0;
  logic tx_reset = 1'b1, rx_reset = 1'b1, eng_reset = 1'b1;

  always #3333 tx_clk = !tx_clk;
  always #3335 rx_clk = !rx_clk;
  always #5556 eng_clk = !eng_clk;

  // Transmit link alone
  logic         event_valid;
  link_event_t  event_word;
  logic [4:0]   event_free;
  logic         rx_trained = 1'b0, rx_peer_trained = 1'b0;
  logic         answer_valid, answer_ready;
  answer_t      answer;
  logic         message_valid, message_ready, completion_valid, completion_ready;
  message_t     message, completion;
  logic         chunk_valid, chunk_ready;
  logic [95:0]  chunk;

  /* verilator lint_off PINCONNECTEMPTY */
  link_transmit dut (
    .tx_clk, .tx_reset, .tx_gear_reset(1'b0), .lane_nibbles(),
    .rx_clk, .rx_reset, .event_valid, .event_word, .event_free, .rx_trained, .rx_peer_trained,
    .time_base_rx(), .answers_sent_rx(),
    .eng_clk, .eng_reset, .answer_valid, .answer_ready, .answer, .message_valid, .message_ready, .message,
    .completion_valid, .completion_ready, .completion, .chunk_valid, .chunk_ready, .chunk,
    .rsp_credit_free(1'b0), .req_credit_free(1'b0),
    .trace_valid(), .trace_flit(), .trace_status(),
    .up_eng(), .next_sequence_eng(), .replay_count(), .answer_count(), .latency_max());
  /* verilator lint_on PINCONNECTEMPTY */

  // Peer: acknowledge every flit sent, and return a credit for every device request
  bit acknowledging = 1'b1;
  int credits_owed = 0;
  int rx_cycle = 0;

  always @(posedge rx_clk) begin
    rx_cycle++;
    event_valid <= 1'b0;
    if (!rx_reset && event_free >= 5'd4 && rx_cycle % 4 == 0 && (acknowledging || credits_owed > 0)) begin
      event_valid <= 1'b1;
      event_word  <= '{acknowledge_valid: acknowledging, acknowledge: dut.next_sequence,
                       device_credit: credits_owed > 0, default: '0};
      if (credits_owed > 0) credits_owed--;
    end
  end

  // Engine: answers arrive one a flit time when asked, two every second flit time, or in a
  // batch, and chunks, completions and device requests are always offered while traffic runs
  bit          arrivals = 1'b0;
  bit          pairs = 1'b0;
  bit          pair_flit = 1'b0;
  bit          traffic = 1'b0;
  int          answers_pending = 0;
  logic [15:0] serial = '0;

  always @(posedge tx_clk)
    if (dut.boundary && arrivals) begin
      pair_flit <= !pair_flit;
      answers_pending += pairs ? (pair_flit ? 2 : 0) : 1;
    end

  always @(posedge eng_clk) begin
    if (answer_valid && answer_ready) begin
      answers_pending--;
      serial <= serial + 16'd1;
    end
    if (eng_reset) begin
      answer_valid     <= 1'b0;
      message_valid    <= 1'b0;
      completion_valid <= 1'b0;
      chunk_valid      <= 1'b0;
    end else begin
      answer_valid     <= answers_pending - int'(answer_valid && answer_ready) > 0;
      answer           <= '{opcode: 4'd4, line: serial + 16'(answer_valid && answer_ready), stamp: 16'd0};
      message_valid    <= traffic;
      message          <= '{opcode: 4'd6, tag: 8'h01, line: 16'h1000, default: '0};
      completion_valid <= traffic;
      completion       <= '{opcode: 4'd11, tag: 8'h02, line: 16'h2000, default: '0};
      chunk_valid      <= traffic;
      chunk            <= {$urandom, $urandom, $urandom};
    end
  end

  // Follow each new flit
  //
  // A backlog starts when three answers wait at the heads and lasts while two wait, as the
  // rules define it. Every flit chosen in a backlog must carry two answers, except the turn
  // after 32 such flits in a row.
  int     flits, answers_sent, chunks_sent, messages_sent, turns;
  int     backlog_flits, backlog_answers, backlog_turns, backlog_chunks, backlog_messages;
  int     backlog_short, backlog_others_waiting, two_answer_run, two_answer_run_longest;
  longint backlog_first_ns, backlog_last_ns;
  bit     backlog_seen, backlog_at_choice, others_at_choice, reset_before;

  task automatic clear_counts();
    flits = 0;
    answers_sent = 0;
    chunks_sent = 0;
    messages_sent = 0;
    turns = 0;
    backlog_flits = 0;
    backlog_answers = 0;
    backlog_turns = 0;
    backlog_chunks = 0;
    backlog_messages = 0;
    backlog_short = 0;
    backlog_others_waiting = 0;
    two_answer_run_longest = 0;
    backlog_first_ns = 0;
    backlog_last_ns = 0;
  endtask

  always @(posedge tx_clk) begin
    int waiting;
    waiting = int'(dut.answer_heads.count) + int'(dut.answer_heads.staged);
    backlog_seen = !reset_before && (waiting >= 3 || (backlog_seen && waiting >= 2));
    reset_before = dut.composer_reset;
    if (!dut.boundary) begin
      backlog_at_choice = backlog_seen;
      others_at_choice  = dut.chunk_one || dut.ready_one;
    end else if (dut.decided == dut.SEND_NEW) begin
      flits++;
      answers_sent += int'(dut.decided_answers);
      chunks_sent += int'(dut.decided_data);
      messages_sent += int'(dut.completion_pop) + int'(dut.request_pop);
      credits_owed += int'(dut.request_pop);
      if (dut.decided_rule == dut.RULE_TURN) turns++;
      if (backlog_at_choice) begin
        if (backlog_flits == 0) backlog_first_ns = $time / 1000;
        backlog_last_ns = $time / 1000;
        backlog_flits++;
        backlog_answers += int'(dut.decided_answers);
        backlog_chunks += int'(dut.decided_data);
        backlog_messages += int'(dut.completion_pop) + int'(dut.request_pop);
        backlog_others_waiting += int'(others_at_choice);
        if (dut.decided_rule == dut.RULE_TURN) begin
          backlog_turns++;
          $display("[%0t ns] turn after %0d two-answer flits with %0d answers at the heads: %0d chunk, %0d messages",
                   $time / 1000, two_answer_run, waiting, dut.decided_data,
                   int'(dut.completion_pop) + int'(dut.request_pop));
        end
        if (dut.decided_answers != 2'd2 && two_answer_run < 32) backlog_short++;
      end
      two_answer_run = backlog_at_choice && dut.decided_answers == 2'd2 && two_answer_run < 32 ? two_answer_run + 1 : 0;
      if (two_answer_run > two_answer_run_longest) two_answer_run_longest = two_answer_run;
    end
  end

  // Count the turns that each answer waits
  //
  // An answer waits from the edge at which the head queue takes it from the crossing, as the
  // top-level testbench counts it. Every new flit chosen after that which leaves it behind and
  // carries fewer than two answers is a turn for it.
  int answer_turns [$];
  int waiting_at_choice, turns_most, answers_over, message_turns_leaving;

  always @(posedge tx_clk) begin
    if (dut.answer_reset) begin
      answer_turns.delete();
    end else begin
      if (!dut.boundary) begin
        waiting_at_choice = answer_turns.size();
      end else if (dut.decided == dut.SEND_NEW) begin
        int taken;
        taken = int'(dut.decided_answers);
        if (taken < 2)
          for (int i = taken; i < waiting_at_choice; i++) answer_turns[i]++;
        if (dut.decided_rule == dut.RULE_TURN && !dut.decided_data && waiting_at_choice > taken)
          message_turns_leaving++;
        repeat (taken) begin
          if (answer_turns[0] > turns_most) turns_most = answer_turns[0];
          if (answer_turns[0] > 1) answers_over++;
          void'(answer_turns.pop_front());
        end
      end
      if (dut.answer_fifo_valid && dut.answer_fifo_ready) answer_turns.push_back(0);
    end
  end

  task automatic clear_turns();
    turns_most = 0;
    answers_over = 0;
    message_turns_leaving = 0;
  endtask

  task automatic report(input string phase);
    $display("[%0t ns] %s: %0d new flits, %0d answers, %0d chunks, %0d messages, %0d turns", $time / 1000, phase,
             flits, answers_sent, chunks_sent, messages_sent, turns);
    $display("[%0t ns] %s: answers waited %0d turns at most, %0d waited more than one, %0d message turns left an answer waiting",
             $time / 1000, phase, turns_most, answers_over, message_turns_leaving);
    $display("[%0t ns] %s: backlog from %0d to %0d ns, %0d flits (%0d with a chunk or message waiting), %0d answers, %0d turns, %0d chunks, %0d messages, %0d flits short of two answers, %0d two-answer flits in a row at most",
             $time / 1000, phase, backlog_first_ns, backlog_last_ns, backlog_flits, backlog_others_waiting,
             backlog_answers, backlog_turns, backlog_chunks, backlog_messages, backlog_short, two_answer_run_longest);
  endtask

  // Stop the acknowledges until the window is full, then queue a batch of answers behind it
  task automatic fill_behind_window(input int count);
    acknowledging = 1'b0;
    arrivals = 1'b0;
    wait (dut.window_full);
    #200000;
    answers_pending += count;
    wait (answers_pending == 0);
    #500000;
    $display("[%0t ns] %0d answers queued behind a full window, chunks %0d and messages %0d waiting", $time / 1000,
             count, dut.chunk_one, dut.ready_one);
  endtask

  // Test sequence
  initial begin
    clear_counts();
    #200000;
    tx_reset = 1'b0;
    rx_reset = 1'b0;
    eng_reset = 1'b0;
    #1000000;
    rx_trained = 1'b1;
    rx_peer_trained = 1'b1;
    wait (dut.link_state == dut.UP);
    $display("[%0t ns] link up", $time / 1000);

    // One answer a flit beside chunks and messages
    traffic = 1'b1;
    arrivals = 1'b1;
    #1000000;
    clear_counts();
    clear_turns();
    #3000000;
    report("one answer a flit");
    check(backlog_flits == 0 && turns > 0 && chunks_sent > 0 && messages_sent > 0,
          "steady: answers, chunks and messages share the flits without a backlog");
    check(answers_over == 0, "steady: no answer waits more than one turn");

    // Two answers every second flit time, so that a message turn often finds two answers
    // waiting. It carries the older, and the younger must leave in the next flit, not wait a
    // data turn as well.
    pairs = 1'b1;
    #1000000;
    clear_counts();
    clear_turns();
    #4000000;
    report("two answers every second flit");
    check(message_turns_leaving > 10 && answers_over == 0,
          "pairs: the answer that a message turn leaves waits no second turn");
    check(chunks_sent > 10 && messages_sent > 10, "pairs: chunks and messages move");
    pairs = 1'b0;
    arrivals = 1'b0;
    wait (answers_pending == 0);
    #500000;

    // A full snoop budget of answers, nothing arriving while it drains
    fill_behind_window(56);
    clear_counts();
    clear_turns();
    acknowledging = 1'b1;
    #2000000;
    report("56 answers behind the window");
    check(backlog_answers == 56 && backlog_flits == 28 && backlog_short == 0 && backlog_others_waiting == 28,
          "drain: 56 answers leave in 28 flits while chunks and messages wait");
    check(answers_over == 0, "drain: no answer waits more than one turn");
    check(chunks_sent - backlog_chunks > 10 && messages_sent - backlog_messages > 10,
          "drain: chunks and messages move after the drain");

    // A backlog of 60 answers with one more arriving each flit, so it drains at one a flit net
    // and the run of two-answer flits is cut after 32 to give a chunk or message its turn
    fill_behind_window(60);
    clear_counts();
    clear_turns();
    acknowledging = 1'b1;
    arrivals = 1'b1;
    #3000000;
    report("60 answers behind the window, one arriving each flit");
    check(backlog_flits > 40 && backlog_short == 0 && two_answer_run_longest == 32,
          "drain: two answers in every flit, 32 in a row at most");
    check(backlog_turns > 0 && backlog_chunks + backlog_messages > 0,
          "drain: a chunk or message leaves in the middle of the drain");
    check(answers_over == 0, "drain: no answer waits more than one turn across the turn inside the drain");
    check(chunks_sent - backlog_chunks > 10 && messages_sent - backlog_messages > 10,
          "drain: chunks and messages move after the drain");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a hung run
  initial begin
    #40000000;
    $display("[%0t ns] FAIL: time limit reached", $time / 1000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
