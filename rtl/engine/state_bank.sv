// State bank with snoop checker

module state_bank
  import mantelet_pkg::*;
  import engine_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic            clock,
  input  logic            reset,
  input  logic            sweep_request,
  output logic            sweep_drained,
  input  logic            sweep_start,
  output logic            sweeping,
  input  logic [31:0]     inbound_time,
  input  short_index_t    flit_reference,

  // messages from the crossbar
  input  logic            snoop_valid,
  input  snoop_entry_t    snoop,
  input  logic            response_valid,
  input  response_entry_t response,
  input  logic            response_ahead,
  input  logic            host_valid,
  input  host_entry_t     host_request,
  output logic            snoop_freed,
  output logic            response_freed,
  output logic            response_taken,
  output logic            host_taken,

  // threads and cache
  input  logic            thread_valid,
  output logic            thread_ready,
  input  thread_op_t      thread_op,
  input  logic            cache_free,
  input  logic            check_valid,
  output logic            check_ready,
  input  write_check_t    check,
  output logic            cache_valid,
  output cache_action_t   cache_action,
  output logic            result_valid,
  output thread_result_t  thread_result,

  // results
  output logic            answer_valid,
  input  logic            answer_ready,
  output answer_t         answer,
  output logic            log_valid,
  input  logic            log_ready,
  output engine_log_t     log_entry,
  output dropped_t [1:0]  log_dropped,
  output logic            request_valid,
  input  logic            request_ready,
  output message_t        request
);

  typedef logic [LINE_INDEX-1:0] line_t;

  // The late flag and the enable go first so that the pass record keeps its field positions for
  // the testbenches
  typedef struct packed {
    logic        current_enabled;  // SNP_CUR: CONTROL bit 2 as sampled for its flit
    logic        late;             // the grant's flit arrived at or past its request's deadline
    pass_kind_t  kind;
    logic        attached;         // a snoop that carries an earlier grant of its line
    line_t       line;
    logic [7:0]  tag;
    logic [1:0]  state;
    logic        flip;
    short_index_t index;
    short_index_t response_index;
    logic [15:0] stamp;
    logic [11:0] version;          // written version less one
    logic [3:0]  writer;
    logic        corrupt;
    logic [31:0] pass_time;        // TIME at the pass, for a thread read's cache action
  } pass_t;

  // A pass leaves at most two entries: its grant's and its snoop's. The bank bits of the line and
  // the snoop's thread are the same for every entry, so they are not queued.
  typedef struct packed {
    logic [3:0]   class_code;
    logic [3:0]   thread;
    logic [3:0]   opcode;
    state_word_t  state_before;
    line_t        line;
    logic [15:0]  detail;
    short_index_t index;
  } first_entry_t;

  typedef struct packed {
    logic         first_valid;
    first_entry_t first;
    logic         second_valid;
    logic [3:0]   second_class;
    logic [1:0]   second_opcode;
    state_word_t  second_before;
    short_index_t second_index;
  } log_pair_t;

  typedef struct packed {
    logic        late;
    logic        flip;
    logic [1:0]  state;
    logic [7:0]  tag;
    short_index_t index;
  } grant_t;

  // A queued snoop: what the arbiter reads at the head, and what only its pass record needs. The
  // opcode keeps the low bits of SNP_DATA, SNP_INV and an enabled SNP_CUR, and 0 marks an SNP_CUR
  // whose flit found CONTROL bit 2 clear.
  localparam logic [1:0] SNOOP_CUR_DISABLED = 2'd0;

  typedef struct packed {
    logic [1:0] opcode;
    line_t      line;
  } snoop_order_t;

  typedef struct packed {
    short_index_t index;
    logic [15:0]  stamp;
  } snoop_tail_t;

  typedef struct packed {
    state_word_t word;
    logic [3:0]  violation;
    logic        write;            // the waiting write proceeds
  } grant_result_t;

  typedef struct packed {
    state_word_t word;
    logic [3:0]  violation;
    logic [3:0]  answer;
    logic        owed;
  } snoop_result_t;

  // ---------------------------------------------------------------------------------------------
  // Sweeps
  //
  // The card sweep writes the reset word straight into the RAM. The engine sweep runs one pass
  // per line through the pipeline instead, because it keeps each word's bias and version. It
  // starts only after the cache has written back every dirty set, which the cache begins once
  // every bank has drained.

  logic [12:0] sweep_line;
  logic        card_sweep;
  logic        sweep_armed;
  logic        engine_sweep;
  logic        passes_held;
  logic        passes_held_next;
  logic        queues_empty;
  logic        pipeline_empty;

  always_ff @(posedge clock)
    if (reset) begin
      card_sweep    <= 1'b1;
      sweep_armed   <= 1'b0;
      sweep_drained <= 1'b0;
      engine_sweep  <= 1'b0;
      sweep_line    <= '0;
    end else begin
      // Wait for every message that came before the mark, and for its cache action
      if (sweep_request)
        sweep_armed <= 1'b1;
      else if (sweep_armed && queues_empty && pipeline_empty) begin
        sweep_armed   <= 1'b0;
        sweep_drained <= 1'b1;
      end

      // Start once the cache has flushed
      if (sweep_drained && sweep_start) begin
        sweep_drained <= 1'b0;
        engine_sweep  <= 1'b1;
      end

      // Visit every line once, one per cycle
      if (card_sweep || engine_sweep) begin
        sweep_line <= sweep_line + 1'b1;
        if (sweep_line == 13'h1FFF) begin
          card_sweep   <= 1'b0;
          engine_sweep <= 1'b0;
        end
      end
    end

  // Hold the passes from the drain until the sweep has visited every line. The next value is
  // formed apart, because the snoop pick is registered from it.
  always_comb begin
    passes_held_next = passes_held;
    if (!sweep_request && sweep_armed && queues_empty && pipeline_empty)
      passes_held_next = 1'b1;
    if ((card_sweep || engine_sweep) && sweep_line == 13'h1FFF)
      passes_held_next = 1'b0;
  end

  always_ff @(posedge clock)
    if (reset)
      passes_held <= 1'b1;
    else
      passes_held <= passes_held_next;

  assign sweeping = card_sweep || sweep_armed || sweep_drained || engine_sweep;

  // ---------------------------------------------------------------------------------------------
  // Snoop queue

  // Snoops are numbered as they arrive and as they reach the head. A grant's number is compared
  // with the head's only until the snoop of that number reaches the head, and at most SNOOP_DEPTH
  // snoops and the one arriving beside the grant lie between, so five bits tell them apart.
  localparam int ROUND_BITS = 5;

  logic         snoop_head_valid;
  snoop_order_t snoop_arriving;
  snoop_order_t snoop_head;
  logic         snoop_second_valid;
  snoop_order_t snoop_second;
  logic         snoop_fifo_valid;
  snoop_order_t snoop_fifo_head;
  logic         snoop_head_load;
  logic         snoop_second_load;
  logic         snoop_to_head;
  logic         snoop_to_second;
  logic         snoop_head_changes;
  line_t        snoop_next_line;
  logic [ROUND_BITS-1:0] snoop_arrivals;
  logic [ROUND_BITS-1:0] snoop_loads;
  logic         pick_snoop;

  // The queue stays packed toward the head: the second entry is filled before the FIFO, and the
  // head before the second.
  assign snoop_head_load    = !snoop_head_valid || pick_snoop;
  assign snoop_second_load  = !snoop_second_valid || snoop_head_load;
  assign snoop_to_head      = snoop_valid && snoop_head_load && !snoop_second_valid;
  assign snoop_to_second    = snoop_valid && !snoop_to_head && snoop_second_load && !snoop_fifo_valid;
  assign snoop_head_changes = snoop_head_load && (snoop_second_valid || snoop_valid);

  // Take the next head's line from a register, never from the FIFO's LUT RAM
  assign snoop_next_line    = snoop_second_valid ? snoop_second.line : snoop.line;
  assign snoop_arriving     = '{opcode: snoop.opcode == OP_SNP_CUR[1:0] && !snoop.current_enabled ?
                                        SNOOP_CUR_DISABLED : snoop.opcode,
                                line: snoop.line};

  engine_fifo #(.WIDTH($bits(snoop_order_t)), .DEPTH(SNOOP_DEPTH)) snoop_fifo (
    .clock       (clock),
    .reset       (reset),
    .write_valid (snoop_valid && !snoop_to_head && !snoop_to_second),
    .write_data  (snoop_arriving),
    .read_valid  (snoop_fifo_valid),
    .read_ready  (snoop_second_valid && snoop_head_load),
    .read_data   (snoop_fifo_head)
  );

  // Keep the head and the entry behind it in registers so the arbiter starts from flip-flops
  always_ff @(posedge clock)
    if (reset) begin
      snoop_head_valid   <= 1'b0;
      snoop_second_valid <= 1'b0;
    end else begin
      if (snoop_head_load) begin
        snoop_head_valid <= snoop_second_valid || snoop_valid;
        snoop_head       <= snoop_second_valid ? snoop_second : snoop_arriving;
      end
      if (snoop_second_valid && snoop_head_load) begin
        snoop_second_valid <= snoop_fifo_valid || (snoop_valid && !snoop_to_head);
        snoop_second       <= snoop_fifo_valid ? snoop_fifo_head : snoop_arriving;
      end else if (!snoop_second_valid && snoop_to_second) begin
        snoop_second_valid <= 1'b1;
        snoop_second       <= snoop_arriving;
      end
    end

  // Number the snoops as they arrive and as they reach the head
  always_ff @(posedge clock)
    if (reset) begin
      snoop_arrivals <= '0;
      snoop_loads    <= '0;
    end else begin
      snoop_arrivals <= snoop_arrivals + ROUND_BITS'(snoop_valid);
      snoop_loads    <= snoop_loads + ROUND_BITS'(snoop_head_changes);
    end

  assign snoop_freed = pick_snoop;

  // Keep the index and stamp of each snoop in arrival order beside the queue, since only the pass
  // record reads them. Snoops pass in arrival order, and at most SNOOP_DEPTH are in the bank. The
  // block RAM is read with the pick count at the end of stage A, so the head's fields are out in
  // stage R. A snoop is written at least one edge before the edge that reads it.
  (* ram_style = "block", no_rw_check *) snoop_tail_t snoop_tails [SNOOP_DEPTH];
  snoop_tail_t snoop_tail;
  logic [3:0]  snoop_picks;

  always_ff @(posedge clock) begin
    if (snoop_valid)
      snoop_tails[snoop_arrivals[3:0]] <= '{index: snoop.index, stamp: snoop.stamp};
    snoop_tail <= snoop_tails[snoop_picks];
  end

  always_ff @(posedge clock)
    if (reset)
      snoop_picks <= '0;
    else
      snoop_picks <= snoop_picks + 4'(pick_snoop);

  // ---------------------------------------------------------------------------------------------
  // Response queue
  //
  // A grant joins the head snoop's pass when it is for the same line and arrived first, so it
  // can leave out of order. The queue keeps a valid bit, the line and the arrival round of every
  // slot, and its read pointer steps over the holes left behind.

  grant_t      response_memory [RESPONSE_DEPTH];
  line_t       response_lines [RESPONSE_DEPTH];
  logic [15:0] slot_valid;
  line_t       slot_line [RESPONSE_DEPTH];
  logic [ROUND_BITS-1:0] slot_round [RESPONSE_DEPTH];
  logic [15:0] slot_match;
  logic [15:0] slot_before;
  logic [15:0] slot_valid_next;
  logic [15:0] slot_match_next;
  logic [15:0] slot_before_next;
  logic [15:0] joinable;
  logic        any_joinable;
  logic        response_head_valid;
  logic [4:0]  response_write;
  logic [4:0]  response_read;
  logic [15:0] at_or_after;
  logic [15:0] slot_written;
  logic [15:0] slot_picked;
  logic [15:0] oldest_join;
  logic [3:0]  oldest_join_slot;
  logic [3:0]  picked_slot;
  logic [ROUND_BITS-1:0] arrival_round;
  logic        response_step;
  logic        pick_join;
  logic        pick_response;

  always_comb
    for (int i = 0; i < RESPONSE_DEPTH; i++)
      slot_written[i] = response_valid && response_write[3:0] == 4'(i);

  // Count the snoops that arrived ahead of an arriving grant, slot 0 before slot 1
  assign arrival_round = snoop_arrivals + ROUND_BITS'(snoop_valid && !response_ahead);

  assign joinable = slot_match & slot_before;
  assign any_joinable = joinable != '0;

  // Find the oldest joinable grant, counting from the read pointer
  always_comb begin
    logic [31:0] candidates;
    logic [31:0] first;
    candidates  = {joinable, joinable & at_or_after};
    first       = candidates & (~candidates + 32'd1);
    oldest_join = first[31:16] | first[15:0];
    oldest_join_slot = '0;
    for (int i = 0; i < RESPONSE_DEPTH; i++)
      if (oldest_join[i])
        oldest_join_slot = 4'(i);
  end

  assign picked_slot = pick_join ? oldest_join_slot : response_read[3:0];

  always_comb begin
    slot_picked = '0;
    if (pick_join)
      slot_picked = oldest_join;
    else if (pick_response)
      slot_picked[response_read[3:0]] = 1'b1;
  end

  // Step over a hole one cycle after it is left, to keep the join pick off the pointer path
  assign response_step = response_read != response_write && (!response_head_valid || pick_response);

  // Find the head's next valid bit without the join pick. The oldest slot, when it is joinable,
  // is the oldest joinable slot, so a join takes it exactly when its joinable bit is set.
  logic [3:0] read_slot;
  logic [3:0] read_slot_after;
  logic       head_in_place;
  logic       head_after_step;

  assign read_slot       = response_read[3:0];
  assign read_slot_after = read_slot + 1'b1;
  assign head_in_place   = slot_written[read_slot] ||
                           (slot_valid[read_slot] && !(pick_join && joinable[read_slot]));
  assign head_after_step = slot_written[read_slot_after] ||
                           (slot_valid[read_slot_after] && !(pick_join && joinable[read_slot_after]));

  // Find each slot's next state, its match with the next head snoop's line, and whether it
  // arrived before that snoop
  always_comb
    for (int i = 0; i < RESPONSE_DEPTH; i++)
      if (slot_written[i]) begin
        slot_valid_next[i]  = 1'b1;
        slot_match_next[i]  = response.line == (snoop_head_changes ? snoop_next_line : snoop_head.line);
        slot_before_next[i] = snoop_head_changes && snoop_loads == arrival_round;
      end else begin
        slot_valid_next[i]  = slot_valid[i] && !slot_picked[i];
        slot_match_next[i]  = snoop_head_changes ?
                              slot_valid[i] && !slot_picked[i] && slot_line[i] == snoop_next_line :
                              slot_match[i] && !slot_picked[i];
        slot_before_next[i] = slot_valid[i] && !slot_picked[i] &&
                              (slot_before[i] || (snoop_head_changes && snoop_loads == slot_round[i]));
      end

  // Store the grant's fields, and a copy of its line for the arbiter to read at the head
  always_ff @(posedge clock)
    if (response_valid) begin
      response_memory[response_write[3:0]] <= '{late: response.late, flip: response.flip, state: response.state,
                                                tag: response.tag, index: response.index};
      response_lines[response_write[3:0]]  <= response.line;
    end

  always_ff @(posedge clock)
    if (reset) begin
      slot_valid          <= '0;
      slot_match          <= '0;
      slot_before         <= '0;
      response_write      <= '0;
      response_read       <= '0;
      at_or_after         <= '1;
      response_head_valid <= 1'b0;
    end else begin
      slot_valid  <= slot_valid_next;
      slot_match  <= slot_match_next;
      slot_before <= slot_before_next;
      for (int i = 0; i < RESPONSE_DEPTH; i++)
        if (slot_written[i]) begin
          slot_line[i]  <= response.line;
          slot_round[i] <= arrival_round;
        end
      response_head_valid <= response_step ? head_after_step : head_in_place;
      if (response_valid)
        response_write <= response_write + 1'b1;
      if (response_step) begin
        response_read <= response_read + 1'b1;
        at_or_after   <= response_read[3:0] == 4'd15 ? '1 : at_or_after << 1;
      end
    end

  assign response_freed = response_step;
  assign response_taken = pick_join || pick_response;

  // ---------------------------------------------------------------------------------------------
  // Host-request queue

  logic        host_fifo_valid;
  host_entry_t host_head;
  logic        host_head_ready;
  logic        pick_host;
  logic        pick_victim;

  engine_fifo #(.WIDTH($bits(host_entry_t)), .DEPTH(HOST_DEPTH)) host_fifo (
    .clock       (clock),
    .reset       (reset),
    .write_valid (host_valid),
    .write_data  (host_request),
    .read_valid  (host_fifo_valid),
    .read_ready  (pick_host),
    .read_data   (host_head)
  );

  // Qualify the head a cycle ahead, a write only once its pattern check has arrived. A host or
  // victim pick keeps both out of the next cycle, so the cache sees at most one of their actions
  // every second cycle.
  always_ff @(posedge clock)
    if (reset)
      host_head_ready <= 1'b0;
    else
      host_head_ready <= host_fifo_valid && !pick_host && !pick_victim &&
                         (!host_head.write || (check_valid && check.line[15:3] == host_head.line));

  // Return the credit of a read at its pass. A write's credit returns from the cache once the
  // write buffer has released its data.
  assign host_taken  = pick_host && !host_head.write;
  assign check_ready = pick_host && host_head.write;

  // ---------------------------------------------------------------------------------------------
  // Victim queue
  //
  // A thread miss queues a victim pass on the line that its set holds. Every thread pass holds
  // an entry from the arbiter to stage M, so a miss never finds the queue full.

  logic        victim_push;
  logic        victim_write;
  line_t       victim_push_line;
  logic        victim_fifo_valid;
  line_t       victim_head;
  logic        victim_head_ready;

  engine_fifo #(.WIDTH($bits(line_t)), .DEPTH(VICTIM_DEPTH)) victim_fifo (
    .clock       (clock),
    .reset       (reset),
    .write_valid (victim_write),
    .write_data  (victim_push_line),
    .read_valid  (victim_fifo_valid),
    .read_ready  (pick_victim),
    .read_data   (victim_head)
  );

  always_ff @(posedge clock)
    if (reset)
      victim_head_ready <= 1'b0;
    else
      victim_head_ready <= !pick_host && !pick_victim;

  // Find every queue empty, with nothing arriving. A MEM_WR at the head whose chunks were cut off
  // by the refusal of flits cannot pass before the sweep, so it stays queued across the sweep with
  // the entries behind it, and passes once its check arrives.
  logic host_head_partial;

  assign host_head_partial = host_head.write && !(check_valid && check.line[15:3] == host_head.line);
  assign queues_empty = !snoop_head_valid && !snoop_valid && response_read == response_write &&
                        !response_valid && (!host_fifo_valid || host_head_partial) && !host_valid &&
                        !victim_fifo_valid;

  // ---------------------------------------------------------------------------------------------
  // Output credits
  //
  // Every pass that can leave an answer or a device request holds room for it from the arbiter
  // until the result leaves its FIFO, so the pass never stalls after the arbiter. Log entries
  // hold no room, because the allowances after stage W bound them (Mantelet budgets, log rate).

  logic [4:0] answer_credit;
  logic [4:0] log_credit;
  logic [4:0] request_credit;
  logic       answer_pop;
  logic       request_pop;
  logic       request_return;
  logic       take_answer;
  logic       take_request;
  logic [2:0] answer_change;
  logic [2:0] request_change;
  logic       answer_room;
  logic       request_room;
  logic [4:0] victim_credit;
  logic       victim_return;
  logic       take_victim;
  logic [2:0] victim_change;
  logic       victim_room;

  // Count the credits a cycle late to keep the pick off the adders. The room flags then ask for
  // three credits, for the pick now and the one not yet counted.
  always_ff @(posedge clock)
    if (reset) begin
      answer_change  <= '0;
      request_change <= '0;
      answer_credit  <= 5'(OUTPUT_DEPTH);
      request_credit <= 5'(OUTPUT_DEPTH);
      answer_room    <= 1'b1;
      request_room   <= 1'b1;
      victim_change  <= '0;
      victim_credit  <= 5'(VICTIM_DEPTH);
      victim_room    <= 1'b1;
    end else begin
      answer_change  <= {take_answer, 1'b0, answer_pop};
      request_change <= {take_request, request_return, request_pop};
      answer_credit  <= answer_credit - 5'(answer_change[2]) + 5'(answer_change[1]) + 5'(answer_change[0]);
      request_credit <= request_credit - 5'(request_change[2]) + 5'(request_change[1]) + 5'(request_change[0]);
      answer_room    <= answer_credit >= 5'd3;
      request_room   <= request_credit >= 5'd3;
      victim_change  <= {take_victim, victim_return, pick_victim};
      victim_credit  <= victim_credit - 5'(victim_change[2]) + 5'(victim_change[1]) + 5'(victim_change[0]);
      victim_room    <= victim_credit >= 5'd3;
    end

  // Decide the snoop pick a cycle ahead from the next head flag, rooms and hold, so that the pick
  // leaves a flip-flop. It must equal the pick from the registered flags in every cycle.
  logic snoop_head_next;
  logic snoop_pick_next;

  assign snoop_head_next = snoop_head_load ? snoop_second_valid || snoop_valid : snoop_head_valid;
  assign snoop_pick_next = snoop_head_next && answer_credit >= 5'd3 && !passes_held_next;

  always_ff @(posedge clock)
    if (reset)
      pick_snoop <= 1'b0;
    else
      pick_snoop <= snoop_pick_next;

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && pick_snoop != (!passes_held && snoop_head_valid && answer_room))
      $fatal(1, "%m: registered snoop pick %0d differs from the head, room and hold", pick_snoop);
`endif

  // ---------------------------------------------------------------------------------------------
  // Stage A: arbiter

  logic  snoop_eligible;
  logic  response_eligible;
  logic  host_eligible;
  logic  victim_eligible;
  logic  thread_timeout;
  logic  want_thread;
  logic  pick_thread;
  logic  pick_sweep;
  logic  a_valid;
  pass_t a_pass;
  line_t a_line;

  assign snoop_eligible    = snoop_head_valid && answer_room;
  assign response_eligible = response_head_valid;
  assign host_eligible     = host_head_ready && cache_free;
  assign victim_eligible   = victim_fifo_valid && victim_head_ready && cache_free;
  assign thread_timeout    = thread_op.kind == THREAD_TIMEOUT;

  // Refuse a time-out that this bank's own DONE answers in this cycle (below, with the results)
  logic thread_answered;

  assign want_thread       = thread_valid && !thread_answered && victim_room &&
                             (thread_timeout || (thread_op.reserved && request_room));

  // Pick in the order of the pass arbiter
  always_comb begin
    pick_response = 1'b0;
    pick_host     = 1'b0;
    pick_victim   = 1'b0;
    pick_thread   = 1'b0;
    if (!passes_held && !pick_snoop) begin
      if (response_eligible)
        pick_response = 1'b1;
      else if (host_eligible)
        pick_host = 1'b1;
      else if (victim_eligible)
        pick_victim = 1'b1;
      else if (want_thread && !sweep_armed)
        pick_thread = 1'b1;
    end
  end

  // Run the engine sweep's passes, the queues being empty
  assign pick_sweep = engine_sweep;

  assign pick_join    = pick_snoop && any_joinable;
  assign a_valid      = pick_snoop || pick_response || pick_host || pick_victim || pick_thread || pick_sweep;
  assign thread_ready = pick_thread;
  assign take_victim  = pick_thread;
  assign take_answer  = pick_snoop;
  assign take_request = pick_thread && !thread_timeout;

  // Present the line to the RAM, which needs no qualifying when nothing is picked. The sweep comes
  // first, because a MEM_WR kept across it can be eligible while its passes run.
  always_comb
    if (engine_sweep)
      a_line = sweep_line;
    else if (snoop_eligible)
      a_line = snoop_head.line;
    else if (response_eligible)
      a_line = response_lines[response_read[3:0]];
    else if (host_eligible)
      a_line = host_head.line;
    else if (victim_eligible)
      a_line = victim_head;
    else
      a_line = thread_op.line[15:3];

  // Form the pass record
  always_comb begin
    a_pass         = '0;
    a_pass.line    = a_line;
    a_pass.index   = inbound_time[INDEX_BITS-1:0];
    a_pass.pass_time = inbound_time;
    a_pass.version = check.version - 1'b1;
    a_pass.writer  = check.writer;
    a_pass.corrupt = check.corrupt;
    if (pick_snoop) begin
      a_pass.kind     = snoop_head.opcode == OP_SNP_DATA[1:0] ? PASS_SNP_DATA :
                        snoop_head.opcode == OP_SNP_INV[1:0]  ? PASS_SNP_INV  : PASS_SNP_CUR;
      a_pass.current_enabled = snoop_head.opcode == OP_SNP_CUR[1:0];
      a_pass.attached = any_joinable;
    end else if (pick_response)
      a_pass.kind = PASS_RESPONSE;
    else if (pick_host) begin
      a_pass.kind  = host_head.write ? PASS_MEM_WR : PASS_MEM_RD;
      a_pass.tag   = host_head.tag;
      a_pass.state = host_head.state;
      a_pass.index = host_head.index;
    end else if (pick_victim)
      a_pass.kind = PASS_VICTIM;
    else if (pick_sweep) begin
      a_pass.kind = PASS_SWEEP;
      a_pass.tag  = sweep_line[7:0];
    end else begin
      case (thread_op.kind)
        THREAD_READ:  a_pass.kind = thread_op.current ? PASS_CURRENT : PASS_READ;
        THREAD_WRITE: a_pass.kind = PASS_WRITE;
        THREAD_FLIP:  a_pass.kind = PASS_FLIP;
        default:      a_pass.kind = PASS_TIMEOUT;
      endcase
      a_pass.tag = {thread_op.thread, thread_op.slot};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Pipeline registers

  logic        r_valid, f_valid, m_valid, w_valid, h1_valid;
  pass_t       r_pass, f_pass, m_pass;
  logic        r_response;
  logic [3:0]  r_slot;
  line_t       w_line, h1_line;
  state_word_t w_word, h1_word, h2_word;
  state_word_t ram_word;
  state_word_t f_word;
  state_word_t m_word;

  // Forwarding selects, found a stage early
  logic f_from_w, f_from_h1, f_from_h2;
  logic m_from_w;
  logic m_tag_from_w;

  // The open-request table is read with the tag registered at the end of stage R, so a write in
  // that same edge is not seen and is forwarded from stage H1 like the word.
  (* no_rw_check *) open_entry_t open_table [256];
  grant_t      grant;
  logic [7:0]  r_tag;
  open_entry_t table_read;
  logic        f_entry_valid;
  logic [1:0]  f_entry_kind;
  logic [LINE_INDEX-1:0] f_line_differs;
  logic        f_entry_from_w;
  logic        f_entry_from_h1;
  logic        m_entry_valid;
  logic [1:0]  m_entry_kind;
  logic        m_entry_fits;
  logic        m_line_forward;
  logic        m_line_forward_match;
  logic [(LINE_INDEX+1)/2-1:0] m_line_parts;

  // Results of stage M, held in stage W
  logic           w_table_write;
  logic [7:0]     w_tag;
  open_entry_t    w_table_entry;
  logic           h1_table_write;
  logic [7:0]     h1_tag;
  logic           h1_entry_valid;
  logic [1:0]     h1_entry_kind;
  logic           w_may_request;
  logic           w_answer_valid;
  answer_t        w_answer;
  logic           w_log_valid;
  log_pair_t      w_log;
  logic           w_request_valid;
  request_entry_t w_request;
  logic           w_cache_valid;
  cache_action_t  w_cache;
  logic           w_result_valid;
  thread_result_t w_result;

  assign pipeline_empty = !r_valid && !f_valid && !m_valid && !w_valid;

  // Refuse the offered time-out that the DONE leaving in this cycle answers, which the threads drop
  // in the same cycle. Deciding it here keeps the result off a round trip through the arbiters.
  assign thread_answered = thread_timeout && w_result_valid && w_result.outcome == RESULT_DONE &&
                           w_result.tag == {thread_op.thread, thread_op.slot};

  always_ff @(posedge clock)
    if (reset) begin
      r_valid  <= 1'b0;
      f_valid  <= 1'b0;
      m_valid  <= 1'b0;
      w_valid  <= 1'b0;
      h1_valid <= 1'b0;
    end else begin
      r_valid  <= a_valid;
      f_valid  <= r_valid;
      m_valid  <= f_valid;
      w_valid  <= m_valid;
      h1_valid <= w_valid;
    end

  // ---------------------------------------------------------------------------------------------
  // Stage R: the RAM reads, the grant's own fields are fetched

  state_ram ram (
    .clock        (clock),
    .write_enable (card_sweep || w_valid),
    .write_line   (card_sweep ? sweep_line : w_line),
    .write_word   (card_sweep ? STATE_RESET : w_word),
    .read_line    (a_line),
    .read_word    (ram_word)
  );

  logic r_snoop;

  always_ff @(posedge clock) begin
    r_pass     <= a_pass;
    r_snoop    <= pick_snoop;
    r_response <= pick_join || pick_response;
    r_slot     <= picked_slot;
  end

  assign grant = response_memory[r_slot];
  assign r_tag = r_response ? grant.tag : r_pass.tag;

  // Fill in the snoop's index and stamp and the grant, and find the forwards that stage F needs. Only
  // an answer reads the stamp, so every pass takes it.
  always_ff @(posedge clock) begin
    f_pass <= r_pass;
    f_pass.stamp <= snoop_tail.stamp;
    if (r_snoop)
      f_pass.index <= snoop_tail.index;
    f_pass.response_index <= grant.index;
    if (r_response) begin
      f_pass.tag   <= grant.tag;
      f_pass.state <= grant.state;
      f_pass.flip  <= grant.flip;
      f_pass.late  <= grant.late;
    end
    f_from_w  <= m_valid && m_pass.line == r_pass.line;
    f_from_h1 <= w_valid && w_line == r_pass.line;
    f_from_h2 <= h1_valid && h1_line == r_pass.line;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage F: the word leaves the RAM register, passes two to four ahead are forwarded

  always_comb
    if (f_from_w)
      f_word = w_word;
    else if (f_from_h1)
      f_word = h1_word;
    else if (f_from_h2)
      f_word = h2_word;
    else
      f_word = ram_word;

  // Forward the table writes of stages W and H1 in the same way
  assign f_entry_from_w  = w_valid && w_table_write && w_tag == f_pass.tag;
  assign f_entry_from_h1 = h1_valid && h1_table_write && h1_tag == f_pass.tag;
  assign f_entry_valid   = f_entry_from_w ? w_table_entry.valid : f_entry_from_h1 ? h1_entry_valid : table_read.valid;
  assign f_entry_kind    = f_entry_from_w ? w_table_entry.kind : f_entry_from_h1 ? h1_entry_kind : table_read.kind;
  assign f_line_differs  = table_read.line ^ f_pass.line;

  // Match a grant's state and kind with an open request
  function automatic logic kind_fits(logic flip, logic [1:0] state, logic late, logic [1:0] kind);
    logic fits;
    fits = 1'b0;
    if (flip)
      fits = kind == OPEN_FLIP;
    else if (state == ST_S)
      fits = kind == OPEN_SHARED;
    else if (state == ST_E)
      fits = kind == OPEN_SHARED || kind == OPEN_OWN;
    else if (state == ST_I)
      fits = kind == OPEN_CURRENT;
    return fits && !late;
  endfunction

  // Compare the entry's line with the pass here, a stage early, so the grant match in stage M
  // starts from registers. The table's block RAM answers late in the cycle, so only pairs of its
  // line bits are compared here and stage M joins them. The pass one ahead still writes after
  // this compare, and stage M takes its entry and line match instead. A forwarded entry holds the
  // line of the pass that wrote it, so its match is the word's own forward select.
  always_ff @(posedge clock) begin
    m_line_forward       <= f_entry_from_w || f_entry_from_h1;
    m_line_forward_match <= f_entry_from_w ? f_from_w : f_from_h1;
    for (int pair = 0; pair < (LINE_INDEX + 1) / 2; pair++)
      m_line_parts[pair] <= 2'(f_line_differs >> 2 * pair) == 2'b00;
  end

  always_ff @(posedge clock) begin
    m_pass        <= f_pass;
    m_word        <= f_word;
    m_from_w      <= f_valid && m_valid && f_pass.line == m_pass.line;
    m_tag_from_w  <= f_valid && m_valid && f_pass.tag == m_pass.tag;
    m_entry_valid <= f_entry_valid;
    m_entry_kind  <= f_entry_kind;
    m_entry_fits  <= f_entry_valid && kind_fits(f_pass.flip, f_pass.state, f_pass.late, f_entry_kind);
  end

  // Read the set's tag from block RAM with the address of stage R, so it is out in stage F. Each
  // tag is written from the stage W register, which keeps the block RAM's far input off the
  // operation's logic, and the passes one to three ahead have not yet written when the address is
  // taken, so their tags are forwarded from stages M, W and H1. Every pass writes its set's tag
  // back, changed or not, to keep the write enable off the operation's logic.
  (* no_rw_check, ram_style = "block" *) cache_tag_t tags [SET_COUNT];
  cache_tag_t m_tag;
  cache_tag_t tag_next;
  cache_tag_t tag_read;
  cache_tag_t w_tag_next;
  cache_tag_t h1_tag_next;
  logic [6:0] tag_write_set;
  logic       tag_write;

  assign tag_write_set = card_sweep ? sweep_line[6:0] : w_line[6:0];
  assign tag_write     = card_sweep || w_valid;

  always_ff @(posedge clock) begin
    if (tag_write)
      tags[tag_write_set] <= card_sweep ? '0 : w_tag_next;
    tag_read <= tags[r_pass.line[6:0]];
`ifndef SYNTHESIS
    // Scramble a colliding read in simulation to expose a missing forward
    if (tag_write && tag_write_set == r_pass.line[6:0])
      tag_read <= ~tags[r_pass.line[6:0]];
`endif
  end

  always_ff @(posedge clock) begin
    w_tag_next  <= tag_next;
    h1_tag_next <= w_tag_next;
  end

  always_ff @(posedge clock)
    if (m_valid && m_pass.line[6:0] == f_pass.line[6:0])
      m_tag <= tag_next;
    else if (w_valid && w_line[6:0] == f_pass.line[6:0])
      m_tag <= w_tag_next;
    else if (h1_valid && h1_line[6:0] == f_pass.line[6:0])
      m_tag <= h1_tag_next;
    else
      m_tag <= tag_read;

  // ---------------------------------------------------------------------------------------------
  // Stage M: the pass one ahead is forwarded, the operation is applied and checked

  // Apply a grant to a word
  function automatic grant_result_t apply_grant(state_word_t word, logic flip, logic [1:0] state,
                                                logic granted, logic own);
    grant_result_t result;
    logic          untracked;
    logic          exclusive;
    untracked = word.host == HOST_U;
    exclusive = word.host == HOST_A;
    result    = '{word: word, violation: 4'd0, write: 1'b0};
    if (flip) begin
      if (exclusive)
        result.violation = V_BIAS_CACHED;
      else if (!granted)
        result.violation = V_STRAY_RESPONSE;
      if (granted) begin
        result.word.bias = 1'b1;
        result.word.host = untracked ? HOST_U : HOST_I;
        result.word.busy = 1'b0;
      end
    end else begin
      if (state == ST_E && exclusive)
        result.violation = V_BOTH_MODIFIED;
      else if (!granted)
        result.violation = V_STRAY_RESPONSE;
      else if ((state == ST_S || state == ST_I) && exclusive)
        result.violation = V_HOST_PROTOCOL;
      if (granted) begin
        result.word.busy = 1'b0;
        if (state == ST_S) begin
          result.word.dev  = DEV_S;
          result.word.host = word.host == HOST_S || untracked ? word.host : HOST_I;
        end else if (own) begin
          result.word.dev  = DEV_M;
          result.word.ver  = word.ver + 1'b1;
          result.word.host = HOST_I;
          result.write     = 1'b1;
        end else if (state == ST_E) begin
          result.word.dev  = DEV_E;
          result.word.host = untracked ? HOST_U : HOST_I;
        end
      end
    end
    return result;
  endfunction

  // Apply a snoop to a word
  function automatic snoop_result_t apply_snoop(state_word_t word, pass_kind_t kind, logic enabled);
    snoop_result_t result;
    logic          untracked;
    untracked = word.host == HOST_U;
    result    = '{word: word, violation: 4'd0, answer: OP_RSP_CUR, owed: 1'b0};
    if (!untracked && !word.bias && word.host == HOST_A)
      result.violation = V_SNOOP_STATE;
    else if (!untracked && word.bias)
      result.violation = V_BIAS_CACHED;
    else if (kind == PASS_SNP_CUR && !enabled)
      result.violation = V_HOST_PROTOCOL;
    if (kind == PASS_SNP_DATA) begin
      result.answer    = word.dev == DEV_I ? OP_RSP_I : word.dev == DEV_M ? OP_RSP_S_FWD_M : OP_RSP_S;
      result.word.dev  = word.dev == DEV_I ? DEV_I : DEV_S;
      result.word.host = untracked ? HOST_U : HOST_S;
      result.owed      = word.dev == DEV_M;
    end else if (kind == PASS_SNP_INV) begin
      result.answer    = word.dev == DEV_M ? OP_RSP_I_FWD_M : OP_RSP_I;
      result.word.dev  = DEV_I;
      result.word.host = untracked ? HOST_U : HOST_A;
      result.owed      = word.dev == DEV_M;
    end else if (enabled && word.dev == DEV_M) begin
      result.answer = OP_RSP_CUR_FWD_M;
      result.owed   = 1'b1;
    end
    return result;
  endfunction

  state_word_t    word;
  state_word_t    next;
  logic           entry_valid;
  logic [1:0]     entry_kind;
  logic           entry_line;
  logic           granted;
  logic           untracked;
  logic           host_exclusive;
  logic           device_bias;
  grant_result_t  granting;
  snoop_result_t  snooping;
  logic [3:0]     violation;
  logic [3:0]     opcode;
  logic [15:0]    detail;
  short_index_t   log_index;
  state_word_t    log_before;
  logic [3:0]     second_violation;
  logic           table_write;
  open_entry_t    table_entry;
  logic           answer_form;
  logic           request_form;
  logic [3:0]     request_opcode;
  logic           cache_form;
  cache_action_t  cache_form_action;
  logic           result_form;
  logic [1:0]     result_outcome;
  logic [11:0]    version_next;
  logic           grant_part;
  logic           set_holds;
  logic           set_free;
  logic           thread_miss;
  logic           waiting_refuses;
  logic           thread_blocked;
  logic           thread_pass;

  assign word = m_from_w ? w_word : m_word;

  // Take the table write of the pass in stage W when it names the same tag
  always_comb
    if (m_tag_from_w && w_table_write) begin
      entry_valid = w_table_entry.valid;
      entry_kind  = w_table_entry.kind;
      entry_line  = m_from_w;
    end else begin
      entry_valid = m_entry_valid;
      entry_kind  = m_entry_kind;
      entry_line  = m_line_forward ? m_line_forward_match : &m_line_parts;
    end

  // Match the grant with its open request, the entry from the table having been matched in
  // stage F
  assign granted = m_tag_from_w && w_table_write ?
                   w_table_entry.valid && m_from_w && kind_fits(m_pass.flip, m_pass.state, m_pass.late, w_table_entry.kind) :
                   m_entry_fits && entry_line;

  assign untracked      = word.host == HOST_U;
  assign host_exclusive = word.host == HOST_A;
  assign device_bias    = word.bias;
  assign version_next   = word.ver + 1'b1;
  assign grant_part     = m_pass.kind == PASS_RESPONSE || m_pass.attached;

  // Compare the set's tag with the line. A waiting set turns back the held line as well, because
  // a pass of it could pin the set under its queued victim pass, which would then evict the line
  // with its request still open.
  assign set_free        = !m_tag.valid;
  assign set_holds       = m_tag.valid && m_tag.line == m_pass.line[12:7];
  assign thread_miss     = !set_free && !set_holds;
  assign waiting_refuses = set_holds && m_tag.waiting;
  assign thread_blocked  = thread_miss || waiting_refuses;

  // Apply a grant, then the snoop that it travels with to its result
  assign granting = apply_grant(word, m_pass.flip, m_pass.state, granted, entry_kind == OPEN_OWN);
  assign snooping = apply_snoop(grant_part ? granting.word : word, m_pass.kind, m_pass.current_enabled);

  // Apply the operation
  always_comb begin
    next              = word;
    violation         = '0;
    opcode            = 4'd0;
    detail            = '0;
    log_index         = m_pass.index;
    log_before        = word;
    second_violation  = '0;
    table_write       = 1'b0;
    table_entry       = '{valid: 1'b0, kind: OPEN_SHARED, line: m_pass.line};
    answer_form       = 1'b0;
    request_form      = 1'b0;
    request_opcode    = OP_RD_SHARED;
    cache_form        = 1'b0;
    cache_form_action = '{kind: CACHE_THREAD_READ, tag: m_pass.tag, line: {m_pass.line, BANK},
                          old_line: m_pass.line[12:7], cached: set_holds, invalidate: m_pass.kind == PASS_SNP_INV,
                          owed: 1'b0, version: word.ver, word: word, pass_time: m_pass.pass_time};
    result_form       = 1'b0;
    result_outcome    = RESULT_DONE;
    tag_next          = m_tag;
    victim_push       = 1'b0;
    victim_push_line  = m_pass.line;

    // Grant, alone or ahead of its snoop. A granted GO releases the set that its request pinned.
    if (grant_part) begin
      next        = granting.word;
      violation   = granting.violation;
      opcode      = m_pass.flip ? OP_GO_FLIP : OP_GO;
      log_index   = m_pass.response_index;
      table_write = granted;
      result_form = granted;
      cache_form  = granted && !m_pass.flip;
      if (granting.write) begin
        cache_form_action.kind    = CACHE_THREAD_WRITE;
        cache_form_action.version = version_next;
      end
      if (entry_kind == OPEN_CURRENT)
        cache_form_action.kind = CACHE_CURRENT_READ;

      // Release the set that RD_SHARED or RD_OWN pinned. RD_CUR pins nothing.
      if (granted && !m_pass.flip && !entry_kind[1] && set_holds) begin
        tag_next.pinned = 1'b0;
      end
      if (granting.violation == V_STRAY_RESPONSE)
        detail = {8'd0, m_pass.tag};
    end

    case (m_pass.kind)
      PASS_SNP_DATA, PASS_SNP_INV, PASS_SNP_CUR: begin
        next        = snooping.word;
        answer_form = 1'b1;
        if (grant_part && granting.violation != '0)
          second_violation = snooping.violation;
        else begin
          violation  = snooping.violation;
          opcode     = {2'd0, m_pass.kind == PASS_SNP_DATA ? 2'd1 : m_pass.kind == PASS_SNP_INV ? 2'd2 : 2'd3};
          detail     = '0;
          log_index  = m_pass.index;
          log_before = grant_part ? granting.word : word;
        end

        // Owe the forwarded data, after the write of a joined grant
        if (snooping.owed) begin
          if (cache_form)
            cache_form_action.owed = 1'b1;
          else begin
            cache_form             = 1'b1;
            cache_form_action.kind = CACHE_OWED;
          end
        end
      end

      PASS_MEM_RD: begin
        opcode     = OP_MEM_RD;
        cache_form = 1'b1;
        cache_form_action.kind = CACHE_HOST_READ;
        if (m_pass.state == ST_S) begin
          if (!untracked && device_bias)
            violation = V_BIAS_CACHED;
          else if (!untracked && (word.dev == DEV_E || word.dev == DEV_M))
            violation = V_HOST_PROTOCOL;
          next.host = untracked || host_exclusive ? word.host : HOST_S;
        end else if (m_pass.state != ST_I && !untracked)
          violation = V_HOST_PROTOCOL;
      end

      PASS_MEM_WR: begin
        // The record carries the written version less one, to compare without an adder here.
        opcode = OP_MEM_WR;
        if (!untracked) begin
          if (word.dev == DEV_M)
            violation = V_BOTH_MODIFIED;
          else if (device_bias)
            violation = V_BIAS_CACHED;
          else if (!m_pass.corrupt && m_pass.version != word.ver)
            violation = V_STALE_DATA;
          else if (m_pass.corrupt)
            violation = V_CORRUPT_DATA;
          else if (!host_exclusive)
            violation = V_HOST_PROTOCOL;
        end
        if (violation == V_STALE_DATA || violation == V_CORRUPT_DATA)
          detail = {m_pass.version + 1'b1, m_pass.writer};
        next.dev   = DEV_I;
        next.ver   = m_pass.version + 1'b1;
        next.host  = m_pass.corrupt ? HOST_U : m_pass.state;
        cache_form = 1'b1;
        cache_form_action.kind    = CACHE_HOST_WRITE;
        cache_form_action.version = m_pass.version + 1'b1;
      end

      // Give the set to the line that waits for it, and keep it for that line until the line's
      // operation takes effect, so that another miss cannot take it back first
      PASS_VICTIM: begin
        if (m_tag.waiting) begin
          next.dev   = DEV_I;
          cache_form = 1'b1;
          cache_form_action.kind     = CACHE_VICTIM;
          cache_form_action.line     = {m_tag.waiting_line, m_pass.line[6:0], BANK};
          cache_form_action.old_line = m_tag.line;
          tag_next  = '{valid: 1'b1, line: m_tag.waiting_line, pinned: 1'b0, waiting: 1'b0, waiting_line: '0,
                        claimed: 1'b1};
        end
      end

      PASS_READ: begin
        result_form = 1'b1;
        if (word.busy || thread_blocked)
          result_outcome = RESULT_RETRY;
        else if (!device_bias && word.dev == DEV_I) begin
          request_form   = 1'b1;
          request_opcode = OP_RD_SHARED;
          next.busy      = 1'b1;
          table_write    = 1'b1;
          table_entry    = '{valid: 1'b1, kind: OPEN_SHARED, line: m_pass.line};
          result_outcome = RESULT_WAITING;
        end else begin
          if (device_bias && word.dev == DEV_I)
            next.dev = DEV_E;
          cache_form = 1'b1;
        end
      end

      PASS_WRITE: begin
        result_form = 1'b1;
        if (word.busy || thread_blocked)
          result_outcome = RESULT_RETRY;
        else if (!device_bias && (word.dev == DEV_I || word.dev == DEV_S)) begin
          request_form   = 1'b1;
          request_opcode = OP_RD_OWN;
          next.busy      = 1'b1;
          table_write    = 1'b1;
          table_entry    = '{valid: 1'b1, kind: OPEN_OWN, line: m_pass.line};
          result_outcome = RESULT_WAITING;
        end else begin
          next.dev   = DEV_M;
          next.ver   = version_next;
          next.host  = untracked ? HOST_I : word.host;
          cache_form = 1'b1;
          cache_form_action.kind    = CACHE_THREAD_WRITE;
          cache_form_action.version = version_next;
        end
      end

      PASS_FLIP: begin
        result_form = 1'b1;
        if (word.busy)
          result_outcome = RESULT_RETRY;
        else if (!device_bias) begin
          request_form   = 1'b1;
          request_opcode = OP_FLIP_REQ;
          next.busy      = 1'b1;
          table_write    = 1'b1;
          table_entry    = '{valid: 1'b1, kind: OPEN_FLIP, line: m_pass.line};
          result_outcome = RESULT_WAITING;
        end else begin
          request_form   = 1'b1;
          request_opcode = OP_BIAS_HOST;
          next.bias      = 1'b0;
        end
      end

      // Read without allocating. Only DEV I in host bias asks the host, and the GO I pass then reads
      // from wherever the set's tag finds the line at that time.
      PASS_CURRENT: begin
        result_form = 1'b1;
        if (word.busy)
          result_outcome = RESULT_RETRY;
        else if (!device_bias && word.dev == DEV_I) begin
          request_form   = 1'b1;
          request_opcode = OP_RD_CUR;
          next.busy      = 1'b1;
          table_write    = 1'b1;
          table_entry    = '{valid: 1'b1, kind: OPEN_CURRENT, line: m_pass.line};
          result_outcome = RESULT_WAITING;
        end else begin
          cache_form = 1'b1;
          cache_form_action.kind = CACHE_CURRENT_READ;
        end
      end

      // Keep bias and version, and close the tag and the set that the pass names
      PASS_SWEEP: begin
        next        = '{dev: DEV_I, host: HOST_U, bias: word.bias, busy: 1'b0, ver: word.ver};
        table_write = 1'b1;
        tag_next    = '0;
      end

      PASS_TIMEOUT: begin
        if (entry_valid && entry_line) begin
          violation      = V_TIMEOUT;
          next.busy      = 1'b0;
          table_write    = 1'b1;
          result_form    = 1'b1;
          result_outcome = RESULT_ABANDONED;
          if (!entry_kind[1] && set_holds) begin
            tag_next.pinned = 1'b0;
          end
        end
      end

      default: ;
    endcase

    // Settle the tag of a thread read or write that passed its BUSY test
    if ((m_pass.kind == PASS_READ || m_pass.kind == PASS_WRITE) && !word.busy) begin
      if (thread_miss) begin
        if (!m_tag.pinned && !m_tag.waiting && !m_tag.claimed) begin
          tag_next.waiting      = 1'b1;
          tag_next.waiting_line = m_pass.line[12:7];
          victim_push           = 1'b1;
          victim_push_line      = {m_tag.line, m_pass.line[6:0]};
        end
      end else if (!waiting_refuses) begin
        if (set_free)
          tag_next = '{valid: 1'b1, line: m_pass.line[12:7], pinned: 1'b0, waiting: 1'b0, waiting_line: '0,
                       claimed: 1'b0};
        tag_next.claimed = 1'b0;
        tag_next.pinned  = request_form;
      end
    end
  end

  assign thread_pass = m_pass.kind == PASS_VICTIM || m_pass.kind == PASS_READ || m_pass.kind == PASS_WRITE ||
                       m_pass.kind == PASS_FLIP || m_pass.kind == PASS_TIMEOUT || m_pass.kind == PASS_CURRENT;

  assign victim_write = m_valid && victim_push;

  // Return the victim entry of a thread pass that did not miss
  assign victim_return = m_valid && thread_pass && m_pass.kind != PASS_VICTIM && !victim_push;

  // Hold the results in stage W
  always_ff @(posedge clock) begin
    w_line          <= m_pass.line;
    w_word          <= next;
    w_tag           <= m_pass.tag;
    w_table_write   <= table_write;
    w_table_entry   <= table_entry;
    w_may_request   <= m_pass.kind == PASS_READ || m_pass.kind == PASS_WRITE || m_pass.kind == PASS_FLIP ||
                       m_pass.kind == PASS_CURRENT;
    w_answer_valid  <= answer_form;
    w_answer        <= '{opcode: snooping.answer, line: {m_pass.line, BANK}, stamp: m_pass.stamp};
    w_log_valid     <= violation != '0;
    w_log.first_valid <= violation != '0;
    w_log.first     <= '{class_code: violation,
                         thread: thread_pass ? {1'b0, m_pass.tag[7:5]} : 4'd8,
                         opcode: opcode,
                         state_before: log_before,
                         line: m_pass.line,
                         detail: detail,
                         index: log_index};
    w_log.second_valid  <= second_violation != '0;
    w_log.second_class  <= second_violation;
    w_log.second_opcode <= m_pass.kind == PASS_SNP_DATA ? 2'd1 : m_pass.kind == PASS_SNP_INV ? 2'd2 : 2'd3;
    w_log.second_before <= granting.word;
    w_log.second_index  <= m_pass.index;
    w_request_valid <= request_form;
    w_request       <= '{opcode: request_opcode[2:0],
                         tag: request_opcode == OP_BIAS_HOST ? 8'd0 : m_pass.tag,
                         line: m_pass.line};
    w_cache_valid   <= cache_form;
    w_cache         <= cache_form_action;
    w_result_valid  <= !reset && m_valid && result_form;
    w_result        <= '{tag: m_pass.tag, outcome: result_outcome};
  end

  // ---------------------------------------------------------------------------------------------
  // Stage W: write the word and the table, let the results leave

  always_ff @(posedge clock) begin
    h1_line        <= w_line;
    h1_word        <= w_word;
    h2_word        <= h1_word;
    h1_table_write <= w_table_write;
    h1_tag         <= w_tag;
    h1_entry_valid <= w_table_entry.valid;
    h1_entry_kind  <= w_table_entry.kind;
  end

  // Write the table, clearing it during the sweep, and read it for stage F
  always_ff @(posedge clock) begin
    if (card_sweep)
      open_table[sweep_line[7:0]] <= '0;
    else if (w_valid && w_table_write)
      open_table[w_tag] <= w_table_entry;
    table_read <= open_table[r_tag];
`ifndef SYNTHESIS
    // Scramble a colliding read in simulation to expose a missing forward
    if (!card_sweep && w_valid && w_table_write && w_tag == r_tag)
      table_read <= ~open_table[r_tag];
`endif
  end

  assign request_return = w_valid && w_may_request && !w_request_valid;

  assign cache_valid   = w_valid && w_cache_valid;
  assign cache_action  = w_cache;
  // Send the result flag straight from its register, which already holds w_valid, because the
  // threads take it across the die in the cycle it leaves
  assign result_valid  = w_result_valid;
  assign thread_result = w_result;

`ifndef SYNTHESIS
  // Stop when a result leaves outside a valid stage W
  always_ff @(posedge clock)
    if (!reset && w_result_valid && !w_valid)
      $fatal(1, "state_bank %0d: result flag without a valid stage W", BANK);
`endif

  // Queue the answers. An answer leaves straight from stage W when the queue is empty and the
  // collector's slice has room, which saves the cycle of the queue on an idle bank.
  logic    answer_queued;
  answer_t answer_head;
  logic    answer_formed;
  logic    answer_bypass;

  assign answer_formed = w_valid && w_answer_valid;
  assign answer_bypass = answer_formed && !answer_queued && answer_ready;

  engine_fifo #(.WIDTH($bits(answer_t)), .DEPTH(OUTPUT_DEPTH)) answer_fifo (
    .clock       (clock),
    .reset       (reset),
    .write_valid (answer_formed && !answer_bypass),
    .write_data  (w_answer),
    .read_valid  (answer_queued),
    .read_ready  (answer_ready),
    .read_data   (answer_head)
  );

  assign answer_valid = answer_queued || answer_formed;
  assign answer       = answer_queued ? answer_head : w_answer;

  assign answer_pop = answer_valid && answer_ready;

  // Decide which log entries to keep. Message entries and time-outs have an allowance each, which
  // keeps a burst of entries and then one for every RATE flit indexes or TIME counts.
  logic         w_timeout;
  short_index_t flit_near;

  assign w_timeout = w_log.first.thread != 4'd8;

  // Copy the flit reference beside the bank
  always_ff @(posedge clock)
    flit_near <= flit_reference;

  // Hold the pair in stage K for the allowances' inputs. The allowances see their whole input
  // sequence one cycle late, their reset included, so they start from flip-flops and keep exactly
  // the entries that they would keep from stage W.
  logic         k_first;
  logic         k_second;
  logic         k_message;
  logic         k_timeout;
  log_pair_t    k_log;
  /* verilator lint_off PROCASSINIT */
  logic         k_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */
  short_index_t k_flit_reference;
  short_index_t k_time_reference;

  always_ff @(posedge clock) begin
    if (reset) begin
      k_first   <= 1'b0;
      k_second  <= 1'b0;
      k_message <= 1'b0;
      k_timeout <= 1'b0;
    end else begin
      k_first   <= w_valid && w_log_valid;
      k_second  <= w_valid && w_log_valid && w_log.second_valid;
      k_message <= w_valid && w_log_valid && !w_timeout;
      k_timeout <= w_valid && w_log_valid && w_timeout;
    end
    k_log            <= w_log;
    k_reset          <= reset;
    k_flit_reference <= flit_near;
    k_time_reference <= inbound_time[INDEX_BITS-1:0];
  end

  // Register each decision, so the pair waits another cycle in stage L
  logic [1:0] message_keep;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] timeout_keep;
  /* verilator lint_on UNUSEDSIGNAL */

  log_allowance #(.WIDTH(INDEX_BITS), .BURST(MESSAGE_BURST), .RATE(MESSAGE_RATE)) message_allowance (
    .clock     (clock),
    .reset     (k_reset),
    .reference (k_flit_reference),
    .request   ({k_second, k_message}),
    .index     ({k_log.second_index, k_log.first.index}),
    .keep      (message_keep)
  );

  log_allowance #(.WIDTH(INDEX_BITS), .BURST(TIMEOUT_BURST), .RATE(TIMEOUT_RATE), .PAIRED(1'b0)) timeout_allowance (
    .clock     (clock),
    .reset     (k_reset),
    .reference (k_time_reference),
    .request   ({1'b0, k_timeout}),
    .index     ({k_log.first.index, k_log.first.index}),
    .keep      (timeout_keep)
  );

  // Hold the pair for its decision
  logic      l_first;
  logic      l_second;
  // The pair's own valid bits are carried by the flags instead.
  /* verilator lint_off UNUSEDSIGNAL */
  log_pair_t l_log;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clock) begin
    if (reset) begin
      l_first  <= 1'b0;
      l_second <= 1'b0;
    end else begin
      l_first  <= k_first;
      l_second <= k_second;
    end
    l_log <= k_log;
  end

  // The queued pair leaves out what the bank's entries never need: class 8 is stored as 0, the
  // opcode of a bank entry is at most 7, the thread is 8 exactly when the opcode is not 0 (only a
  // time-out logs for a thread), and a snoop behind a grant logs only class 1, 3 or 8.
  typedef struct packed {
    logic [2:0]   class_code;
    logic [2:0]   thread;
    logic [2:0]   opcode;
    state_word_t  state_before;
    line_t        line;
    logic [15:0]  detail;
    short_index_t index;
  } queued_first_t;

  typedef struct packed {
    logic          first_valid;
    queued_first_t first;
    logic          second_valid;
    logic [1:0]    second_class;
    logic [1:0]    second_opcode;
    state_word_t   second_before;
    short_index_t  second_index;
  } queued_pair_t;

  logic         first_kept;
  logic         second_kept;
  queued_pair_t kept_pair;

  assign first_kept  = l_first && (message_keep[0] || timeout_keep[0]);
  assign second_kept = l_second && message_keep[1];

  // Queue the pair with a flag for each entry kept
  assign kept_pair = '{first_valid: first_kept,
                       first: '{class_code: l_log.first.class_code[2:0], thread: l_log.first.thread[2:0],
                                opcode: l_log.first.opcode[2:0], state_before: l_log.first.state_before,
                                line: l_log.first.line, detail: l_log.first.detail, index: l_log.first.index},
                       second_valid: second_kept,
                       second_class: {l_log.second_class[3], l_log.second_class[1]},
                       second_opcode: l_log.second_opcode, second_before: l_log.second_before,
                       second_index: l_log.second_index};

  // Report the classes of the entries not kept, for the class counters and LOG_LOST
  always_ff @(posedge clock)
    if (reset)
      log_dropped <= '0;
    else begin
      log_dropped[0] <= '{valid: l_first && !first_kept, class_code: l_log.first.class_code};
      log_dropped[1] <= '{valid: l_second && !second_kept, class_code: l_log.second_class};
    end

  // Queue the kept entries of each pass together, and hand them out one at a time. The queue
  // needs no room check, because the allowances bound what enters it and the collector empties
  // it (Mantelet budgets, log rate). The FIFO stops the simulation if it ever overflows.
  logic         pair_valid;
  logic         pair_pop;
  logic         pair_push;
  queued_pair_t pair;
  logic         second_turn;

  assign pair_push = first_kept || second_kept;

  engine_fifo #(.WIDTH($bits(queued_pair_t)), .DEPTH(OUTPUT_DEPTH)) log_fifo (
    .clock       (clock),
    .reset       (reset),
    .write_valid (pair_push),
    .write_data  (kept_pair),
    .read_valid  (pair_valid),
    .read_ready  (pair_pop),
    .read_data   (pair)
  );

  // Hand out the second entry alone when the first was not kept
  logic show_second;

  assign show_second = second_turn || !pair.first_valid;
  assign log_valid   = pair_valid;
  assign log_entry   = show_second ? '{class_code: pair.second_class[1] ? V_HOST_PROTOCOL : {2'd0, pair.second_class[0], 1'b1},
                                     thread: 4'd8, opcode: {2'd0, pair.second_opcode},
                                     state_before: pair.second_before, line: {pair.first.line, BANK},
                                     detail: 16'd0, index: pair.second_index}
                                 : '{class_code: {pair.first.class_code == 3'd0, pair.first.class_code},
                                     thread: {pair.first.opcode != 3'd0, pair.first.thread},
                                     opcode: {1'b0, pair.first.opcode}, state_before: pair.first.state_before,
                                     line: {pair.first.line, BANK}, detail: pair.first.detail,
                                     index: pair.first.index};
  assign pair_pop    = log_valid && log_ready && (!pair.second_valid || show_second);

  always_ff @(posedge clock)
    if (reset)
      second_turn <= 1'b0;
    else if (log_valid && log_ready)
      second_turn <= pair.second_valid && !show_second;

  // Count the free places for the testbench's port watch
  always_ff @(posedge clock)
    if (reset)
      log_credit <= 5'(OUTPUT_DEPTH);
    else
      log_credit <= log_credit - 5'(pair_push) + 5'(pair_pop);

  // Queue the device requests without the fields that are the same for every request
  request_entry_t request_head;

  engine_fifo #(.WIDTH($bits(request_entry_t)), .DEPTH(OUTPUT_DEPTH)) request_fifo (
    .clock       (clock),
    .reset       (reset),
    .write_valid (w_valid && w_request_valid),
    .write_data  (w_request),
    .read_valid  (request_valid),
    .read_ready  (request_ready),
    .read_data   (request_head)
  );

  assign request = '{opcode: {!(request_head.opcode[2] && request_head.opcode[1]), request_head.opcode},
                     tag: request_head.tag, line: {request_head.line, BANK}, state: ST_I, zero: '0};

  assign request_pop = request_valid && request_ready;

`ifndef SYNTHESIS
  // ---------------------------------------------------------------------------------------------
  // Forwarding check
  //
  // Plain copies of the words and of the open-request table are updated in pass order at the
  // end of stage M. What stage M sees of the word and of its tag's entry must equal the copies,
  // which hold exactly what every earlier pass left.

  state_word_t shadow [WORD_COUNT];
  open_entry_t shadow_table [256];
  cache_tag_t  shadow_tags [SET_COUNT];
  open_entry_t table_left;
  logic        word_differs;
  logic        entry_differs;
  logic        tag_differs;
  int unsigned forward_errors;

  assign table_left    = shadow_table[m_pass.tag];
  assign tag_differs   = m_tag != shadow_tags[m_pass.line[6:0]];
  assign word_differs  = word != shadow[m_pass.line];
  assign entry_differs = entry_valid != table_left.valid || entry_kind != table_left.kind ||
                         entry_line != (table_left.line == m_pass.line);

  always_ff @(posedge clock)
    if (reset)
      forward_errors <= 0;
    else if (card_sweep) begin
      shadow[sweep_line]             <= STATE_RESET;
      shadow_table[sweep_line[7:0]] <= '0;
      shadow_tags[sweep_line[6:0]]  <= '0;
    end else if (m_valid) begin
      forward_errors <= forward_errors + 32'(word_differs) + 32'(entry_differs) + 32'(tag_differs);
      if (tag_differs)
        $display("state_bank %0d: set %02x sees tag %04x, earlier passes left %04x", BANK, m_pass.line[6:0],
                 m_tag, shadow_tags[m_pass.line[6:0]]);
      if (word_differs)
        $display("state_bank %0d: line %04x sees %05x, earlier passes left %05x", BANK,
                 {m_pass.line, BANK}, word, shadow[m_pass.line]);
      if (entry_differs)
        $display("state_bank %0d: tag %02x sees entry %b/%0d/%b, earlier passes left %b/%0d/%b", BANK,
                 m_pass.tag, entry_valid, entry_kind, entry_line, table_left.valid, table_left.kind,
                 table_left.line == m_pass.line);
      shadow[m_pass.line] <= next;
      if (table_write)
        shadow_table[m_pass.tag] <= table_entry;
      shadow_tags[m_pass.line[6:0]] <= tag_next;
    end
`endif

endmodule
