// Transmit link

module link_transmit
  import mantelet_pkg::*;
  import link_pkg::*;
#(
  parameter int LATENCY_FIXED = 11
) (
  input  logic         tx_clk,
  input  logic         tx_reset,
  input  logic         tx_gear_reset,
  output logic [63:0]  lane_nibbles,

  // link events and receive state from the receive link
  input  logic         rx_clk,
  input  logic         rx_reset,
  input  logic         event_valid,
  input  link_event_t  event_word,
  output logic [4:0]   event_free,
  input  logic         rx_trained,
  input  logic         rx_peer_trained,
  output logic [15:0]  time_base_rx,
  output logic [15:0]  answers_sent_rx,

  // engine side
  input  logic         eng_clk,
  input  logic         eng_reset,
  input  logic         answer_valid,
  output logic         answer_ready,
  input  answer_t      answer,
  input  logic         message_valid,
  output logic         message_ready,
  // The zero bits 17:0 of a message slot are not carried
  /* verilator lint_off UNUSEDSIGNAL */
  input  message_t     message,
  input  logic         completion_valid,
  output logic         completion_ready,
  input  message_t     completion,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [95:0]  chunk,
  input  logic         rsp_credit_free,
  input  logic         req_credit_free,

  // trace tap in tx_clk
  output logic         trace_valid,
  output logic [127:0] trace_flit,
  output logic [15:0]  trace_status,

  // status in eng_clk
  output logic         up_eng,
  output logic [5:0]   next_sequence_eng,
  output logic [31:0]  replay_count,
  output logic [31:0]  answer_count,
  output logic [15:0]  latency_max
);

  // Copy the card reset for each group of consumers
  //
  // One register would drive the whole transmit side from wherever it is placed, so each group
  // takes a copy of its own beside its logic. Every copy, the lane reset included, is one stage
  // after tx_reset, so the whole transmit side leaves the card reset in the same cycle. The
  // write side of the event FIFO takes its copy of rx_reset in the same way. Each copy is kept,
  // because synthesis would otherwise merge registers with one input.
  /* verilator lint_off PROCASSINIT */
  logic lane_reset = 1'b1;
  logic answer_reset = 1'b1;
  logic queue_reset = 1'b1;
  logic event_reset = 1'b1;
  logic composer_reset = 1'b1;
  logic status_reset = 1'b1;
  logic event_write_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge tx_clk) lane_reset     <= tx_reset | tx_gear_reset;
  (* keep *) always_ff @(posedge tx_clk) answer_reset   <= tx_reset;
  (* keep *) always_ff @(posedge tx_clk) queue_reset    <= tx_reset;
  (* keep *) always_ff @(posedge tx_clk) event_reset    <= tx_reset;
  (* keep *) always_ff @(posedge tx_clk) composer_reset <= tx_reset;
  (* keep *) always_ff @(posedge tx_clk) status_reset   <= tx_reset;
  (* keep *) always_ff @(posedge rx_clk) event_write_reset <= rx_reset;

  // Queues from the engine
  logic        answer_fifo_valid, answer_fifo_ready;
  answer_t     answer_fifo_data;
  logic        request_fifo_valid, request_fifo_ready;
  logic [29:0] request_fifo_data;
  logic        completion_fifo_valid, completion_fifo_ready;
  logic [29:0] completion_fifo_data;
  logic        chunk_fifo_valid, chunk_fifo_ready;
  logic [95:0] chunk_fifo_data;

  // The engine side is flow-controlled by ready, so the free counts stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  // The answers sit in distributed RAM, because the 4.3 ns output of a block RAM leaves no
  // room for the head logic at 200 MHz.
  cdc_async_fifo #(.WIDTH(36), .DEPTH(ANSWER_DEPTH)) answer_fifo (
    .write_clock(eng_clk), .write_reset(eng_reset), .write_valid(answer_valid), .write_ready(answer_ready),
    .write_data(answer), .write_free(),
    .read_clock(tx_clk), .read_reset(answer_reset), .read_valid(answer_fifo_valid), .read_ready(answer_fifo_ready),
    .read_data(answer_fifo_data));

  // Carry a message without its zero bits 17:0, which the gather puts back
  cdc_async_fifo #(.WIDTH(30), .DEPTH(16)) completion_fifo (
    .write_clock(eng_clk), .write_reset(eng_reset), .write_valid(completion_valid),
    .write_ready(completion_ready), .write_data(completion[47:18]), .write_free(),
    .read_clock(tx_clk), .read_reset(queue_reset), .read_valid(completion_fifo_valid),
    .read_ready(completion_fifo_ready), .read_data(completion_fifo_data));

  cdc_async_fifo #(.WIDTH(30), .DEPTH(16)) request_fifo (
    .write_clock(eng_clk), .write_reset(eng_reset), .write_valid(message_valid), .write_ready(message_ready),
    .write_data(message[47:18]), .write_free(),
    .read_clock(tx_clk), .read_reset(queue_reset), .read_valid(request_fifo_valid), .read_ready(request_fifo_ready),
    .read_data(request_fifo_data));

  cdc_async_fifo #(.WIDTH(96), .DEPTH(16)) chunk_fifo (
    .write_clock(eng_clk), .write_reset(eng_reset), .write_valid(chunk_valid), .write_ready(chunk_ready),
    .write_data(chunk), .write_free(),
    .read_clock(tx_clk), .read_reset(queue_reset), .read_valid(chunk_fifo_valid), .read_ready(chunk_fifo_ready),
    .read_data(chunk_fifo_data));
  /* verilator lint_on PINCONNECTEMPTY */

  // Queue heads
  //
  // A flit takes one chunk at most, so the chunk head is a single register, refilled from the
  // FIFO in the cycle that it is popped. The other queues show two entries to the composer.
  logic        answer_one, answer_two, completion_one, completion_two;
  logic        chunk_one;
  logic        answer_one_next, chunk_one_next;
  // The composer reads ready flags of its own, built from the next fill of the completion and
  // request queues, so some fill flags of the queues are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        request_one, request_two;
  logic        answer_next_one, answer_next_two;
  logic        completion_one_next, request_one_next;
  logic        completion_two_next, completion_three_next, request_two_next, request_three_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        answer_two_next, answer_three_next;
  logic        completion_next_one, completion_next_two, request_next_one, request_next_two;
  logic [2:0]  answer_held;
  answer_t     answer_head [2];
  logic [29:0] completion_head [2];
  logic [29:0] request_head [2];
  logic [1:0]  answer_pop, completion_pop, request_pop;
  logic        chunk_pop;
  logic [95:0] chunk_head;

  assign chunk_fifo_ready = !chunk_one || chunk_pop;
  assign chunk_one_next   = !queue_reset && (chunk_fifo_ready ? chunk_fifo_valid : chunk_one);

  always_ff @(posedge tx_clk) chunk_one <= chunk_one_next;

  always_ff @(posedge tx_clk)
    if (chunk_fifo_ready) chunk_head <= chunk_fifo_data;

  // The answer flags count a word as it is staged, a cycle before it reaches the heads
  link_head_queue #(.WIDTH(36), .EARLY_FLAGS(1'b1)) answer_heads (
    .clock(tx_clk), .reset(answer_reset), .in_valid(answer_fifo_valid), .in_ready(answer_fifo_ready),
    .in_data(answer_fifo_data), .has_one(answer_one), .has_two(answer_two),
    .will_have_one(answer_next_one), .will_have_two(answer_next_two), .has_one_next(answer_one_next),
    .has_two_next(answer_two_next), .has_three_next(answer_three_next), .held(answer_held), .head(answer_head),
    .pop(answer_pop));

  // The composer reads the fill of the answer heads alone
  /* verilator lint_off PINCONNECTEMPTY */

  link_head_queue #(.WIDTH(30)) completion_heads (
    .clock(tx_clk), .reset(queue_reset), .in_valid(completion_fifo_valid), .in_ready(completion_fifo_ready),
    .in_data(completion_fifo_data), .has_one(completion_one), .has_two(completion_two),
    .will_have_one(completion_next_one), .will_have_two(completion_next_two), .has_one_next(completion_one_next),
    .has_two_next(completion_two_next), .has_three_next(completion_three_next), .held(), .head(completion_head),
    .pop(completion_pop));

  link_head_queue #(.WIDTH(30)) request_heads (
    .clock(tx_clk), .reset(queue_reset), .in_valid(request_fifo_valid), .in_ready(request_fifo_ready),
    .in_data(request_fifo_data), .has_one(request_one), .has_two(request_two),
    .will_have_one(request_next_one), .will_have_two(request_next_two), .has_one_next(request_one_next),
    .has_two_next(request_two_next), .has_three_next(request_three_next), .held(), .head(request_head),
    .pop(request_pop));
  /* verilator lint_on PINCONNECTEMPTY */


  // Credits freed for the host
  logic [15:0] response_freed, request_freed;
  logic        response_owed, request_owed;
  logic        new_sent;
  logic        decided_response_credit, decided_request_credit;
  logic        response_credit_sent, request_credit_sent;

  cdc_gray_count #(.WIDTH(16)) response_credit_crossing (
    .source_clock(eng_clk), .source_reset(eng_reset), .increment(rsp_credit_free),
    .destination_clock(tx_clk), .destination_count(response_freed));

  cdc_gray_count #(.WIDTH(16)) request_credit_crossing (
    .source_clock(eng_clk), .source_reset(eng_reset), .increment(req_credit_free),
    .destination_clock(tx_clk), .destination_count(request_freed));

  // Keep the credits owed in small counts, at most 16 and 8 by the specification. A credit
  // freed in the engine is seen as a step of the synchronized count, one a cycle at most
  // because eng_clk is the slower clock.
  logic [15:0] response_freed_last, request_freed_last;
  logic        response_freed_step, request_freed_step;
  // Only the lowest threshold of each count is read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RSP_CREDITS-1:0] response_owed_level, response_owed_next;
  logic [REQ_CREDITS-1:0] request_owed_level, request_owed_next;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge tx_clk)
    if (event_reset) begin
      response_freed_last <= '0;
      request_freed_last  <= '0;
      response_freed_step <= 1'b0;
      request_freed_step  <= 1'b0;
    end else begin
      response_freed_step <= response_freed != response_freed_last;
      request_freed_step  <= request_freed != request_freed_last;
      if (response_freed != response_freed_last) response_freed_last <= response_freed_last + 16'd1;
      if (request_freed != request_freed_last) request_freed_last <= request_freed_last + 16'd1;
    end

  link_credit_level #(.LEVELS(RSP_CREDITS), .START(0)) response_owed_count (
    .clock(tx_clk), .reset(event_reset), .up(response_freed_step), .down({1'b0, response_credit_sent}),
    .level(response_owed_level), .level_next(response_owed_next));

  link_credit_level #(.LEVELS(REQ_CREDITS), .START(0)) request_owed_count (
    .clock(tx_clk), .reset(event_reset), .up(request_freed_step), .down({1'b0, request_credit_sent}),
    .level(request_owed_level), .level_next(request_owed_next));

  assign response_owed = response_owed_level[0];
  assign request_owed  = request_owed_level[0];

  // Link events
  logic        event_read_valid;
  link_event_t event_read;
  logic        events_valid;
  link_event_t events;
  logic        advance_fits, position_fits;

  // The receive link pushes only while the free count allows, so ready stays open.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_async_fifo #(.WIDTH($bits(link_event_t)), .DEPTH(16)) event_fifo (
    .write_clock(rx_clk), .write_reset(event_write_reset), .write_valid(event_valid), .write_ready(),
    .write_data(event_word), .write_free(event_free),
    .read_clock(tx_clk), .read_reset(event_reset), .read_valid(event_read_valid), .read_ready(1'b1),
    .read_data(event_read));
  /* verilator lint_on PINCONNECTEMPTY */

  // Register the synchronized levels once more beside their users, because the synchronizer
  // is placed near the receive link at the other edge of the die.
  logic rx_trained_sync, rx_peer_trained_sync;
  logic rx_trained_seen, rx_peer_trained_seen;

  cdc_bit_sync #(.WIDTH(2)) receive_state_sync (
    .clock(tx_clk), .in({rx_trained, rx_peer_trained}), .out({rx_trained_sync, rx_peer_trained_sync}));

  always_ff @(posedge tx_clk) {rx_trained_seen, rx_peer_trained_seen} <= {rx_trained_sync, rx_peer_trained_sync};

  // Flit boundary every second cycle
  logic boundary;
  always_ff @(posedge tx_clk)
    if (composer_reset) boundary <= 1'b1;
    else boundary <= ~boundary;

  // Sequence state
  logic [5:0] next_sequence;
  logic [5:0] acknowledged;
  logic [5:0] outstanding;
  logic [5:0] acknowledge_to_send;
  logic       replay_request;
  logic [5:0] replay_from;
  logic       replaying;
  logic [5:0] replay_pointer;
  logic       replay_send_pending;
  logic [5:0] replay_send_sequence;
  // Only the two lowest thresholds of the credit count are read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DEV_REQ_CREDITS-1:0] device_credits, device_credits_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign outstanding = distance(acknowledged, next_sequence);

  // Choose the next flit
  typedef enum logic [2:0] {
    SEND_IDLE, SEND_TRAINING, SEND_RESUME, SEND_REPLAY_REQUEST, SEND_REPLAYED, SEND_NEW
  } send_t;

  typedef enum logic [1:0] {TRAINING, UP} link_state_t;
  link_state_t link_state;
  logic        fresh;
  logic        trained_block_sent;
  logic [2:0]  block_flit;
  logic [7:0]  filler;

  logic replay_active;
  send_t send;

  // A replay request takes effect at the next boundary and restarts any replay under way.
  // Whether the replay point lies in the window is kept in registers, see below.
  logic [5:0] replay_next;
  logic       from_in_window, pointer_in_window, window_full;

  assign replay_next   = replay_request ? replay_from : replay_pointer;
  assign replay_active = replay_request ? from_in_window : (replaying && pointer_in_window);

  // Compose a new flit in the order of the composer rules
  //
  // Every input is a registered flag. A ready message is a completion, or a device request
  // with a credit, completions first. Ready message 0 is completion 0 or else request 0, and
  // ready message 1 is the next one in that order. The choice names its sources, one-hot per
  // slot, and the body is gathered from the queue heads at the boundary. Slot 0 takes answer
  // 0, completion 0 or request 0. Slot 1 takes answer 1, completion 0 or 1, or request 0 or 1.
  // The rule of each flit stays in decided_rule, and its answers in decided_answers, up to the
  // boundary at which it is sent.
  typedef enum logic [2:0] {RULE_NONE, RULE_TURN, RULE_ANSWERS, RULE_MESSAGES, RULE_CREDITS, RULE_DRAIN} rule_t;

  logic        ready_one, ready_two;
  logic        credit_one_next, credit_two_next;
  logic        new_available;
  logic        new_data;
  rule_t       new_rule;
  logic        answer_slot0, answer_slot1;
  logic [1:0]  take_answers, take_completions, take_requests;
  logic [3:0]  slot0_source;
  logic [5:0]  slot1_source;
  logic        turn_data_last, messages_data_last, turn_armed;
  logic        turn_due, data_due;
  logic        drain_due;
  logic        turned_high;

  // Register the ready flags from the next fill and credit counts, so that they are exact in the
  // cycle of the choice. The request terms and the completion fills are kept as signals of their
  // own, so that each is two LUT levels deep and the flags take one more.
  (* keep *) logic request_ready_one, request_ready_two;
  (* keep *) logic completion_ready_one, completion_ready_two;

  assign request_ready_one    = request_next_one && credit_one_next;
  assign request_ready_two    = request_next_two && credit_two_next;
  assign completion_ready_one = completion_next_one;
  assign completion_ready_two = completion_next_two;

  logic ready_one_next;

  assign ready_one_next = !composer_reset && (completion_ready_one || request_ready_one);

  always_ff @(posedge tx_clk)
    if (composer_reset) begin
      ready_one <= 1'b0;
      ready_two <= 1'b0;
    end else begin
      ready_one <= ready_one_next;
      ready_two <= completion_ready_two || (completion_ready_one && request_ready_one) || request_ready_two;
    end


  always_comb begin
    logic message_in_slot0, message_in_slot1;

    // Pick the rule
    if (turn_due) new_rule = RULE_TURN;
    else if (answer_one) new_rule = drain_due ? RULE_DRAIN : RULE_ANSWERS;
    else if (chunk_one || ready_one) new_rule = RULE_MESSAGES;
    else if (response_owed || request_owed) new_rule = RULE_CREDITS;
    else new_rule = RULE_NONE;
    new_data      = data_due;
    new_available = new_rule != RULE_NONE;

    // Fill answers first, then ready messages in the free slots
    //
    // The terms are written flat. A flit without data puts a waiting answer in slot 0 under
    // every rule, because only the turn, answer and drain rules can find one waiting, and data
    // is never chosen outside a turn while an answer waits. Slot 1 takes the second answer
    // unless the flit is a turn.
    answer_slot0     = !new_data && answer_one;
    answer_slot1     = !turn_due && answer_two;
    message_in_slot0 = !new_data && !answer_one && ready_one;
    message_in_slot1 = !new_data && !answer_slot1 && (answer_one ? ready_one : ready_two);

    slot0_source[0] = answer_slot0;
    slot0_source[1] = message_in_slot0 && completion_one;
    slot0_source[2] = message_in_slot0 && !completion_one;
    slot0_source[3] = new_data;

    slot1_source[0] = answer_slot1;
    slot1_source[1] = message_in_slot1 && answer_one && completion_one;
    slot1_source[2] = message_in_slot1 && !answer_one && completion_two;
    slot1_source[3] = message_in_slot1 && (answer_one ? !completion_one : (completion_one && !completion_two));
    slot1_source[4] = message_in_slot1 && !answer_one && !completion_one;
    slot1_source[5] = new_data;

    take_answers     = 2'(answer_slot0) + 2'(answer_slot1);
    take_completions = 2'(slot0_source[1]) + 2'(slot1_source[1] || slot1_source[2]);
    take_requests    = 2'(slot0_source[2]) + 2'(slot1_source[3] || slot1_source[4]);
  end

  always_comb begin
    if (link_state != UP)
      send = (fresh && trained_block_sent && rx_trained_seen && rx_peer_trained_seen) ? SEND_RESUME : SEND_TRAINING;
    else if (replay_send_pending) send = SEND_REPLAY_REQUEST;
    else if (replay_active) send = SEND_REPLAYED;
    else if (!window_full && new_available) send = SEND_NEW;
    else send = SEND_IDLE;
  end

  // Replay buffer, read in the cycle of the choice and out of its output register at the
  // boundary, in time for the frame
  logic [99:0] replayed;

  // Decide in the cycle before the boundary
  //
  // Between the two cycles the heads and credits can only grow and the window only shrink,
  // because pops and sends happen at the boundary, so the registered choice still holds there.
  // A request that arrives in between waits for the next boundary.
  send_t       decided;
  logic        decided_data;
  rule_t       decided_rule;
  logic        decided_drain;
  logic        decided_arms, decided_high;
  logic        decided_both;
  logic [3:0]  decided_slot0;
  logic [5:0]  decided_slot1;
  logic [1:0]  decided_answers;
  logic        decided_replay_active, decided_replay_request;
  logic [5:0]  decided_replay_next;

  // Clear the choice in the card reset, which holds the boundary high and so stops the load.
  // A choice kept through the reset would be sent, and its answers measured, at the first
  // boundary after it.
  always_ff @(posedge tx_clk)
    if (composer_reset) begin
      decided         <= SEND_TRAINING;
      decided_answers <= 2'd0;
    end else if (!boundary) begin
      decided         <= send;
      decided_answers <= take_answers;
    end

  always_ff @(posedge tx_clk)
    if (!boundary) begin
      decided_data            <= new_data;
      decided_rule            <= new_rule;
      decided_drain           <= drain_due;
      decided_arms            <= (answer_slot0 || answer_slot1) && (turn_due ? !answer_two : !turned_high);
      decided_high            <= turn_due && (new_data ? answer_held >= 3'd3 : answer_held == 3'd4);
      decided_both            <= chunk_one && ready_one;
      decided_slot0           <= slot0_source;
      decided_slot1           <= slot1_source;
      decided_response_credit <= response_owed;
      decided_request_credit  <= request_owed;
      decided_replay_active   <= replay_active;
      decided_replay_request  <= replay_request;
      decided_replay_next     <= replay_next;
    end

  // Precompute the data choice
  //
  // The choice depends on the composer's own history, which the last new flit sets at the
  // boundary, and on four flags. Each input is taken as the value that its register loads, once
  // for each value of the ready flag, whose next value is the deepest, so the two registers
  // hold exactly what the choice would compute from the registered flags in the cycle after.
  // The ready flag then selects between them. The simulation stops if the selected value differs.
  logic armed_next, turn_data_next, messages_data_next;
  logic data_if_ready, data_if_waiting;

  // Arm a turn only when no waiting answer has waited one
  //
  // Answers leave in order, so the answers that a turn leaves waiting are the oldest, and the
  // next new flit, which is not a turn, takes two of them. A turn that leaves three or four,
  // which only the turn after a long drain can, keeps the flit after that one from arming a turn
  // as well. No answer then waits a second turn.
  always_ff @(posedge tx_clk)
    if (composer_reset) turned_high <= 1'b0;
    else if (new_sent) turned_high <= decided_high;

  assign armed_next         = !composer_reset && (new_sent ? decided_arms : turn_armed);
  assign turn_data_next     = !composer_reset &&
                              (new_sent && decided_rule == RULE_TURN && decided_both ? decided_data : turn_data_last);
  assign messages_data_next = !composer_reset &&
                              (new_sent && decided_rule == RULE_MESSAGES && decided_both ? decided_data : messages_data_last);

  // Drain an answer backlog
  //
  // A drain starts when three answers wait and lasts while two wait, because in a steady drain
  // the heads show only two answers at each choice while the rest are still in the crossing. It
  // sends two answers a flit and skips the turns, but never more than DRAIN_RUN flits in a row,
  // so a waiting chunk or message gets a turn at least every DRAIN_RUN + 1 flits.
  localparam int DRAIN_RUN = 32;

  logic       answer_backlog, answer_backlog_next;
  logic [4:0] drain_flits, drain_flits_next;
  logic       drain_run_ends;
  logic       drain_spent, drain_spent_next;
  logic       drain_next;

  assign answer_backlog_next = !composer_reset && (answer_three_next || (answer_backlog && answer_two_next));
  assign drain_flits_next    = composer_reset ? 5'd0 :
                               new_sent ? (decided_drain ? drain_flits + 5'd1 : 5'd0) : drain_flits;
  assign drain_spent_next    = !composer_reset && (new_sent ? decided_drain && drain_run_ends : drain_spent);
  assign drain_next          = answer_backlog_next && !drain_spent_next;

  always_ff @(posedge tx_clk) begin
    answer_backlog <= answer_backlog_next;
    drain_flits    <= drain_flits_next;
    drain_run_ends <= drain_flits_next == 5'(DRAIN_RUN - 1);
    drain_spent    <= drain_spent_next;
    drain_due      <= drain_next;
  end

  // A drain implies a waiting answer, so it leaves the data choice only through the turn
  always_ff @(posedge tx_clk) begin
    turn_armed         <= armed_next;
    turn_data_last     <= turn_data_next;
    messages_data_last <= messages_data_next;
    data_if_ready      <= armed_next && !drain_next ? chunk_one_next && !turn_data_next :
                                                      !answer_one_next && chunk_one_next && !messages_data_next;
    data_if_waiting    <= chunk_one_next && ((armed_next && !drain_next) || !answer_one_next);
  end

  assign turn_due = turn_armed && (chunk_one || ready_one) && !drain_due;
  assign data_due = ready_one ? data_if_ready : data_if_waiting;

`ifndef SYNTHESIS
  // Stop if the precomputed data choice differs from the registered flags that it stands for
  always_ff @(posedge tx_clk)
    if (!composer_reset && !boundary) begin
      if (drain_due && !answer_two)
        $fatal(1, "link_transmit: drain chosen with fewer than two answers at the heads");
      if (data_due != (turn_armed && (chunk_one || ready_one) && !drain_due ?
                       chunk_one && (!ready_one || !turn_data_last) :
                       !answer_one && chunk_one && (!ready_one || !messages_data_last)))
        $fatal(1, "link_transmit: precomputed data choice %b differs from the flags", data_due);
    end
`endif

  // Build the new-flit test flat from registers, apart from the choice of rule, in two halves
  // kept as signals of their own, so that synthesis does not chain its thirteen inputs
  (* keep *) logic send_clear, new_waiting;
  logic send_new;

  assign send_clear  = link_state == UP && !replay_send_pending && !replay_active && !window_full;
  assign new_waiting = answer_one || chunk_one || ready_one || response_owed || request_owed;
  assign send_new    = send_clear && new_waiting;

  // Send and pop in the boundary cycle from registers loaded with the choice, which are
  // cleared again at the boundary. A pop or a credit implies that something waits, so these
  // registers test only the clear half of the new-flit test, one LUT level less.
  always_ff @(posedge tx_clk)
    if (composer_reset || boundary) begin
      new_sent             <= 1'b0;
      answer_pop           <= '0;
      completion_pop       <= '0;
      request_pop          <= '0;
      chunk_pop            <= 1'b0;
      response_credit_sent <= 1'b0;
      request_credit_sent  <= 1'b0;
    end else begin
      new_sent             <= send_new;
      answer_pop           <= send_clear ? take_answers : 2'd0;
      completion_pop       <= send_clear ? take_completions : 2'd0;
      request_pop          <= send_clear ? take_requests : 2'd0;
      chunk_pop            <= send_clear && new_data;
      response_credit_sent <= send_clear && response_owed;
      request_credit_sent  <= send_clear && request_owed;
    end

  // Gather the body from the heads named by the choice
  function automatic logic [47:0] answer_slot(input logic [3:0] opcode, input logic [15:0] line);
    return {opcode, 8'h00, line, 20'h0};
  endfunction

  logic [95:0] gathered_body;

  always_comb begin
    gathered_body[95:48] = ({48{decided_slot0[0]}} & answer_slot(answer_head[0].opcode, answer_head[0].line)) |
                           ({48{decided_slot0[1]}} & {completion_head[0], 18'h0}) |
                           ({48{decided_slot0[2]}} & {request_head[0], 18'h0}) |
                           ({48{decided_slot0[3]}} & chunk_head[95:48]);
    gathered_body[47:0]  = ({48{decided_slot1[0]}} & answer_slot(answer_head[1].opcode, answer_head[1].line)) |
                           ({48{decided_slot1[1]}} & {completion_head[0], 18'h0}) |
                           ({48{decided_slot1[2]}} & {completion_head[1], 18'h0}) |
                           ({48{decided_slot1[3]}} & {request_head[0], 18'h0}) |
                           ({48{decided_slot1[4]}} & {request_head[1], 18'h0}) |
                           ({48{decided_slot1[5]}} & chunk_head[47:0]);
  end

  // Register the choice at the boundary
  send_t       chosen;
  logic [1:0]  chosen_kind;
  logic [95:0] chosen_body;
  logic        chosen_response_credit, chosen_request_credit;
  logic [5:0]  chosen_sequence;
  logic [7:0]  chosen_training;

  always_ff @(posedge tx_clk)
    if (boundary) begin
      chosen                 <= decided;
      chosen_kind            <= decided_data ? FLIT_DATA : FLIT_MSG;
      chosen_body            <= gathered_body;
      chosen_response_credit <= decided_response_credit;
      chosen_request_credit  <= decided_request_credit;
      chosen_training        <= block_flit == 3'd0 ? TRAIN_MARKER : filler;
      case (decided)
        SEND_REPLAY_REQUEST: chosen_sequence <= replay_send_sequence;
        SEND_RESUME:         chosen_sequence <= acknowledge_to_send;
        SEND_REPLAYED:       chosen_sequence <= decided_replay_next;
        default:             chosen_sequence <= next_sequence;
      endcase
    end

  // Training state
  always_ff @(posedge tx_clk)
    if (lane_reset) begin
      link_state         <= TRAINING;
      fresh              <= 1'b0;
      trained_block_sent <= 1'b0;
      block_flit         <= '0;
      filler             <= TRAIN_FILL_UNTRAINED;
    end else begin
      if (!rx_trained_seen) fresh <= 1'b1;
      if (boundary) begin
        block_flit <= block_flit + 3'd1;

        // Send 0x66 only once the receiver has trained again since the lane reset, as for
        // RESUME. A lost forwarded clock restarts only this side, and the stopped receiver still
        // reads trained until its clock returns.
        if (block_flit == 3'd7) filler <= fresh && rx_trained_seen ? TRAIN_FILL_TRAINED : TRAIN_FILL_UNTRAINED;

        // Allow RESUME only after a whole block of trained fillers has gone out
        if (block_flit == 3'd7) trained_block_sent <= filler == TRAIN_FILL_TRAINED && rx_trained_seen;
        if (decided == SEND_RESUME) link_state <= UP;
      end
      if (link_state == UP && !rx_trained_seen) begin
        link_state         <= TRAINING;
        trained_block_sent <= 1'b0;
        block_flit         <= '0;
        filler             <= TRAIN_FILL_UNTRAINED;
      end
    end

  // Sequence, acknowledge and replay
  logic [5:0]  event_advance;
  logic [5:0]  event_position;
  logic        replay_started;
  logic        replay_accepted;

  assign replay_accepted = events_valid && (events.replay_received || events.resume_received) &&
                           position_fits && !lane_reset;

  // Count a returned credit a cycle after its event, which only delays its use
  logic credit_returned;

  always_ff @(posedge tx_clk) credit_returned <= events_valid && events.device_credit;

  link_credit_level #(.LEVELS(DEV_REQ_CREDITS), .START(DEV_REQ_CREDITS)) device_credit_count (
    .clock(tx_clk), .reset(event_reset), .up(credit_returned), .down(request_pop),
    .level(device_credits), .level_next(device_credits_next));

  assign credit_one_next = device_credits_next[0];
  assign credit_two_next = device_credits_next[1];

  // Test each event against the window a cycle before it is applied
  //
  // The peer's acknowledges only move forward and the window only grows at its top in the
  // meantime, so an acknowledge inside the window stays inside. A replay point may have been
  // acknowledged in the meantime, which only replays one flit that the peer drops.
  assign event_advance  = distance(acknowledged, event_read.acknowledge);
  assign event_position = distance(acknowledged, event_read.control_sequence);

  always_ff @(posedge tx_clk) begin
    events_valid  <= event_read_valid && !event_reset;
    events        <= event_read;
    advance_fits  <= event_advance <= outstanding;
    position_fits <= event_position < outstanding;
  end

  always_ff @(posedge tx_clk) begin
    replay_started <= 1'b0;
    if (composer_reset) begin
      next_sequence        <= '0;
      acknowledged         <= '0;
      acknowledge_to_send  <= '0;
    end else begin
      // Take acknowledges and credits from the events
      if (events_valid) begin
        acknowledge_to_send <= events.expected;
        if (events.acknowledge_valid && advance_fits) acknowledged <= events.acknowledge;
      end

      // Number new flits
      if (new_sent) next_sequence <= next_sequence + 6'd1;
    end

    if (lane_reset) begin
      replay_request       <= 1'b0;
      replaying            <= 1'b0;
      replay_send_pending  <= 1'b0;
      replay_pointer       <= '0;
      replay_from          <= '0;
      replay_send_sequence <= '0;
    end else begin
      // Note the requests from the peer and from the own receiver
      if (replay_accepted) begin
        replay_request <= 1'b1;
        replay_from    <= events.control_sequence;
      end else if (boundary && decided_replay_request && (decided == SEND_REPLAYED || !decided_replay_active)) begin
        replay_request <= 1'b0;
      end
      if (events_valid && events.replay_send) begin
        replay_send_pending  <= 1'b1;
        replay_send_sequence <= events.expected;
      end else if (boundary && decided == SEND_REPLAY_REQUEST) begin
        replay_send_pending <= 1'b0;
      end

      // Step through the replay, or end it when it reaches the newest flit
      if (boundary && decided == SEND_REPLAYED) begin
        replaying      <= 1'b1;
        replay_pointer <= decided_replay_next + 6'd1;
        replay_started <= decided_replay_request;
      end else if (boundary && link_state == UP && !decided_replay_active) begin
        replaying <= 1'b0;
      end
    end
  end

  // Keep the window tests in registers
  //
  // Each test takes two cycles: the distances from the acknowledge are registered first and
  // compared with the registered window size in the next cycle. A replay point that is set takes
  // its flag at once. The window grows only when a new flit is sent, which the size counts at
  // once, and shrinks when an acknowledge is taken, which the tests see late. A late view can only
  // find a replay point still inside after it was acknowledged, which resends one flit that the
  // peer drops as a duplicate, or find the window full one flit too long.
  logic [5:0] window_size, from_distance, pointer_distance;
  logic [5:0] from_next, pointer_next;

  assign from_next    = replay_accepted ? events.control_sequence : replay_from;
  assign pointer_next = (boundary && decided == SEND_REPLAYED) ? decided_replay_next + 6'd1 : replay_pointer;

  always_ff @(posedge tx_clk) begin
    window_full      <= new_sent ? outstanding == 6'd62 : outstanding == 6'd63;
    window_size      <= distance(acknowledged, next_sequence + 6'(new_sent));
    from_distance    <= distance(acknowledged, from_next);
    pointer_distance <= distance(acknowledged, pointer_next);
    if (replay_accepted) from_in_window <= 1'b1;
    else from_in_window <= from_distance < window_size;
    if (boundary && decided == SEND_REPLAYED) pointer_in_window <= decided_replay_next + 6'd1 != next_sequence;
    else pointer_in_window <= pointer_distance < window_size;
  end

  // Keep every new sequenced flit for replay. The write is registered, because the block RAMs may
  // sit across the die from the composer. It lands at the end of the boundary cycle, before the
  // next edge at which the RAM reads, so a replay never finds the entry unwritten.
  logic        keep_enable;
  logic [5:0]  keep_sequence;
  logic [99:0] keep_word;

  always_ff @(posedge tx_clk) begin
    keep_enable   <= !boundary && chosen == SEND_NEW;
    keep_sequence <= chosen_sequence;
    keep_word     <= {chosen_kind, chosen_response_credit, chosen_request_credit, chosen_body};
  end

  link_replay_ram replay_ram (
    .clock(tx_clk), .write_enable(keep_enable), .write_address(keep_sequence),
    .write_data(keep_word),
    .read_enable(!boundary), .read_address(replay_next), .read_data(replayed));

  // Build the header half a flit later
  logic         frame_raw, frame_sequenced;
  logic [127:16] frame;

  always_ff @(posedge tx_clk)
    if (!boundary) begin
      frame_raw       <= chosen == SEND_TRAINING;
      frame_sequenced <= chosen == SEND_NEW || chosen == SEND_REPLAYED;
      case (chosen)
        SEND_TRAINING:
          frame <= {14{chosen_training}};
        SEND_RESUME, SEND_REPLAY_REQUEST:
          frame <= {FLIT_CTRL, chosen_sequence, acknowledge_to_send, 2'b00,
                    chosen == SEND_RESUME ? CTRL_RESUME : CTRL_REPLAY, 92'h0};
        SEND_REPLAYED:
          frame <= {replayed[99:98], chosen_sequence, acknowledge_to_send, replayed[97:0]};
        SEND_NEW:
          frame <= {chosen_kind, chosen_sequence, acknowledge_to_send,
                    chosen_response_credit, chosen_request_credit, chosen_body};
        default:
          frame <= {FLIT_IDLE, chosen_sequence, acknowledge_to_send, 98'h0};
      endcase
    end

  // Compute the CRC over two cycles
  logic [15:0]   crc_part [CRC_SLICES];
  logic          crc_raw, crc_sequenced;
  logic [127:16] crc_frame;
  logic [127:0]  finished_flit;
  logic [63:0]   low_nibbles;

  always_ff @(posedge tx_clk)
    if (boundary) begin
      for (int slice = 0; slice < CRC_SLICES; slice++) crc_part[slice] <= crc_slice(frame, slice);
      crc_frame     <= frame;
      crc_raw       <= frame_raw;
      crc_sequenced <= frame_sequenced;
    end

  always_comb begin
    logic [15:0] sum;
    sum = CRC_START_TERM;
    for (int slice = 0; slice < CRC_SLICES; slice++) sum ^= crc_part[slice];
    finished_flit = {crc_frame, crc_raw ? crc_frame[31:16] : sum};
  end

  // Send the high nibble of each lane byte first, straight from the finished flit, and keep
  // the low nibble for the next cycle
  always_ff @(posedge tx_clk)
    for (int lane = 0; lane < 16; lane++) begin
      if (!boundary) low_nibbles[4 * lane +: 4] <= finished_flit[8 * lane +: 4];
      lane_nibbles[4 * lane +: 4] <= boundary ? low_nibbles[4 * lane +: 4] : finished_flit[8 * lane + 4 +: 4];
    end

  // Trace every flit as it goes to the lanes, numbered from the card reset
  logic [13:0] trace_index;

  always_ff @(posedge tx_clk) begin
    trace_valid <= !boundary && !lane_reset;
    if (!boundary) begin
      trace_flit   <= finished_flit;
      trace_status <= {crc_sequenced, 1'b1, trace_index};
    end
    if (status_reset) trace_index <= '0;
    else if (!boundary && !lane_reset) trace_index <= trace_index + 14'd1;
  end

  // Time base and answers sent
  logic [15:0] time_base;
  logic [1:0]  answers_taken;
  logic        answer_sent;

  always_ff @(posedge tx_clk)
    if (status_reset) time_base <= '0;
    else time_base <= time_base + 16'd1;

  cdc_gray_count #(.WIDTH(16)) time_base_crossing (
    .source_clock(tx_clk), .source_reset(status_reset), .increment(1'b1),
    .destination_clock(rx_clk), .destination_count(time_base_rx));

  // Count at most one answer a cycle so that the Gray count moves one step at a time
  always_ff @(posedge tx_clk)
    if (status_reset) answers_taken <= '0;
    else if (boundary) answers_taken <= answer_pop;

  assign answer_sent = boundary ? answers_taken == 2'd2 : answers_taken != 2'd0;

  cdc_gray_count #(.WIDTH(16)) answers_crossing (
    .source_clock(tx_clk), .source_reset(status_reset), .increment(answer_sent),
    .destination_clock(rx_clk), .destination_count(answers_sent_rx));

  // Measure the snoop latency
  //
  // The stamp is the time base in the cycle that the snoop's flit was decided, less about five
  // cycles of crossing and less the lane skew. The fixed terms in tx_clk cycles are: 4 from the
  // first bit at the receive pins to that stamp (two of them on the wire), 6.5 from this
  // boundary to the last bit at the transmit pins (two on the wire), and 1.5 for pads and
  // routing, 12 in all, less one for the crossing cycle that the Gray conversion added, 11.
  // The fixed terms are added once to the worst value rather than to every answer.
  logic [1:0]  latency_valid;
  logic [15:0] latency_stamp [2];
  logic [15:0] latency_now;
  logic [15:0] latency [2];
  logic [1:0]  latency_ready;
  logic [15:0] worst;
  logic        worst_seen;
  logic [15:0] worst_reported;
  logic [31:0] answers_total, replays_total;

  // Count the answers for the status a cycle late, because the pulse is combined from the flit
  // boundary and reaches the 32-bit count from across the composer
  logic        answer_counted;
  always_ff @(posedge tx_clk) answer_counted <= answer_sent && !status_reset;

  // Read the pops from the choice registers, so that the pop registers drive only the heads
  //
  // The flags and the compare are cleared in the card reset, so that no value measured before
  // it reaches the worst after it. The larger value is then zero from the second cycle of the
  // reset, which always lasts longer, and the stamps and the held value are read only under
  // the flags.
  always_ff @(posedge tx_clk) begin
    if (status_reset) latency_valid <= '0;
    else if (boundary) latency_valid <= decided == SEND_NEW ? {decided_answers == 2'd2, decided_answers != 2'd0} : 2'b00;
    else latency_valid <= '0;
    if (boundary) begin
      latency_stamp[0] <= answer_head[0].stamp;
      latency_stamp[1] <= answer_head[1].stamp;
      latency_now      <= time_base;
    end
    latency_ready <= status_reset ? 2'b00 : latency_valid;
    for (int i = 0; i < 2; i++) latency[i] <= latency_now - latency_stamp[i];
  end

  // Take the larger of the two answers of a flit
  logic [15:0] latency_larger;
  always_ff @(posedge tx_clk) begin
    logic [15:0] first, second;
    first  = latency_ready[0] ? latency[0] : 16'd0;
    second = latency_ready[1] ? latency[1] : 16'd0;
    latency_larger <= first > second ? first : second;
  end

  // Compare with the worst a cycle before it is updated, so that the compare does not drive the
  // enable of the worst register in the same cycle. A value comes at most every second cycle,
  // so each compare sees the worst already updated by the value before.
  logic [15:0] latency_held;
  logic        latency_exceeds;
  always_ff @(posedge tx_clk) begin
    latency_held <= latency_larger;
    if (status_reset) latency_exceeds <= 1'b0;
    else latency_exceeds <= latency_larger > worst;
  end

  always_ff @(posedge tx_clk)
    if (status_reset) begin
      worst          <= '0;
      worst_seen     <= 1'b0;
      worst_reported <= '0;
      answers_total  <= '0;
      replays_total  <= '0;
    end else begin
      if (latency_exceeds) worst <= latency_held;
      if (latency_ready != '0) worst_seen <= 1'b1;
      worst_reported <= worst_seen ? worst + 16'(LATENCY_FIXED) : 16'd0;
      answers_total <= answers_total + 32'(answer_counted);
      replays_total <= replays_total + 32'(replay_started);
    end

  // Mirror the status into eng_clk
  logic [86:0] status_eng;

  cdc_snapshot #(.WIDTH(87)) status_crossing (
    .source_clock(tx_clk), .source_reset(status_reset),
    .source_value({link_state == UP, next_sequence, replays_total, answers_total, worst_reported}),
    .destination_clock(eng_clk), .destination_reset(eng_reset), .destination_value(status_eng));

  assign up_eng            = status_eng[86];
  assign next_sequence_eng = status_eng[85:80];
  assign replay_count      = status_eng[79:48];
  assign answer_count      = status_eng[47:16];
  assign latency_max       = status_eng[15:0];

endmodule
