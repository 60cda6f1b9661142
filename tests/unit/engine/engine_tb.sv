// Coherence engine testbench

module engine_tb;

  import mantelet_pkg::*;
  import engine_pkg::*;

  localparam logic [7:0] PROBE_TAG = 8'hFF;
  localparam int SWEEP_CYCLES = 8192;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #5 clock = !clock;

  // ---------------------------------------------------------------------------------------------
  // Engine under test

  logic       flit_valid = 1'b0;
  logic       flit_ready;
  rx_flit_t   flit = '0;
  logic       answer_valid;
  logic       answer_ready = 1'b1;
  answer_t    answer;
  logic       message_valid;
  logic       message_ready = 1'b1;
  message_t   message;
  logic       rsp_credit_free;
  logic       req_credit_free;
  logic       write_credit_free = 1'b0;
  logic       dev_req_credit = 1'b0;
  logic       log_valid;
  logic       log_ready = 1'b1;
  log_entry_t log_entry;
  logic [8:1][4:0] log_dropped;
  logic [4:0]      log_dropped_total;
  logic       snp_cur_enable = 1'b0;
  logic       engine_sweep = 1'b0;
  logic       sweeping;

  logic [BANKS-1:0]           thread_valid = '0;
  logic [BANKS-1:0]           thread_ready;
  thread_op_t [BANKS-1:0]     thread_op = '0;
  logic [BANKS-1:0]           check_valid = '0;
  logic [BANKS-1:0]           check_ready;
  write_check_t [BANKS-1:0]   check = '0;
  logic [BANKS-1:0]           cache_valid;
  cache_action_t [BANKS-1:0]  cache_action;
  logic [BANKS-1:0]           cache_free = '1;
  logic [BANKS-1:0]           result_valid;
  logic [31:0]                inbound_time = 32'h00ABCDEF;
  thread_result_t [BANKS-1:0] thread_result;
  logic                       chunk_in_valid;
  logic [2:0]                 chunk_in_index;
  logic [15:0]                chunk_in_line;
  logic [95:0]                chunk_in;
  logic                       cache_sweep_request;
  logic                       cache_flushing = 1'b0;
  logic                       request_sent_valid;
  logic [7:0]                 request_sent_tag;
  logic [15:0]                request_sent_time;
  logic [15:0]                deadline_time;
  logic [31:0]                current_switch;
  logic [31:0]                current_forwards;

`ifdef ENGINE_CORE
  engine_core dut (
    .clock               (clock),
    .reset               (reset),
`else
  mantelet_engine dut (
    .eng_clk             (clock),
    .eng_reset           (reset),
`endif
    .engine_sweep        (engine_sweep),
    .sweeping            (sweeping),
    .cache_sweep_request (cache_sweep_request),
    .cache_flushing      (cache_flushing),
    .flit_valid          (flit_valid),
    .flit_ready          (flit_ready),
    .flit                (flit),
    .answer_valid        (answer_valid),
    .answer_ready        (answer_ready),
    .answer              (answer),
    .message_valid       (message_valid),
    .message_ready       (message_ready),
    .message             (message),
    .rsp_credit_free     (rsp_credit_free),
    .req_credit_free     (req_credit_free),
    .write_credit_free   (write_credit_free),
    .dev_req_credit      (dev_req_credit),
    .log_valid           (log_valid),
    .log_ready           (log_ready),
    .log_entry           (log_entry),
    .log_dropped         (log_dropped),
    .log_dropped_total   (log_dropped_total),
    .snp_cur_enable      (snp_cur_enable),
    .current_switch      (current_switch),
    .current_forwards    (current_forwards),
    .inbound_time        (inbound_time),
    .memory_open         (1'b1),
    .thread_valid        (thread_valid),
    .thread_ready        (thread_ready),
    .thread_op           (thread_op),
    .cache_free          (cache_free),
    .check_valid         (check_valid),
    .check_ready         (check_ready),
    .check               (check),
    .cache_valid         (cache_valid),
    .cache_action        (cache_action),
    .result_valid        (result_valid),
    .thread_result       (thread_result),
    .request_sent_valid  (request_sent_valid),
    .request_sent_tag    (request_sent_tag),
    .request_sent_time   (request_sent_time),
    .deadline_time       (deadline_time),
    .chunk_in_valid      (chunk_in_valid),
    .chunk_in_index      (chunk_in_index),
    .chunk_in_line       (chunk_in_line),
    .chunk_in            (chunk_in)
  );

`ifdef ENGINE_CORE
`define BANK_OF(b) dut.bank[b].bank
`else
`define BANK_OF(b) dut.core.bank[b].bank
`endif

  // Sum the forwarding checks of every bank
  int unsigned forward_errors [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : forward
    assign forward_errors[b] = `BANK_OF(b).forward_errors;
  end

  // Watch each bank's sweeps
  logic [BANKS-1:0] bank_sweeping;
  logic [BANKS-1:0] bank_card_sweep;
  logic [BANKS-1:0] bank_sweep_pass;

  for (genvar b = 0; b < BANKS; b++) begin : sweep_watch
    assign bank_sweeping[b]   = `BANK_OF(b).sweeping;
    assign bank_card_sweep[b] = `BANK_OF(b).card_sweep;
    assign bank_sweep_pass[b] = `BANK_OF(b).pick_sweep;
  end

  function automatic int unsigned forward_error_total();
    int unsigned total = 0;
    for (int b = 0; b < BANKS; b++)
      total += forward_errors[b];
    return total;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Drivers

  // Start the flit indexes just below a wrap of 32 bits, so the log's rebuilt indexes cross it
  localparam logic [31:0] INDEX_BASE = 32'hFFFF_FF80;

  rx_flit_t    flits [$];
  int unsigned accepted;
  int unsigned pushed;
  int unsigned cycle;
  int unsigned flit_stalls;

  typedef struct {
    int         gap;
    thread_op_t op;
  } thread_item_t;

  thread_item_t thread_items [BANKS][$];
  int           thread_idle [BANKS];
  write_check_t checks [BANKS][$];

  // Present inputs away from the active edge
  always @(negedge clock) begin
    rx_flit_t next;
    flit_valid <= flits.size() != 0;
    if (flits.size() != 0) begin
      next       = flits[0];
      next.index = INDEX_BASE + accepted;
      next.stamp = 16'h8000 | 16'(accepted);
      next.arrival = inbound_time[15:0];
      flit       <= next;
    end
    for (int b = 0; b < BANKS; b++) begin
      thread_valid[b] <= thread_items[b].size() != 0 && thread_idle[b] >= thread_items[b][0].gap;
      if (thread_items[b].size() != 0)
        thread_op[b] <= thread_items[b][0].op;
      check_valid[b] <= checks[b].size() != 0;
      if (checks[b].size() != 0)
        check[b] <= checks[b][0];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Recorders

  answer_t        answers [$];
  int unsigned    answer_cycles [$];
  int unsigned    accept_cycles [$];
  log_entry_t     logs [$];
  int unsigned    dropped [1:8];
  int unsigned    dropped_total;
  message_t       messages [$];
  int unsigned    response_credits;
  int unsigned    host_credits;
  int unsigned    last_activity;
  logic           sweeping_before;
  int unsigned    sweep_starts;
  int unsigned    sweep_cycles;
  int unsigned    sweep_end_cycle;
  int unsigned    sweep_request_cycle;
  int unsigned    sweep_accepts;
  int unsigned    card_sweep_cycles [BANKS];
  int unsigned    sweep_passes [BANKS];
  int unsigned    bank_sweep_end [BANKS];
  int unsigned    thread_taken [BANKS];
  cache_action_t  cache_actions [$];
  thread_result_t results [$];
  int unsigned    chunks;
  int unsigned    owed;
  int unsigned    last_action_cycle;
  int unsigned    flush_actions;
  int unsigned    first_sweep_pass [BANKS];

  // ---------------------------------------------------------------------------------------------
  // Cache flush
  //
  // The cache raises flushing in the cycle after the request and holds it while it writes back.

  localparam int FLUSH_CYCLES = 40;

  int unsigned flush_left;
  int unsigned flush_requests;
  int unsigned flush_request_cycle;
  int unsigned flush_end_cycle;

  // Follow the engine's own reset, which it registers once beside each bank and shared block
  logic engine_in_reset = 1'b1;

  always @(posedge clock)
    engine_in_reset <= reset;

  always @(posedge clock)
    if (engine_in_reset) begin
      cache_flushing <= 1'b0;
      flush_left     <= 0;
    end else if (cache_sweep_request) begin
      cache_flushing      <= 1'b1;
      flush_left          <= FLUSH_CYCLES;
      flush_requests      <= flush_requests + 1;
      flush_request_cycle <= cycle;
    end else if (flush_left > 1)
      flush_left <= flush_left - 1;
    else if (cache_flushing) begin
      cache_flushing  <= 1'b0;
      flush_left      <= 0;
      flush_end_cycle <= cycle;
    end

  // Record nothing while the engine is in reset, when the outputs still hold their power-up values
  always @(posedge clock) begin
    cycle <= cycle + 1;
    sweeping_before <= sweeping;
    if (!engine_in_reset) begin
      if (flit_valid && flit_ready && sweeping)
        sweep_accepts <= sweep_accepts + 1;
      if (sweeping)
        sweep_cycles <= sweep_cycles + 1;
      if (sweeping && !sweeping_before)
        sweep_starts <= sweep_starts + 1;
      if (!sweeping && sweeping_before)
        sweep_end_cycle <= cycle;
      if (engine_sweep)
        sweep_request_cycle <= cycle;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_card_sweep[b])
          card_sweep_cycles[b] <= card_sweep_cycles[b] + 1;
        if (bank_sweep_pass[b]) begin
          sweep_passes[b] <= sweep_passes[b] + 1;
          if (sweep_passes[b] == 0)
            first_sweep_pass[b] <= cycle;
        end
        if (!bank_sweeping[b])
          bank_sweep_end[b] <= bank_sweep_end[b] == 0 ? cycle : bank_sweep_end[b];
        else
          bank_sweep_end[b] <= 0;
      end
      if (flit_valid && flit_ready) begin
        void'(flits.pop_front());
        accepted <= accepted + 1;
        accept_cycles.push_back(cycle);
      end
      if (flit_valid && !flit_ready)
        flit_stalls <= flit_stalls + 1;
      if (answer_valid && answer_ready) begin
        answers.push_back(answer);
        answer_cycles.push_back(cycle);
      end
      if (log_valid && log_ready)
        logs.push_back(log_entry);
      for (int c = 1; c <= 8; c++)
        dropped[c] <= dropped[c] + 32'(log_dropped[c]);
      dropped_total <= dropped_total + 32'(log_dropped_total);
      if (message_valid && message_ready)
        messages.push_back(message);
      if (rsp_credit_free)
        response_credits <= response_credits + 1;
      if (req_credit_free)
        host_credits <= host_credits + 1;
      if ((answer_valid && answer_ready) || (log_valid && log_ready) || (message_valid && message_ready) ||
          flit_valid)
        last_activity <= cycle;
      for (int b = 0; b < BANKS; b++) begin
        if (thread_valid[b] && thread_ready[b]) begin
          void'(thread_items[b].pop_front());
          thread_idle[b]   <= 0;
          thread_taken[b] <= cycle;
        end else
          thread_idle[b] <= thread_idle[b] + 1;
        if (check_valid[b] && check_ready[b])
          void'(checks[b].pop_front());
        if (cache_valid[b]) begin
          cache_actions.push_back(cache_action[b]);
          last_action_cycle <= cycle;
        end
        if (cache_valid[b] && (cache_sweep_request || cache_flushing))
          flush_actions <= flush_actions + 1;
        if (cache_valid[b] && cache_action[b].kind == CACHE_OWED)
          owed <= owed + 1;
        if (result_valid[b])
          results.push_back(thread_result[b]);
        if (thread_valid[b] || cache_valid[b] || result_valid[b])
          last_activity <= cycle;
      end
      if (chunk_in_valid)
        chunks <= chunks + 1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Expectations and results

  answer_t     expected_answers [$];
  log_entry_t  expected_logs [$];
  int unsigned expected_dropped [1:8];
  message_t    expected_messages [$];
  int unsigned test_errors;
  int unsigned passed;
  int unsigned failed;
  string       test_name;

  function automatic void fail(string text);
    test_errors++;
    $display("  %s: %s", test_name, text);
  endfunction

  function automatic state_word_t word(logic [1:0] dev, logic [1:0] host, logic bias, logic busy,
                                       int unsigned version);
    return '{dev: dev, host: host, bias: bias, busy: busy, ver: 12'(version)};
  endfunction

  function automatic message_t slot(logic [3:0] opcode, logic [7:0] tag, logic [15:0] line,
                                    logic [1:0] state = 2'd0);
    return '{opcode: opcode, tag: tag, line: line, state: state, zero: '0};
  endfunction

  // Queue one message flit and return the index it will carry
  function automatic int unsigned send(message_t first, message_t second = '0);
    rx_flit_t f;
    f       = '0;
    f.kind  = FLIT_MSG;
    f.body  = {first, second};
    flits.push_back(f);
    pushed++;
    return pushed - 1;
  endfunction

  function automatic int unsigned send_chunk(logic [2:0] index, logic [15:0] line);
    rx_flit_t f;
    f                = '0;
    f.kind           = FLIT_DATA;
    f.body[95:93]    = index;
    f.body[87:72]    = line;
    f.body[71:0]     = {4'(index), 68'h5A5A5A5A5A5A5A5A5};
    flits.push_back(f);
    pushed++;
    return pushed - 1;
  endfunction

  function automatic void expect_answer(logic [3:0] opcode, logic [15:0] line, int unsigned index);
    expected_answers.push_back('{opcode: opcode, line: line, stamp: 16'h8000 | 16'(index)});
  endfunction

  // Keep rules of the log sources: the decoder keeps the first entry of each flit, and a bank a
  // burst of entries and then one for every RATE flit indexes or TIME counts
  typedef struct {
    logic [31:0] highest;
    int          allowance;
  } allowance_t;

  allowance_t  message_allowance [BANKS];
  allowance_t  timeout_allowance [BANKS];
  logic [31:0] decoder_flit;
  bit          decoder_flit_seen;

  // Start the rules and the counts again, as a reset does
  task automatic clear_allowances();
    for (int b = 0; b < BANKS; b++) begin
      message_allowance[b] = '{highest: '0, allowance: (MESSAGE_BURST - 1) * MESSAGE_RATE};
      timeout_allowance[b] = '{highest: '0, allowance: (TIMEOUT_BURST - 1) * TIMEOUT_RATE};
    end
    decoder_flit_seen = 1'b0;
    for (int c = 1; c <= 8; c++) begin
      expected_dropped[c] = 0;
      dropped[c] <= 0;
    end
    dropped_total <= 0;
  endtask

  // Grow an allowance by the advance of the highest index
  function automatic allowance_t grown(allowance_t allowance, logic [31:0] index, int burst, int rate);
    allowance_t next;
    int         full;
    next = allowance;
    full = (burst - 1) * rate;
    if ($signed(index - next.highest) > 0) begin
      next.allowance = index - next.highest >= 32'(full + rate) ? full
                     : next.allowance + int'(index - next.highest) > full ? full
                     : next.allowance + int'(index - next.highest);
      next.highest = index;
    end
    return next;
  endfunction

  function automatic bit allowance_keeps(ref allowance_t allowance, input logic [31:0] index, input int burst,
                                         input int rate, input bit update = 1'b1);
    allowance_t next;
    next = grown(allowance, index, burst, rate);
    if (next.allowance < 0)
      return 1'b0;
    next.allowance -= rate;
    if (update)
      allowance = next;
    return 1'b1;
  endfunction

  function automatic bit keeps(log_entry_t entry);
    if (entry.thread == 4'd8 && (entry.opcode >= 4'd8 || entry.opcode == 4'd0)) begin
      bit first;
      first = !decoder_flit_seen || entry.index != decoder_flit;
      decoder_flit_seen = 1'b1;
      decoder_flit = entry.index;
      return first;
    end
    if (entry.thread == 4'd8)
      return allowance_keeps(message_allowance[entry.line[2:0]], entry.index, MESSAGE_BURST, MESSAGE_RATE);
    return allowance_keeps(timeout_allowance[entry.line[2:0]], entry.index, TIMEOUT_BURST, TIMEOUT_RATE);
  endfunction

  function automatic void expect_log(logic [3:0] class_code, logic [3:0] thread, logic [3:0] opcode,
                                     state_word_t word_before, logic [15:0] line, logic [15:0] detail,
                                     int unsigned index);
    log_entry_t entry;
    entry = '{class_code: class_code, thread: thread, opcode: opcode, zero: 2'd0, state_before: word_before,
              line: line, detail: detail, index: thread == 4'd8 ? INDEX_BASE + index : index};
    if (keeps(entry))
      expected_logs.push_back(entry);
    else
      expected_dropped[class_code]++;
  endfunction

  function automatic void expect_message(logic [3:0] opcode, logic [7:0] tag, logic [15:0] line);
    expected_messages.push_back(slot(opcode, tag, line));
  endfunction

  // Send a grant that opens no request, which logs the word without changing it. When the bank's
  // allowance would not keep the entry, empty flits first carry the index on until it would.
  function automatic void probe(logic [15:0] line, state_word_t expected);
    int unsigned index;
    while (!allowance_keeps(message_allowance[line[2:0]], INDEX_BASE + pushed, MESSAGE_BURST, MESSAGE_RATE, 1'b0))
      void'(send('0));
    index = send(slot(OP_GO, PROBE_TAG, line, ST_S));
    expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO, expected, line, {8'd0, PROBE_TAG}, index);
  endfunction

  // Wait until every driver is empty and the outputs have been quiet for a while
  task automatic settle(int quiet = 60);
    forever begin
      @(posedge clock);
      if (flits.size() == 0 && cycle - last_activity > quiet
          && thread_items[0].size() == 0 && thread_items[1].size() == 0 && thread_items[2].size() == 0
          && thread_items[3].size() == 0 && thread_items[4].size() == 0 && thread_items[5].size() == 0
          && thread_items[6].size() == 0 && thread_items[7].size() == 0
         )
        break;
    end
  endtask

  // Compare per source, since the order between banks and the decoder is free
  function automatic int source_of_log(log_entry_t entry);
    if (entry.opcode >= 4'd8 || (entry.opcode == 4'd0 && entry.thread == 4'd8))
      return BANKS;
    return int'(entry.line[2:0]);
  endfunction

  function automatic void compare_answers();
    for (int b = 0; b < BANKS; b++) begin
      answer_t got [$];
      answer_t want [$];
      foreach (answers[i])
        if (answers[i].line[2:0] == 3'(b))
          got.push_back(answers[i]);
      foreach (expected_answers[i])
        if (expected_answers[i].line[2:0] == 3'(b))
          want.push_back(expected_answers[i]);
      if (got.size() != want.size())
        fail($sformatf("bank %0d gave %0d answers, expected %0d", b, got.size(), want.size()));
      for (int i = 0; i < got.size() && i < want.size(); i++)
        if (got[i] != want[i])
          fail($sformatf("bank %0d answer %0d is %0d line %04x stamp %04x, expected %0d line %04x stamp %04x",
                         b, i, got[i].opcode, got[i].line, got[i].stamp,
                         want[i].opcode, want[i].line, want[i].stamp));
    end
  endfunction

  function automatic string show_log(log_entry_t e);
    return $sformatf("class %0d thread %0d opcode %0d word %05x line %04x detail %04x index %0d",
                     e.class_code, e.thread, e.opcode, e.state_before, e.line, e.detail, e.index);
  endfunction

  function automatic void compare_logs();
    for (int source = 0; source <= BANKS; source++) begin
      log_entry_t got [$];
      log_entry_t want [$];
      foreach (logs[i])
        if (source_of_log(logs[i]) == source)
          got.push_back(logs[i]);
      foreach (expected_logs[i])
        if (source_of_log(expected_logs[i]) == source)
          want.push_back(expected_logs[i]);
      if (got.size() != want.size())
        fail($sformatf("source %0d gave %0d log entries, expected %0d", source, got.size(), want.size()));
      for (int i = 0; i < got.size() || i < want.size(); i++)
        if (i >= got.size())
          fail($sformatf("missing log entry: %s", show_log(want[i])));
        else if (i >= want.size())
          fail($sformatf("extra log entry: %s", show_log(got[i])));
        else if (got[i] != want[i])
          fail($sformatf("log entry %0d of source %0d is %s, expected %s", i, source,
                         show_log(got[i]), show_log(want[i])));
    end
  endfunction

  // Every entry not kept must be counted by its class
  function automatic void compare_dropped();
    int unsigned total;
    total = 0;
    for (int c = 1; c <= 8; c++) begin
      total += expected_dropped[c];
      if (dropped[c] != expected_dropped[c])
        fail($sformatf("%0d entries of class %0d not kept, expected %0d", dropped[c], c, expected_dropped[c]));
    end
    if (dropped_total != total)
      fail($sformatf("%0d entries not kept in all, expected %0d", dropped_total, total));
  endfunction

  function automatic void compare_messages();
    if (messages.size() != expected_messages.size())
      fail($sformatf("%0d messages sent, expected %0d", messages.size(), expected_messages.size()));
    for (int i = 0; i < messages.size() && i < expected_messages.size(); i++)
      if (messages[i] != expected_messages[i])
        fail($sformatf("message %0d is %0d tag %02x line %04x, expected %0d tag %02x line %04x", i,
                       messages[i].opcode, messages[i].tag, messages[i].line,
                       expected_messages[i].opcode, expected_messages[i].tag, expected_messages[i].line));
  endfunction

  function automatic void clear_sweep_counts();
    sweep_starts  = 0;
    sweep_cycles  = 0;
    sweep_accepts = 0;
    for (int b = 0; b < BANKS; b++) begin
      card_sweep_cycles[b] = 0;
      sweep_passes[b]      = 0;
    end
    flush_requests = 0;
    flush_actions  = 0;
  endfunction

  // Check that each bank swept every line exactly once, by the given sweep
  function automatic void check_sweep_counts(logic card);
    for (int b = 0; b < BANKS; b++)
      if (card ? card_sweep_cycles[b] != SWEEP_CYCLES || sweep_passes[b] != 0
               : sweep_passes[b] != SWEEP_CYCLES || card_sweep_cycles[b] != 0)
        fail($sformatf("bank %0d swept %0d lines by reset and %0d by passes", b, card_sweep_cycles[b],
                       sweep_passes[b]));
  endfunction

  // Start a test from a swept engine
  task automatic begin_test(string name);
    test_name   = name;
    test_errors = 0;
    $display("test %s", name);
    reset <= 1'b1;
    repeat (4) @(posedge clock);
    flits.delete();
    answers.delete();
    answer_cycles.delete();
    accept_cycles.delete();
    logs.delete();
    messages.delete();
    expected_answers.delete();
    expected_logs.delete();
    expected_messages.delete();
    clear_allowances();
    accepted         = 0;
    pushed           = 0;
    flit_stalls      = 0;
    response_credits = 0;
    host_credits     = 0;
    write_credit_free = 1'b0;
    snp_cur_enable   = 1'b0;
    answer_ready     = 1'b1;
    log_ready        = 1'b1;
    message_ready    = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      thread_items[b].delete();
      checks[b].delete();
    end
    cache_actions.delete();
    results.delete();
    chunks = 0;
    owed   = 0;
    reset <= 1'b0;
    @(posedge clock);
    wait (flit_ready);
    @(posedge clock);
    clear_sweep_counts();
  endtask

  // Report the cycles from taking a snoop's flit to offering its answer
  function automatic void show_latency();
    int unsigned shortest = '1;
    int unsigned longest  = 0;
    foreach (answers[i]) begin
      int unsigned taken;
      taken = accept_cycles[answers[i].stamp[14:0]];
      shortest = answer_cycles[i] - taken < shortest ? answer_cycles[i] - taken : shortest;
      longest  = answer_cycles[i] - taken > longest ? answer_cycles[i] - taken : longest;
    end
    $display("  answers offered %0d to %0d cycles after their flits were taken", shortest, longest);
  endfunction

  task automatic end_test();
    settle();
    compare_answers();
    compare_logs();
    compare_dropped();
    compare_messages();
    if (sweep_accepts != 0)
      fail($sformatf("%0d flits taken while the engine was sweeping", sweep_accepts));
    if (forward_error_total() != 0)
      fail($sformatf("%0d times a pass saw a word or a table entry other than what earlier passes left",
                     forward_error_total()));
    if (test_errors == 0) begin
      passed++;
      $display("  pass");
    end else begin
      failed++;
      $display("  FAIL (%0d errors)", test_errors);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Thread-side helpers

  function automatic void thread_operation(logic [1:0] kind, logic [7:0] tag, logic [15:0] line,
                                           int gap = 0);
    thread_item_t item;
    item.gap = gap;
    item.op  = '{kind: kind, current: 1'b0, thread: tag[7:5], slot: tag[4:0], line: line, reserved: 1'b1};
    thread_items[line[2:0]].push_back(item);
  endfunction

  // Own a host-bias line: a write asks for ownership and the grant completes it
  task automatic make_modified(logic [15:0] line, logic [7:0] tag);
    thread_operation(THREAD_WRITE, tag, line);
    expect_message(OP_RD_OWN, tag, line);
    settle(20);
    void'(send(slot(OP_GO, tag, line, ST_E)));
    settle(20);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests

  localparam state_word_t RESET_WORD = STATE_RESET;

  task automatic test_sweep();
    int unsigned start;
    int unsigned index;
    test_name   = "sweep";
    test_errors = 0;
    $display("test %s", test_name);
    reset <= 1'b1;
    repeat (4) @(posedge clock);
    clear_sweep_counts();
    clear_allowances();
    reset <= 1'b0;
    start = cycle;
    // Offer an operation on the last line swept, to be taken in the first cycle after the sweep
    thread_operation(THREAD_READ, 8'h21, 16'hFFFF);
    expect_message(OP_RD_SHARED, 8'h21, 16'hFFFF);
    // Offer a flit to be taken in the first cycle that flits are accepted
    index = send(slot(OP_SNP_DATA, 8'd0, 16'h0000), slot(OP_SNP_INV, 8'd0, 16'hFFFF));
    expect_answer(OP_RSP_I, 16'h0000, index);
    expect_answer(OP_RSP_I, 16'hFFFF, index);
    @(posedge clock);
    while (!flit_ready) begin
      if (thread_valid[7] && thread_ready[7] && cycle - start < SWEEP_CYCLES)
        fail("a thread operation was taken during the sweep");
      @(posedge clock);
    end
    if (cycle - start < SWEEP_CYCLES || cycle - start > SWEEP_CYCLES + 8)
      fail($sformatf("flits refused for %0d cycles, expected %0d", cycle - start, SWEEP_CYCLES));
    else
      $display("  flits refused for %0d cycles after reset", cycle - start);
    settle();
    check_first_access();
    check_sweep_counts(1'b1);
    show_latency();
    probe(16'h0000, RESET_WORD);
    probe(16'hFFF8, RESET_WORD);
    probe(16'h1234, RESET_WORD);
    probe(16'hFFFF, word(DEV_I, HOST_U, 1'b0, 1'b1, 0));
    end_test();
  endtask

  // The flit offered throughout a sweep must be taken in the first cycle after it
  function automatic void check_first_access();
    if (accept_cycles.size() == 0)
      fail("no flit was taken after the sweep");
    else if (accept_cycles[0] != sweep_end_cycle)
      fail($sformatf("first flit taken in cycle %0d, the sweep ended in cycle %0d", accept_cycles[0],
                     sweep_end_cycle));
    else
      $display("  first flit taken in the first cycle after the sweep");
  endfunction

  // Queue a snoop stream that reaches every bank: a snoop of line 0x1100 + k in slot 0, and of an
  // untracked line of another bank in slot 1
  task automatic snoop_stream(int flit_count);
    for (int i = 0; i < flit_count; i++)
      void'(send(slot(OP_SNP_DATA, 8'd0, 16'h1100 + 16'(i % 8)),
                 slot(OP_SNP_INV, 8'd0, 16'h2000 + 16'(8 * i) + 16'((i + 4) % 8))));
  endtask

  task automatic test_card_reset();
    int unsigned index;
    int unsigned left;
    begin_test("card reset in mid-traffic");
    make_modified(16'h1101, 8'h02);
    snoop_stream(40);
    wait (accepted >= 12);
    @(negedge clock);
    reset <= 1'b1;
    @(negedge clock);
    reset <= 1'b0;
    clear_sweep_counts();
    // Restart the records, keeping the flits not yet taken on offer
    left = flits.size();
    answers.delete();
    answer_cycles.delete();
    accept_cycles.delete();
    logs.delete();
    messages.delete();
    expected_answers.delete();
    expected_logs.delete();
    expected_messages.delete();
    clear_allowances();
    accepted = 0;
    pushed   = left;
    settle();
    $display("  %0d flits were waiting at the reset, sweep lasted %0d cycles", left, sweep_cycles);
    check_first_access();
    check_sweep_counts(1'b1);
    // Every word is the reset word again
    for (int i = 0; i < int'(left); i++) begin
      int unsigned taken;
      taken = 40 - left + i;
      expect_answer(OP_RSP_I, 16'h1100 + 16'(taken % 8), i);
      expect_answer(OP_RSP_I, 16'h2000 + 16'(8 * taken) + 16'((taken + 4) % 8), i);
    end
    probe(16'h1101, RESET_WORD);
    end_test();
  endtask

  task automatic test_engine_sweep();
    localparam int STREAM_FLITS = 96;
    int unsigned index;
    int unsigned first_request;
    logic        seen [8];
    begin_test("engine sweep in mid-traffic");
    // Own one line in each bank, leave a device-bias line at version 2 and a request open
    for (int k = 0; k < 8; k++)
      make_modified(16'h1100 + 16'(k), 8'(8'h90 + k));
    make_modified(16'h1203, 8'h98);
    thread_operation(THREAD_FLIP, 8'h99, 16'h1203);
    expect_message(OP_FLIP_REQ, 8'h99, 16'h1203);
    settle(20);
    void'(send(slot(OP_GO_FLIP, 8'h99, 16'h1203)));
    settle(20);
    thread_operation(THREAD_WRITE, 8'h9A, 16'h1203);
    thread_operation(THREAD_READ, 8'h9B, 16'h1305);
    expect_message(OP_RD_SHARED, 8'h9B, 16'h1305);
    settle(20);
    accept_cycles.delete();
    answers.delete();
    answer_cycles.delete();
    expected_answers.delete();
    // Ask for the sweep while snoops arrive and their answers are held, so the banks still hold
    // snoops from before the request, and ask again while the sweep runs
    index = pushed;
    answer_ready <= 1'b0;
    snoop_stream(STREAM_FLITS);
    wait (accepted >= index + 80);
    @(negedge clock);
    engine_sweep <= 1'b1;
    @(negedge clock);
    engine_sweep <= 1'b0;
    first_request = sweep_request_cycle;
    // Offer a device-bias read while its bank waits, to be taken in the first cycle after its sweep
    wait (bank_sweeping[3]);
    thread_operation(THREAD_READ, 8'h9C, 16'h1203);
    repeat (100) @(negedge clock);
    answer_ready <= 1'b1;
    repeat (100) @(negedge clock);
    engine_sweep <= 1'b1;
    @(negedge clock);
    engine_sweep <= 1'b0;
    // Ask again as the first bank ends its sweep, while the engine still reports the sweep
    wait (!bank_sweeping[0]);
    @(negedge clock);
    if (!sweeping)
      fail("the engine stopped sweeping with its first bank");
    engine_sweep <= 1'b1;
    @(negedge clock);
    engine_sweep <= 1'b0;
    settle();
    $display("  sweep lasted %0d cycles, started %0d time(s)", sweep_cycles, sweep_starts);
    if (sweep_starts != 1 || sweep_cycles < SWEEP_CYCLES + FLUSH_CYCLES ||
        sweep_cycles > SWEEP_CYCLES + FLUSH_CYCLES + 170)
      fail($sformatf("%0d sweeps over %0d cycles, expected one of %0d to %0d", sweep_starts, sweep_cycles,
                     SWEEP_CYCLES + FLUSH_CYCLES, SWEEP_CYCLES + FLUSH_CYCLES + 170));
    check_sweep_counts(1'b0);
    // The cache flushes once, after the last action before the sweep, and the banks sweep after it
    $display("  cache asked to flush %0d cycles after the first sweep request, banks swept from %0d cycles after its end",
             flush_request_cycle - first_request, first_sweep_pass[0] - flush_end_cycle);
    if (flush_requests != 1)
      fail($sformatf("the cache was asked to flush %0d times", flush_requests));
    if (flush_actions != 0)
      fail($sformatf("%0d cache actions reached the cache while it flushed", flush_actions));
    for (int b = 0; b < BANKS; b++)
      if (first_sweep_pass[b] <= flush_end_cycle)
        fail($sformatf("bank %0d swept from cycle %0d, the flush ended in cycle %0d", b, first_sweep_pass[b],
                       flush_end_cycle));
    // Snoops taken up to the request see the owned lines, later ones the swept words
    seen = '{default: 1'b0};
    for (int i = 0; i < STREAM_FLITS; i++) begin
      int unsigned flit_index;
      logic [3:0]  opcode;
      flit_index = index + i;
      opcode     = OP_RSP_I;
      if (accept_cycles[i] <= sweep_request_cycle) begin
        opcode      = seen[i % 8] ? OP_RSP_S : OP_RSP_S_FWD_M;
        seen[i % 8] = 1'b1;
      end
      expect_answer(opcode, 16'h1100 + 16'(i % 8), flit_index);
      expect_answer(OP_RSP_I, 16'h2000 + 16'(8 * i) + 16'((i + 4) % 8), flit_index);
    end
    // The flit taken first after the sweep is the first one refused
    for (int i = 0; i < STREAM_FLITS; i++)
      if (accept_cycles[i] > sweep_request_cycle) begin
        if (accept_cycles[i] != sweep_end_cycle)
          fail($sformatf("first flit taken in cycle %0d, the sweep ended in cycle %0d", accept_cycles[i],
                         sweep_end_cycle));
        else
          $display("  %0d flits taken before the request, the next in the first cycle after the sweep", i);
        break;
      end
    if (thread_taken[3] != bank_sweep_end[3])
      fail($sformatf("thread operation taken in cycle %0d, bank 3 ended its sweep in cycle %0d",
                     thread_taken[3], bank_sweep_end[3]));
    // Bias and version stay, the open request is gone
    for (int k = 0; k < 8; k++)
      probe(16'h1100 + 16'(k), word(DEV_I, HOST_U, 1'b0, 1'b0, 1));
    probe(16'h1203, word(DEV_E, HOST_U, 1'b1, 1'b0, 2));
    probe(16'h1305, RESET_WORD);
    index = send(slot(OP_GO, 8'h9B, 16'h1305, ST_S));
    expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO, RESET_WORD, 16'h1305, 16'h009B, index);
    // The sweep left every set free, so a line that shares a set with an owned one takes it
    thread_operation(THREAD_READ, 8'h9D, 16'h1500);
    expect_message(OP_RD_SHARED, 8'h9D, 16'h1500);
    end_test();
  endtask

  task automatic test_snoop_table();
    logic [15:0] lines [8];
    int unsigned index;
    begin_test("snoop answers by device state");
    for (int i = 0; i < 8; i++)
      lines[i] = 16'h0200 + 16'(8 * i) + 16'd1;
    // Make I, S, E and M lines, every one of them tracked. A miss on the set evicts a line.
    for (int i = 0; i < 8; i++)
      make_modified(lines[i], 8'(8'h40 + i));
    for (int i = 0; i < 2; i++)
      thread_operation(THREAD_READ, 8'(8'h48 + i), lines[i] + 16'h0400);
    settle(20);
    for (int i = 2; i < 4; i++)
      void'(send(slot(OP_SNP_DATA, 8'd0, lines[i])));
    settle(20);
    answers.delete();
    expected_answers.delete();
    // The evicting line takes effect without a request, in device bias, so the set is free again
    for (int i = 4; i < 6; i++) begin
      thread_operation(THREAD_FLIP, 8'(8'h58 + i), lines[i] + 16'h0400);
      expect_message(OP_FLIP_REQ, 8'(8'h58 + i), lines[i] + 16'h0400);
      settle(20);
      void'(send(slot(OP_GO_FLIP, 8'(8'h58 + i), lines[i] + 16'h0400)));
      settle(20);
      for (int k = 0; k < 2; k++) begin
        thread_operation(THREAD_READ, 8'(8'h50 + i), lines[i] + 16'h0400);
        settle(20);
      end
      thread_operation(THREAD_READ, 8'(8'h50 + i), lines[i]);
      settle(20);
      thread_operation(THREAD_READ, 8'(8'h50 + i), lines[i]);
      expect_message(OP_RD_SHARED, 8'(8'h50 + i), lines[i]);
      settle(20);
      void'(send(slot(OP_GO, 8'(8'h50 + i), lines[i], ST_E)));
    end
    settle(20);
    owed = 0;
    // Snoop each state both ways
    index = send(slot(OP_SNP_DATA, 8'd0, lines[0]));
    expect_answer(OP_RSP_I, lines[0], index);
    index = send(slot(OP_SNP_INV, 8'd0, lines[1]));
    expect_answer(OP_RSP_I, lines[1], index);
    index = send(slot(OP_SNP_DATA, 8'd0, lines[2]));
    expect_answer(OP_RSP_S, lines[2], index);
    index = send(slot(OP_SNP_INV, 8'd0, lines[3]));
    expect_answer(OP_RSP_I, lines[3], index);
    index = send(slot(OP_SNP_DATA, 8'd0, lines[4]));
    expect_answer(OP_RSP_S, lines[4], index);
    index = send(slot(OP_SNP_INV, 8'd0, lines[5]));
    expect_answer(OP_RSP_I, lines[5], index);
    index = send(slot(OP_SNP_DATA, 8'd0, lines[6]));
    expect_answer(OP_RSP_S_FWD_M, lines[6], index);
    index = send(slot(OP_SNP_INV, 8'd0, lines[7]));
    expect_answer(OP_RSP_I_FWD_M, lines[7], index);
    probe(lines[0], word(DEV_I, HOST_S, 1'b0, 1'b0, 1));
    probe(lines[1], word(DEV_I, HOST_A, 1'b0, 1'b0, 1));
    probe(lines[2], word(DEV_S, HOST_S, 1'b0, 1'b0, 1));
    probe(lines[3], word(DEV_I, HOST_A, 1'b0, 1'b0, 1));
    probe(lines[4], word(DEV_S, HOST_S, 1'b0, 1'b0, 1));
    probe(lines[5], word(DEV_I, HOST_A, 1'b0, 1'b0, 1));
    probe(lines[6], word(DEV_S, HOST_S, 1'b0, 1'b0, 1));
    probe(lines[7], word(DEV_I, HOST_A, 1'b0, 1'b0, 1));
    end_test();
    if (owed != 2) begin
      $display("  %0d owed lines from two forwarding answers", owed);
      passed--;
      failed++;
    end
  endtask

  // Snoop one line at every distance from one pass to five
  task automatic test_snoop_distances();
    int unsigned index;
    begin_test("back-to-back snoops, distances 1 to 5");
    for (int d = 1; d <= 5; d++)
      make_modified(16'h0302 + 16'(8 * d), 8'(8'h60 + d));
    for (int d = 1; d <= 5; d++) begin
      logic [15:0] line;
      line  = 16'h0302 + 16'(8 * d);
      index = send(slot(OP_SNP_DATA, 8'd0, line));
      expect_answer(OP_RSP_S_FWD_M, line, index);
      for (int gap = 1; gap < d; gap++)
        void'(send('0));
      index = send(slot(OP_SNP_INV, 8'd0, line));
      expect_answer(OP_RSP_I, line, index);
      index = send(slot(OP_SNP_DATA, 8'd0, line));
      expect_answer(OP_RSP_I, line, index);
      expect_log(V_SNOOP_STATE, 4'd8, OP_SNP_DATA, word(DEV_I, HOST_A, 1'b0, 1'b0, 1), line, 16'd0, index);
      for (int gap = 0; gap < 6; gap++)
        void'(send('0));
    end
    settle();
    for (int d = 1; d <= 5; d++)
      probe(16'h0302 + 16'(8 * d), word(DEV_I, HOST_S, 1'b0, 1'b0, 1));
    end_test();
  endtask

  // Write three lines in a random order with random gaps, so every forward is used
  task automatic test_write_distances();
    int unsigned writes [3];
    logic [15:0] lines [3];
    begin_test("thread writes at random distances");
    lines = '{16'h0405, 16'h0C0D, 16'h1415};
    for (int i = 0; i < 3; i++)
      make_modified(lines[i], 8'(8'h70 + i));
    writes = '{1, 1, 1};
    for (int n = 0; n < 400; n++) begin
      int pick;
      pick = $urandom_range(2);
      thread_operation(THREAD_WRITE, 8'h01, lines[pick], $urandom_range(5));
      writes[pick]++;
    end
    settle();
    for (int i = 0; i < 3; i++)
      probe(lines[i], word(DEV_M, HOST_I, 1'b0, 1'b0, writes[i]));
    end_test();
  endtask

  // A snoop in every flit, all to one bank, with the answer stream stalled for a while
  task automatic test_snoop_rate(logic stall);
    int unsigned index;
    logic [15:0] lines [8];
    int unsigned first_flit;
    begin_test(stall ? "one snoop a cycle to one bank, answers stalled" : "one snoop a cycle to one bank");
    for (int i = 0; i < 8; i++) begin
      lines[i] = 16'h0503 + 16'(16 * i);
      make_modified(lines[i], 8'(8'h80 + i));
    end
    first_flit = cycle;
    flit_stalls = 0;
    // Round by round: forward, shared, invalidate, then a contradicting shared snoop
    for (int round = 0; round < 4; round++)
      for (int i = 0; i < 8; i++) begin
        logic [3:0] opcode;
        opcode = round == 2 ? OP_SNP_INV : OP_SNP_DATA;
        index  = send(slot(opcode, 8'd0, lines[i]));
        case (round)
          0: expect_answer(OP_RSP_S_FWD_M, lines[i], index);
          1: expect_answer(OP_RSP_S, lines[i], index);
          2: expect_answer(OP_RSP_I, lines[i], index);
          default: begin
            expect_answer(OP_RSP_I, lines[i], index);
            expect_log(V_SNOOP_STATE, 4'd8, OP_SNP_DATA, word(DEV_I, HOST_A, 1'b0, 1'b0, 1), lines[i], 16'd0,
                       index);
          end
        endcase
        index = send(slot(OP_SNP_DATA, 8'd0, lines[i] + 16'h8000));
        expect_answer(OP_RSP_I, lines[i] + 16'h8000, index);
      end
    if (stall) begin
      repeat (20) @(posedge clock);
      answer_ready <= 1'b0;
      repeat (60) @(posedge clock);
      answer_ready <= 1'b1;
    end
    settle();
    show_latency();
    if (!stall && flit_stalls != 0)
      fail($sformatf("flits were refused %0d times at one snoop a flit", flit_stalls));
    if (stall && flit_stalls == 0)
      fail("a stalled answer stream never held flits off");
    end_test();
  endtask

  // A grant overtakes the snoop of its line, even from behind other responses
  task automatic test_grant_order();
    int unsigned index;
    begin_test("grant before a snoop of the same line");
    // Grant and snoop in one flit
    thread_operation(THREAD_WRITE, 8'h11, 16'h0606);
    expect_message(OP_RD_OWN, 8'h11, 16'h0606);
    settle(20);
    index = send(slot(OP_GO, 8'h11, 16'h0606, ST_E), slot(OP_SNP_DATA, 8'd0, 16'h0606));
    expect_answer(OP_RSP_S_FWD_M, 16'h0606, index);
    // Grant queued behind stray responses while snoops hold the bank
    thread_operation(THREAD_WRITE, 8'h12, 16'h0E0E);
    expect_message(OP_RD_OWN, 8'h12, 16'h0E0E);
    settle(20);
    for (int i = 0; i < 6; i++) begin
      index = send(slot(OP_SNP_DATA, 8'd0, 16'h2006 + 16'(8 * i)), slot(OP_GO_FLIP, 8'hE0 + 8'(i), 16'h4006));
      expect_answer(OP_RSP_I, 16'h2006 + 16'(8 * i), index);
      expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO_FLIP, RESET_WORD, 16'h4006, {8'd0, 8'hE0 + 8'(i)}, index);
    end
    void'(send(slot(OP_GO, 8'h12, 16'h0E0E, ST_E)));
    index = send(slot(OP_SNP_DATA, 8'd0, 16'h0E0E));
    expect_answer(OP_RSP_S_FWD_M, 16'h0E0E, index);
    settle();
    // A grant after the snoop in the same flit does not join it
    thread_operation(THREAD_WRITE, 8'h13, 16'h1616);
    expect_message(OP_RD_OWN, 8'h13, 16'h1616);
    settle(20);
    index = send(slot(OP_SNP_DATA, 8'd0, 16'h1616), slot(OP_GO, 8'h13, 16'h1616, ST_E));
    expect_answer(OP_RSP_I, 16'h1616, index);
    settle(20);
    // A joined pass logs its grant, then its snoop
    make_modified(16'h1E1E, 8'h14);
    index = send(slot(OP_SNP_INV, 8'd0, 16'h1E1E));
    expect_answer(OP_RSP_I_FWD_M, 16'h1E1E, index);
    settle(20);
    index = send(slot(OP_GO_FLIP, 8'hD0, 16'h1E1E), slot(OP_SNP_DATA, 8'd0, 16'h1E1E));
    expect_answer(OP_RSP_I, 16'h1E1E, index);
    expect_log(V_BIAS_CACHED, 4'd8, OP_GO_FLIP, word(DEV_I, HOST_A, 1'b0, 1'b0, 1), 16'h1E1E, 16'd0, index);
    expect_log(V_SNOOP_STATE, 4'd8, OP_SNP_DATA, word(DEV_I, HOST_A, 1'b0, 1'b0, 1), 16'h1E1E, 16'd0, index);
    settle();
    probe(16'h0606, word(DEV_S, HOST_S, 1'b0, 1'b0, 1));
    probe(16'h0E0E, word(DEV_S, HOST_S, 1'b0, 1'b0, 1));
    probe(16'h1616, word(DEV_M, HOST_I, 1'b0, 1'b0, 1));
    probe(16'h1E1E, word(DEV_I, HOST_S, 1'b0, 1'b0, 1));
    end_test();
  endtask

  task automatic test_stray_responses();
    int unsigned index;
    begin_test("stray responses");
    thread_operation(THREAD_WRITE, 8'h23, 16'h0707);
    expect_message(OP_RD_OWN, 8'h23, 16'h0707);
    settle(20);
    // Wrong kind, wrong line, another bank, unknown tag
    index = send(slot(OP_GO, 8'h23, 16'h0707, ST_S));
    expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO, word(DEV_I, HOST_U, 1'b0, 1'b1, 0), 16'h0707, 16'h0023, index);
    index = send(slot(OP_GO_FLIP, 8'h23, 16'h0707));
    expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO_FLIP, word(DEV_I, HOST_U, 1'b0, 1'b1, 0), 16'h0707, 16'h0023,
               index);
    index = send(slot(OP_GO, 8'h23, 16'h0F07, ST_E));
    expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO, RESET_WORD, 16'h0F07, 16'h0023, index);
    index = send(slot(OP_GO, 8'h23, 16'h0700, ST_E));
    expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO, RESET_WORD, 16'h0700, 16'h0023, index);
    index = send(slot(OP_GO, 8'h24, 16'h0707, ST_E));
    expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO, word(DEV_I, HOST_U, 1'b0, 1'b1, 0), 16'h0707, 16'h0024, index);
    // The request stays open for its real grant
    void'(send(slot(OP_GO, 8'h23, 16'h0707, ST_E)));
    settle();
    probe(16'h0707, word(DEV_M, HOST_I, 1'b0, 1'b0, 1));
    // A second grant after completion is stray
    index = send(slot(OP_GO, 8'h23, 16'h0707, ST_E));
    expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO, word(DEV_M, HOST_I, 1'b0, 1'b0, 1), 16'h0707, 16'h0023, index);
    end_test();
  endtask

  task automatic test_class_two_three();
    int unsigned index;
    begin_test("classes 2 and 3");
    // Class 2: grant E while the host holds the line in A
    make_modified(16'h0900, 8'h30);
    void'(send(slot(OP_SNP_INV, 8'd0, 16'h0900)));
    expected_answers.push_back('{opcode: OP_RSP_I_FWD_M, line: 16'h0900, stamp: 16'h8000 | 16'(pushed - 1)});
    settle(20);
    thread_operation(THREAD_WRITE, 8'h31, 16'h0900);
    expect_message(OP_RD_OWN, 8'h31, 16'h0900);
    settle(20);
    index = send(slot(OP_GO, 8'h31, 16'h0900, ST_E));
    expect_log(V_BOTH_MODIFIED, 4'd8, OP_GO, word(DEV_I, HOST_A, 1'b0, 1'b1, 1), 16'h0900, 16'd0, index);
    settle(20);
    probe(16'h0900, word(DEV_M, HOST_I, 1'b0, 1'b0, 2));
    // Class 3: snoop and shared read of a device-bias line
    make_modified(16'h0908, 8'h32);
    thread_operation(THREAD_FLIP, 8'h33, 16'h0908);
    expect_message(OP_FLIP_REQ, 8'h33, 16'h0908);
    settle(20);
    void'(send(slot(OP_GO_FLIP, 8'h33, 16'h0908)));
    settle(20);
    index = send(slot(OP_SNP_DATA, 8'd0, 16'h0908));
    expect_answer(OP_RSP_S_FWD_M, 16'h0908, index);
    expect_log(V_BIAS_CACHED, 4'd8, OP_SNP_DATA, word(DEV_M, HOST_I, 1'b1, 1'b0, 1), 16'h0908, 16'd0, index);
    index = send(slot(OP_MEM_RD, 8'h05, 16'h0908, ST_S));
    expect_log(V_BIAS_CACHED, 4'd8, OP_MEM_RD, word(DEV_S, HOST_S, 1'b1, 1'b0, 1), 16'h0908, 16'd0, index);
    settle(20);
    probe(16'h0908, word(DEV_S, HOST_S, 1'b1, 1'b0, 1));
    // Class 3: flip granted while the host holds the line in A
    make_modified(16'h0910, 8'h34);
    void'(send(slot(OP_SNP_INV, 8'd0, 16'h0910)));
    expected_answers.push_back('{opcode: OP_RSP_I_FWD_M, line: 16'h0910, stamp: 16'h8000 | 16'(pushed - 1)});
    settle(20);
    thread_operation(THREAD_FLIP, 8'h35, 16'h0910);
    expect_message(OP_FLIP_REQ, 8'h35, 16'h0910);
    settle(20);
    index = send(slot(OP_GO_FLIP, 8'h35, 16'h0910));
    expect_log(V_BIAS_CACHED, 4'd8, OP_GO_FLIP, word(DEV_I, HOST_A, 1'b0, 1'b1, 1), 16'h0910, 16'd0, index);
    settle(20);
    probe(16'h0910, word(DEV_I, HOST_I, 1'b1, 1'b0, 1));
    // Nothing is logged for an untracked device-bias line
    thread_operation(THREAD_FLIP, 8'h36, 16'h0918);
    expect_message(OP_FLIP_REQ, 8'h36, 16'h0918);
    settle(20);
    void'(send(slot(OP_GO_FLIP, 8'h36, 16'h0918)));
    index = send(slot(OP_SNP_DATA, 8'd0, 16'h0918));
    expect_answer(OP_RSP_I, 16'h0918, index);
    settle(20);
    probe(16'h0918, word(DEV_I, HOST_U, 1'b1, 1'b0, 0));
    end_test();
  endtask

  // Hold the log stream while snoops of one line log class 1. The bank keeps only its allowance
  // of entries and counts the rest, so every snoop is answered while the log waits.
  task automatic test_log_stall();
    int unsigned index;
    begin_test("snoops that log while the log stream is held");
    make_modified(16'h0C05, 8'h44);
    index = send(slot(OP_SNP_INV, 8'd0, 16'h0C05));
    expect_answer(OP_RSP_I_FWD_M, 16'h0C05, index);
    settle(20);
    log_ready <= 1'b0;
    for (int i = 0; i < 40; i++) begin
      index = send(slot(OP_SNP_INV, 8'd0, 16'h0C05));
      expect_answer(OP_RSP_I, 16'h0C05, index);
      expect_log(V_SNOOP_STATE, 4'd8, OP_SNP_INV, word(DEV_I, HOST_A, 1'b0, 1'b0, 1), 16'h0C05, 16'd0,
                 index);
    end
    repeat (200) @(posedge clock);
    if (answers.size() != expected_answers.size())
      fail($sformatf("%0d of %0d answers left while the log stream was held", answers.size(),
                     expected_answers.size()));
    log_ready <= 1'b1;
    settle();
    probe(16'h0C05, word(DEV_I, HOST_A, 1'b0, 1'b0, 1));
    settle();
    end_test();
  endtask

  // Bring a bank's allowance below one entry, then send a stray grant with a snoop of the same
  // line in one flit. The pass joins them, keeps the grant's entry and counts the snoop's as not
  // kept.
  task automatic test_joined_allowance();
    int unsigned index;
    begin_test("allowance across a pass that logs its grant and its snoop");
    make_modified(16'h0C05, 8'h44);
    index = send(slot(OP_SNP_INV, 8'd0, 16'h0C05));
    expect_answer(OP_RSP_I_FWD_M, 16'h0C05, index);
    settle(20);
    for (int i = 0; grown(message_allowance[5], INDEX_BASE + pushed, MESSAGE_BURST, MESSAGE_RATE).allowance >=
                    MESSAGE_RATE; i++) begin
      index = send(slot(OP_GO, PROBE_TAG, 16'h0D05 + 16'(8 * i), ST_S));
      expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO, RESET_WORD, 16'h0D05 + 16'(8 * i), {8'd0, PROBE_TAG}, index);
    end
    settle(20);
    index = send(slot(OP_GO, PROBE_TAG, 16'h0C05, ST_S), slot(OP_SNP_INV, 8'd0, 16'h0C05));
    expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO, word(DEV_I, HOST_A, 1'b0, 1'b0, 1), 16'h0C05, {8'd0, PROBE_TAG},
               index);
    expect_answer(OP_RSP_I, 16'h0C05, index);
    expect_log(V_SNOOP_STATE, 4'd8, OP_SNP_INV, word(DEV_I, HOST_A, 1'b0, 1'b0, 1), 16'h0C05, 16'd0, index);
    settle(20);
    if (expected_dropped[V_SNOOP_STATE] != 1)
      fail("the rule model did not leave the snoop's entry out");
    end_test();
  endtask

  task automatic test_class_eight();
    int unsigned index;
    begin_test("class 8 in the banks");
    // Shared read of a modified line, read with intent A, plain read
    make_modified(16'h0A01, 8'h40);
    index = send(slot(OP_MEM_RD, 8'h06, 16'h0A01, ST_S));
    expect_log(V_HOST_PROTOCOL, 4'd8, OP_MEM_RD, word(DEV_M, HOST_I, 1'b0, 1'b0, 1), 16'h0A01, 16'd0, index);
    index = send(slot(OP_MEM_RD, 8'h07, 16'h0A01, ST_A));
    expect_log(V_HOST_PROTOCOL, 4'd8, OP_MEM_RD, word(DEV_M, HOST_S, 1'b0, 1'b0, 1), 16'h0A01, 16'd0, index);
    void'(send(slot(OP_MEM_RD, 8'h08, 16'h0A01, ST_I)));
    // Shared grant while the host holds the line in A
    make_modified(16'h0A09, 8'h41);
    void'(send(slot(OP_SNP_INV, 8'd0, 16'h0A09)));
    expected_answers.push_back('{opcode: OP_RSP_I_FWD_M, line: 16'h0A09, stamp: 16'h8000 | 16'(pushed - 1)});
    settle(20);
    thread_operation(THREAD_READ, 8'h42, 16'h0A09);
    expect_message(OP_RD_SHARED, 8'h42, 16'h0A09);
    settle(20);
    index = send(slot(OP_GO, 8'h42, 16'h0A09, ST_S));
    expect_log(V_HOST_PROTOCOL, 4'd8, OP_GO, word(DEV_I, HOST_A, 1'b0, 1'b1, 1), 16'h0A09, 16'd0, index);
    // A shared read by the owner keeps A
    make_modified(16'h0A11, 8'h43);
    index = send(slot(OP_SNP_INV, 8'd0, 16'h0A11));
    expect_answer(OP_RSP_I_FWD_M, 16'h0A11, index);
    void'(send(slot(OP_MEM_RD, 8'h0C, 16'h0A11, ST_S)));
    settle();
    probe(16'h0A01, word(DEV_M, HOST_S, 1'b0, 1'b0, 1));
    probe(16'h0A09, word(DEV_S, HOST_I, 1'b0, 1'b0, 1));
    probe(16'h0A11, word(DEV_I, HOST_A, 1'b0, 1'b0, 1));
    end_test();
    if (host_credits != 4) begin
      $display("  %0d host-request credits freed, expected 4", host_credits);
      passed--;
      failed++;
    end
  endtask

  task automatic test_writes_and_timeouts();
    int unsigned index;
    begin_test("host writes and time-outs");
    make_modified(16'h0B02, 8'h50);
    // Class 2: write while the device holds the line modified
    index = send(slot(OP_MEM_WR, 8'h01, 16'h0B02, ST_I));
    checks[2].push_back('{line: 16'h0B02, version: 12'd2, writer: 4'd8, corrupt: 1'b0});
    expect_log(V_BOTH_MODIFIED, 4'd8, OP_MEM_WR, word(DEV_M, HOST_I, 1'b0, 1'b0, 1), 16'h0B02, 16'd0, index);
    settle(20);
    // Class 8: write while the host does not hold the line
    index = send(slot(OP_MEM_WR, 8'h02, 16'h0B02, ST_S));
    checks[2].push_back('{line: 16'h0B02, version: 12'd3, writer: 4'd8, corrupt: 1'b0});
    expect_log(V_HOST_PROTOCOL, 4'd8, OP_MEM_WR, word(DEV_I, HOST_I, 1'b0, 1'b0, 2), 16'h0B02, 16'd0, index);
    settle(20);
    // Class 4: stale version, then class 5: corrupt payload
    index = send(slot(OP_MEM_WR, 8'h03, 16'h0B02, ST_I));
    checks[2].push_back('{line: 16'h0B02, version: 12'd9, writer: 4'd8, corrupt: 1'b0});
    expect_log(V_STALE_DATA, 4'd8, OP_MEM_WR, word(DEV_I, HOST_S, 1'b0, 1'b0, 3), 16'h0B02, 16'h0098, index);
    settle(20);
    index = send(slot(OP_MEM_WR, 8'h04, 16'h0B02, ST_I));
    checks[2].push_back('{line: 16'h0B02, version: 12'd10, writer: 4'd8, corrupt: 1'b1});
    expect_log(V_CORRUPT_DATA, 4'd8, OP_MEM_WR, word(DEV_I, HOST_I, 1'b0, 1'b0, 9), 16'h0B02, 16'h00A8, index);
    settle(20);
    probe(16'h0B02, word(DEV_I, HOST_U, 1'b0, 1'b0, 10));
    // Class 7: a request times out, and its late grant is stray
    make_modified(16'h0B0A, 8'h51);
    thread_operation(THREAD_READ, 8'h52, 16'h0B0A);
    settle(20);
    void'(send(slot(OP_SNP_INV, 8'd0, 16'h0B0A)));
    expected_answers.push_back('{opcode: OP_RSP_I_FWD_M, line: 16'h0B0A, stamp: 16'h8000 | 16'(pushed - 1)});
    settle(20);
    thread_operation(THREAD_READ, 8'h53, 16'h0B0A);
    expect_message(OP_RD_SHARED, 8'h53, 16'h0B0A);
    settle(20);
    thread_operation(THREAD_TIMEOUT, 8'h53, 16'h0B0A);
    expect_log(V_TIMEOUT, 4'd2, 4'd0, word(DEV_I, HOST_A, 1'b0, 1'b1, 1), 16'h0B0A, 16'd0, inbound_time);
    settle(20);
    index = send(slot(OP_GO, 8'h53, 16'h0B0A, ST_S));
    expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO, word(DEV_I, HOST_A, 1'b0, 1'b0, 1), 16'h0B0A, 16'h0053, index);
    end_test();
  endtask

  // Fill an open request and time it out at every distance from one pass to five
  task automatic test_table_distances();
    begin_test("open requests at distances 1 to 5");
    for (int d = 1; d <= 5; d++) begin
      logic [15:0] line;
      logic [7:0]  tag;
      line = 16'h0F03 + 16'(8 * d);
      tag  = 8'(8'hA0 + d);
      thread_operation(THREAD_READ, tag, line, 8);
      thread_operation(THREAD_TIMEOUT, tag, line, d - 1);
      expect_message(OP_RD_SHARED, tag, line);
      expect_log(V_TIMEOUT, 4'd5, 4'd0, word(DEV_I, HOST_U, 1'b0, 1'b1, 0), line, 16'd0, inbound_time);
    end
    settle();
    for (int d = 1; d <= 5; d++)
      probe(16'h0F03 + 16'(8 * d), word(DEV_I, HOST_U, 1'b0, 1'b0, 0));
    end_test();
  endtask

  task automatic test_request_credits();
    begin_test("device-request credits");
    message_ready <= 1'b0;
    for (int i = 0; i < 17; i++) begin
      thread_operation(THREAD_FLIP, 8'(8'h80 + i), 16'h0C00 + 16'(8 * i) + 16'd4);
      expect_message(OP_FLIP_REQ, 8'(8'h80 + i), 16'h0C00 + 16'(8 * i) + 16'd4);
    end
    repeat (200) @(posedge clock);
    message_ready <= 1'b1;
    settle(20);
    if (messages.size() != 16)
      fail($sformatf("%0d requests sent on 16 credits", messages.size()));
    @(negedge clock);
    dev_req_credit <= 1'b1;
    @(negedge clock);
    dev_req_credit <= 1'b0;
    end_test();
  endtask

  task automatic test_messages_only();
    int unsigned index;
    begin_test("messages on untracked lines");
    // Snoops and a plain read leave the reset word
    index = send(slot(OP_SNP_DATA, 8'd0, 16'h0D03), slot(OP_MEM_RD, 8'h09, 16'h0D03, ST_I));
    expect_answer(OP_RSP_I, 16'h0D03, index);
    index = send(slot(OP_SNP_INV, 8'd0, 16'h0D04), slot(OP_MEM_RD, 8'h0A, 16'h0D04, ST_S));
    expect_answer(OP_RSP_I, 16'h0D04, index);
    // Two grants to one bank in one flit take two cycles
    index = send(slot(OP_GO, 8'h01, 16'h0D05, ST_E), slot(OP_GO_FLIP, 8'h02, 16'h0D0D));
    expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO, RESET_WORD, 16'h0D05, 16'h0001, index);
    expect_log(V_STRAY_RESPONSE, 4'd8, OP_GO_FLIP, RESET_WORD, 16'h0D0D, 16'h0002, index);
    settle();
    probe(16'h0D03, RESET_WORD);
    probe(16'h0D04, RESET_WORD);
    end_test();
    if (response_credits != 4 || host_credits != 2) begin
      $display("  credits freed: %0d response, %0d host request; expected 4 and 2", response_credits,
               host_credits);
      passed--;
      failed++;
    end
  endtask

  task automatic test_protocol_log();
    int unsigned index;
    begin_test("reserved opcodes, snoop-current and stray chunks");
    // Two reserved opcodes in one flit
    index = send(slot(4'd12, 8'd0, 16'h0E01), slot(4'd9, 8'd0, 16'h0E02));
    expect_log(V_HOST_PROTOCOL, 4'd8, 4'd12, '0, 16'h0E01, 16'd0, index);
    expect_log(V_HOST_PROTOCOL, 4'd8, 4'd9, '0, 16'h0E02, 16'd0, index);
    // Snoop-current before and after it is enabled
    index = send(slot(OP_SNP_CUR, 8'd0, 16'h0E03));
    expect_answer(OP_RSP_CUR, 16'h0E03, index);
    expect_log(V_HOST_PROTOCOL, 4'd8, OP_SNP_CUR, RESET_WORD, 16'h0E03, 16'd0, index);
    settle(20);
    snp_cur_enable = 1'b1;
    index = send(slot(OP_SNP_CUR, 8'd0, 16'h0E03));
    expect_answer(OP_RSP_CUR, 16'h0E03, index);
    settle(20);
    if (current_switch != {1'b1, 31'(INDEX_BASE + index)})
      fail($sformatf("SNOOP_CURRENT_SWITCH is %08x after the switch at flit %0d", current_switch, index));
    snp_cur_enable = 1'b0;
    // A first chunk that nothing announced, and a later chunk out of any line
    index = send_chunk(3'd0, 16'h0E05);
    expect_log(V_HOST_PROTOCOL, 4'd8, 4'd0, '0, 16'h0E05, 16'd0, index);
    index = send_chunk(3'd3, 16'h0000);
    expect_log(V_HOST_PROTOCOL, 4'd8, 4'd0, '0, 16'h0000, 16'd0, index);
    // An announced line takes its six chunks without an entry
    void'(send(slot(OP_MEM_WR, 8'h0B, 16'h0E06, ST_I)));
    for (int k = 0; k < 6; k++)
      void'(send_chunk(3'(k), 16'h0E06));
    // A seventh chunk is stray
    index = send_chunk(3'd6, 16'h0E06);
    expect_log(V_HOST_PROTOCOL, 4'd8, 4'd0, '0, 16'h0000, 16'd0, index);
    end_test();
    if (chunks != 6) begin
      $display("  %0d chunks passed to the cache, expected 6", chunks);
      passed--;
      failed++;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Cache tags, cache actions and the answer path

  thread_result_t expected_results [$];
  cache_action_t  expected_actions [$];

  function automatic void expect_result(logic [7:0] tag, logic [1:0] outcome);
    expected_results.push_back('{tag: tag, outcome: outcome});
  endfunction

  function automatic cache_action_t action(logic [2:0] kind, logic [7:0] tag, logic [15:0] line);
    cache_action_t a;
    a      = '0;
    a.kind = kind;
    a.tag  = tag;
    a.line = line;
    return a;
  endfunction

  function automatic void expect_host_action(logic [2:0] kind, logic [7:0] tag, logic [15:0] line, logic cached,
                                             int unsigned version = 0);
    cache_action_t a;
    a         = action(kind, tag, line);
    a.cached  = cached;
    a.version = 12'(version);
    expected_actions.push_back(a);
  endfunction

  function automatic void expect_thread_read(logic [7:0] tag, logic [15:0] line, int unsigned version,
                                             state_word_t word_before, logic [31:0] pass_time);
    cache_action_t a;
    a           = action(CACHE_THREAD_READ, tag, line);
    a.version   = 12'(version);
    a.word      = word_before;
    a.pass_time = pass_time;
    expected_actions.push_back(a);
  endfunction

  function automatic void expect_thread_write(logic [7:0] tag, logic [15:0] line, int unsigned version,
                                              logic owed_after = 1'b0, logic invalidate = 1'b0);
    cache_action_t a;
    a            = action(CACHE_THREAD_WRITE, tag, line);
    a.version    = 12'(version);
    a.owed       = owed_after;
    a.invalidate = invalidate;
    expected_actions.push_back(a);
  endfunction

  function automatic void expect_victim(logic [15:0] line, logic [15:0] old_line);
    cache_action_t a;
    a          = action(CACHE_VICTIM, 8'd0, line);
    a.old_line = old_line[15:10];
    expected_actions.push_back(a);
  endfunction

  function automatic void expect_owed(logic [15:0] line, logic invalidate);
    cache_action_t a;
    a            = action(CACHE_OWED, 8'd0, line);
    a.invalidate = invalidate;
    expected_actions.push_back(a);
  endfunction

  // Compare the fields that each kind of action defines
  function automatic logic action_matches(cache_action_t got, cache_action_t want);
    if (got.kind != want.kind || got.line != want.line)
      return 1'b0;
    case (want.kind)
      CACHE_HOST_READ:    return got.tag == want.tag && got.cached == want.cached;
      CACHE_HOST_WRITE:   return got.tag == want.tag && got.cached == want.cached && got.version == want.version;
      CACHE_THREAD_READ:  return got.tag == want.tag && got.version == want.version && got.word == want.word &&
                                 got.pass_time == want.pass_time && !got.owed;
      CACHE_THREAD_WRITE: return got.tag == want.tag && got.version == want.version && got.owed == want.owed &&
                                 (!want.owed || got.invalidate == want.invalidate);
      CACHE_VICTIM:       return got.old_line == want.old_line;
      CACHE_OWED:         return got.invalidate == want.invalidate;
      default:            return 1'b0;
    endcase
  endfunction

  function automatic string show_action(cache_action_t a);
    return $sformatf("kind %0d tag %02x line %04x old %02x cached %0d invalidate %0d owed %0d version %0d word %05x time %08x",
                     a.kind, a.tag, a.line, a.old_line, a.cached, a.invalidate, a.owed, a.version, a.word,
                     a.pass_time);
  endfunction

  // Compare the thread results and the cache actions in order
  function automatic void compare_tag_records();
    if (results.size() != expected_results.size())
      fail($sformatf("%0d thread results, expected %0d", results.size(), expected_results.size()));
    for (int i = 0; i < results.size() || i < expected_results.size(); i++)
      if (i >= results.size())
        fail($sformatf("missing result: tag %02x outcome %0d", expected_results[i].tag, expected_results[i].outcome));
      else if (i >= expected_results.size())
        fail($sformatf("extra result: tag %02x outcome %0d", results[i].tag, results[i].outcome));
      else if (results[i] != expected_results[i])
        fail($sformatf("result %0d is tag %02x outcome %0d, expected tag %02x outcome %0d", i, results[i].tag,
                       results[i].outcome, expected_results[i].tag, expected_results[i].outcome));
    if (cache_actions.size() != expected_actions.size())
      fail($sformatf("%0d cache actions, expected %0d", cache_actions.size(), expected_actions.size()));
    for (int i = 0; i < cache_actions.size() || i < expected_actions.size(); i++)
      if (i >= cache_actions.size())
        fail($sformatf("missing cache action: %s", show_action(expected_actions[i])));
      else if (i >= expected_actions.size())
        fail($sformatf("extra cache action: %s", show_action(cache_actions[i])));
      else if (!action_matches(cache_actions[i], expected_actions[i]))
        fail($sformatf("cache action %0d is %s, expected %s", i, show_action(cache_actions[i]),
                       show_action(expected_actions[i])));
  endfunction

  // Four lines of one set in bank 4
  task automatic test_cache_tags();
    localparam logic [15:0] X = 16'h0104;
    localparam logic [15:0] Y = 16'h0504;
    localparam logic [15:0] Z = 16'h0904;
    localparam logic [15:0] W = 16'h0D04;
    begin_test("cache tags of one set");
    expected_results.delete();
    expected_actions.delete();
    inbound_time = 32'h11110001;

    // A free set takes the line, and the request pins it
    thread_operation(THREAD_READ, 8'h81, X);
    expect_message(OP_RD_SHARED, 8'h81, X);
    expect_result(8'h81, RESULT_WAITING);
    settle(20);

    // A miss on a pinned set schedules nothing
    thread_operation(THREAD_WRITE, 8'h82, Y);
    expect_result(8'h82, RESULT_RETRY);
    settle(20);

    // The grant finds its line and releases the set
    inbound_time = 32'h11110002;
    void'(send(slot(OP_GO, 8'h81, X, ST_S)));
    expect_result(8'h81, RESULT_DONE);
    expect_thread_read(8'h81, X, 0, word(DEV_I, HOST_U, 1'b0, 1'b1, 0), 32'h11110002);
    settle(20);

    // A hit reads the line
    inbound_time = 32'h11110003;
    thread_operation(THREAD_READ, 8'h83, X);
    expect_result(8'h83, RESULT_DONE);
    expect_thread_read(8'h83, X, 0, word(DEV_S, HOST_U, 1'b0, 1'b0, 0), 32'h11110003);
    settle(20);

    // A miss evicts the held line. In the next cycles a request on the held line and a miss on the
    // waiting set only retry.
    thread_operation(THREAD_WRITE, 8'h82, Y);
    thread_operation(THREAD_WRITE, 8'h87, X);
    thread_operation(THREAD_WRITE, 8'h84, Z);
    expect_result(8'h82, RESULT_RETRY);
    expect_result(8'h87, RESULT_RETRY);
    expect_result(8'h84, RESULT_RETRY);
    expect_victim(Y, X);
    settle(20);
    probe(X, word(DEV_I, HOST_U, 1'b0, 1'b0, 0));
    settle(20);

    // The set is kept for the waiting line until that line takes effect
    thread_operation(THREAD_WRITE, 8'h84, Z);
    expect_result(8'h84, RESULT_RETRY);
    settle(20);
    thread_operation(THREAD_READ, 8'h85, Y);
    expect_result(8'h85, RESULT_WAITING);
    expect_message(OP_RD_SHARED, 8'h85, Y);
    settle(20);
    inbound_time = 32'h11110004;
    void'(send(slot(OP_GO, 8'h85, Y, ST_E)));
    expect_result(8'h85, RESULT_DONE);
    expect_thread_read(8'h85, Y, 0, word(DEV_I, HOST_U, 1'b0, 1'b1, 0), 32'h11110004);
    settle(20);
    probe(Y, word(DEV_E, HOST_U, 1'b0, 1'b0, 0));
    settle(20);

    // A waiting set turns back a read and a write of the held line, though neither needs a request
    thread_operation(THREAD_WRITE, 8'h86, W);
    thread_operation(THREAD_READ, 8'h88, Y);
    thread_operation(THREAD_WRITE, 8'h8A, Y);
    expect_result(8'h86, RESULT_RETRY);
    expect_result(8'h88, RESULT_RETRY);
    expect_result(8'h8A, RESULT_RETRY);
    expect_victim(W, Y);
    settle(20);

    // The next try takes the set, and its request pins it against another miss
    thread_operation(THREAD_WRITE, 8'h86, W);
    expect_result(8'h86, RESULT_WAITING);
    expect_message(OP_RD_OWN, 8'h86, W);
    settle(20);
    thread_operation(THREAD_READ, 8'h89, Z);
    expect_result(8'h89, RESULT_RETRY);
    settle(20);
    void'(send(slot(OP_GO, 8'h86, W, ST_E)));
    expect_result(8'h86, RESULT_DONE);
    expect_thread_write(8'h86, W, 1);
    settle(20);
    probe(Y, word(DEV_I, HOST_U, 1'b0, 1'b0, 0));
    probe(W, word(DEV_M, HOST_I, 1'b0, 1'b0, 1));
    settle();
    compare_tag_records();
    inbound_time = 32'h00ABCDEF;
    end_test();
  endtask

  // Host, thread, owed and joined actions in bank 2
  task automatic test_cache_actions();
    localparam logic [15:0] A = 16'h0102;
    localparam logic [15:0] B = 16'h0502;
    localparam logic [15:0] C = 16'h020A;
    int unsigned index;
    begin_test("cache action fields");
    expected_results.delete();
    expected_actions.delete();
    make_modified(A, 8'h21);
    expect_result(8'h21, RESULT_WAITING);
    expect_result(8'h21, RESULT_DONE);
    expect_thread_write(8'h21, A, 1);

    // Host reads of the held line and of another line of its set, then a host write
    void'(send(slot(OP_MEM_RD, 8'h11, A, ST_I)));
    expect_host_action(CACHE_HOST_READ, 8'h11, A, 1'b1);
    void'(send(slot(OP_MEM_RD, 8'h12, B, ST_I)));
    expect_host_action(CACHE_HOST_READ, 8'h12, B, 1'b0);
    void'(send(slot(OP_MEM_WR, 8'h13, B, ST_I)));
    checks[2].push_back('{line: B, version: 12'd5, writer: 4'd8, corrupt: 1'b0});
    expect_host_action(CACHE_HOST_WRITE, 8'h13, B, 1'b0, 5);
    settle(20);

    // A write hit, then a snoop that forwards the new data
    thread_operation(THREAD_WRITE, 8'h22, A);
    expect_result(8'h22, RESULT_DONE);
    expect_thread_write(8'h22, A, 2);
    settle(20);
    index = send(slot(OP_SNP_DATA, 8'd0, A));
    expect_answer(OP_RSP_S_FWD_M, A, index);
    expect_owed(A, 1'b0);
    settle(20);
    void'(send(slot(OP_MEM_WR, 8'h14, A, ST_I)));
    checks[2].push_back('{line: A, version: 12'd3, writer: 4'd8, corrupt: 1'b0});
    expect_log(V_HOST_PROTOCOL, 4'd8, OP_MEM_WR, word(DEV_S, HOST_S, 1'b0, 1'b0, 2), A, 16'd0, pushed - 1);
    expect_host_action(CACHE_HOST_WRITE, 8'h14, A, 1'b1, 3);
    settle(20);

    // A grant that completes a write joins a snoop that takes the data away
    thread_operation(THREAD_WRITE, 8'h23, C);
    expect_message(OP_RD_OWN, 8'h23, C);
    expect_result(8'h23, RESULT_WAITING);
    settle(20);
    index = send(slot(OP_GO, 8'h23, C, ST_E), slot(OP_SNP_INV, 8'd0, C));
    expect_answer(OP_RSP_I_FWD_M, C, index);
    expect_result(8'h23, RESULT_DONE);
    expect_thread_write(8'h23, C, 1, 1'b1, 1'b1);
    settle();
    probe(A, word(DEV_I, HOST_I, 1'b0, 1'b0, 3));
    probe(C, word(DEV_I, HOST_A, 1'b0, 1'b0, 1));
    settle();
    compare_tag_records();
    end_test();
  endtask

  // Flits whose two snoops go to one bank, back to back, each split over two cycles
  task automatic test_split_flits();
    int unsigned index;
    begin_test("split flits back to back");
    for (int i = 0; i < 8; i++) begin
      index = send(slot(OP_SNP_DATA, 8'd0, 16'h3101 + 16'(16 * i)), slot(OP_SNP_INV, 8'd0, 16'h3109 + 16'(16 * i)));
      expect_answer(OP_RSP_I, 16'h3101 + 16'(16 * i), index);
      expect_answer(OP_RSP_I, 16'h3109 + 16'(16 * i), index);
    end
    end_test();
  endtask

  // Rebuild indexes on either side of a 4,096 boundary and of the 32-bit wrap
  task automatic test_index_rebuild();
    logic [31:0] references [6] = '{32'h0000_1234, 32'h0000_2001, 32'h0000_2000, 32'h0000_0003, 32'hABCD_E000,
                                     32'h8000_0FFF};
    logic [31:0] indexes [6]    = '{32'h0000_1230, 32'h0000_1FFE, 32'h0000_1001, 32'hFFFF_FFFD, 32'hABCD_E000,
                                     32'h8000_0000};
    logic [31:0] rebuilt;
    begin_test("log index rebuilt across a 4,096 boundary and the 32-bit wrap");
    foreach (indexes[i]) begin
      rebuilt = rebuild_index(references[i], indexes[i][INDEX_BITS-1:0]);
      if (rebuilt != indexes[i])
        fail($sformatf("index %08x rebuilt from %08x as %08x", indexes[i], references[i], rebuilt));
    end
    end_test();
  endtask

  // Every bank answers an idle snoop a fixed number of cycles after its flit is taken
  localparam int ANSWER_CYCLES = 12;

  task automatic test_answer_cycles();
    int unsigned index;
    begin_test("answer path cycles");
    for (int b = 0; b < BANKS; b++) begin
      index = send(slot(OP_SNP_DATA, 8'd0, 16'h3000 + 16'(8 * b) + 16'(b)));
      expect_answer(OP_RSP_I, 16'h3000 + 16'(8 * b) + 16'(b), index);
      settle(20);
    end
    foreach (answers[i]) begin
      int unsigned taken;
      taken = accept_cycles[answers[i].stamp[14:0]];
      if (answer_cycles[i] - taken != ANSWER_CYCLES)
        fail($sformatf("bank %0d offered its answer %0d cycles after the flit was taken, expected %0d",
                       answers[i].line[2:0], answer_cycles[i] - taken, ANSWER_CYCLES));
    end
    show_latency();
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Host-request credits and a MEM_WR kept across the engine sweep

  // Pulse the write-release input for a run of cycles, from a negative edge
  task automatic release_writes(int unsigned count);
    for (int i = 0; i < int'(count); i++) begin
      @(negedge clock);
      write_credit_free <= 1'b1;
    end
    @(negedge clock);
    write_credit_free <= 1'b0;
  endtask

  // A MEM_WR frees its credit when the cache releases it, a MEM_RD at its pass, and a release
  // that meets the reads' credits is counted as well
  task automatic test_host_credits();
    localparam int RELEASES = 40;
    int unsigned first;
    begin_test("host-request credits of reads and writes");
    for (int b = 0; b < 4; b++) begin
      void'(send(slot(OP_MEM_WR, 8'(8'h30 + b), 16'h2200 + 16'(b), ST_I)));
      checks[b].push_back('{line: 16'h2200 + 16'(b), version: 12'd1, writer: 4'd8, corrupt: 1'b0});
    end
    settle(20);
    $display("  %0d credits freed by four MEM_WR passes", host_credits);
    if (host_credits != 0)
      fail($sformatf("%0d host-request credits freed by MEM_WR passes, expected none", host_credits));
    // Eight reads, one in each bank, while the cache releases the writes every cycle
    first = pushed;
    for (int i = 0; i < 4; i++)
      void'(send(slot(OP_MEM_RD, 8'(8'h40 + 2 * i), 16'h2300 + 16'(2 * i), ST_I),
                 slot(OP_MEM_RD, 8'(8'h41 + 2 * i), 16'h2300 + 16'(2 * i + 1), ST_I)));
    wait (accepted > first);
    release_writes(RELEASES);
    // Let the merged pulses drain, which the settle does not watch
    repeat (30) @(posedge clock);
    $display("  %0d credits freed by eight MEM_RD passes and %0d releases", host_credits, RELEASES);
    if (host_credits != 8 + RELEASES)
      fail($sformatf("%0d host-request credits freed, expected %0d", host_credits, 8 + RELEASES));
    end_test();
  endtask

  // Bank 5 holds a whole MEM_WR whose check comes late, bank 4 one whose last three chunks were
  // cut off, with a MEM_RD behind it. The sweep must not wait for either, must visit every line
  // while a check arrives, and both writes must pass after it on the swept words.
  task automatic test_partial_write_sweep();
    localparam logic [15:0] PARTIAL = 16'h1404;
    localparam logic [15:0] LATE    = 16'h1405;
    localparam logic [15:0] BEHIND  = 16'h1C04;
    localparam logic [15:0] FAR     = 16'hFF05;
    localparam int SWEEP_LIMIT = SWEEP_CYCLES + FLUSH_CYCLES + 400;
    logic [15:0] lines_modified [3];
    int unsigned waited;
    begin_test("MEM_WR kept across an engine sweep");
    lines_modified = '{PARTIAL, LATE, FAR};
    expected_results.delete();
    expected_actions.delete();
    foreach (lines_modified[i]) begin
      make_modified(lines_modified[i], 8'(8'h60 + i));
      expect_result(8'(8'h60 + i), RESULT_WAITING);
      expect_result(8'(8'h60 + i), RESULT_DONE);
      expect_thread_write(8'(8'h60 + i), lines_modified[i], 1);
    end

    // The host takes both lines back, then writes them
    for (int i = 0; i < 2; i++) begin
      int unsigned index;
      index = send(slot(OP_SNP_INV, 8'd0, lines_modified[i]));
      expect_answer(OP_RSP_I_FWD_M, lines_modified[i], index);
      expect_owed(lines_modified[i], 1'b1);
    end
    void'(send(slot(OP_MEM_WR, 8'h71, LATE, ST_I)));
    for (int k = 0; k < 6; k++)
      void'(send_chunk(3'(k), LATE));
    void'(send(slot(OP_MEM_WR, 8'h72, PARTIAL, ST_S), slot(OP_MEM_RD, 8'h73, BEHIND, ST_I)));
    for (int k = 0; k < 3; k++)
      void'(send_chunk(3'(k), PARTIAL));
    settle(20);

    // Hold the output streams idle for the drain time of the quiesce, as it would see them
    for (int i = 0; i < 64; i++) begin
      @(negedge clock);
      if (answer_valid || message_valid || log_valid) begin
        fail("an output stream is busy while the writes wait for their checks");
        break;
      end
    end

    // Sweep, and bring the late check while the sweep passes run
    @(negedge clock);
    engine_sweep <= 1'b1;
    @(negedge clock);
    engine_sweep <= 1'b0;
    waited = 0;
    while (!(sweeping && sweep_passes[5] > 100) && waited < SWEEP_LIMIT) begin
      @(negedge clock);
      waited++;
    end
    checks[5].push_back('{line: LATE, version: 12'd2, writer: 4'd8, corrupt: 1'b0});
    while (sweeping && waited < SWEEP_LIMIT) begin
      @(negedge clock);
      waited++;
    end
    if (sweeping) begin
      fail($sformatf("the engine still sweeps %0d cycles after the request", waited));
      reset <= 1'b1;
      repeat (4) @(negedge clock);
      reset <= 1'b0;
      settle();
      end_test();
      return;
    end
    $display("  sweep ended %0d cycles after the request, with the partial MEM_WR still queued", waited);
    check_sweep_counts(1'b0);
    if (flush_requests != 1)
      fail($sformatf("the cache was asked to flush %0d times", flush_requests));

    // The rest of the partial write arrives after the sweep
    for (int k = 3; k < 6; k++)
      void'(send_chunk(3'(k), PARTIAL));
    settle(20);
    checks[4].push_back('{line: PARTIAL, version: 12'd3, writer: 4'd8, corrupt: 1'b0});
    expect_host_action(CACHE_HOST_WRITE, 8'h71, LATE, 1'b0, 2);
    expect_host_action(CACHE_HOST_WRITE, 8'h72, PARTIAL, 1'b0, 3);
    expect_host_action(CACHE_HOST_READ, 8'h73, BEHIND, 1'b0);
    wait (checks[4].size() == 0);
    repeat (30) @(posedge clock);
    if (chunks != 12)
      fail($sformatf("%0d chunks passed to the cache, expected 12", chunks));
    if (host_credits != 1)
      fail($sformatf("%0d host-request credits freed, expected 1", host_credits));
    probe(LATE, word(DEV_I, HOST_I, 1'b0, 1'b0, 2));
    probe(PARTIAL, word(DEV_I, HOST_S, 1'b0, 1'b0, 3));
    probe(BEHIND, RESET_WORD);
    probe(FAR, word(DEV_I, HOST_U, 1'b0, 1'b0, 1));
    settle();
    compare_tag_records();
    end_test();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run

  initial begin
    passed = 0;
    failed = 0;
    cycle  = 0;
    test_sweep();
    test_index_rebuild();
    test_messages_only();
    test_protocol_log();
    test_card_reset();
    test_engine_sweep();
    test_snoop_table();
    test_snoop_distances();
    test_write_distances();
    test_snoop_rate(1'b0);
    test_snoop_rate(1'b1);
    test_log_stall();
    test_joined_allowance();
    test_grant_order();
    test_stray_responses();
    test_class_two_three();
    test_class_eight();
    test_writes_and_timeouts();
    test_table_distances();
    test_request_credits();
    test_cache_tags();
    test_cache_actions();
    test_answer_cycles();
    test_split_flits();
    test_host_credits();
    test_partial_write_sweep();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
