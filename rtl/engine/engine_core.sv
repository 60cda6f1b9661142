// Coherence engine with its bank ports

module engine_core
  import mantelet_pkg::*;
  import engine_pkg::*;
#(
  parameter int CROSSBAR_STAGES = 2
) (
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        engine_sweep,
  output logic                        sweeping,
  output logic                        cache_sweep_request,
  input  logic                        cache_flushing,

  input  logic                        flit_valid,
  output logic                        flit_ready,
  input  rx_flit_t                    flit,

  output logic                        answer_valid,
  input  logic                        answer_ready,
  output answer_t                     answer,

  output logic                        message_valid,
  input  logic                        message_ready,
  output message_t                    message,

  output logic                        rsp_credit_free,
  output logic                        req_credit_free,
  input  logic                        write_credit_free,
  input  logic                        dev_req_credit,

  output logic                        log_valid,
  input  logic                        log_ready,
  output log_entry_t                  log_entry,
  output logic [8:1][4:0]             log_dropped,
  output logic [4:0]                  log_dropped_total,

  input  logic                        snp_cur_enable,
  output logic [31:0]                 current_switch,
  output logic [31:0]                 current_forwards,

  // threads and cache, one port of each per bank
  input  logic [31:0]                 inbound_time,
  input  logic                        memory_open,
  input  logic [BANKS-1:0]            thread_valid,
  output logic [BANKS-1:0]            thread_ready,
  input  thread_op_t [BANKS-1:0]      thread_op,
  input  logic [BANKS-1:0]            cache_free,
  input  logic [BANKS-1:0]            check_valid,
  output logic [BANKS-1:0]            check_ready,
  input  write_check_t [BANKS-1:0]    check,
  output logic [BANKS-1:0]            cache_valid,
  output cache_action_t [BANKS-1:0]   cache_action,
  output logic [BANKS-1:0]            result_valid,
  output thread_result_t [BANKS-1:0]  thread_result,
  output logic                        request_sent_valid,
  output logic [7:0]                  request_sent_tag,
  output logic [15:0]                 request_sent_time,
  output logic [15:0]                 deadline_time,
  output logic                        chunk_in_valid,
  output logic [2:0]                  chunk_in_index,
  output logic [15:0]                 chunk_in_line,
  output logic [95:0]                 chunk_in
);

  // ---------------------------------------------------------------------------------------------
  // Reset copies
  //
  // Copy the reset beside the decoder, the crossbar and the collectors, and beside each bank
  // further down, so that no reset net crosses the die inside a logic path. Every consumer is one
  // cycle behind the reset input. Each copy keeps its own register, because synthesis would
  // otherwise merge the copies back into one.

  /* verilator lint_off PROCASSINIT */
  logic decoder_reset   = 1'b1;
  logic crossbar_reset  = 1'b1;
  logic collector_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge clock) decoder_reset   <= reset;
  (* keep *) always_ff @(posedge clock) crossbar_reset  <= reset;
  (* keep *) always_ff @(posedge clock) collector_reset <= reset;

  // ---------------------------------------------------------------------------------------------
  // Decoder

  crossbar_t         decoded;
  logic [BANKS-1:0]  snoop_freed, response_freed;
  logic [BANKS-1:0]  snoop_freed_near, response_freed_near;
  logic [BANKS-1:0]  snoop_freed_back, response_freed_back;
  logic [BANKS-1:0]  bank_sweeping;
  logic              sweeping_seen;
  logic              decoder_log_valid;
  logic              decoder_log_ready;
  engine_log_t       decoder_log;
  logic              decoder_dropped;
  logic [31:0]       flit_index;
  logic              sent_near, sent_back;
  logic [7:0]        sent_tag_near, sent_tag_back;
  logic [15:0]       sent_time_near, sent_time_back;
  logic [15:0]       handed_time;
  logic [1:0]        route_late;
  deadline_stop_t    deadline_stop;

  engine_decoder decoder (
    .clock          (clock),
    .reset          (decoder_reset),
    .engine_sweep   (engine_sweep),
    .banks_sweeping (sweeping_seen),
    .sweeping       (sweeping),
    .flit_valid     (flit_valid),
    .flit_ready     (flit_ready),
    .flit           (flit),
    .snp_cur_enable (snp_cur_enable),
    .current_switch (current_switch),
    .route          (decoded),
    .flit_index     (flit_index),
    .sent_valid     (sent_back),
    .sent_tag       (sent_tag_back),
    .sent_time      (sent_time_back),
    .inbound_time   (inbound_time[15:0]),
    .deadline_stop  (deadline_stop),
    .handed_time    (handed_time),
    .route_late     (route_late),
    .snoop_freed    (snoop_freed_back),
    .response_freed (response_freed_back),
    .log_valid      (decoder_log_valid),
    .log_ready      (decoder_log_ready),
    .log_entry      (decoder_log),
    .log_dropped    (decoder_dropped),
    .chunk_valid    (chunk_in_valid),
    .chunk_index    (chunk_in_index),
    .chunk_line     (chunk_in_line),
    .chunk          (chunk_in)
  );

  // Return the freed entries and the sweep state to the decoder, in two steps across the die
  always_ff @(posedge clock)
    if (decoder_reset) begin
      snoop_freed_near    <= '0;
      response_freed_near <= '0;
      snoop_freed_back    <= '0;
      response_freed_back <= '0;
      sweeping_seen       <= 1'b1;
    end else begin
      snoop_freed_near    <= snoop_freed;
      response_freed_near <= response_freed;
      snoop_freed_back    <= snoop_freed_near;
      response_freed_back <= response_freed_near;
      sweeping_seen       <= bank_sweeping != '0;
    end

  // ---------------------------------------------------------------------------------------------
  // Cache flush ahead of the engine sweep
  //
  // Once every bank has drained, the cache is asked to write back its dirty sets, and the banks
  // sweep when it has done so. The cache must raise flushing in the cycle after the request and
  // hold it until the write-backs are done. A cache that never raises it lets the sweep go ahead.

  typedef enum logic [1:0] {FLUSH_IDLE, FLUSH_ASKED, FLUSH_WAIT, FLUSH_DONE} flush_phase_t;

  logic [BANKS-1:0] bank_drained;
  logic             banks_drained;
  flush_phase_t     flush_phase;
  logic             sweep_start;
  logic             sweep_start_near;

  always_ff @(posedge clock)
    if (decoder_reset) begin
      banks_drained       <= 1'b0;
      flush_phase         <= FLUSH_IDLE;
      cache_sweep_request <= 1'b0;
      sweep_start_near    <= 1'b0;
      sweep_start         <= 1'b0;
    end else begin
      banks_drained       <= bank_drained == '1;
      cache_sweep_request <= 1'b0;
      sweep_start_near    <= 1'b0;
      sweep_start         <= sweep_start_near;
      case (flush_phase)
        FLUSH_IDLE:
          if (banks_drained) begin
            flush_phase         <= FLUSH_ASKED;
            cache_sweep_request <= 1'b1;
          end
        FLUSH_ASKED:
          flush_phase <= FLUSH_WAIT;
        FLUSH_WAIT:
          if (!cache_flushing) begin
            flush_phase      <= FLUSH_DONE;
            sweep_start_near <= 1'b1;
          end
        default:
          if (!banks_drained && !sweep_start)
            flush_phase <= FLUSH_IDLE;
      endcase
    end

  // ---------------------------------------------------------------------------------------------
  // Crossbar to the banks

  crossbar_t crossbar [CROSSBAR_STAGES];

  assign crossbar[0] = decoded;

  // Broadcast every stage but the last, which each bank holds for its own messages. The first
  // stage takes each response's late mark, which the decoder forms a cycle after the route.
  if (CROSSBAR_STAGES < 2) begin : crossbar_too_short
    $error("the crossbar needs a broadcast stage to carry the late mark");
  end

  for (genvar stage = 1; stage < CROSSBAR_STAGES; stage++) begin : crossbar_stage
    always_ff @(posedge clock)
      if (crossbar_reset) begin
        crossbar[stage].slot[0].valid <= 1'b0;
        crossbar[stage].slot[1].valid <= 1'b0;
        crossbar[stage].sweep         <= 1'b0;
      end else begin
        crossbar[stage] <= crossbar[stage-1];
        if (stage == 1) begin
          crossbar[stage].slot[0].late <= route_late[0];
          crossbar[stage].slot[1].late <= route_late[1];
        end
      end
  end

  // ---------------------------------------------------------------------------------------------
  // Banks

  logic [BANKS-1:0]       answer_waiting, answer_taken;
  answer_t [BANKS-1:0]    bank_answer;
  logic [BANKS-1:0]       log_waiting, log_taken;
  engine_log_t [BANKS-1:0] bank_log;
  dropped_t [BANKS-1:0][1:0] bank_dropped;
  short_index_t           flit_reference_low;
  logic [BANKS-1:0]       request_waiting, request_taken;
  message_t [BANKS-1:0]   bank_request;
  logic [BANKS-1:0]       response_taken, host_taken;
  logic [BANKS-1:0]       answer_offered, answer_accepted;
  answer_t [BANKS-1:0]    answer_offer;
  logic [BANKS-1:0]       log_offered, log_accepted;
  engine_log_t [BANKS-1:0] log_offer;
  logic [BANKS-1:0]       request_offered, request_accepted;
  message_t [BANKS-1:0]   request_offer;
  logic [BANKS-1:0]       response_taken_near, host_taken_near;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic            snoop_found, response_found, host_found, sweep_found;
    logic            response_first;
    snoop_entry_t    snoop_next;
    response_entry_t response_next;
    host_entry_t     host_next;
    logic            snoop_valid, response_valid, host_valid;
    logic            sweep_request;
    logic            response_ahead;
    snoop_entry_t    snoop;
    response_entry_t response;
    host_entry_t     host_request;

    // Copy the reset beside the bank
    /* verilator lint_off PROCASSINIT */
    logic bank_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge clock) bank_reset <= reset;

    // Pick this bank's messages and the sweep mark off the crossbar
    always_comb begin
      crossbar_t word;
      word           = crossbar[CROSSBAR_STAGES-1];
      snoop_found    = 1'b0;
      response_found = 1'b0;
      host_found     = 1'b0;
      sweep_found    = word.sweep;
      response_first = 1'b0;

      // Leave the fields of a channel without a message as they fall, because its valid is low
      snoop_next     = '{opcode: word.slot[0].opcode[1:0], current_enabled: word.current_enabled,
                         line: word.slot[0].line[15:3],
                         index: word.index, stamp: word.stamp};
      response_next  = '{late: word.slot[0].late, flip: word.slot[0].opcode == OP_GO_FLIP,
                         state: word.slot[0].state, tag: word.slot[0].tag, line: word.slot[0].line[15:3],
                         index: word.index};
      host_next      = '{write: word.slot[0].opcode == OP_MEM_WR, state: word.slot[0].state,
                         tag: word.slot[0].tag, line: word.slot[0].line[15:3], index: word.index};
      for (int s = 0; s < 2; s++)
        if (word.slot[s].valid && word.slot[s].line[2:0] == 3'(b))
          case (word.slot[s].channel)
            CHANNEL_SNOOP: begin
              snoop_found = 1'b1;
              snoop_next  = '{opcode: word.slot[s].opcode[1:0], current_enabled: word.current_enabled,
                              line: word.slot[s].line[15:3],
                              index: word.index, stamp: word.stamp};
            end
            CHANNEL_RESPONSE: begin
              response_found = 1'b1;
              response_first = s == 0;
              response_next  = '{late: word.slot[s].late, flip: word.slot[s].opcode == OP_GO_FLIP,
                                 state: word.slot[s].state, tag: word.slot[s].tag,
                                 line: word.slot[s].line[15:3], index: word.index};
            end
            default: begin
              host_found = 1'b1;
              host_next  = '{write: word.slot[s].opcode == OP_MEM_WR, state: word.slot[s].state,
                             tag: word.slot[s].tag, line: word.slot[s].line[15:3], index: word.index};
            end
          endcase
    end

    // Hold them in the bank's own last crossbar stage
    always_ff @(posedge clock)
      if (bank_reset) begin
        snoop_valid    <= 1'b0;
        response_valid <= 1'b0;
        host_valid     <= 1'b0;
        sweep_request  <= 1'b0;
      end else begin
        snoop_valid    <= snoop_found;
        response_valid <= response_found;
        host_valid     <= host_found;
        sweep_request  <= sweep_found;
        response_ahead <= response_first;
        snoop          <= snoop_next;
        response       <= response_next;
        host_request   <= host_next;
      end

    state_bank #(.BANK(3'(b))) bank (
      .clock          (clock),
      .reset          (bank_reset),
      .sweep_request  (sweep_request),
      .sweep_drained  (bank_drained[b]),
      .sweep_start    (sweep_start),
      .sweeping       (bank_sweeping[b]),
      .inbound_time   (inbound_time),
      .flit_reference (flit_reference_low),
      .snoop_valid    (snoop_valid),
      .snoop          (snoop),
      .response_valid (response_valid),
      .response       (response),
      .response_ahead (response_ahead),
      .host_valid     (host_valid),
      .host_request   (host_request),
      .snoop_freed    (snoop_freed[b]),
      .response_freed (response_freed[b]),
      .response_taken (response_taken[b]),
      .host_taken     (host_taken[b]),
      .thread_valid   (thread_valid[b]),
      .thread_ready   (thread_ready[b]),
      .thread_op      (thread_op[b]),
      .cache_free     (cache_free[b]),
      .check_valid    (check_valid[b]),
      .check_ready    (check_ready[b]),
      .check          (check[b]),
      .cache_valid    (cache_valid[b]),
      .cache_action   (cache_action[b]),
      .result_valid   (result_valid[b]),
      .thread_result  (thread_result[b]),
      .answer_valid   (answer_offered[b]),
      .answer_ready   (answer_accepted[b]),
      .answer         (answer_offer[b]),
      .log_valid      (log_offered[b]),
      .log_ready      (log_accepted[b]),
      .log_entry      (log_offer[b]),
      .log_dropped    (bank_dropped[b]),
      .request_valid  (request_offered[b]),
      .request_ready  (request_accepted[b]),
      .request        (request_offer[b])
    );

  end

  // Cut the routes to the collectors, answers at full rate and the rest at half, so that each
  // long route carries a valid or a ready one way and no handshake makes the round trip in one
  // cycle. The answer slices are named under answer_ to be placed with the answer collector,
  // whose choice reads every slice and returns a ready to each in the same cycle. Placed beside
  // their banks, they spread that loop over the whole bank band.
  for (genvar b = 0; b < BANKS; b++) begin : answer_slices
    stream_slice #(.WIDTH($bits(answer_t))) slice (
      .clock     (clock),
      .reset     (collector_reset),
      .in_valid  (answer_offered[b]),
      .in_ready  (answer_accepted[b]),
      .in_data   (answer_offer[b]),
      .out_valid (answer_waiting[b]),
      .out_ready (answer_taken[b]),
      .out_data  (bank_answer[b])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : collect
    stream_slice #(.WIDTH($bits(engine_log_t)), .FULL_RATE(1'b0)) log_slice (
      .clock     (clock),
      .reset     (collector_reset),
      .in_valid  (log_offered[b]),
      .in_ready  (log_accepted[b]),
      .in_data   (log_offer[b]),
      .out_valid (log_waiting[b]),
      .out_ready (log_taken[b]),
      .out_data  (bank_log[b])
    );

    stream_slice #(.WIDTH($bits(message_t)), .FULL_RATE(1'b0)) request_slice (
      .clock     (clock),
      .reset     (collector_reset),
      .in_valid  (request_offered[b]),
      .in_ready  (request_accepted[b]),
      .in_data   (request_offer[b]),
      .out_valid (request_waiting[b]),
      .out_ready (request_taken[b]),
      .out_data  (bank_request[b])
    );
  end

  // ---------------------------------------------------------------------------------------------
  // Answer collector, log collector and encoder

  logic       answer_merged_valid, answer_merged_ready;
  answer_t    answer_merged;
  logic        bank_merged_valid, bank_merged_ready;
  engine_log_t bank_merged;
  logic        decoder_waiting, decoder_taken;
  engine_log_t decoder_head;
  logic        log_merged_valid, log_merged_ready;
  engine_log_t log_merged;
  log_entry_t  log_rebuilt;

  stream_merge #(.WIDTH($bits(answer_t)), .SOURCES(BANKS)) answer_collector (
    .clock        (clock),
    .reset        (collector_reset),
    .source_valid (answer_waiting),
    .source_ready (answer_taken),
    .source_data  (bank_answer),
    .merged_valid (answer_merged_valid),
    .merged_ready (answer_merged_ready),
    .merged_data  (answer_merged)
  );

  stream_slice #(.WIDTH($bits(answer_t))) answer_out (
    .clock     (clock),
    .reset     (collector_reset),
    .in_valid  (answer_merged_valid),
    .in_ready  (answer_merged_ready),
    .in_data   (answer_merged),
    .out_valid (answer_valid),
    .out_ready (answer_ready),
    .out_data  (answer)
  );

  // Count the forwarding answers to SNP_CUR as they leave, one at most a cycle
  always_ff @(posedge clock)
    if (collector_reset)
      current_forwards <= '0;
    else if (answer_merged_valid && answer_merged_ready && answer_merged.opcode == OP_RSP_CUR_FWD_M)
      current_forwards <= current_forwards + 1'b1;

  grant_merge #(.WIDTH($bits(engine_log_t)), .SOURCES(BANKS)) log_collector (
    .clock        (clock),
    .reset        (collector_reset),
    .source_valid (log_waiting),
    .source_ready (log_taken),
    .source_data  (bank_log),
    .merged_valid (bank_merged_valid),
    .merged_ready (bank_merged_ready),
    .merged_data  (bank_merged)
  );

  stream_slice #(.WIDTH($bits(engine_log_t))) decoder_log_slice (
    .clock     (clock),
    .reset     (collector_reset),
    .in_valid  (decoder_log_valid),
    .in_ready  (decoder_log_ready),
    .in_data   (decoder_log),
    .out_valid (decoder_waiting),
    .out_ready (decoder_taken),
    .out_data  (decoder_head)
  );

  // Take the banks' entries ahead of the decoder's. The banks keep few entries and wait little,
  // and the decoder's deep queue takes up the difference (Mantelet budgets, log rate).
  logic log_load;

  assign log_load          = !log_merged_valid || log_merged_ready;
  assign bank_merged_ready = log_load;
  assign decoder_taken     = log_load && !bank_merged_valid;

  always_ff @(posedge clock)
    if (collector_reset)
      log_merged_valid <= 1'b0;
    else if (log_load) begin
      log_merged_valid <= bank_merged_valid || decoder_waiting;
      log_merged       <= bank_merged_valid ? bank_merged : decoder_head;
    end

  // Rebuild the full index of each entry from the newest flit index or from TIME. Both references
  // only grow, and an entry is formed several cycles after its flit or pass, so references that
  // trail by two cycles are still at or past the entry's own value.
  logic [31:0] flit_reference_near, flit_reference;
  logic [31:0] time_reference;
  logic [31:0] reference;

  always_ff @(posedge clock) begin
    flit_reference_near <= flit_index;
    flit_reference      <= flit_reference_near;
    time_reference      <= inbound_time;
  end

  assign reference          = log_merged.thread == 4'd8 ? flit_reference : time_reference;
  assign flit_reference_low = flit_reference[INDEX_BITS-1:0];
  assign log_rebuilt = '{class_code: log_merged.class_code, thread: log_merged.thread, opcode: log_merged.opcode,
                         zero: 2'd0, state_before: log_merged.state_before, line: log_merged.line,
                         detail: log_merged.detail, index: rebuild_index(reference, log_merged.index)};

`ifndef SYNTHESIS
  // Check the age of every rebuilt entry against the log bound of 512 flit times, plus the 32 flits
  // that the receive FIFO can hand over faster than they arrive. A wrong rebuild beyond the 4,096
  // that the short index tells apart shows as a log mismatch in the testbenches instead.
  localparam int unsigned AGE_LIMIT = 512 + 32;

  int unsigned age;
  int unsigned worst_flit_age;
  int unsigned worst_time_age;

  assign age = reference - log_rebuilt.index;

  always_ff @(posedge clock)
    if (collector_reset) begin
      worst_flit_age <= 0;
      worst_time_age <= 0;
    end else if (log_merged_valid && log_merged_ready) begin
      if (log_merged.thread == 4'd8 && age > worst_flit_age)
        worst_flit_age <= age;
      if (log_merged.thread != 4'd8 && age > worst_time_age)
        worst_time_age <= age;
      if (age > AGE_LIMIT)
        $error("engine log: entry class %0d line %04x is %0d past its %s, over the bound of %0d",
               log_merged.class_code, log_merged.line, age, log_merged.thread == 4'd8 ? "flit" : "pass",
               AGE_LIMIT);
    end

  final
    $display("engine log: oldest entry %0d flits after its flit, %0d TIME after its pass", worst_flit_age,
             worst_time_age);
`endif

  stream_slice #(.WIDTH($bits(log_entry_t))) log_out (
    .clock     (clock),
    .reset     (collector_reset),
    .in_valid  (log_merged_valid),
    .in_ready  (log_merged_ready),
    .in_data   (log_rebuilt),
    .out_valid (log_valid),
    .out_ready (log_ready),
    .out_data  (log_entry)
  );

  // Count the entries that their sources did not keep, by class, for the class counters and
  // LOG_LOST. The classes cross to the middle of the die in a register of their own.
  dropped_t [BANKS-1:0][1:0] dropped_near;
  logic                      decoder_dropped_near;

  always_ff @(posedge clock)
    if (collector_reset) begin
      dropped_near         <= '0;
      decoder_dropped_near <= 1'b0;
      log_dropped          <= '0;
      log_dropped_total    <= '0;
    end else begin
      dropped_near         <= bank_dropped;
      decoder_dropped_near <= decoder_dropped;
      for (int c = 1; c <= 8; c++) begin
        logic [4:0] sum;
        sum = c == 8 ? 5'(decoder_dropped_near) : 5'd0;
        for (int b = 0; b < BANKS; b++)
          for (int e = 0; e < 2; e++)
            sum = sum + 5'(dropped_near[b][e].valid && dropped_near[b][e].class_code == 4'(c));
        log_dropped[c] <= sum;
      end
      begin
        logic [4:0] total;
        total = 5'(decoder_dropped_near);
        for (int b = 0; b < BANKS; b++)
          for (int e = 0; e < 2; e++)
            total = total + 5'(dropped_near[b][e].valid);
        log_dropped_total <= total;
      end
    end

  // Count deadlines in TIME less the flits that arrive while the SDRAM ports are closed
  logic [15:0] deadline_now;

  deadline_base deadline (
    .clock        (clock),
    .reset        (decoder_reset),
    .memory_open  (memory_open),
    .inbound_time (inbound_time[15:0]),
    .oldest_time  (handed_time),
    .stop         (deadline_stop),
    .deadline_now (deadline_now)
  );

  // Stamp each request's start from the deadline time base
  request_encoder encoder (
    .clock          (clock),
    .reset          (collector_reset),
    .request_valid  (request_waiting),
    .request_ready  (request_taken),
    .request        (bank_request),
    .message_valid  (message_valid),
    .message_ready  (message_ready),
    .message        (message),
    .dev_req_credit (dev_req_credit),
    .deadline_time  (deadline_now),
    .sent_valid     (request_sent_valid),
    .sent_tag       (request_sent_tag),
    .sent_time      (request_sent_time)
  );

  // Carry each request's start to the decoder, in two steps across the die. A response cannot
  // arrive before its request has reached the host, so the delay decides nothing.
  always_ff @(posedge clock)
    if (decoder_reset) begin
      sent_near <= 1'b0;
      sent_back <= 1'b0;
    end else begin
      sent_near      <= request_sent_valid;
      sent_tag_near  <= request_sent_tag;
      sent_time_near <= request_sent_time;
      sent_back      <= sent_near;
      sent_tag_back  <= sent_tag_near;
      sent_time_back <= sent_time_near;
    end

  // Delay the decoder's reference by the crossbar and the bank's own queue register and write, so
  // that a flit reported handed on has its responses in their queues before a tracker sees it
  localparam int DEADLINE_DELAY = CROSSBAR_STAGES + 2;

  logic [15:0] deadline_delay [DEADLINE_DELAY];

  always_ff @(posedge clock) begin
    deadline_delay[0] <= deadline_of(handed_time, deadline_stop);
    for (int d = 1; d < DEADLINE_DELAY; d++) deadline_delay[d] <= deadline_delay[d-1];
  end

  assign deadline_time = deadline_delay[DEADLINE_DELAY-1];

  // Return a credit for every response and MEM_RD that leaves its queue, and for every MEM_WR
  // whose data the cache has released
  logic write_released;

  always_ff @(posedge clock)
    if (collector_reset) begin
      response_taken_near <= '0;
      host_taken_near     <= '0;
      write_released      <= 1'b0;
    end else begin
      response_taken_near <= response_taken;
      host_taken_near     <= host_taken;
      write_released      <= write_credit_free;
    end

  pulse_merge #(.SOURCES(BANKS)) response_credits (
    .clock  (clock),
    .reset  (collector_reset),
    .pulses (response_taken_near),
    .pulse  (rsp_credit_free)
  );

  pulse_merge #(.SOURCES(BANKS + 1)) host_credits (
    .clock  (clock),
    .reset  (collector_reset),
    .pulses ({write_released, host_taken_near}),
    .pulse  (req_credit_free)
  );

endmodule
