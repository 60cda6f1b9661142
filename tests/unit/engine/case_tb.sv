// Directed cases on the engine

module case_tb;

  import mantelet_pkg::*;
  import engine_pkg::*;

  localparam int QUIET_CYCLES = 60;
  localparam int CASE_CYCLES = 200_000;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #5 clock = !clock;

  // ---------------------------------------------------------------------------------------------
  // Engine under test

  logic       flit_valid = 1'b0;
  logic       flit_ready;
  rx_flit_t   flit = '0;
  logic       answer_valid;
  answer_t    answer;
  logic       message_valid;
  message_t   message;
  logic       rsp_credit_free;
  logic       req_credit_free;
  logic       log_valid;
  log_entry_t log_entry;
  logic       snp_cur_enable = 1'b0;
  logic [31:0] current_switch;
  logic [31:0] current_forwards;
  logic       credit_return = 1'b0;
  logic [7:0] cache_room = '1;
  logic       sweeping;
  logic       cache_sweep_request;

  logic [BANKS-1:0]           thread_valid = '0;
  logic [BANKS-1:0]           thread_ready;
  thread_op_t [BANKS-1:0]     thread_op = '0;
  logic [BANKS-1:0]           check_valid = '0;
  logic [BANKS-1:0]           check_ready;
  write_check_t [BANKS-1:0]   check = '0;
  logic [BANKS-1:0]           cache_valid;
  cache_action_t [BANKS-1:0]  cache_action;
  logic [BANKS-1:0]           result_valid;
  logic [31:0]                inbound_time = '0;
  thread_result_t [BANKS-1:0] thread_result;
  logic                       chunk_in_valid;
  logic [2:0]                 chunk_in_index;
  logic [15:0]                chunk_in_line;
  logic [95:0]                chunk_in;

  mantelet_engine dut (
    .eng_clk             (clock),
    .eng_reset           (reset),
    .engine_sweep        (1'b0),
    .sweeping            (sweeping),
    .cache_sweep_request (cache_sweep_request),
    .cache_flushing      (1'b0),
    .flit_valid          (flit_valid),
    .flit_ready          (flit_ready),
    .flit                (flit),
    .answer_valid        (answer_valid),
    .answer_ready        (1'b1),
    .answer              (answer),
    .message_valid       (message_valid),
    .message_ready       (1'b1),
    .message             (message),
    .rsp_credit_free     (rsp_credit_free),
    .req_credit_free     (req_credit_free),
    .write_credit_free   (1'b0),
    .dev_req_credit      (credit_return),
    .log_valid           (log_valid),
    .log_ready           (1'b1),
    .log_entry           (log_entry),
    .snp_cur_enable      (snp_cur_enable),
    .current_switch      (current_switch),
    .current_forwards    (current_forwards),
    .inbound_time        (inbound_time),
    .memory_open         (1'b1),
    .thread_valid        (thread_valid),
    .thread_ready        (thread_ready),
    .thread_op           (thread_op),
    .cache_free          (cache_room),
    .check_valid         (check_valid),
    .check_ready         (check_ready),
    .check               (check),
    .cache_valid         (cache_valid),
    .cache_action        (cache_action),
    .result_valid        (result_valid),
    .thread_result       (thread_result),
    .chunk_in_valid      (chunk_in_valid),
    .chunk_in_index      (chunk_in_index),
    .chunk_in_line       (chunk_in_line),
    .chunk_in            (chunk_in)
  );

  // ---------------------------------------------------------------------------------------------
  // State RAM access by hierarchical reference
  //
  // Bank b holds line {local, b}, and its RAM splits the 13-bit local line over eight blocks of
  // 1K words.

  int          access_bank;
  int          access_block;
  int          access_address;
  logic [17:0] access_word;
  bit          access_write;
  int          access_count = 0;
  event        access_event;

  for (genvar b = 0; b < BANKS; b++) begin : ram_port
    for (genvar k = 0; k < 8; k++) begin : block
      always @(access_event)
        if (access_bank == b && access_block == k) begin
          if (access_write) dut.core.bank[b].bank.ram.block[k].ram.memory[access_address] = access_word;
          else access_word = dut.core.bank[b].bank.ram.block[k].ram.memory[access_address];
          access_count++;
        end
    end
  end

  task automatic ram_access(input logic [15:0] line, input bit write, inout logic [17:0] word);
    int count = access_count;
    access_bank = int'(line[2:0]);
    access_block = int'(line[15:13]);
    access_address = int'(line[12:3]);
    access_write = write;
    access_word = word;
    ->access_event;
    wait (access_count == count + 1);
    word = access_word;
  endtask

  // Hold the passes of a bank as behind passes already in its pipeline, by forcing its hold flag. The
  // flag is released low, a whole cycle after the edge that takes the low value, because the bank
  // otherwise keeps it.
  int   hold_bank;
  bit   hold_on;
  int   hold_count = 0;
  event hold_event;

  for (genvar b = 0; b < BANKS; b++) begin : hold_port
    always @(hold_event)
      if (hold_bank == b) begin
        if (hold_on)
          force dut.core.bank[b].bank.passes_held_next = 1'b1;
        else begin
          force dut.core.bank[b].bank.passes_held_next = 1'b0;
          @(posedge clock);
          @(negedge clock);
          release dut.core.bank[b].bank.passes_held_next;
        end
        hold_count++;
      end
  end

  task automatic hold(input int bank, input bit on);
    int count = hold_count;
    @(negedge clock);
    hold_bank = bank;
    hold_on = on;
    ->hold_event;
    wait (hold_count == count + 1);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Drivers and recorders

  rx_flit_t       flits [$];
  int unsigned    accepted;
  int unsigned    cycle = 0;
  int unsigned    last_activity;
  thread_op_t     pending_op [BANKS][$];
  write_check_t   checks [BANKS][$];

  answer_t        answers [$];
  message_t       messages [$];
  log_entry_t     logs [$];
  cache_action_t  actions [$];
  thread_result_t results [$];
  logic           switch_pending;
  logic           switch_value;
  logic [31:0]    switch_at;
  logic [31:0]    switch_expected;
  logic           enable_taken;

  always @(negedge clock) begin
    inbound_time <= accepted;
    if (switch_pending && flits.size() != 0 && accepted == switch_at) begin
      snp_cur_enable = switch_value;
      switch_pending = 1'b0;
    end
    flit_valid <= flits.size() != 0;
    if (flits.size() != 0) begin
      automatic rx_flit_t next = flits[0];
      next.index = accepted;
      next.stamp = 16'(accepted);
      next.arrival = 16'(accepted);
      flit <= next;
    end
    for (int b = 0; b < BANKS; b++) begin
      thread_valid[b] <= pending_op[b].size() != 0;
      if (pending_op[b].size() != 0) thread_op[b] <= pending_op[b][0];
      check_valid[b] <= checks[b].size() != 0;
      if (checks[b].size() != 0) check[b] <= checks[b][0];
    end
  end

  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (flit_valid && flit_ready) begin
        if (snp_cur_enable != enable_taken) switch_expected = {snp_cur_enable, flit.index[30:0]};
        enable_taken = snp_cur_enable;
        void'(flits.pop_front());
        accepted <= accepted + 1;
      end
      if (answer_valid) answers.push_back(answer);
      if (message_valid) messages.push_back(message);
      if (log_valid) logs.push_back(log_entry);
      if (flit_valid || answer_valid || message_valid || log_valid) last_activity <= cycle;
      for (int b = 0; b < BANKS; b++) begin
        if (thread_valid[b] && thread_ready[b]) void'(pending_op[b].pop_front());
        if (check_valid[b] && check_ready[b]) void'(checks[b].pop_front());
        if (cache_valid[b]) actions.push_back(cache_action[b]);
        if (result_valid[b]) results.push_back(thread_result[b]);
        if (thread_valid[b] || cache_valid[b] || result_valid[b] || check_valid[b]) last_activity <= cycle;
      end
    end
  end

  // Wait until every driver is empty and the outputs have been quiet for a while. The wait lasts
  // at least that long after the call too, because a released cache_free or a returned credit
  // shows at the outputs only some cycles later.
  task automatic settle();
    int unsigned begun = cycle;
    forever begin
      bit empty = flits.size() == 0;
      @(posedge clock);
      for (int b = 0; b < BANKS; b++) empty = empty && pending_op[b].size() == 0 && checks[b].size() == 0;
      if (empty && cycle - last_activity > QUIET_CYCLES && cycle - begun > QUIET_CYCLES) break;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // One case

  typedef struct packed {
    logic [3:0]  opcode;
    logic [15:0] line;
    logic        forwards;
  } expected_answer_t;

  typedef struct packed {
    logic [15:0] line;
    state_word_t word;
    logic [31:0] pass_time;
  } expected_read_t;

  // A current read as the bank hands it to the cache, each field 'hFFFF when the case leaves it open
  typedef struct packed {
    logic [15:0] line;
    logic [15:0] thread;
    logic [15:0] hit;
    logic [15:0] version;
  } expected_current_t;

  typedef struct packed {
    logic [15:0] address;
    logic [31:0] value;
  } expected_register_t;

  expected_answer_t expected_answers [$];
  message_t         expected_messages [$];
  log_entry_t       expected_logs [$];
  cache_action_t    expected_host [$];
  expected_read_t   expected_reads [$];
  expected_current_t expected_currents [$];
  expected_register_t expected_registers [$];
  logic [15:0]      expected_lines [$];
  state_word_t      expected_words [$];
  bit               expect_no_log;
  int               case_errors;
  int               passed = 0;
  int               failed = 0;
  int               partial_passed = 0;
  string            case_name;

  // Tracker slots of the case's threads: a new operation takes the next slot, one presented again
  // keeps the slot of its RETRY
  int          issued [8];
  logic [7:0]  retry_tag [string];
  logic [15:0] request_line [256];
  bit          request_seen [256];

  function automatic void fail(input string text);
    case_errors++;
    if (case_errors <= 8) $display("  %s: %s", case_name, text);
  endfunction

  function automatic string show_log(input log_entry_t e);
    return $sformatf("class %0d thread %0d opcode %0d word %05x line %04x detail %04x index %0d",
                     e.class_code, e.thread, e.opcode, e.state_before, e.line, e.detail, e.index);
  endfunction

  function automatic int source_of(input log_entry_t e);
    return e.opcode >= 4'd8 || (e.opcode == 4'd0 && e.thread == 4'd8) ? BANKS : int'(e.line[2:0]);
  endfunction

  task automatic begin_case();
    reset <= 1'b1;
    repeat (4) @(posedge clock);
    flits.delete();
    answers.delete();
    messages.delete();
    logs.delete();
    actions.delete();
    results.delete();
    expected_answers.delete();
    expected_messages.delete();
    expected_logs.delete();
    expected_host.delete();
    expected_reads.delete();
    expected_currents.delete();
    expected_registers.delete();
    expected_lines.delete();
    expected_words.delete();
    retry_tag.delete();
    for (int b = 0; b < BANKS; b++) begin
      pending_op[b].delete();
      checks[b].delete();
    end
    for (int t = 0; t < 8; t++) issued[t] = 0;
    for (int g = 0; g < 256; g++) request_seen[g] = 1'b0;
    expect_no_log = 1'b0;
    case_errors = 0;
    accepted = 0;
    snp_cur_enable = 1'b0;
    switch_pending = 1'b0;
    switch_expected = '0;
    enable_taken = 1'b0;
    cache_room = '1;
    reset <= 1'b0;
    @(posedge clock);
    wait (flit_ready && !sweeping);
    repeat (4) @(posedge clock);
  endtask

  // Present one thread operation and note its outcome for the next presentation
  task automatic thread_pass(input int thread, input logic [2:0] kind, input logic [15:0] line);
    string      key = $sformatf("%0d/%0d/%04x", thread, kind, line);
    logic [7:0] tag;
    int         first_result = results.size();
    if (retry_tag.exists(key)) begin
      tag = retry_tag[key];
      retry_tag.delete(key);
    end else begin
      tag = {3'(thread), 5'(issued[thread] % 32)};
      issued[thread]++;
    end
    pending_op[line[2:0]].push_back('{kind: kind[2] ? THREAD_READ : kind[1:0], current: kind[2], thread: tag[7:5],
                                      slot: tag[4:0], line: line, reserved: 1'b1});
    settle();
    for (int i = first_result; i < results.size(); i++)
      if (results[i].tag == tag && results[i].outcome == RESULT_RETRY) retry_tag[key] = tag;
  endtask

  task automatic timeout_pass(input int thread, input int slot_number);
    logic [7:0] tag = {3'(thread), 5'(slot_number)};
    foreach (messages[i])
      if (messages[i].tag == tag && messages[i].opcode inside {OP_RD_SHARED, OP_RD_OWN, OP_FLIP_REQ, OP_RD_CUR}) begin
        request_line[tag] = messages[i].line;
        request_seen[tag] = 1'b1;
      end
    if (!request_seen[tag]) begin
      fail($sformatf("time-out of tag %02x, which sent no request", tag));
      return;
    end
    pending_op[request_line[tag][2:0]].push_back('{kind: THREAD_TIMEOUT, current: 1'b0, thread: tag[7:5],
                                                   slot: tag[4:0], line: request_line[tag], reserved: 1'b0});
    settle();
  endtask

  // Compare every expectation, each stream per bank in order, and reject what none listed
  task automatic compare();
    for (int b = 0; b < BANKS; b++) begin
      answer_t          got [$];
      expected_answer_t want [$];
      message_t         got_messages [$];
      message_t         want_messages [$];
      foreach (answers[i]) if (answers[i].line[2:0] == 3'(b)) got.push_back(answers[i]);
      foreach (expected_answers[i]) if (expected_answers[i].line[2:0] == 3'(b)) want.push_back(expected_answers[i]);
      for (int i = 0; i < got.size() || i < want.size(); i++)
        if (i >= got.size())
          fail($sformatf("missing answer %0d line %04x", want[i].opcode, want[i].line));
        else if (i >= want.size())
          fail($sformatf("unlisted answer %0d line %04x", got[i].opcode, got[i].line));
        else if (got[i].opcode != want[i].opcode || got[i].line != want[i].line)
          fail($sformatf("answer %0d line %04x, expected %0d line %04x", got[i].opcode, got[i].line,
                         want[i].opcode, want[i].line));
      foreach (messages[i]) if (messages[i].line[2:0] == 3'(b)) got_messages.push_back(messages[i]);
      foreach (expected_messages[i])
        if (expected_messages[i].line[2:0] == 3'(b)) want_messages.push_back(expected_messages[i]);
      for (int i = 0; i < got_messages.size() || i < want_messages.size(); i++)
        if (i >= got_messages.size())
          fail($sformatf("missing message %0d tag %02x line %04x", want_messages[i].opcode, want_messages[i].tag,
                         want_messages[i].line));
        else if (i >= want_messages.size())
          fail($sformatf("unlisted message %0d tag %02x line %04x", got_messages[i].opcode, got_messages[i].tag,
                         got_messages[i].line));
        else if (got_messages[i].opcode != want_messages[i].opcode || got_messages[i].tag != want_messages[i].tag ||
                 got_messages[i].line != want_messages[i].line)
          fail($sformatf("message %0d tag %02x line %04x, expected %0d tag %02x line %04x", got_messages[i].opcode,
                         got_messages[i].tag, got_messages[i].line, want_messages[i].opcode, want_messages[i].tag,
                         want_messages[i].line));
    end

    // Forwarded lines leave as owed reads, or as the owed mark of a joined grant's write
    foreach (expected_answers[i])
      if (expected_answers[i].forwards) begin
        bit found = 1'b0;
        foreach (actions[j])
          if (actions[j].line == expected_answers[i].line &&
              (actions[j].kind == CACHE_OWED || (actions[j].kind == CACHE_THREAD_WRITE && actions[j].owed)))
            found = 1'b1;
        if (!found) fail($sformatf("no owed read of line %04x", expected_answers[i].line));
      end

    // Host reads and writes reach the cache in order
    begin
      cache_action_t got [$];
      foreach (actions[i]) if (actions[i].kind inside {CACHE_HOST_READ, CACHE_HOST_WRITE}) got.push_back(actions[i]);
      for (int i = 0; i < got.size() || i < expected_host.size(); i++)
        if (i >= got.size())
          fail($sformatf("missing host action %0d tag %02x line %04x", expected_host[i].kind, expected_host[i].tag,
                         expected_host[i].line));
        else if (i >= expected_host.size())
          fail($sformatf("unlisted host action %0d tag %02x line %04x", got[i].kind, got[i].tag, got[i].line));
        else if (got[i].kind != expected_host[i].kind || got[i].tag != expected_host[i].tag ||
                 got[i].line != expected_host[i].line)
          fail($sformatf("host action %0d tag %02x line %04x, expected %0d tag %02x line %04x", got[i].kind,
                         got[i].tag, got[i].line, expected_host[i].kind, expected_host[i].tag, expected_host[i].line));
    end

    // Entries of the pattern checker come from thread read actions with their word and TIME
    foreach (expected_reads[i]) begin
      bit found = 1'b0;
      foreach (actions[j])
        if (actions[j].kind == CACHE_THREAD_READ && actions[j].line == expected_reads[i].line &&
            actions[j].word == expected_reads[i].word && actions[j].pass_time == expected_reads[i].pass_time)
          found = 1'b1;
      if (!found)
        fail($sformatf("no thread read of line %04x with word %05x at TIME %0d", expected_reads[i].line,
                       expected_reads[i].word, expected_reads[i].pass_time));
    end

    // Current reads per bank in order, when the case names any
    if (expected_currents.size() != 0)
      for (int b = 0; b < BANKS; b++) begin
        cache_action_t     got [$];
        expected_current_t want [$];
        foreach (actions[i])
          if (actions[i].kind == CACHE_CURRENT_READ && actions[i].line[2:0] == 3'(b)) got.push_back(actions[i]);
        foreach (expected_currents[i]) if (expected_currents[i].line[2:0] == 3'(b)) want.push_back(expected_currents[i]);
        for (int i = 0; i < got.size() || i < want.size(); i++)
          if (i >= got.size())
            fail($sformatf("missing current read of %04x", want[i].line));
          else if (i >= want.size())
            fail($sformatf("unlisted current read of %04x", got[i].line));
          else if (got[i].line != want[i].line ||
                   (want[i].thread != 16'hFFFF && 16'(got[i].tag[7:5]) != want[i].thread) ||
                   (want[i].hit != 16'hFFFF && 16'(got[i].word.dev != DEV_I) != want[i].hit) ||
                   (want[i].version != 16'hFFFF && 16'(got[i].version) != want[i].version))
            fail($sformatf("current read of %04x by thread %0d with word %05x and version %0d, expected %04x",
                           got[i].line, got[i].tag[7:5], got[i].word, got[i].version, want[i].line));
      end

    // Registers at the ports, CURRENT_READS as the current-read actions that left the banks
    foreach (expected_registers[i]) begin
      logic [31:0] value = 'x;
      int          reads = 0;
      foreach (actions[j]) if (actions[j].kind == CACHE_CURRENT_READ) reads++;
      case (expected_registers[i].address)
        16'h28:  value = current_switch;
        16'h29:  value = current_forwards;
        16'h2A:  value = 32'(reads);
        default: ;
      endcase
      if (value !== expected_registers[i].value)
        fail($sformatf("register %04x reads %08x, expected %08x", expected_registers[i].address, value,
                       expected_registers[i].value));
    end
    if (current_switch != switch_expected)
      fail($sformatf("SNOOP_CURRENT_SWITCH reads %08x where the flits accepted give %08x", current_switch,
                     switch_expected));

    // Log entries per source in order
    for (int source = 0; source <= BANKS; source++) begin
      log_entry_t got [$];
      log_entry_t want [$];
      foreach (logs[i]) if (source_of(logs[i]) == source) got.push_back(logs[i]);
      foreach (expected_logs[i]) if (source_of(expected_logs[i]) == source) want.push_back(expected_logs[i]);
      for (int i = 0; i < got.size() || i < want.size(); i++)
        if (i >= got.size())
          fail($sformatf("missing log entry %s", show_log(want[i])));
        else if (i >= want.size())
          fail($sformatf("unlisted log entry %s", show_log(got[i])));
        else if (got[i] != want[i])
          fail($sformatf("log entry %s, expected %s", show_log(got[i]), show_log(want[i])));
    end
    if (expect_no_log && logs.size() != 0) fail($sformatf("%0d log entries where none is expected", logs.size()));

    // Final words from the state RAM
    foreach (expected_lines[i]) begin
      logic [17:0] word = '0;
      ram_access(expected_lines[i], 1'b0, word);
      if (word != expected_words[i])
        fail($sformatf("word of %04x is %05x, expected %05x", expected_lines[i], word, expected_words[i]));
    end
  endtask

  // Run the commands of one case file
  task automatic run_case(input string path, input string name, input bit partial);
    int    file;
    string command;
    int    start = cycle;
    case_name = name;
    $display("[%0d] case %s", cycle, name);
    $fflush();
    begin_case();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end else begin
      while ($fscanf(file, "%s", command) == 1 && command != "END") begin
        logic [31:0] a, b, c, d;
        if (cycle - start > CASE_CYCLES) begin
          fail("the case did not finish");
          break;
        end
        case (command)
          "W": begin
            logic [17:0] word;
            void'($fscanf(file, "%h %h", a, b));
            word = b[17:0];
            ram_access(a[15:0], 1'b1, word);
          end
          "F": begin
            rx_flit_t f = '0;
            void'($fscanf(file, "%d %h %h %h", a, b, c, d));
            f.kind = a[1:0];
            f.body = {b, c, d};
            flits.push_back(f);
            settle();
          end
          "I": begin
            void'($fscanf(file, "%d", a));
            for (int i = 0; i < a; i++) flits.push_back('{arrival: '0, kind: FLIT_MSG, body: '0, index: '0, stamp: '0});
            settle();
          end
          "C": begin
            void'($fscanf(file, "%h %h %h %h", a, b, c, d));
            checks[a[2:0]].push_back('{line: a[15:0], version: b[11:0], writer: c[3:0], corrupt: d[0]});
            settle();
          end
          "V": begin
            void'($fscanf(file, "%h", a));
            @(negedge clock);
            cache_room = a[7:0];
            settle();
          end
          // Set CONTROL bit 2 now, or as the flit of the index given is presented
          "S": begin
            void'($fscanf(file, "%d %h", a, b));
            if (b == '1)
              snp_cur_enable = a[0];
            else begin
              switch_pending = 1'b1;
              switch_value = a[0];
              switch_at = b;
            end
          end
          "H": begin
            void'($fscanf(file, "%d %d", a, b));
            hold(int'(a), b[0]);
            settle();
          end
          "R": begin
            @(negedge clock);
            credit_return = 1'b1;
            @(negedge clock);
            credit_return = 1'b0;
            settle();
          end
          "O": begin
            void'($fscanf(file, "%d %d %h", a, b, c));
            thread_pass(int'(a), b[2:0], c[15:0]);
          end
          "T": begin
            void'($fscanf(file, "%d %d", a, b));
            timeout_pass(int'(a), int'(b));
          end
          "EA": begin
            void'($fscanf(file, "%h %h %h", a, b, c));
            expected_answers.push_back('{opcode: a[3:0], line: b[15:0], forwards: c[0]});
          end
          "EM": begin
            void'($fscanf(file, "%h %h %h", a, b, c));
            expected_messages.push_back('{opcode: a[3:0], tag: b[7:0], line: c[15:0], state: '0, zero: '0});
          end
          "EH": begin
            cache_action_t want = '0;
            void'($fscanf(file, "%h %h %h", a, b, c));
            want.kind = a[2:0];
            want.tag = b[7:0];
            want.line = c[15:0];
            expected_host.push_back(want);
          end
          "EL": begin
            void'($fscanf(file, "%h %h %h", a, b, c));
            expected_logs.push_back({a, b, c});
          end
          "ER": begin
            void'($fscanf(file, "%h %h %h", a, b, c));
            expected_reads.push_back('{line: a[15:0], word: b[17:0], pass_time: c});
          end
          "EN": expect_no_log = 1'b1;
          "EC": begin
            void'($fscanf(file, "%h %h %h %h", a, b, c, d));
            expected_currents.push_back('{line: a[15:0], thread: b[15:0], hit: c[15:0], version: d[15:0]});
          end
          "EG": begin
            void'($fscanf(file, "%h %h", a, b));
            expected_registers.push_back('{address: a[15:0], value: b});
          end
          "EW": begin
            void'($fscanf(file, "%h %h", a, b));
            expected_lines.push_back(a[15:0]);
            expected_words.push_back(b[17:0]);
          end
          default: begin
            fail($sformatf("unknown command '%s'", command));
            break;
          end
        endcase
      end
      if (command != "END") fail("the command file ends without END");
      $fclose(file);
      settle();
      compare();
    end
    if (case_errors == 0) begin
      passed++;
      if (partial) partial_passed++;
      $display("PASS %s%s", name, partial ? " (in part)" : "");
      $fflush();
    end else begin
      failed++;
      $display("FAIL %s%s (%0d errors)", name, partial ? " (in part)" : "", case_errors);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Every case of the list: command file, whether it runs in part, and its name

  initial begin
    string list_path;
    int    list;
    string path;
    string mode;
    string name;
    if (!$value$plusargs("list=%s", list_path)) begin
      $display("case_tb: FAIL no +list= given");
      $display("0 passed, 1 failed");
      $finish;
    end
    list = $fopen(list_path, "r");
    if (list == 0) begin
      $display("case_tb: FAIL cannot open %s", list_path);
      $display("0 passed, 1 failed");
      $finish;
    end
    while ($fscanf(list, "%s %s", path, mode) == 2) begin
      name = path.substr(0, path.len() - 5);
      for (int i = name.len() - 1; i >= 0; i--)
        if (name[i] == "/") begin
          name = name.substr(i + 1, name.len() - 1);
          break;
        end
      run_case(path, name, mode == "partial");
    end
    $fclose(list);
    $display("%0d cases checked in full and %0d in part passed", passed - partial_passed, partial_passed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2_000_000_000);
    $display("case_tb: FAIL time-out in %s", case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
