// Directed cases on the engine and the device cache

module cache_case_tb;

  import mantelet_pkg::*;
  import engine_pkg::*;

  localparam int QUIET_CYCLES = 80;
  localparam int CASE_CYCLES = 400_000;

  // Agent model and memory behind the cache, in C++
  import "DPI-C" function void case_begin(input string name);
  import "DPI-C" function void case_preload_word(input int line, input int word);
  import "DPI-C" function void case_preload_line(input int line, input int version, input int writer, input int corrupt);
  import "DPI-C" function void case_data_chunk(input int line, input int version, input int writer, input int corrupt,
                                               input int address, input int chunk, output bit [95:0] body);
  import "DPI-C" function void case_memory_read(input int line, input int beat, output bit [127:0] data);
  import "DPI-C" function void case_memory_write(input int line, input int beat, input bit [127:0] data);
  import "DPI-C" function void case_switch(input int index, input int enable);
  import "DPI-C" function void case_time(input int time_value);
  import "DPI-C" function void case_flit(input int kind, input bit [95:0] body, input int index);
  import "DPI-C" function void case_pass(input int bank, input bit [119:0] record);
  import "DPI-C" function void case_request_sent(input int tag, input int time_value);
  import "DPI-C" function void case_answer(input int opcode, input int line);
  import "DPI-C" function void case_message(input bit [47:0] slot, input int completion);
  import "DPI-C" function void case_chunk(input bit [95:0] body);
  import "DPI-C" function void case_log(input bit [95:0] entry);
  import "DPI-C" function void case_expect(input int kind, input int a, input int b, input int c, input int d,
                                           input int e);
  import "DPI-C" function void case_word(input int line, input int word, input int expected, input int named);
  import "DPI-C" function void case_current(input int line, input int thread, input int hit, input int version,
                                            input int from_cache);
  import "DPI-C" function void case_register(input int address, input int value, input int expected);
  import "DPI-C" function int case_finish();

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #5 clock = !clock;

  // ---------------------------------------------------------------------------------------------
  // Engine and cache

  logic       flit_valid = 1'b0;
  logic       flit_ready;
  rx_flit_t   flit = '0;
  logic       answer_valid;
  answer_t    answer;
  logic       message_valid;
  message_t   message;
  logic       rsp_credit_free;
  logic       req_credit_free;
  logic       engine_log_valid;
  log_entry_t engine_log_entry;
  logic       snp_cur_enable = 1'b0;
  logic [31:0] current_switch;
  logic [31:0] current_forwards;
  logic       credit_return = 1'b0;
  logic [7:0] cache_room = '1;
  logic       sweeping;
  logic       cache_sweep_request;
  logic       cache_flushing;
  logic       write_credit_free;

  logic [BANKS-1:0]           thread_valid = '0;
  logic [BANKS-1:0]           thread_ready;
  thread_op_t [BANKS-1:0]     thread_op = '0;
  logic [BANKS-1:0]           result_valid;
  thread_result_t [BANKS-1:0] thread_result;
  logic                       request_sent_valid;
  logic [7:0]                 request_sent_tag;
  logic [15:0]                request_sent_time;
  logic [31:0]                inbound_time = '0;
  logic [BANKS-1:0]           cache_valid;
  cache_action_t [BANKS-1:0]  cache_action;
  logic [BANKS-1:0]           cache_free;
  logic [BANKS-1:0]           check_valid;
  logic [BANKS-1:0]           check_ready;
  write_check_t [BANKS-1:0]   check;
  logic                       chunk_in_valid;
  logic [2:0]                 chunk_in_index;
  logic [15:0]                chunk_in_line;
  logic [95:0]                chunk_in;

  logic [7:0]         thread_room;
  logic [7:0][3:0]    reserve_count = '0;
  logic [7:0][3:0]    unreserve_count = '0;
  logic               completion_valid;
  logic               completion_ready = 1'b1;
  message_t           completion;
  logic               chunk_valid;
  logic               chunk_ready = 1'b1;
  logic [95:0]        chunk;
  logic               cache_log_valid;
  log_entry_t         cache_log_entry;
  logic [1:0]         memory_request_valid;
  logic [1:0]         memory_request_ready = '0;
  logic [1:0]         memory_request_write;
  logic [1:0][15:0]   memory_request_line;
  logic [1:0]         memory_write_valid;
  logic [1:0]         memory_write_ready = '1;
  logic [1:0][127:0]  memory_write_data;
  logic [1:0]         memory_read_valid = '0;
  logic [1:0]         memory_read_ready;
  logic [1:0][15:0]   memory_read_line = '0;
  logic [1:0][127:0]  memory_read_data = '0;

  // Return a MEM_WR's host-request credit with its CMP, as the top level does
  assign write_credit_free = completion_valid && completion_ready && completion.opcode == OP_CMP;

  mantelet_engine dut (
    .eng_clk             (clock),
    .eng_reset           (reset),
    .engine_sweep        (1'b0),
    .sweeping            (sweeping),
    .cache_sweep_request (cache_sweep_request),
    .cache_flushing      (cache_flushing),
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
    .write_credit_free   (write_credit_free),
    .dev_req_credit      (credit_return),
    .log_valid           (engine_log_valid),
    .log_ready           (1'b1),
    .log_entry           (engine_log_entry),
    .snp_cur_enable      (snp_cur_enable),
    .current_switch      (current_switch),
    .current_forwards    (current_forwards),
    .inbound_time        (inbound_time),
    .memory_open         (1'b1),
    .thread_valid        (thread_valid),
    .thread_ready        (thread_ready),
    .thread_op           (thread_op),
    .result_valid        (result_valid),
    .thread_result       (thread_result),
    .request_sent_valid  (request_sent_valid),
    .request_sent_tag    (request_sent_tag),
    .request_sent_time   (request_sent_time),
    .deadline_time       (),
    .cache_valid         (cache_valid),
    .cache_action        (cache_action),
    .cache_free          (cache_free & cache_room),
    .check_valid         (check_valid),
    .check_ready         (check_ready),
    .check               (check),
    .chunk_in_valid      (chunk_in_valid),
    .chunk_in_index      (chunk_in_index),
    .chunk_in_line       (chunk_in_line),
    .chunk_in            (chunk_in)
  );

  device_cache cache (
    .clock            (clock),
    .reset            (reset),
    .sweep_request    (cache_sweep_request),
    .flushing         (cache_flushing),
    .cache_valid      (cache_valid),
    .cache_action     (cache_action),
    .cache_free       (cache_free),
    .thread_room      (thread_room),
    .reserve_count    (reserve_count),
    .unreserve_count  (unreserve_count),
    .chunk_in_valid   (chunk_in_valid),
    .chunk_in_index   (chunk_in_index),
    .chunk_in_line    (chunk_in_line),
    .chunk_in         (chunk_in),
    .check_valid      (check_valid),
    .check_ready      (check_ready),
    .check            (check),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion       (completion),
    .chunk_valid      (chunk_valid),
    .chunk_ready      (chunk_ready),
    .chunk            (chunk),
    .log_valid        (cache_log_valid),
    .log_ready        (1'b1),
    .log_entry        (cache_log_entry),
    .request_valid    (memory_request_valid),
    .request_ready    (memory_request_ready),
    .request_write    (memory_request_write),
    .request_line     (memory_request_line),
    .write_valid      (memory_write_valid),
    .write_ready      (memory_write_ready),
    .write_data       (memory_write_data),
    .read_valid       (memory_read_valid),
    .read_ready       (memory_read_ready),
    .read_line        (memory_read_line),
    .read_data        (memory_read_data)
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

  // Place a preloaded line in its set as a pass that leaves DEV S, E or M would: the bank's tag
  // holds the line, and the cache's copy of the set holds its data, loaded and clean. The script
  // asks for it only where no other line of the set appears in the case.
  bit   set_placed [1024];
  int   place_bank;
  int   place_set;
  logic [5:0] place_high;
  int   place_count = 0;
  event place_event;

  for (genvar b = 0; b < BANKS; b++) begin : tag_port
    always @(place_event)
      if (place_bank == b) begin
        automatic cache_tag_t tag = '{valid: 1'b1, line: place_high, pinned: 1'b0, waiting: 1'b0, waiting_line: '0,
                                      claimed: 1'b0};
        dut.core.bank[b].bank.tags[place_set] = tag;
        dut.core.bank[b].bank.shadow_tags[place_set] = tag;
        place_count++;
      end
  end

  task automatic place_line(input logic [15:0] line);
    int count = place_count;
    if (set_placed[line[9:0]]) return;
    set_placed[line[9:0]] = 1'b1;
    place_bank = int'(line[2:0]);
    place_set = int'(line[9:3]);
    place_high = line[15:10];
    ->place_event;
    wait (place_count == count + 1);
    cache.set_states.memory[line[9:0]] = cache_core_pkg::set_state_t'({1'b1, 1'b0, line[15:10]});
    for (int beat = 0; beat < 4; beat++) begin
      bit [127:0] data;
      case_memory_read(int'(line), beat, data);
      cache.data_array.memory[{line[9:0], 2'(beat)}] = data;
    end
  endtask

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

  // Stage M of every bank, read as the top-level testbench reads it
  logic [BANKS-1:0] pass_valid;
  logic [119:0]     pass_record [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : stage_m
    assign pass_valid[b]  = dut.core.bank[b].bank.m_valid;
    assign pass_record[b] = dut.core.bank[b].bank.m_pass;
  end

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
  // Memory behind the cache
  //
  // Each device takes its requests in order. A write request is taken once its four beats are in,
  // as the SDRAM port does, and a read takes its line as it is accepted and returns it after
  // memory_latency cycles.

  typedef struct {
    logic [15:0]       line;
    logic [3:0][127:0] beats;
    int unsigned       due;
  } read_job_t;

  int           memory_latency = 24;

  // The composer takes completions and chunks in every cycle, or in about half of them with +stall
  bit           stall = 1'b0;
  read_job_t    read_jobs [2][$];
  logic [127:0] write_beats [2][$];
  int           read_beat [2];

  // ---------------------------------------------------------------------------------------------
  // Drivers and recorders

  rx_flit_t       flits [$];
  int unsigned    accepted;
  int unsigned    cycle = 0;
  int unsigned    last_activity;
  int unsigned    fed_time;
  thread_op_t     pending_op [BANKS][$];
  thread_result_t results [$];
  message_t       requests [$];
  logic [15:0]    victims [$];
  int             victims_before_release;

  // Accepted flits reach the model three cycles late, once the decoder's record of a switch of
  // CONTROL bit 2 at that flit has shown at its port
  localparam int MODEL_DELAY = 3;

  typedef struct {
    rx_flit_t    flit;
    int unsigned due;
  } held_flit_t;

  held_flit_t  model_flits [$];
  logic [31:0] switch_seen;
  logic [31:0] switch_expected;
  logic        enable_taken;
  logic        switch_pending;
  logic        switch_value;
  logic [31:0] switch_at;

  // Current reads as the banks hand them to the cache, and where the cache takes each from
  typedef struct {
    logic [15:0] line;
    logic [2:0]  thread;
    logic        hit;
    logic [11:0] version;
  } current_read_t;

  current_read_t current_actions [BANKS][$];
  bit            current_sources [BANKS][$];
  int            current_count;

  // Reservations of the cache pool, given and taken back as the trackers do
  int          reserve_pending [BANKS];
  int          unreserve_pending [BANKS];
  bit          tag_reserved [256];
  logic [1:0]  tag_kind [256];
  logic [2:0]  tag_bank [256];

  always @(negedge clock) begin
    inbound_time <= accepted;
    if (switch_pending && flits.size() != 0 && accepted == switch_at) begin
      snp_cur_enable = switch_value;
      switch_pending = 1'b0;
    end
    completion_ready <= !stall || $urandom_range(1) == 1;
    chunk_ready <= !stall || $urandom_range(1) == 1;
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
      reserve_count[b] <= 4'(reserve_pending[b]);
      unreserve_count[b] <= 4'(unreserve_pending[b]);
      reserve_pending[b] = 0;
      unreserve_pending[b] = 0;
    end
    for (int d = 0; d < 2; d++) begin
      memory_request_ready[d] <= !memory_request_write[d] || write_beats[d].size() >= 4;
      memory_read_valid[d] <= read_jobs[d].size() != 0 && cycle >= read_jobs[d][0].due;
      if (read_jobs[d].size() != 0) begin
        memory_read_line[d] <= read_jobs[d][0].line;
        memory_read_data[d] <= read_jobs[d][0].beats[read_beat[d]];
      end
    end
  end

  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (inbound_time != fed_time) begin
        case_time(int'(inbound_time));
        fed_time = inbound_time;
      end
      // Give the model each switch of CONTROL bit 2 that the decoder records, ahead of the flit
      if (current_switch != switch_seen) begin
        if (current_switch != switch_expected)
          bench_fail($sformatf("SNOOP_CURRENT_SWITCH reads %08x where the flits accepted give %08x", current_switch,
                               switch_expected));
        case_switch(int'(current_switch[30:0]), int'(current_switch[31]));
        switch_seen = current_switch;
      end
      while (model_flits.size() != 0 && model_flits[0].due <= cycle) begin
        case_flit(int'(model_flits[0].flit.kind), model_flits[0].flit.body, int'(model_flits[0].flit.index));
        void'(model_flits.pop_front());
      end
      if (flit_valid && flit_ready) begin
        model_flits.push_back('{flit: flit, due: cycle + MODEL_DELAY});
        if (snp_cur_enable != enable_taken) switch_expected = {snp_cur_enable, flit.index[30:0]};
        enable_taken = snp_cur_enable;
        void'(flits.pop_front());
        accepted <= accepted + 1;
      end
      for (int b = 0; b < BANKS; b++)
        if (pass_valid[b]) begin
          case_pass(b, pass_record[b]);
          if (pass_record[b][117:114] == 4'(PASS_VICTIM)) victims.push_back({pass_record[b][112:100], 3'(b)});
        end
      if (request_sent_valid) case_request_sent(int'(request_sent_tag), int'(request_sent_time));
      if (answer_valid) case_answer(int'(answer.opcode), int'(answer.line));
      if (message_valid) begin
        case_message(message, 0);
        requests.push_back(message);
      end
      if (completion_valid && completion_ready) case_message(completion, 1);
      if (chunk_valid && chunk_ready) case_chunk(chunk);
      if (engine_log_valid) case_log(engine_log_entry);
      if (cache_log_valid) case_log(cache_log_entry);

      // Thread operations, their results and the reservations that they give back
      for (int b = 0; b < BANKS; b++) begin
        if (thread_valid[b] && thread_ready[b]) void'(pending_op[b].pop_front());
        if (cache_valid[b] && cache_action[b].kind inside {CACHE_THREAD_READ, CACHE_THREAD_WRITE, CACHE_CURRENT_READ})
          tag_reserved[cache_action[b].tag] = 1'b0;
        if (cache_valid[b] && cache_action[b].kind == CACHE_CURRENT_READ)
          current_actions[b].push_back('{line: cache_action[b].line, thread: cache_action[b].tag[7:5],
                                         hit: cache_action[b].word.dev != DEV_I,
                                         version: cache_action[b].version});
        if (result_valid[b]) begin
          automatic logic [7:0] tag = thread_result[b].tag;
          results.push_back(thread_result[b]);
          if (tag_reserved[tag] && (thread_result[b].outcome == RESULT_ABANDONED ||
                                    (thread_result[b].outcome == RESULT_DONE && tag_kind[tag] == THREAD_FLIP))) begin
            tag_reserved[tag] = 1'b0;
            unreserve_pending[tag_bank[tag]]++;
          end
        end
      end

      // Memory requests, write beats and returned beats
      for (int d = 0; d < 2; d++) begin
        if (memory_write_valid[d] && memory_write_ready[d]) write_beats[d].push_back(memory_write_data[d]);
        if (memory_request_valid[d] && memory_request_ready[d]) begin
          if (memory_request_write[d]) begin
            for (int beat = 0; beat < 4; beat++)
              case_memory_write(int'(memory_request_line[d]), beat, write_beats[d].pop_front());
          end else begin
            automatic read_job_t job;
            job.line = memory_request_line[d];
            job.due = cycle + memory_latency;
            for (int beat = 0; beat < 4; beat++) begin
              bit [127:0] data;
              case_memory_read(int'(memory_request_line[d]), beat, data);
              job.beats[beat] = data;
            end
            read_jobs[d].push_back(job);
          end
        end
        if (memory_read_valid[d] && memory_read_ready[d]) begin
          read_beat[d]++;
          if (read_beat[d] == 4) begin
            read_beat[d] = 0;
            void'(read_jobs[d].pop_front());
          end
        end
      end

      // Where the cache's front end sends each current read, in the bank's order
      if (cache.decide_move && !cache.f_owed && !cache.f_sweep && cache.f_entry.kind == CACHE_CURRENT_READ)
        current_sources[cache.f_bank].push_back(cache.f_entry.payload[15] && cache.hit);
      for (int b = 0; b < BANKS; b++)
        while (current_actions[b].size() != 0 && current_sources[b].size() != 0) begin
          automatic current_read_t read = current_actions[b].pop_front();
          case_current(int'(read.line), int'(read.thread), int'(read.hit), int'(read.version),
                       int'(current_sources[b].pop_front()));
          current_count++;
        end

      if (flit_valid || answer_valid || message_valid || engine_log_valid || completion_valid || chunk_valid ||
          cache_log_valid || |pass_valid || |memory_request_valid || |memory_write_valid || |memory_read_valid)
        last_activity <= cycle;
      for (int b = 0; b < BANKS; b++)
        if (thread_valid[b] || cache_valid[b] || result_valid[b] || check_valid[b]) last_activity <= cycle;
    end
  end

  // Wait until every driver and the memory are empty and the ports have been quiet for a while.
  // The wait lasts at least that long after the call too, because a released cache_free or a
  // returned credit shows at the ports only some cycles later.
  task automatic settle();
    int unsigned begun = cycle;
    forever begin
      bit empty = flits.size() == 0 && model_flits.size() == 0;
      @(posedge clock);
      for (int b = 0; b < BANKS; b++) empty = empty && pending_op[b].size() == 0;
      for (int d = 0; d < 2; d++) empty = empty && read_jobs[d].size() == 0 && write_beats[d].size() == 0;
      if (empty && cycle - last_activity > QUIET_CYCLES && cycle - begun > QUIET_CYCLES) break;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // One case

  int          passed = 0;
  int          failed = 0;
  int          bench_errors;
  string       case_name;
  logic [15:0] preloaded [$];
  logic [15:0] named_lines [$];
  logic [17:0] named_words [$];

  // Tracker slots of the case's threads: a new operation takes the next slot, one presented again
  // keeps the slot of its RETRY
  int          issued [8];
  logic [7:0]  retry_tag [string];

  function automatic void bench_fail(input string text);
    bench_errors++;
    $display("  %s: %s", case_name, text);
  endfunction

  // Reset the engine and the cache. The cache clears its 1,024 set copies after a reset while
  // the engine sweeps 8K words in each bank, so the engine's sweep ends last.
  task automatic begin_case();
    reset <= 1'b1;
    repeat (4) @(posedge clock);
    flits.delete();
    results.delete();
    requests.delete();
    victims.delete();
    preloaded.delete();
    named_lines.delete();
    named_words.delete();
    retry_tag.delete();
    for (int b = 0; b < BANKS; b++) begin
      pending_op[b].delete();
      reserve_pending[b] = 0;
      unreserve_pending[b] = 0;
    end
    for (int d = 0; d < 2; d++) begin
      read_jobs[d].delete();
      write_beats[d].delete();
      read_beat[d] = 0;
    end
    for (int t = 0; t < 8; t++) issued[t] = 0;
    for (int g = 0; g < 256; g++) tag_reserved[g] = 1'b0;
    for (int s = 0; s < 1024; s++) set_placed[s] = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      current_actions[b].delete();
      current_sources[b].delete();
    end
    model_flits.delete();
    current_count = 0;
    switch_seen = '0;
    switch_expected = '0;
    enable_taken = 1'b0;
    switch_pending = 1'b0;
    bench_errors = 0;
    accepted = 0;
    fed_time = 0;
    snp_cur_enable = 1'b0;
    cache_room = '1;

    // Let TIME fall back to 0 before the new model sees it
    @(negedge clock);
    @(negedge clock);
    case_begin(case_name);
    reset <= 1'b0;
    @(posedge clock);
    wait (flit_ready && !sweeping);
    repeat (4) @(posedge clock);
  endtask

  // Present one thread operation, reserving its cache entry first, and note its outcome for the
  // next presentation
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
      wait (thread_room[line[2:0]]);
      @(posedge clock);
      reserve_pending[line[2:0]]++;
      tag_reserved[tag] = 1'b1;
      tag_kind[tag] = kind;
      tag_bank[tag] = line[2:0];
      repeat (2) @(posedge clock);
    end
    pending_op[line[2:0]].push_back('{kind: kind[2] ? THREAD_READ : kind[1:0], current: kind[2], thread: tag[7:5],
                                      slot: tag[4:0], line: line, reserved: 1'b1});
    settle();
    for (int i = first_result; i < results.size(); i++)
      if (results[i].tag == tag && results[i].outcome == RESULT_RETRY) retry_tag[key] = tag;
  endtask

  task automatic timeout_pass(input int thread, input int slot_number);
    logic [7:0]  tag = {3'(thread), 5'(slot_number)};
    logic [15:0] line;
    bit          seen = 1'b0;
    foreach (requests[i])
      if (requests[i].tag == tag && requests[i].opcode inside {OP_RD_SHARED, OP_RD_OWN, OP_FLIP_REQ, OP_RD_CUR}) begin
        line = requests[i].line;
        seen = 1'b1;
      end
    if (!seen) begin
      bench_fail($sformatf("time-out of tag %02x, which sent no request", tag));
      return;
    end
    pending_op[line[2:0]].push_back('{kind: THREAD_TIMEOUT, current: 1'b0, thread: tag[7:5], slot: tag[4:0],
                                      line: line, reserved: 1'b0});
    settle();
  endtask

  // Run the script of one case
  task automatic run_case(input string path, input string name);
    int    file;
    string text;
    string command;
    int    start = cycle;
    int    model_errors;
    bit    ended = 1'b0;
    case_name = name;
    $display("[%0d] case %s", cycle, name);
    $fflush();
    begin_case();
    file = $fopen(path, "r");
    if (file == 0) begin
      bench_fail($sformatf("cannot open %s", path));
    end else begin
      while ($fgets(text, file) != 0) begin
        logic [31:0] a, b, c, d, e;
        if ($sscanf(text, "%s", command) != 1) continue;
        if (command == "END") begin
          ended = 1'b1;
          break;
        end
        if (cycle - start > CASE_CYCLES) begin
          bench_fail("the case did not finish");
          break;
        end
        case (command)
          "W": begin
            logic [17:0] word;
            void'($sscanf(text, "%s %h %h", command, a, b));
            word = b[17:0];
            ram_access(a[15:0], 1'b1, word);
            case_preload_word(int'(a), int'(b));
            preloaded.push_back(a[15:0]);
          end
          "PL": begin
            void'($sscanf(text, "%s %h", command, a));
            place_line(a[15:0]);
          end
          "P": begin
            void'($sscanf(text, "%s %h %h %h %h", command, a, b, c, d));
            case_preload_line(int'(a), int'(b), int'(c), int'(d));
          end
          "F": begin
            rx_flit_t f = '0;
            void'($sscanf(text, "%s %h %h %h", command, a, b, c));
            f.kind = FLIT_MSG;
            f.body = {a, b, c};
            flits.push_back(f);
            settle();
          end
          "D": begin
            void'($sscanf(text, "%s %h %h %h %h %h", command, a, b, c, d, e));
            for (int k = 0; k < 6; k++) begin
              rx_flit_t   f = '0;
              bit [95:0]  body;
              case_data_chunk(int'(a), int'(b), int'(c), int'(d), int'(e), k, body);
              f.kind = FLIT_DATA;
              f.body = body;
              flits.push_back(f);
            end
            settle();
          end
          "I": begin
            void'($sscanf(text, "%s %d", command, a));
            for (int i = 0; i < a; i++) flits.push_back('{arrival: '0, kind: FLIT_MSG, body: '0, index: '0, stamp: '0});
            settle();
          end
          "V": begin
            void'($sscanf(text, "%s %h", command, a));
            victims_before_release = victims.size();
            @(negedge clock);
            cache_room = a[7:0];
            settle();
          end

          // Check that the victim pass that the case names ran while its bank was released
          "VL": begin
            bit found = 1'b0;
            void'($sscanf(text, "%s %h", command, a));
            for (int i = victims_before_release; i < victims.size(); i++)
              if (victims[i] == a[15:0]) found = 1'b1;
            if (!found) bench_fail($sformatf("no victim pass of %04x where the case names it", a[15:0]));
          end
          // Set CONTROL bit 2 now, or as the flit of the index given is presented
          "S": begin
            void'($sscanf(text, "%s %d %h", command, a, b));
            if (b == '1)
              snp_cur_enable = a[0];
            else begin
              switch_pending = 1'b1;
              switch_value = a[0];
              switch_at = b;
            end
          end
          "H": begin
            void'($sscanf(text, "%s %d %d", command, a, b));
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
            void'($sscanf(text, "%s %d %d %h", command, a, b, c));
            thread_pass(int'(a), b[2:0], c[15:0]);
          end
          "T": begin
            void'($sscanf(text, "%s %d %d", command, a, b));
            timeout_pass(int'(a), int'(b));
          end
          "XA": begin
            void'($sscanf(text, "%s %h %h %h %h %h", command, a, b, c, d, e));
            case_expect(int'("A"), int'(a), int'(b), int'(c), int'(d), int'(e));
          end
          "XM": begin
            void'($sscanf(text, "%s %h %h %h %h %h", command, a, b, c, d, e));
            case_expect(int'("M"), int'(a), int'(b), int'(c), int'(d), int'(e));
          end
          "XL": begin
            void'($sscanf(text, "%s %h %h %h", command, a, b, c));
            case_expect(int'("L"), int'(a), int'(b), int'(c), 0, 0);
          end
          "XN": case_expect(int'("N"), 0, 0, 0, 0, 0);
          "XC": begin
            void'($sscanf(text, "%s %h %h %h %h %h", command, a, b, c, d, e));
            case_expect(int'("C"), int'(a), int'(b), int'(c), int'(d), int'(e));
          end

          // Registers that the engine's ports give, and CURRENT_READS as the current reads that
          // the banks handed to the cache
          "XR": begin
            logic [31:0] value;
            void'($sscanf(text, "%s %h %h", command, a, b));
            settle();
            case (a)
              32'h28:  value = current_switch;
              32'h29:  value = current_forwards;
              32'h2A:  value = 32'(current_count);
              default: value = 'x;
            endcase
            if ($isunknown(value)) bench_fail($sformatf("register %04x is not at the ports", a));
            else case_register(int'(a), int'(value), int'(b));
          end
          "XW": begin
            void'($sscanf(text, "%s %h %h", command, a, b));
            named_lines.push_back(a[15:0]);
            named_words.push_back(b[17:0]);
          end
          default: begin
            bench_fail($sformatf("unknown command '%s'", command));
            break;
          end
        endcase
      end
      if (!ended) bench_fail("the script ends without END");
      $fclose(file);
      settle();

      // Give the model every final word that the case preloads or names
      foreach (named_lines[i]) begin
        logic [17:0] word = '0;
        ram_access(named_lines[i], 1'b0, word);
        case_word(int'(named_lines[i]), int'(word), int'(named_words[i]), 1);
      end
      foreach (preloaded[i]) begin
        logic [17:0] word = '0;
        ram_access(preloaded[i], 1'b0, word);
        case_word(int'(preloaded[i]), int'(word), 0, 0);
      end
    end
    model_errors = case_finish();
    if (bench_errors == 0 && model_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, bench_errors + model_errors);
    end
    $fflush();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Every case of the list, named by its script

  initial begin
    string list_path;
    int    list;
    string path;
    string name;
    void'($value$plusargs("memory_latency=%d", memory_latency));
    stall = $test$plusargs("stall");
    if (!$value$plusargs("list=%s", list_path)) begin
      $display("cache_case_tb: FAIL no +list= given");
      $display("0 passed, 1 failed");
      $finish;
    end
    list = $fopen(list_path, "r");
    if (list == 0) begin
      $display("cache_case_tb: FAIL cannot open %s", list_path);
      $display("0 passed, 1 failed");
      $finish;
    end
    while ($fscanf(list, "%s", path) == 1) begin
      name = path.substr(0, path.len() - 5);
      for (int i = name.len() - 1; i >= 0; i--)
        if (name[i] == "/") begin
          name = name.substr(i + 1, name.len() - 1);
          break;
        end
      run_case(path, name);
    end
    $fclose(list);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2_000_000_000);
    $display("cache_case_tb: FAIL time-out in %s", case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
