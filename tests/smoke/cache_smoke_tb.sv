// Device cache smoke test

module cache_smoke_tb;
  import mantelet_pkg::*;
  import engine_pkg::*;
  import cache_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #5555 clock = !clock;

  logic                 sweep_request = 1'b0;
  logic                 flushing;
  logic [7:0]           cache_valid = '0;
  cache_action_t [7:0]  cache_action;
  logic [7:0]           cache_free;
  logic [7:0]           thread_room;
  logic [7:0][3:0]      reserve_count = '0;
  logic [7:0][3:0]      unreserve_count = '0;
  logic                 chunk_in_valid = 1'b0;
  logic [2:0]           chunk_in_index;
  logic [15:0]          chunk_in_line;
  logic [95:0]          chunk_in;
  logic [7:0]           check_valid;
  logic [7:0]           check_ready = '1;
  write_check_t [7:0]   check;
  logic                 completion_valid;
  logic                 completion_ready;
  message_t             completion;
  logic                 chunk_valid;
  logic                 chunk_ready;
  logic [95:0]          chunk;
  logic                 log_valid;
  logic                 log_ready = 1'b1;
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

  device_cache dut (.*);

  int errors = 0;
  bit verbose;

  initial verbose = $test$plusargs("verbose");

  task automatic error(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic logic [511:0] pattern_line(input logic [11:0] version, input logic [3:0] writer,
                                                input logic [15:0] line);
    logic [31:0]  header;
    logic [511:0] value;
    header = pattern_header(version, writer, line);
    for (int b = 0; b < 4; b++)
      value[128 * b +: 128] = pattern_beat(header, 2'(b));
    return value;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // SDRAM model: in-order reads after a latency, random stalls on every stream

  logic [511:0] memory [bit [15:0]];
  int           stall_percent = 30;

  typedef struct {
    logic [15:0] line;
    int          due;
  } pending_read_t;

  pending_read_t  reads [2][$];
  logic [127:0]   beats [2][$];
  int             return_beat [2];
  int             cycle = 0;
  int             lines_in_flight [2];
  int             most_in_flight [2];
  int             sdram_lines = 0;

  always @(posedge clock) cycle <= cycle + 1;

  always @(negedge clock)
    for (int d = 0; d < 2; d++) begin
      request_ready[d] = $urandom_range(99) >= stall_percent && (!request_write[d] || beats[d].size() >= 4);
      write_ready[d]   = $urandom_range(99) >= stall_percent;
      read_valid[d]    = reads[d].size() != 0 && reads[d][0].due <= cycle && $urandom_range(99) >= stall_percent;
      if (read_valid[d]) begin
        logic [511:0] value;
        value        = memory_line(reads[d][0].line);
        read_line[d] = reads[d][0].line;
        read_data[d] = value[128 * return_beat[d] +: 128];
      end
    end

  always @(posedge clock)
    if (!reset)
      for (int d = 0; d < 2; d++) begin
        if (write_valid[d] && write_ready[d])
          beats[d].push_back(write_data[d]);
        if (request_valid[d] && request_ready[d]) begin
          sdram_lines++;
          if (verbose)
            $display("- %0t request %0d line %04h write %0d", $time, d, request_line[d], request_write[d]);
          if (request_line[d][0] != 1'(d))
            error($sformatf("line %04h requested from device %0d", request_line[d], d));
          if (request_write[d]) begin
            logic [511:0] value;
            for (int b = 0; b < 4; b++)
              value[128 * b +: 128] = beats[d].pop_front();
            memory[request_line[d]] = value;
          end else
            reads[d].push_back('{line: request_line[d], due: cycle + 20 + $urandom_range(10)});
        end
        if (read_valid[d] && read_ready[d]) begin
          if (verbose)
            $display("- %0t return %0d line %04h beat %0d owners %0d %0d", $time, d, read_line[d],
                     return_beat[d], dut.chunk_owner, dut.check_owner);
          if (return_beat[d] == 3) begin
            return_beat[d] = 0;
            void'(reads[d].pop_front());
          end else
            return_beat[d]++;
        end
        lines_in_flight[d] = reads[d].size();
        if (lines_in_flight[d] > most_in_flight[d])
          most_in_flight[d] = lines_in_flight[d];
      end

  // ---------------------------------------------------------------------------------------------
  // Reference: the newest data of each line, in the order the bank passes were made

  logic [11:0] newest_version [bit [15:0]];
  logic [3:0]  newest_writer  [bit [15:0]];
  logic [11:0] expected_chunks [bit [15:0]][$];
  logic [3:0]  expected_chunk_writer [bit [15:0]][$];
  int          completions_expected [bit [15:0]];
  int          lines_sent = 0;
  int          completions_seen = 0;
  int          logs_expected = 0;
  int          logs_seen = 0;

  // Bank tags as the banks keep them
  logic        tag_valid [1024];
  logic [5:0]  tag_line  [1024];
  logic        tag_dirty [1024];
  int          host_open = 0;
  int          write_open = 0;

  initial
    for (int s = 0; s < 1024; s++) begin
      tag_valid[s] = 1'b0;
      tag_dirty[s] = 1'b0;
    end

  // A line never written holds its version 0 pattern of thread 0
  function automatic logic [511:0] memory_line(input logic [15:0] line);
    if (memory.exists(line))
      return memory[line];
    return pattern_line(12'd0, 4'd0, line);
  endfunction

  function automatic logic [11:0] version_of(input logic [15:0] line);
    if (newest_version.exists(line))
      return newest_version[line];
    return 12'd0;
  endfunction

  function automatic logic [3:0] writer_of(input logic [15:0] line);
    if (newest_writer.exists(line))
      return newest_writer[line];
    return 4'd0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Bank side

  cache_action_t next_action [8];
  logic          next_valid [8];

  always @(negedge clock)
    for (int b = 0; b < 8; b++) begin
      cache_valid[b]  = next_valid[b];
      cache_action[b] = next_action[b];
      next_valid[b]   = 1'b0;
    end

  task automatic send(input cache_action_t value);
    int b;
    b = value.line[2:0];
    while (next_valid[b]) @(posedge clock);
    next_action[b] = value;
    next_valid[b]  = 1'b1;
    if (verbose)
      $display("- %0t action %0d line %04h version %0d cached %0d", $time, value.kind, value.line, value.version, value.cached);
    @(posedge clock);
  endtask

  function automatic cache_action_t blank(input logic [2:0] kind, input logic [15:0] line);
    cache_action_t value;
    value = '0;
    value.kind = kind;
    value.line = line;
    return value;
  endfunction

  // Reserve one pool entry the way a thread does before its first presentation
  int reserved [8];

  task automatic reserve(input int b);
    while (!thread_room[b]) @(posedge clock);
    @(negedge clock);
    reserve_count[b] = 4'd1;
    @(negedge clock);
    reserve_count[b] = 4'd0;
  endtask

  task automatic wait_free(input int b);
    while (!cache_free[b]) @(posedge clock);
  endtask

  // Switch a set to a line the way a victim pass does
  task automatic take_set(input logic [15:0] line);
    int s;
    s = line[9:0];
    if (tag_valid[s] && tag_line[s] != line[15:10]) begin
      cache_action_t value;
      wait_free(line[2:0]);
      value = blank(CACHE_VICTIM, line);
      value.old_line = tag_line[s];
      send(value);
    end
    if (!(tag_valid[s] && tag_line[s] == line[15:10]))
      tag_dirty[s] = 1'b0;
    tag_valid[s] = 1'b1;
    tag_line[s]  = line[15:10];
  endtask

  int version_counter = 1;

  task automatic thread_write(input logic [15:0] line, input logic [2:0] thread, input bit owed_after);
    cache_action_t value;
    reserve(line[2:0]);
    take_set(line);
    value = blank(CACHE_THREAD_WRITE, line);
    value.tag     = {thread, 5'd0};
    value.version = 12'(version_counter++);
    value.owed    = owed_after;
    newest_version[line] = value.version;
    newest_writer[line]  = {1'b0, thread};
    tag_dirty[line[9:0]] = 1'b1;
    if (owed_after) begin
      expected_chunks[line].push_back(value.version);
      expected_chunk_writer[line].push_back({1'b0, thread});
    end
    send(value);
  endtask

  task automatic thread_read(input logic [15:0] line, input logic [2:0] thread, input bit stale);
    cache_action_t value;
    reserve(line[2:0]);
    take_set(line);
    value = blank(CACHE_THREAD_READ, line);
    value.tag       = {thread, 5'd1};
    value.version   = stale ? version_of(line) + 12'd1 : version_of(line);
    value.word      = '{dev: DEV_S, host: HOST_I, bias: 1'b0, busy: 1'b0, ver: value.version};
    value.pass_time = 32'(cycle);
    if (stale)
      logs_expected++;
    send(value);
  endtask

  task automatic owed(input logic [15:0] line, input bit invalidate);
    cache_action_t value;
    if (!(tag_valid[line[9:0]] && tag_line[line[9:0]] == line[15:10] && tag_dirty[line[9:0]]))
      return;
    value = blank(CACHE_OWED, line);
    value.invalidate = invalidate;
    if (invalidate)
      tag_dirty[line[9:0]] = 1'b0;
    expected_chunks[line].push_back(version_of(line));
    expected_chunk_writer[line].push_back(writer_of(line));
    send(value);
  endtask

  // Keep one host transaction open per line, as the host does
  task automatic host_line_free(input logic [15:0] line);
    while (completions_expected.exists(line) && completions_expected[line] != 0) @(posedge clock);
  endtask

  task automatic host_read(input logic [15:0] line, input logic [7:0] tag);
    cache_action_t value;
    host_line_free(line);
    while (host_open >= 8) @(posedge clock);
    host_open++;
    wait_free(line[2:0]);
    value = blank(CACHE_HOST_READ, line);
    value.tag    = tag;
    value.cached = tag_valid[line[9:0]] && tag_line[line[9:0]] == line[15:10];
    expected_chunks[line].push_back(version_of(line));
    expected_chunk_writer[line].push_back(writer_of(line));
    if (completions_expected.exists(line))
      completions_expected[line]++;
    else
      completions_expected[line] = 1;
    send(value);
  endtask

  // Send the six chunks of a MEM_WR and, once the buffer holds them, the pass's action
  task automatic host_write(input logic [15:0] line, input logic [7:0] tag);
    cache_action_t value;
    logic [511:0]  bits;
    logic [11:0]   version;
    host_line_free(line);
    while (host_open >= 8) @(posedge clock);
    host_open++;
    version = 12'(version_counter++);
    bits = pattern_line(version, WRITER_HOST, line);
    for (int k = 0; k < 6; k++) begin
      @(negedge clock);
      chunk_in_valid = 1'b1;
      chunk_in_index = 3'(k);
      chunk_in_line  = line;
      chunk_in       = chunk_from_line(bits, line, 3'(k));
    end
    @(negedge clock);
    chunk_in_valid = 1'b0;
    repeat (8) @(posedge clock);
    wait_free(line[2:0]);
    value = blank(CACHE_HOST_WRITE, line);
    value.tag     = tag;
    value.version = version;
    value.cached = tag_valid[line[9:0]] && tag_line[line[9:0]] == line[15:10];
    if (value.cached)
      tag_dirty[line[9:0]] = 1'b1;
    newest_version[line] = version;
    newest_writer[line]  = WRITER_HOST;
    if (completions_expected.exists(line))
      completions_expected[line]++;
    else
      completions_expected[line] = 1;
    send(value);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Composer side

  logic [511:0] assembly;
  int           chunk_count = 0;
  logic [15:0]  assembly_line;

  always @(negedge clock) begin
    chunk_ready      = $urandom_range(99) >= stall_percent;
    completion_ready = $urandom_range(99) >= stall_percent;
  end

  always @(posedge clock)
    if (!reset) begin
      if (chunk_valid && chunk_ready) begin
        if (chunk[95:93] != 3'(chunk_count))
          error($sformatf("chunk %0d arrived as chunk %0d", chunk[95:93], chunk_count));
        if (chunk_count == 0)
          assembly_line = chunk[87:72];
        assembly = line_bits_from_chunk(assembly, chunk);
        if (chunk_count == 5) begin
          chunk_count = 0;
          lines_sent++;
          if (verbose)
            $display("- %0t line %04h sent, header %08h", $time, assembly_line, assembly[31:0]);
          if (!expected_chunks.exists(assembly_line) || expected_chunks[assembly_line].size() == 0)
            error($sformatf("line %04h sent unasked", assembly_line));
          else begin
            logic [11:0] version;
            logic [3:0]  writer;
            version = expected_chunks[assembly_line].pop_front();
            writer  = expected_chunk_writer[assembly_line].pop_front();
            if (assembly != pattern_line(version, writer, assembly_line))
              error($sformatf("line %04h sent with header %08h, version %0d of writer %0d expected",
                              assembly_line, assembly[31:0], version, writer));
          end
        end else
          chunk_count++;
      end
      if (completion_valid && completion_ready) begin
        completions_seen++;
        if (!completions_expected.exists(completion.line) || completions_expected[completion.line] == 0)
          error($sformatf("completion %0d for line %04h unasked", completion.opcode, completion.line));
        else
          completions_expected[completion.line]--;
        host_open--;
      end
      if (log_valid && log_ready) begin
        logs_seen++;
        if (verbose)
          $display("- %0t log class %0d line %04h detail %04h", $time, log_entry.class_code, log_entry.line, log_entry.detail);
        if (log_entry.class_code != V_STALE_DATA)
          error($sformatf("log class %0d for line %04h", log_entry.class_code, log_entry.line));
      end
      for (int b = 0; b < 8; b++)
        if (check_valid[b] && check[b].corrupt)
          error($sformatf("write of line %04h checked corrupt", check[b].line));
    end

  // ---------------------------------------------------------------------------------------------
  // Cases

  function automatic logic [15:0] random_line(input int sets_used);
    logic [15:0] line;
    line        = 16'($urandom);
    line[9:0]   = 10'($urandom_range(sets_used - 1));
    line[15:12] = '0;
    return line;
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && (host_open != 0 || dut.active != 0 || !(&dut.queue_empty) ||
           chunk_count != 0 || chunk_valid)) begin
      @(posedge clock);
      waited++;
    end
    if (waited >= limit)
      error("the cache did not drain");
  endtask

  task automatic random_traffic(input int count, input int sets_used);
    for (int i = 0; i < count; i++) begin
      logic [15:0] line;
      int          choice;
      line   = random_line(sets_used);
      choice = $urandom_range(99);
      if (choice < 30)
        thread_write(line, 3'($urandom), $urandom_range(9) == 0);
      else if (choice < 60)
        thread_read(line, 3'($urandom), 1'b0);
      else if (choice < 70)
        owed(line, 1'b0);
      else if (choice < 85)
        host_read(line, 8'($urandom));
      else
        host_write(line, 8'($urandom));
    end
  endtask

  // Run thread operations on one bank's lines
  task automatic bank_traffic(input int bank_index);
    for (int i = 0; i < 400; i++) begin
      logic [15:0] line;
      line        = 16'($urandom);
      line[2:0]   = 3'(bank_index);
      line[15:12] = '0;
      if ($urandom_range(1) == 0)
        thread_write(line, 3'(bank_index), 1'b0);
      else
        thread_read(line, 3'(bank_index), 1'b0);
    end
  endtask

  bit throughput_start = 1'b0;
  int throughput_done  = 0;
  int state_cycles [8];
  int no_candidate = 0;
  int o_busy = 0;
  int b_stall = 0;

  always @(posedge clock)
    if (throughput_start && throughput_done != 8) begin
      state_cycles[dut.seq_state]++;
      if (dut.seq_state == 0 && dut.candidate == 0) no_candidate++;
      if (dut.o_valid) o_busy++;
      if (dut.b_valid && dut.b_stall) b_stall++;
    end

  for (genvar b = 0; b < 8; b++) begin : traffic
    initial begin
      wait (throughput_start);
      bank_traffic(b);
      throughput_done++;
    end
  end

  // Check that the flush leaves every line's newest data in the SDRAM
  task automatic check_memory();
    int wrong;
    wrong = 0;
    foreach (newest_version[line])
      if (memory_line(line) != pattern_line(newest_version[line], newest_writer[line], line)) begin
        if (wrong < 5)
          error($sformatf("SDRAM line %04h holds header %08h after the flush", line, memory_line(line)[31:0]));
        wrong++;
      end
    $display("- %0d lines compared with the SDRAM, %0d wrong", newest_version.size(), wrong);
  endtask

  initial begin
    for (int b = 0; b < 8; b++)
      next_valid[b] = 1'b0;
    repeat (10) @(posedge clock);
    @(negedge clock);
    reset = 1'b0;
    while (dut.sweep_running) @(posedge clock);
    $display("smoke: card reset cleared the set copies");

    $display("smoke: directed lines");
    thread_write(16'h0013, 3'd1, 1'b0);
    thread_read(16'h0013, 3'd2, 1'b0);
    owed(16'h0013, 1'b0);
    thread_read(16'h0413, 3'd2, 1'b0);
    host_read(16'h0013, 8'h21);
    thread_read(16'h0013, 3'd3, 1'b1);
    host_write(16'h0013, 8'h22);
    host_write(16'h0025, 8'h23);
    host_read(16'h0025, 8'h24);
    thread_write(16'h0025, 3'd4, 1'b1);
    drain(20000);
    $display("- %0d lines sent, %0d completions, %0d log entries", lines_sent, completions_seen, logs_seen);

    $display("smoke: random traffic on 64 sets");
    random_traffic(3000, 64);
    drain(200000);
    $display("- %0d lines sent, %0d completions, %0d log entries", lines_sent, completions_seen, logs_seen);

    $display("smoke: owed burst on one bank");
    for (int s = 0; s < 128; s++)
      thread_write(16'({6'(s), 7'(s), 3'd5}), 3'd6, 1'b0);
    for (int s = 0; s < 128; s++)
      owed(16'({6'(s), 7'(s), 3'd5}), 1'b1);

    // Write the invalidated lines back as the host does after SNP_INV
    for (int s = 0; s < 128; s++)
      host_write(16'({6'(s), 7'(s), 3'd5}), 8'(s));
    drain(200000);
    $display("- %0d lines sent, %0d completions, %0d log entries", lines_sent, completions_seen, logs_seen);

    $display("smoke: random traffic on 1024 sets");
    random_traffic(3000, 1024);
    drain(200000);
    $display("- %0d lines sent, %0d completions, %0d log entries", lines_sent, completions_seen, logs_seen);

    $display("smoke: throughput of thread traffic on every bank at once, SDRAM without stalls");
    stall_percent = 0;
    begin
      int start_cycle;
      int start_lines;
      int start_sent;
      start_cycle = cycle;
      start_lines = sdram_lines;
      throughput_start = 1'b1;
      while (throughput_done != 8) @(posedge clock);
      drain(200000);
      $display("- sequencer cycles idle %0d (no candidate %0d), decide %0d, lock %0d, stream %0d, request %0d, end %0d; O busy %0d, B stalled %0d",
               state_cycles[0], no_candidate, 0, state_cycles[1], state_cycles[2], state_cycles[3], state_cycles[4], o_busy, b_stall);
      $display("- %0d SDRAM lines in %0d cycles, %0.1f MB/s at 90 MHz", sdram_lines - start_lines, cycle - start_cycle,
               64.0 * (sdram_lines - start_lines) * 90.0 / (cycle - start_cycle));
    end
    stall_percent = 30;

    $display("smoke: flush");
    @(negedge clock);
    sweep_request = 1'b1;
    @(negedge clock);
    sweep_request = 1'b0;
    if (!flushing)
      error("flushing did not rise");
    while (flushing) @(posedge clock);
    repeat (200) @(posedge clock);
    check_memory();

    foreach (expected_chunks[line])
      if (expected_chunks[line].size() != 0)
        error($sformatf("line %04h: %0d lines never sent", line, expected_chunks[line].size()));
    if (logs_seen != logs_expected)
      error($sformatf("%0d log entries, %0d expected", logs_seen, logs_expected));
    $display("- most lines in flight: %0d on device 0, %0d on device 1", most_in_flight[0], most_in_flight[1]);
    $display("%0d errors", errors);
    if (errors == 0)
      $display("smoke: passed");
    else
      $display("smoke: FAILED");
    $finish;
  end

  initial begin
    #20ms;
    $display("- seq %0d job bank %0d dest %0d active %b owed_active %b empty %b owed head %b",
             dut.seq_state, dut.job_bank, dut.job_dest, dut.active, dut.active_owed, dut.queue_empty,
             dut.head_owed);
    $display("- chunk owner %0d check owner %0d read valid %b ready %b return beats %0d %0d reads %0d %0d host open %0d",
             dut.chunk_owner, dut.check_owner, read_valid, read_ready, dut.return_beat[0], dut.return_beat[1],
             reads[0].size(), reads[1].size(), host_open);
    $display("- thread room %b cache free %b b %0d o %0d line ready %0d data pending %0d cmp pending %0d",
             thread_room, cache_free, dut.b_valid, dut.o_valid, dut.chunk_line_ready, dut.data_pending, dut.cmp_pending);
    $display("- line %04h plan %0d fill %0d", read_line[0], dut.plan_return[read_line[0][2:0]], dut.plan_fill[read_line[0][2:0]]);
    $display("smoke: FAILED, time limit");
    $finish;
  end

endmodule
