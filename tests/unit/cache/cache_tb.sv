// Device cache testbench
`timescale 1ps / 1ps

module cache_tb;

  import mantelet_pkg::*;
  import engine_pkg::*;

  import "DPI-C" function int unsigned pattern_word(input int unsigned version, input int unsigned writer,
                                                    input int unsigned line, input int index);
  import "DPI-C" function int unsigned chunk_word(input int unsigned version, input int unsigned writer,
                                                  input int unsigned line, input int chunk, input int index);
  import "DPI-C" function void check_word_set(input int index, input int unsigned value);
  import "DPI-C" function int check_result(input int unsigned line, input int unsigned expected_version);

  localparam int PASS_CYCLES   = 4;
  localparam int HOST_CREDITS  = 8;
  localparam int POWER_UP      = 1200;
  localparam int SETS_IN_BANK  = 128;
  localparam int TAGS_PER_SET  = 2;
  int reserve_level = 16;
  localparam real ENG_PERIOD_NS = 11.112;

  // Operations of the bank stand-ins
  localparam int OP_THREAD_READ = 0, OP_THREAD_WRITE = 1, OP_HOST_READ = 2, OP_HOST_WRITE = 3, OP_OWED = 4;

  int    passed = 0;
  int    failed = 0;
  int    edge_count = 0;
  string plant = "";
  int    errors [string];
  int    events [string];

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("[%0t ns] pass: %s", $time / 1000, name);
    end else begin
      failed++;
      $display("[%0t ns] FAIL: %s", $time / 1000, name);
    end
  endtask

  function automatic void error(input string name, input string text);
    if (!errors.exists(name)) errors[name] = 0;
    errors[name]++;
    if (errors[name] <= 5) $display("[%0t ns] error (%s): %s", $time / 1000, name, text);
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

  // Clocks: engine 90 MHz, SDRAM 120 MHz with its copy half a period later
  logic clock = 1'b0;
  logic sdram_clk = 1'b0;
  logic sdram_clk_shift;

  always #5556 clock = !clock;
  always #4167 sdram_clk = !sdram_clk;
  assign sdram_clk_shift = !sdram_clk;

  logic                 reset = 1'b1;
  logic                 sdram_card_reset = 1'b1;
  logic                 sweep_request = 1'b0;
  logic                 flushing;
  logic [7:0]           cache_valid = '0;
  cache_action_t [7:0]  cache_action = '0;
  logic [7:0]           cache_free;
  logic [7:0]           thread_room;
  logic [7:0][3:0]      reserve_want = '0;
  logic [7:0][3:0]      reserve_count;
  logic [7:0][3:0]      unreserve_count = '0;
  logic                 chunk_in_valid = 1'b0;
  logic [2:0]           chunk_in_index = '0;
  logic [15:0]          chunk_in_line = '0;
  logic [95:0]          chunk_in = '0;
  logic [7:0]           check_valid;
  logic [7:0]           check_ready = '0;
  write_check_t [7:0]   write_check;
  logic                 completion_valid;
  logic                 completion_ready = 1'b0;
  message_t             completion;
  logic                 chunk_valid;
  logic                 chunk_ready = 1'b0;
  logic [95:0]          chunk;
  logic                 log_valid;
  logic                 log_ready = 1'b0;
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

  // Entries are taken only in a cycle that shows room, as the threads do
  for (genvar b = 0; b < 8; b++) begin : reserve_gate
    assign reserve_count[b] = thread_room[b] || plant == "overdraw" ? reserve_want[b] : 4'd0;
  end

  device_cache dut (
    .clock, .reset, .sweep_request, .flushing,
    .cache_valid, .cache_action, .cache_free, .thread_room, .reserve_count, .unreserve_count,
    .chunk_in_valid, .chunk_in_index, .chunk_in_line, .chunk_in, .check_valid, .check_ready, .check(write_check),
    .completion_valid, .completion_ready, .completion, .chunk_valid, .chunk_ready, .chunk,
    .log_valid, .log_ready, .log_entry,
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

  sdram_bus_monitor bus (.clk(sd0_clk), .cs0_n(sd0_cs_n), .cs1_n(sd1_cs_n));

  // Line data and chunks, as the specification's Data pattern and Data chunks give them
  function automatic logic [511:0] pattern_bits(input logic [11:0] version, input logic [3:0] writer, input logic [15:0] line);
    logic [511:0] bits;
    for (int w = 0; w < 16; w++) bits[32 * w +: 32] = pattern_word(version, writer, line, w);
    return bits;
  endfunction

  function automatic logic [95:0] chunk_of(input logic [511:0] bits, input logic [15:0] line, input int k);
    if (k == 0) return {3'd0, 5'd0, line, bits[71:0]};
    return {3'(k), 5'd0, bits[88 * k - 16 +: 88]};
  endfunction

  // 0 good, 1 stale, 2 corrupt, by the bit-exact model
  function automatic int classify(input logic [511:0] bits, input logic [15:0] line, input logic [11:0] expected_version);
    for (int w = 0; w < 16; w++) check_word_set(w, bits[32 * w +: 32]);
    return check_result(line, expected_version);
  endfunction

  // Reference of every line in pass order, and the banks' view of the sets
  logic [511:0] line_data [int];
  logic [11:0]  line_version [int];
  bit           device_modified [int];
  bit           host_owned [int];
  bit           tag_valid [1024];
  logic [15:0]  tag_line [1024];
  bit           set_dirty [1024];

  // Expectations
  logic [511:0] expected_chunks [int][$];
  logic [3:0]   expected_opcode [256];
  logic [15:0]  expected_line [256];
  bit           tag_busy [256];
  int           tag_next = 0;
  write_check_t expected_check [8][$];
  log_entry_t   expected_log [int];
  int           host_credits = HOST_CREDITS;

  // Bank stand-ins: an operation queue each, served in order, one pass a cycle
  typedef struct {
    int           kind;
    logic [15:0]  line;
    logic [2:0]   thread;
    logic [4:0]   slot;
    logic [7:0]   tag;
    logic [11:0]  version;
    logic [511:0] data;
    bit           checked;
    bit           invalidate;
    bit           owed;
    bit           stale;
  } operation_t;

  operation_t   bank_queue [8][$];
  int           action_edge [8][$];
  cache_action_t action_word [8][$];
  int           available [8];
  int           pass_time = 1000;

  // MEM_WR chunks waiting to be sent, one line after another
  logic [15:0]  send_line [$];
  logic [511:0] send_data [$];
  int           send_chunk = 0;
  logic [15:0]  restore_queue [$];
  bit           restore_later = 1'b0;

  // Traffic controls
  bit  random_traffic = 1'b0;
  int  mix [5] = '{30, 25, 20, 20, 5};
  int  ready_percent = 85;
  bit  stall = 1'b0;
  bit  stop_after_mixed = 1'b0;
  int  pace = 100;
  logic [7:0] bank_mask = 8'hFF;
  int  stale_percent = 3;
  int  unreserve_percent = 2;
  int  tags_per_set = TAGS_PER_SET;
  int  sdram_writes [int];
  int  sdram_write_count = 0;
  int  sdram_read_count = 0;
  int  actions_issued = 0;
  int  data_actions = 0;

  function automatic logic [15:0] working_line(input int b);
    int set_in_bank = $urandom % SETS_IN_BANK;
    int high = $urandom % tags_per_set;
    return 16'((high << 10) | (set_in_bank << 3) | b);
  endfunction

  function automatic int allocate_tag();
    for (int k = 0; k < 256; k++) begin
      int t = (tag_next + k) % 256;
      if (!tag_busy[t]) begin
        tag_busy[t] = 1'b1;
        tag_next = t + 1;
        return t;
      end
    end
    return -1;
  endfunction

  // Queue a MEM_WR: its chunks go out now, its pass waits for the check
  function automatic void host_write(input logic [15:0] line, input logic [11:0] version, input int corruption);
    operation_t   op;
    logic [511:0] bits = pattern_bits(version, 4'd8, line);
    logic [31:0]  header;
    write_check_t expected;
    case (corruption)
      1: bits[15:0] = bits[15:0] ^ 16'h0400;
      2: bits[19:16] = 4'd3;
      3: bits[300] = !bits[300];
      default: ;
    endcase
    header = bits[31:0];
    expected.line = line;
    expected.version = header[31:20];
    expected.writer = header[19:16];
    expected.corrupt = classify(bits, line, header[31:20]) == 2 || header[19:16] != 4'd8;
    if (plant == "check" && event_count("host write") == 40) expected.version = expected.version + 12'd1;
    expected_check[line[2:0]].push_back(expected);
    if (expected.corrupt) seen("corrupt write");
    send_line.push_back(line);
    send_data.push_back(bits);
    op.kind = OP_HOST_WRITE;
    op.line = line;
    op.tag = 8'(allocate_tag());
    op.version = header[31:20];
    op.data = bits;
    op.checked = 1'b0;
    bank_queue[line[2:0]].push_back(op);
    host_credits--;
    seen("host write");
  endfunction

  function automatic void host_read(input logic [15:0] line);
    operation_t op;
    op.kind = OP_HOST_READ;
    op.line = line;
    op.tag = 8'(allocate_tag());
    bank_queue[line[2:0]].push_back(op);
    host_credits--;
  endfunction

  function automatic void thread_op(input int kind, input logic [15:0] line, input bit stale = 1'b0, input bit owed = 1'b0,
                                    input bit invalidate = 1'b0);
    operation_t op;
    op.kind = kind;
    op.line = line;
    op.thread = 3'($urandom % 8);
    op.slot = 5'($urandom % 32);
    op.stale = stale;
    op.owed = owed;
    op.invalidate = invalidate;
    bank_queue[line[2:0]].push_back(op);
  endfunction

  function automatic void owed_op(input logic [15:0] line, input bit invalidate);
    operation_t op;
    op.kind = OP_OWED;
    op.line = line;
    op.invalidate = invalidate;
    bank_queue[line[2:0]].push_back(op);
  endfunction

  function automatic void send_action(input int b, input cache_action_t action);
    action_edge[b].push_back(edge_count + PASS_CYCLES);
    action_word[b].push_back(action);
    actions_issued++;
  endfunction

  function automatic void expect_line(input logic [15:0] line, input string reason);
    logic [511:0] bits = line_data[int'(line)];
    if (plant == "data" && event_count("line expected") == 100) bits[7] = !bits[7];
    expected_chunks[int'(line)].push_back(bits);
    seen("line expected");
    seen(reason);
  endfunction

  // A line taken with SNP_INV belongs to the host until its write-back
  function automatic void give_to_host(input logic [15:0] line);
    host_owned[int'(line)] = 1'b1;
    device_modified[int'(line)] = 1'b0;
    set_dirty[line[9:0]] = 1'b0;
    if (!restore_later) restore_queue.push_back(line);
  endfunction

  // Try the head of one bank's queue; return 1 when it took the pass
  function automatic bit bank_pass(input int b, input bit room);
    operation_t    op;
    cache_action_t action;
    int            set;
    if (bank_queue[b].size() == 0) begin
      seen("bank idle");
      return 1'b0;
    end
    op = bank_queue[b][0];
    set = op.line[9:0];
    action = '0;
    action.line = op.line;

    case (op.kind)
      OP_OWED: begin
        void'(bank_queue[b].pop_front());
        if (!(tag_valid[set] && tag_line[set] == op.line && device_modified.exists(int'(op.line)) &&
              device_modified[int'(op.line)])) return 1'b0;
        action.kind = CACHE_OWED;
        action.invalidate = op.invalidate;
        send_action(b, action);
        expect_line(op.line, "owed");
        if (op.invalidate) give_to_host(op.line);
        else device_modified[int'(op.line)] = 1'b0;
        return 1'b1;
      end

      OP_HOST_READ, OP_HOST_WRITE: begin
        if (!room && plant != "overdraw") begin
          seen("blocked by cache_free");
          return 1'b0;
        end
        if (op.kind == OP_HOST_WRITE && !op.checked) begin
          seen("blocked by a check");
          return 1'b0;
        end
        void'(bank_queue[b].pop_front());
        action.kind = op.kind == OP_HOST_READ ? CACHE_HOST_READ : CACHE_HOST_WRITE;
        action.tag = op.tag;
        action.cached = tag_valid[set] && tag_line[set] == op.line;
        expected_line[op.tag] = op.line;
        if (op.kind == OP_HOST_READ) begin
          expected_opcode[op.tag] = OP_MEM_DATA;
          expect_line(op.line, "host read");
          host_credits++;
        end else begin
          action.version = op.version;
          expected_opcode[op.tag] = OP_CMP;
          line_data[int'(op.line)] = op.data;
          line_version[int'(op.line)] = op.version;
          device_modified[int'(op.line)] = 1'b0;
          host_owned[int'(op.line)] = 1'b0;
          if (action.cached) set_dirty[set] = 1'b1;
        end
        if (plant == "completion" && event_count("host pass") == 60) expected_line[op.tag] = op.line ^ 16'h0008;
        seen("host pass");
        send_action(b, action);
        return 1'b1;
      end

      default: begin
        if (available[b] == 0 && plant != "overdraw") begin
          seen("blocked by reservations");
          return 1'b0;
        end
        if (host_owned.exists(int'(op.line)) && host_owned[int'(op.line)]) begin
          void'(bank_queue[b].pop_front());
          return 1'b0;
        end

        // A miss on a set held by another line takes a victim pass first, with room as a host pass
        if (tag_valid[set] && tag_line[set] != op.line) begin
          if (!room && plant != "overdraw") begin
            seen("blocked by cache_free");
            return 1'b0;
          end
          action.kind = CACHE_VICTIM;
          action.old_line = tag_line[set][15:10];
          device_modified[int'(tag_line[set])] = 1'b0;
          tag_line[set] = op.line;
          set_dirty[set] = 1'b0;
          send_action(b, action);
          seen("victim");
          return 1'b1;
        end
        tag_valid[set] = 1'b1;
        tag_line[set] = op.line;
        void'(bank_queue[b].pop_front());
        available[b]--;
        action.tag = {op.thread, op.slot};

        if (op.kind == OP_THREAD_WRITE) begin
          action.kind = CACHE_THREAD_WRITE;
          action.version = line_version.exists(int'(op.line)) ? line_version[int'(op.line)] + 12'd1 : 12'd1;
          action.owed = op.owed;
          action.invalidate = op.invalidate;
          line_version[int'(op.line)] = action.version;
          line_data[int'(op.line)] = pattern_bits(action.version, {1'b0, op.thread}, op.line);
          device_modified[int'(op.line)] = 1'b1;
          set_dirty[set] = 1'b1;
          seen("thread write");
          if (op.owed) begin
            expect_line(op.line, "owed write");
            if (op.invalidate) give_to_host(op.line);
            else device_modified[int'(op.line)] = 1'b0;
          end
        end else begin
          int           verdict;
          logic [511:0] bits = line_data[int'(op.line)];
          log_entry_t   entry;
          action.kind = CACHE_THREAD_READ;
          action.version = line_version[int'(op.line)] + (op.stale ? 12'd1 : 12'd0);
          // The bank passes the word before the pass, whose VER is the version expected
          action.word = state_word_t'(18'($urandom));
          action.word.ver = action.version;
          action.pass_time = 32'(pass_time);
          pass_time = pass_time + 1 + $urandom % 3;
          verdict = classify(bits, op.line, action.version);
          // An untracked line (HOST U) logs no data class
          if (action.word[15:14] == HOST_U) begin
            if (verdict != 0) seen("untracked read");
            verdict = 0;
          end
          if (plant == "log" && verdict != 0 && event_count("thread read") > 200 && event_count("planted") == 0) begin
            verdict = 0;
            seen("planted");
          end
          if (verdict != 0) begin
            entry = '0;
            entry.class_code = verdict == 1 ? V_STALE_DATA : V_CORRUPT_DATA;
            entry.thread = {1'b0, op.thread};
            entry.opcode = 4'd0;
            entry.state_before = action.word;
            entry.line = op.line;
            entry.detail = bits[31:16];
            entry.index = action.pass_time;
            expected_log[int'(action.pass_time)] = entry;
            seen(verdict == 1 ? "stale read" : "corrupt read");
          end
          seen("thread read");
        end
        data_actions++;
        send_action(b, action);
        return 1'b1;
      end
    endcase
  endfunction

  // Random operations for one bank, within the host credits
  function automatic void generate_operations(input int b);
    int draw;
    logic [15:0] line;
    if (bank_queue[b].size() >= 3 || ($urandom % 100) >= pace || !bank_mask[b]) return;
    draw = $urandom % 100;
    line = working_line(b);
    if (host_owned.exists(int'(line)) && host_owned[int'(line)]) return;
    if (draw < mix[0]) begin
      thread_op(OP_THREAD_READ, line, ($urandom % 100) < stale_percent);
    end else if (draw < mix[0] + mix[1]) begin
      thread_op(OP_THREAD_WRITE, line, 1'b0, ($urandom % 100) < 4, ($urandom % 2) == 0);
    end else if (draw < mix[0] + mix[1] + mix[2]) begin
      if (host_credits > 0) host_read(line);
    end else if (draw < mix[0] + mix[1] + mix[2] + mix[3]) begin
      if (host_credits > 0 && send_line.size() < 4)
        host_write(line, line_version.exists(int'(line)) ? line_version[int'(line)] + 12'd1 : 12'd1,
                   ($urandom % 100) < 4 ? 1 + $urandom % 3 : 0);
    end else begin
      owed_op(line, ($urandom % 100) < 30);
    end
  endfunction

  // Received chunks, six to a line
  int           chunk_position = 0;
  logic [15:0]  chunk_line_seen;
  logic [511:0] chunk_assembly;

  function automatic void take_chunk(input logic [95:0] body);
    int index = body[95:93];
    if (plant == "interleave" && event_count("chunk") == 500) index = (index + 1) % 6;
    seen("chunk");
    if (index != chunk_position) begin
      error("interleave", $sformatf("chunk %0d arrived where chunk %0d of line %04h was due", index, chunk_position, chunk_line_seen));
      index = chunk_position;
    end
    if (index == 0) begin
      chunk_line_seen = body[87:72];
      chunk_assembly[71:0] = body[71:0];
    end else begin
      chunk_assembly[88 * index - 16 +: 88] = body[87:0];
    end
    if (body[92:88] != 5'd0 || (index != 0 && body[95:88] != {3'(index), 5'd0})) error("data", "chunk with nonzero reserved bits");
    chunk_position = (index + 1) % 6;
    if (index == 5) begin
      int line = int'(chunk_line_seen);
      if (!expected_chunks.exists(line) || expected_chunks[line].size() == 0) begin
        error("data", $sformatf("six chunks of line %04h that nothing asked for", chunk_line_seen));
      end else begin
        logic [511:0] expected = expected_chunks[line].pop_front();
        if (expected != chunk_assembly) begin
          int w = 0;
          while (w < 15 && expected[32 * w +: 32] == chunk_assembly[32 * w +: 32]) w++;
          error("data", $sformatf("line %04h word %0d is %08h, expected %08h (header %08h for %08h)", chunk_line_seen, w,
                                  chunk_assembly[32 * w +: 32], expected[32 * w +: 32], chunk_assembly[31:0], expected[31:0]));
        end
        seen("line received");
      end
    end
  endfunction

  // Per-cycle stand-in of the banks, the decoder and the composer
  bit   room_seen [8];
  int   check_pending [8];

  always @(posedge clock) begin
    edge_count++;
    if (!reset) begin
      // Reservations taken this cycle, and entries given back unused
      for (int b = 0; b < 8; b++) begin
        available[b] += reserve_count[b];
        seen("reserved", reserve_count[b]);
      end

      // Checks taken by the banks, in arrival order per bank
      for (int b = 0; b < 8; b++)
        if (check_valid[b] && check_ready[b]) begin
          if (expected_check[b].size() == 0) begin
            error("check", $sformatf("bank %0d offered a check of line %04h with no MEM_WR", b, write_check[b].line));
          end else begin
            automatic write_check_t expected = expected_check[b].pop_front();
            if (write_check[b] != expected)
              error("check", $sformatf("bank %0d check {line %04h, version %0d, writer %0d, corrupt %0d}, expected {%04h, %0d, %0d, %0d}",
                                       b, write_check[b].line, write_check[b].version, write_check[b].writer, write_check[b].corrupt,
                                       expected.line, expected.version, expected.writer, expected.corrupt));
            for (int k = 0; k < bank_queue[b].size(); k++)
              if (bank_queue[b][k].kind == OP_HOST_WRITE && !bank_queue[b][k].checked) begin
                bank_queue[b][k].checked = 1'b1;
                break;
              end
            seen("check");
          end
        end

      // Completions, chunks and log entries taken by the composer and the log
      if (completion_valid && completion_ready) begin
        automatic logic [7:0] tag = completion.tag;
        if (!tag_busy[tag] || completion.opcode != expected_opcode[tag] || completion.line != expected_line[tag] ||
            completion.state != 2'd0 || completion.zero != '0) begin
          error("completion", $sformatf("completion opcode %0d tag %02h line %04h state %0d unexpected", completion.opcode, tag,
                                        completion.line, completion.state));
          // Close the request anyway, so the run goes on to its verdicts
          if (tag_busy[tag] && completion.opcode == expected_opcode[tag]) begin
            tag_busy[tag] = 1'b0;
            if (completion.opcode == OP_CMP) host_credits++;
          end
        end else begin
          tag_busy[tag] = 1'b0;
          if (completion.opcode == OP_CMP) begin
            host_credits++;
            seen("CMP");
          end else begin
            seen("MEM_DATA");
          end
        end
      end
      if (chunk_valid && chunk_ready) take_chunk(chunk);
      if (log_valid && log_ready) begin
        automatic int key = int'(log_entry.index);
        if (!expected_log.exists(key)) begin
          error("log", $sformatf("log entry class %0d line %04h index %0d unexpected", log_entry.class_code, log_entry.line, log_entry.index));
        end else begin
          if (log_entry != expected_log[key])
            error("log", $sformatf("log entry class %0d thread %0d word %05h line %04h detail %04h, expected class %0d thread %0d word %05h line %04h detail %04h",
                                   log_entry.class_code, log_entry.thread, log_entry.state_before, log_entry.line, log_entry.detail,
                                   expected_log[key].class_code, expected_log[key].thread, expected_log[key].state_before,
                                   expected_log[key].line, expected_log[key].detail));
          expected_log.delete(key);
          seen("log");
        end
      end

      // SDRAM traffic, and write-backs per line
      for (int d = 0; d < 2; d++)
        if (request_valid[d] && request_ready[d]) begin
          if (request_write[d]) begin
            sdram_write_count++;
            if (!sdram_writes.exists(int'(request_line[d]))) sdram_writes[int'(request_line[d])] = 0;
            sdram_writes[int'(request_line[d])]++;
          end else begin
            sdram_read_count++;
          end
        end

      // The host writes back lines it took with SNP_INV
      while (restore_queue.size() != 0 && host_credits > 0 && send_line.size() < 4) begin
        automatic logic [15:0] line = restore_queue.pop_front();
        host_write(line, line_version[int'(line)] + 12'd1, 0);
      end

      // Passes, formed at A and seen by the cache four cycles later
      for (int b = 0; b < 8; b++) begin
        if (random_traffic) generate_operations(b);
        void'(bank_pass(b, cache_free[b]));
      end

      // Drive the next cycle
      for (int b = 0; b < 8; b++) begin
        if (action_edge[b].size() != 0 && action_edge[b][0] == edge_count + 1) begin
          cache_valid[b] <= 1'b1;
          cache_action[b] <= action_word[b][0];
          void'(action_edge[b].pop_front());
          void'(action_word[b].pop_front());
        end else begin
          cache_valid[b] <= 1'b0;
          cache_action[b] <= '0;
        end
        reserve_want[b] <= available[b] < reserve_level ? 4'(reserve_level - available[b] > 8 ? 8 : reserve_level - available[b]) : 4'd0;
        if (available[b] > 0 && ($urandom % 100) < unreserve_percent) begin
          unreserve_count[b] <= 4'd1;
          available[b]--;
        end else begin
          unreserve_count[b] <= 4'd0;
        end
        check_ready[b] <= ($urandom % 100) < 70;
      end

      // MEM_WR chunks, one line at a time
      if (send_line.size() != 0 && ($urandom % 100) < 80) begin
        chunk_in_valid <= 1'b1;
        chunk_in_index <= 3'(send_chunk);
        chunk_in_line <= send_line[0];
        chunk_in <= chunk_of(send_data[0], send_line[0], send_chunk);
        if (send_chunk == 5) begin
          send_chunk = 0;
          void'(send_line.pop_front());
          void'(send_data.pop_front());
        end else begin
          send_chunk++;
        end
      end else begin
        chunk_in_valid <= 1'b0;
      end

      completion_ready <= !stall && ($urandom % 100) < ready_percent;
      chunk_ready <= !stall && ($urandom % 100) < ready_percent;
      log_ready <= !stall && ($urandom % 100) < 90;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clock);
  endtask

  function automatic int outstanding();
    int count = 0;
    foreach (expected_chunks[line]) count += expected_chunks[line].size();
    for (int t = 0; t < 256; t++) count += tag_busy[t];
    count += expected_log.size() + send_line.size() + restore_queue.size();
    for (int b = 0; b < 8; b++) count += bank_queue[b].size() + action_edge[b].size();
    return count;
  endfunction

  // Wait for every expectation to be met
  task automatic drain(input string name, input int limit);
    int waited = 0;
    random_traffic = 1'b0;
    while (outstanding() != 0 && waited < limit) begin
      @(posedge clock);
      waited++;
    end
    if (outstanding() != 0) begin
      $display("[%0t ns] %s: %0d expectations left after %0d cycles", $time / 1000, name, outstanding(), waited);
      foreach (expected_chunks[line]) if (expected_chunks[line].size() != 0) $display("- line %04h: %0d lines of chunks missing", line, expected_chunks[line].size());
      for (int t = 0; t < 256; t++) if (tag_busy[t]) $display("- tag %02h: opcode %0d line %04h not completed", t, expected_opcode[t], expected_line[t]);
      foreach (expected_log[key]) $display("- log entry of line %04h at %0d missing", expected_log[key].line, key);
      for (int b = 0; b < 8; b++)
        if (bank_queue[b].size() != 0)
          $display("- bank %0d: %0d operations not passed, the first of kind %0d on line %04h, %0d entries reserved", b,
                   bank_queue[b].size(), bank_queue[b][0].kind, bank_queue[b][0].line, available[b]);
      $display("- ports: cache_free %02h thread_room %02h check_valid %02h completion_valid %0d chunk_valid %0d log_valid %0d",
               cache_free, thread_room, check_valid, completion_valid, chunk_valid, log_valid);
      $display("- %0d thread reads, %0d thread writes, %0d victims, %0d host passes, %0d SDRAM reads, %0d SDRAM writes, %0d reserved",
               event_count("thread read"), event_count("thread write"), event_count("victim"), event_count("host pass"),
               sdram_read_count, sdram_write_count, event_count("reserved"));
      $display("- SDRAM: request valid %b ready %b, write valid %b ready %b, read valid %b ready %b", request_valid, request_ready,
               write_valid, write_ready, read_valid, read_ready);
    end
    check(outstanding() == 0, $sformatf("%s: every read answered, every write completed, every log entry arrived (%0d cycles)", name, waited));
    if (outstanding() != 0 && !$test$plusargs("continue")) begin
      $display("[%0t ns] the cases after this one did not run", $time / 1000);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    cycles(20);
  endtask

  initial begin
    int          dirty_sets;
    int          writes_before;
    int          issued_before;
    int          data_before;
    int          reads_before;
    int          sdram_before;
    realtime     start_time;
    real         seconds;
    real         lines_per_second;
    logic [15:0] line;
    logic [15:0] other;
    bit          mapping_good;
    string       blocked_names [4] = '{"bank idle", "blocked by cache_free", "blocked by reservations", "blocked by a check"};
    int          blocked_before [4];

    void'($value$plusargs("plant=%s", plant));
    if (plant != "") $display("cache_tb: planted fault '%s'", plant);
    void'($value$plusargs("tags=%d", tags_per_set));
    void'($value$plusargs("pace=%d", pace));
    void'($value$plusargs("reserve=%d", reserve_level));
    void'($value$plusargs("banks=%h", bank_mask));
    void'($value$plusargs("stale=%d", stale_percent));
    void'($value$plusargs("unreserve=%d", unreserve_percent));
    void'($value$plusargs("thread_reads=%d", mix[0]));
    void'($value$plusargs("thread_writes=%d", mix[1]));
    void'($value$plusargs("host_reads=%d", mix[2]));
    void'($value$plusargs("host_writes=%d", mix[3]));
    void'($value$plusargs("owed=%d", mix[4]));
    if ($test$plusargs("short")) stop_after_mixed = 1'b1;
    for (int s = 0; s < 1024; s++) begin
      tag_valid[s] = 1'b0;
      set_dirty[s] = 1'b0;
    end
    for (int t = 0; t < 256; t++) tag_busy[t] = 1'b0;
    for (int b = 0; b < 8; b++) available[b] = 0;

    // The chunk mapping of the testbench against the model's
    mapping_good = 1'b1;
    for (int n = 0; n < 64; n++) begin
      automatic logic [11:0]  version = 12'($urandom);
      automatic logic [3:0]   writer = 4'($urandom % 9);
      automatic logic [15:0]  at = 16'($urandom);
      automatic logic [511:0] bits = pattern_bits(version, writer, at);
      for (int k = 0; k < 6; k++) begin
        automatic logic [95:0] body = chunk_of(bits, at, k);
        for (int i = 0; i < 3; i++) if (body[32 * i +: 32] != chunk_word(version, writer, at, k, i)) mapping_good = 1'b0;
      end
    end
    check(mapping_good, "the testbench's chunk mapping agrees with the bit-exact model");

    // Card reset, SDRAM initialisation and training
    repeat (20) @(posedge sdram_clk);
    sdram_card_reset = 1'b0;
    @(negedge clock);
    reset = 1'b0;
    wait (!sdram_initialising);
    $display("[%0t ns] SDRAM trained, taps %0d and %0d", $time / 1000, delay_tap[0], delay_tap[1]);

    // Every line of the working set written by the host to the SDRAM
    $display("[%0t ns] case: host writes fill the working set", $time / 1000);
    for (int high = 0; high < 4; high++)
      for (int low = 0; low < 1024; low++) begin
        line = 16'((high << 10) | low);
        while (host_credits == 0 || send_line.size() >= 4) @(negedge clock);
        host_write(line, 12'(high * 16 + 1), 0);
      end
    drain("initial writes", 30000);
    check(error_count("check") == 0 && event_count("check") >= 4096, $sformatf("%0d checks offered to the right bank", event_count("check")));

    // Host reads of lines that no bank holds come from the SDRAM
    $display("[%0t ns] case: host reads from the SDRAM", $time / 1000);
    for (int n = 0; n < 200; n++) begin
      while (host_credits == 0) @(negedge clock);
      host_read(16'($urandom % 4096));
    end
    drain("SDRAM reads", 50000);

    // Owed data carries the version at the snoop, ahead of a later write of the set
    $display("[%0t ns] case: owed data and the passes around it", $time / 1000);
    line = 16'h0123;
    @(negedge clock);
    thread_op(OP_THREAD_WRITE, line);
    owed_op(line, 1'b0);
    thread_op(OP_THREAD_WRITE, line);
    thread_op(OP_THREAD_READ, line);
    owed_op(line, 1'b0);
    host_read(line);
    drain("owed around writes", 20000);

    // SNP_INV owed data leaves the set clean, so its eviction writes nothing back
    line = 16'h0235;
    other = line ^ 16'h0400;
    restore_later = 1'b1;
    @(negedge clock);
    thread_op(OP_THREAD_WRITE, line);
    owed_op(line, 1'b1);
    drain("owed with SNP_INV", 20000);
    writes_before = sdram_writes.exists(int'(line)) ? sdram_writes[int'(line)] : 0;
    @(negedge clock);
    thread_op(OP_THREAD_READ, other);
    host_read(other);
    drain("eviction after SNP_INV", 20000);
    cycles(200);
    check((sdram_writes.exists(int'(line)) ? sdram_writes[int'(line)] : 0) == writes_before,
          $sformatf("a set whose owed data left with SNP_INV is not written back when evicted (%0d writes)",
                    (sdram_writes.exists(int'(line)) ? sdram_writes[int'(line)] : 0) - writes_before));
    restore_later = 1'b0;
    @(negedge clock);
    restore_queue.push_back(line);
    drain("the host's write-back", 20000);
    @(negedge clock);
    thread_op(OP_THREAD_READ, line);
    host_read(line);
    drain("read after the host's write-back", 20000);

    // A grant that joins a snoop: the write and then its owed read
    line = 16'h0346;
    @(negedge clock);
    thread_op(OP_THREAD_WRITE, line, 1'b0, 1'b1, 1'b0);
    thread_op(OP_THREAD_WRITE, line ^ 16'h0008, 1'b0, 1'b1, 1'b1);
    host_read(line);
    drain("write joined by a snoop", 20000);

    // Two reads of one line whose data is not loaded yet, in consecutive passes
    $display("[%0t ns] case: back-to-back reads of a line being filled", $time / 1000);
    @(negedge clock);
    thread_op(OP_THREAD_READ, 16'h0011);
    thread_op(OP_THREAD_READ, 16'h0011);
    drain("two thread reads of one line", 20000);
    @(negedge clock);
    thread_op(OP_THREAD_READ, 16'h0019);
    host_read(16'h0019);
    drain("a thread read and a host read of one line", 20000);
    @(negedge clock);
    thread_op(OP_THREAD_READ, 16'h0021);
    thread_op(OP_THREAD_READ, 16'h0029);
    thread_op(OP_THREAD_READ, 16'h0031);
    thread_op(OP_THREAD_READ, 16'h0039);
    host_read(16'h0039);
    drain("four thread reads on one bank", 20000);

    // Mixed traffic over twice the cache
    $display("[%0t ns] case: mixed traffic with evictions, owed data, stale and corrupt lines", $time / 1000);
    random_traffic = 1'b1;
    cycles(30000);
    drain("mixed traffic", 30000);
    if (stop_after_mixed) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Full queues: nothing may be lost while the composer and the log take nothing
    $display("[%0t ns] case: composer and log stalled", $time / 1000);
    issued_before = actions_issued;
    random_traffic = 1'b1;
    stall = 1'b1;
    cycles(4000);
    $display("[%0t ns] %0d actions accepted during the stall", $time / 1000, actions_issued - issued_before);
    stall = 1'b0;
    drain("stall, with cache_free and thread_room holding the banks back", 30000);

    // The sweep writes back every dirty set and then clears the data
    $display("[%0t ns] case: flush on sweep_request", $time / 1000);
    // Let queued write-backs of victims reach the SDRAM first
    begin
      int quiet = 0;
      int waited = 0;
      while (quiet < 500 && waited < 50000) begin
        @(posedge clock);
        quiet = request_valid != 0 ? 0 : quiet + 1;
        waited++;
      end
    end
    dirty_sets = 0;
    for (int s = 0; s < 1024; s++) if (tag_valid[s] && set_dirty[s]) dirty_sets++;
    if (plant == "flush") dirty_sets++;
    writes_before = sdram_write_count;
    @(negedge clock);
    sweep_request = 1'b1;
    @(negedge clock);
    sweep_request = 1'b0;
    cycles(4);
    check(flushing, "flushing rises after sweep_request");
    begin
      int waited = 0;
      while (flushing && waited < 200000) begin
        @(posedge clock);
        waited++;
      end
      check(!flushing, $sformatf("flushing falls %0d cycles later", waited));
    end
    cycles(10);
    check(sdram_write_count - writes_before == dirty_sets,
          $sformatf("the flush wrote back %0d lines for %0d dirty sets", sdram_write_count - writes_before, dirty_sets));
    for (int s = 0; s < 1024; s++) begin
      tag_valid[s] = 1'b0;
      set_dirty[s] = 1'b0;
    end
    foreach (device_modified[key]) device_modified[key] = 1'b0;
    for (int n = 0; n < 4096; n++) begin
      while (host_credits == 0) @(negedge clock);
      host_read(16'(n));
      if ((n % 8) == 7) @(negedge clock);
    end
    drain("every line read back from the SDRAM after the flush", 60000);

    // Rate of mixed line traffic with the composer at link rate
    $display("[%0t ns] case: rate of mixed traffic", $time / 1000);
    mix = '{25, 25, 25, 25, 0};
    tags_per_set = 4;
    ready_percent = 83;
    random_traffic = 1'b1;
    cycles(2000);
    data_before = data_actions + event_count("host pass");
    sdram_before = sdram_write_count + sdram_read_count;
    foreach (blocked_names[k]) blocked_before[k] = event_count(blocked_names[k]);
    start_time = $realtime;
    cycles(20000);
    seconds = ($realtime - start_time) * 1.0e-12;
    lines_per_second = real'(data_actions + event_count("host pass") - data_before) / seconds;
    $display("[%0t ns] %0.2f million lines a second, %0.0f MB/s, SDRAM %0.0f MB/s", $time / 1000, lines_per_second / 1.0e6,
             lines_per_second * 64.0 / 1.0e6, real'(sdram_write_count + sdram_read_count - sdram_before) / seconds * 64.0 / 1.0e6);
    foreach (blocked_names[k])
      $display("[%0t ns] bank cycles %s: %0.1f%%", $time / 1000, blocked_names[k],
               100.0 * real'(event_count(blocked_names[k]) - blocked_before[k]) / (8.0 * 20000.0));
    check(lines_per_second * 64.0 / 1.0e6 >= (plant == "rate" ? 6000.0 : 600.0),
          $sformatf("mixed traffic sustains %0.0f MB/s (600 MB/s required)", lines_per_second * 64.0 / 1.0e6));
    drain("rate traffic", 30000);

    // One verdict for each rule over the whole run
    check(error_count("data") == 0 && event_count("host read") > 3000,
          $sformatf("%0d MEM_DATA lines carry the line last written", event_count("host read")));
    check(error_count("completion") == 0 && event_count("CMP") == event_count("host write") && event_count("MEM_DATA") > 3000,
          $sformatf("%0d CMP for %0d MEM_WR, %0d MEM_DATA, each once with its tag and line", event_count("CMP"),
                    event_count("host write"), event_count("MEM_DATA")));
    check(error_count("check") == 0 && event_count("corrupt write") > 5,
          $sformatf("every MEM_WR check has its bank, version, writer and corrupt flag (%0d corrupt)", event_count("corrupt write")));
    check(error_count("log") == 0 && event_count("stale read") > 5 && event_count("corrupt read") > 0,
          $sformatf("thread reads log only stale (%0d) and corrupt (%0d) lines, of %0d", event_count("stale read"),
                    event_count("corrupt read"), event_count("thread read")));
    check(error_count("data") == 0 && event_count("owed") + event_count("owed write") > 50,
          $sformatf("%0d owed lines carry the version at the snoop", event_count("owed") + event_count("owed write")));
    check(error_count("interleave") == 0 && event_count("chunk") > 20000,
          $sformatf("the chunks of two lines never interleave (%0d chunks)", event_count("chunk")));
    check(event_count("victim") > 1000, $sformatf("%0d victims, and every line read after its eviction was right", event_count("victim")));
    check(device_0.failed == 0 && device_1.failed == 0 && bus.failures == 0, "SDRAM device timing checks: none violated");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20_000_000_000);
    $display("[%0t ns] FAIL: time-out", $time / 1000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
