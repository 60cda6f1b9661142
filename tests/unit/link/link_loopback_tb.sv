// Link loopback testbench
`timescale 1ps / 1ps

module link_loopback_tb;

  import mantelet_pkg::*;

  localparam int UNIT_INTERVAL = 1667;
  localparam int SKEW_LIMIT = 8;
  localparam int ERROR_LIMIT = 16;
  localparam int LANES = 16;

  // Scoreboard
  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("[%0t ns] pass: %s", $time / 1000, name);
    end else begin
      failed++;
      $display("[%0t ns] FAIL: %s", $time / 1000, name);
    end
  endtask

  task automatic error(input string text);
    errors++;
    if (errors <= 20) $display("[%0t ns] error: %s", $time / 1000, text);
  endtask

  // Clocks of the two sides
  //
  // Side 1 runs 100 ppm fast on both its reference and its engine clock, so the two link
  // directions are plesiochronous as they are on the board.
  logic reference [2];
  logic eng_clk [2];
  logic eng_reset [2];
  real  reference_half [2];
  real  eng_half [2];

  initial begin
    reference_half[0] = 1.0e6 / 60.0 / 2.0;
    reference_half[1] = 1.0e6 / 60.006 / 2.0;
    eng_half[0] = 1.0e6 / 90.0 / 2.0;
    eng_half[1] = 1.0e6 / 90.009 / 2.0;
  end

  for (genvar side = 0; side < 2; side++) begin : clocks
    initial begin
      reference[side] = 1'b0;
      #(side * 3100);
      forever #(reference_half[side]) reference[side] = !reference[side];
    end
    initial begin
      eng_clk[side] = 1'b0;
      #(side * 1700);
      forever #(eng_half[side]) eng_clk[side] = !eng_clk[side];
    end
  end

  // Lanes between the sides
  //
  // Direction d runs from side d to side 1 - d. Each lane has its own delay in whole bits plus
  // a fraction, and a lane bit can be inverted to corrupt a flit.
  logic [LANES-1:0] tx_lane [2];
  logic             wire_lane [2][LANES];
  logic [LANES-1:0] corrupt [2];
  logic             tx_fclk [2];
  logic             wire_fclk [2];
  logic             fclk_enable [2];
  int               lane_delay [2][LANES];
  int               clock_delay [2];

  initial begin
    for (int d = 0; d < 2; d++) begin
      corrupt[d] = '0;
      fclk_enable[d] = 1'b1;
      clock_delay[d] = 2000;
      for (int lane = 0; lane < LANES; lane++) lane_delay[d][lane] = 2000;
    end
  end

  // Schedule each edge in a process of its own, because Verilator drops a delayed
  // non-blocking assignment whose delay is a variable inside a generate loop.
  for (genvar d = 0; d < 2; d++) begin : wires
    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
      always @(tx_lane[d][lane]) begin
        automatic logic value = tx_lane[d][lane];
        automatic int delay = lane_delay[d][lane];
        fork
          begin
            #(delay);
            wire_lane[d][lane] = value;
          end
        join_none
      end
    end
    always @(tx_fclk[d]) begin
      automatic logic value = tx_fclk[d];
      automatic int delay = clock_delay[d];
      fork
        begin
          #(delay);
          wire_fclk[d] = value;
        end
      join_none
    end
  end

  // Engine-side controls of each side
  //
  // Side 0 plays the host and side 1 the device, so only side 0 sends snoops. Snoops both ways
  // would let each side refuse on its snoop budget while its own answers wait behind a full
  // window, which no bridge does.
  logic hold_flits [2];
  logic hold_answers [2];
  logic hold_off [2];
  logic traffic [2];
  logic link_reset_request [2];
  int   snoop_percent [2];

  // Items in flight, oldest first, kept by the receiving side. Requests travel on the credited
  // queue and everything else that is not an answer on the uncredited one, so the two keep their
  // own order only.
  logic [47:0] expected_messages [2][$];
  logic [47:0] expected_free [2][$];
  logic [47:0] expected_answers [2][$];
  logic [95:0] expected_chunks [2][$];
  int          credits_owed [2];
  int          credits_returned [2];
  int          credit_pulses_seen [2];
  int          requests_open [2];
  int          requests_open_max [2];
  int          snoops_open_max [2];
  int          outstanding_max [2];
  answer_t     backlog [2][$];

  // Link-level observations
  int          replay_mismatches [2];
  int          replays_compared [2];
  int          duplicates_seen [2];
  int          replay_requests [2];
  int          episode_timeouts [2];
  int          time_errors [2];
  int          timing_rule_errors [2];
  int          block_steps_seen [2], phase_shifts_seen [2], window_loads_seen [2], handed_on_seen [2];
  int          completions_delivered [2];
  int          composer_errors [2];
  int          stop_errors [2], stops_seen [2];
  int          window_overruns [2];
  int          turns_taken [2];
  int          chunks_delivered [2];

  // Answer backlog: new flits chosen while the rules see a backlog, and what they carried
  bit          backlog_watch [2];
  int          backlog_flits [2], backlog_answers [2], backlog_turns [2];
  int          backlog_chunks [2], backlog_messages [2], backlog_short [2], backlog_others_waiting [2];
  int          drain_run_longest [2];
  longint      backlog_first_ns [2], backlog_last_ns [2];

  // Trace taps: the last flits each side sent, and what the other side's tap showed
  localparam int TAP_HISTORY = 256;
  logic [127:0] tap_sent [2][TAP_HISTORY];
  int          tap_sent_count [2];
  int          tap_sequenced [2];
  int          tap_received_good [2];
  int          tap_received_accepted [2];
  int          tap_errors [2];
  bit          hold_credits [2];
  logic [31:0] inbound_time [2];

  // Side instances
  logic [31:0] link_status [2];
  logic [31:0] rx_flits [2], rx_crc_errors [2], rx_refused [2], tx_replays [2], link_resets [2];
  logic [31:0] snoops_answered [2];
  logic [15:0] snoop_latency_max [2];

  for (genvar side = 0; side < 2; side++) begin : sides
    logic tx_pll_clk, pll_lock;
    logic rx_eclk, rx_clk, rx_gear_reset, tx_eclk, tx_clk, tx_gear_reset;
    logic rx_restart, tx_restart;
    logic [LANES-1:0] rx_lane;
    logic flit_valid, flit_ready;
    rx_flit_t flit;
    logic answer_valid, answer_ready;
    answer_t answer;
    logic message_valid, message_ready;
    message_t message;
    logic completion_valid, completion_ready;
    message_t completion;
    logic chunk_valid, chunk_ready;
    logic [95:0] chunk;
    logic rsp_credit_free, dev_req_credit;
    logic rx_trace_valid, tx_trace_valid;
    logic [127:0] rx_trace_flit, tx_trace_flit;
    logic [15:0] rx_trace_status, tx_trace_status;

    // PLL B: 60 MHz to a 600 MHz VCO, 300 MHz out
    EHXPLLL #(
      .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(2), .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
    ) pll (
      .CLKI(reference[side]), .CLKFB(tx_pll_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
      .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
      .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
      .CLKOP(tx_pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock),
      .INTLOCK(), .REFCLK(), .CLKINTFB());

    link_clocking gearing (
      .rx_fclk_pad_clk(wire_fclk[1 - side] & fclk_enable[1 - side]), .tx_pll_clk,
      .eng_clk(eng_clk[side]), .eng_reset(eng_reset[side]), .rx_restart, .tx_restart,
      .rx_eclk, .rx_clk, .rx_gear_reset, .tx_eclk, .tx_clk, .tx_gear_reset);

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
      assign rx_lane[lane] = wire_lane[1 - side][lane] ^ corrupt[1 - side][lane];
    end

    mantelet_link link (
      .rx_lane, .tx_lane(tx_lane[side]), .tx_fclk(tx_fclk[side]),
      .rx_eclk, .rx_clk, .rx_gear_reset, .tx_eclk, .tx_clk, .tx_gear_reset,
      .eng_clk(eng_clk[side]), .eng_reset(eng_reset[side]),
      .flit_valid, .flit_ready, .flit, .answer_valid, .answer_ready, .answer,
      .message_valid, .message_ready, .message, .completion_valid, .completion_ready, .completion,
      .chunk_valid, .chunk_ready, .chunk,
      .rsp_credit_free, .req_credit_free(1'b0), .dev_req_credit,
      .link_reset_request(link_reset_request[side]), .hold_off(hold_off[side]),
      .rx_restart, .tx_restart, .inbound_time(inbound_time[side]),
      .link_status(link_status[side]), .rx_flits(rx_flits[side]), .rx_crc_errors(rx_crc_errors[side]),
      .rx_refused(rx_refused[side]), .tx_replays(tx_replays[side]), .link_resets(link_resets[side]),
      .snoops_answered(snoops_answered[side]), .snoop_latency_max(snoop_latency_max[side]),
      .rx_trace_valid, .rx_trace_flit, .rx_trace_status, .tx_trace_valid, .tx_trace_flit, .tx_trace_status);

    // Receive flits, check them against what the other side sent, and answer snoops
    logic [31:0] next_index;

    function automatic bit is_request(input logic [3:0] opcode);
      return opcode >= 4'd6 && opcode <= 4'd9;
    endfunction

    task automatic take_slot(input logic [47:0] slot, input logic [15:0] stamp);
      logic [3:0] opcode;
      logic [47:0] wanted;
      opcode = slot[47:44];
      if (opcode == 4'd0) return;
      if (opcode == 4'd4 || opcode == 4'd5) begin
        if (expected_answers[side].size() == 0) error($sformatf("side %0d: answer %h not sent", side, slot));
        else begin
          wanted = expected_answers[side].pop_front();
          if (wanted != slot) error($sformatf("side %0d: answer %h, expected %h", side, slot, wanted));
        end
        return;
      end
      if (is_request(opcode)) begin
        if (expected_messages[side].size() == 0) error($sformatf("side %0d: request %h not sent", side, slot));
        else begin
          wanted = expected_messages[side].pop_front();
          if (wanted != slot) error($sformatf("side %0d: request %h, expected %h", side, slot, wanted));
        end
      end else begin
        if (opcode >= 4'd10) completions_delivered[side]++;
        if (expected_free[side].size() == 0) error($sformatf("side %0d: message %h not sent", side, slot));
        else begin
          wanted = expected_free[side].pop_front();
          if (wanted != slot) error($sformatf("side %0d: message %h, expected %h", side, slot, wanted));
        end
      end
      if (opcode >= 4'd1 && opcode <= 4'd3)
        backlog[side].push_back('{opcode: 4'd4, line: slot[35:20], stamp: stamp});
      if (is_request(opcode)) begin
        credits_owed[side]++;
        requests_open[side]++;
        if (requests_open[side] > requests_open_max[side]) requests_open_max[side] = requests_open[side];
      end
    endtask

    always @(posedge eng_clk[side]) begin
      if (eng_reset[side]) begin
        next_index <= '0;
      end else if (flit_valid && flit_ready) begin
        if (flit.index != next_index) error($sformatf("side %0d: index %0d, expected %0d", side, flit.index, next_index));
        next_index <= flit.index + 1;
        if (flit.kind == FLIT_MSG) begin
          take_slot(flit.body[95:48], flit.stamp);
          take_slot(flit.body[47:0], flit.stamp);
        end else if (flit.kind == FLIT_DATA) begin
          chunks_delivered[side]++;
          if (expected_chunks[side].size() == 0) error($sformatf("side %0d: chunk not sent", side));
          else if (expected_chunks[side].pop_front() != flit.body) error($sformatf("side %0d: chunk differs", side));
        end else begin
          error($sformatf("side %0d: flit of type %0d reached the engine", side, flit.kind));
        end
      end
    end

    // Stall the flit stream now and then
    always @(posedge eng_clk[side]) flit_ready <= !hold_flits[side] && ($urandom % 8 != 0);

    // Send answers from the backlog
    always @(posedge eng_clk[side]) begin
      if (answer_valid && answer_ready) begin
        expected_answers[1 - side].push_back({answer.opcode, 8'h00, answer.line, 20'h0});
        void'(backlog[side].pop_front());
      end
      if (!eng_reset[side] && backlog[side].size() > 0 && !hold_answers[side] &&
          !(answer_valid && answer_ready && backlog[side].size() == 1)) begin
        answer_valid <= 1'b1;
        answer       <= (answer_valid && answer_ready) ? backlog[side][1] : backlog[side][0];
      end else begin
        answer_valid <= 1'b0;
      end
    end

    // Return a credit for each device request taken
    always @(posedge eng_clk[side]) begin
      rsp_credit_free <= 1'b0;
      if (credits_owed[side] > 0 && !hold_credits[side] && $urandom % 4 == 0) begin
        rsp_credit_free <= 1'b1;
        credits_owed[side]--;
        requests_open[side]--;
        credits_returned[side]++;
      end
      if (dev_req_credit) credit_pulses_seen[side]++;
    end

    // Send requests, other messages and chunks. Side 0 plays the host, so its snoops go on the
    // uncredited queue beside the completions.
    logic [15:0] serial;

    function automatic logic [47:0] new_message(input logic [15:0] number, input bit credited);
      logic [3:0] opcode;
      if (credited) opcode = 4'(6 + $urandom % 4);
      else if ($urandom % 100 < snoop_percent[side]) opcode = 4'(1 + $urandom % 3);
      else opcode = 4'(10 + $urandom % 2);
      return {opcode, number[7:0], 4'(side), number[11:0], 2'(number[13:12]), 18'h0};
    endfunction

    always @(posedge eng_clk[side]) begin
      if (message_valid && message_ready) expected_messages[1 - side].push_back(message);
      if (completion_valid && completion_ready) expected_free[1 - side].push_back(completion);
      if (chunk_valid && chunk_ready) expected_chunks[1 - side].push_back(chunk);
      if (eng_reset[side]) begin
        message_valid    <= 1'b0;
        completion_valid <= 1'b0;
        chunk_valid      <= 1'b0;
        serial           <= '0;
      end else begin
        if (!message_valid || message_ready) begin
          message_valid <= traffic[side] && snoop_percent[side] != 100 && ($urandom % 6 == 0);
          message       <= new_message(serial, 1'b1);
          serial        <= serial + 16'd1;
        end
        if (!completion_valid || completion_ready) begin
          completion_valid <= traffic[side] && ($urandom % (snoop_percent[side] == 100 ? 2 : 6) == 0);
          completion       <= new_message(serial + 16'h8000, 1'b0);
        end
        if (!chunk_valid || chunk_ready) begin
          chunk_valid <= traffic[side] && ($urandom % 5 == 0);
          chunk       <= {$urandom, $urandom, $urandom};
        end
      end
    end

    initial answer_valid = 1'b0;

    // Check each new flit against the composer rules
    //
    // The rules are applied here to the queue counts and credits seen in the cycle of the choice,
    // and the choice made at the next boundary must match.
    bit         expect_data, expect_drain;
    int         expect_answers, expect_completions, expect_requests;
    int         heads_seen;
    bit         backlog_at_choice, others_at_choice;

    // Follow the drain as the rules define it: a backlog starts when three answers wait at the
    // heads and lasts while two wait, and a drain is at most 32 new flits in a row
    bit         backlog_seen, composer_reset_before;
    int         drain_run;

    // Follow the answers that have waited a turn: a turn leaves them at the front of the queue and
    // every other new flit takes up to two, and no turn is due while any of them waits
    bit         carried_answer, expect_turn;
    int         turned;

    always @(posedge tx_clk) begin
      int answers, completions, requests, chunks, credits, ready_completions, ready_requests, ready;
      int limit, free;
      bit turn_rule, answer_rule, message_rule, data_wins;

      // The answer queue counts a word from the cycle that it is staged
      answers = int'(link.transmit.answer_heads.count) + int'(link.transmit.answer_heads.staged);
      backlog_seen = !composer_reset_before && (answers >= 3 || (backlog_seen && answers >= 2));
      composer_reset_before = link.transmit.composer_reset;
      if (link.transmit.composer_reset) begin
        drain_run = 0;
        carried_answer = 1'b0;
        turned = 0;
      end

      if (!link.transmit.boundary) begin
        heads_seen        = answers;
        backlog_at_choice = backlog_seen;
        completions = int'(link.transmit.completion_heads.count);
        requests    = int'(link.transmit.request_heads.count);
        chunks      = int'(link.transmit.chunk_one);
        credits     = $countones(link.transmit.device_credits);
        ready_completions = completions > 2 ? 2 : completions;
        ready_requests    = requests > credits ? credits : requests;
        ready = ready_completions + ready_requests > 2 ? 2 : ready_completions + ready_requests;
        others_at_choice = chunks > 0 || ready > 0;
        expect_drain = backlog_seen && drain_run < 32;
        turn_rule    = carried_answer && turned == 0 && (chunks > 0 || ready > 0) && !expect_drain;
        answer_rule  = !turn_rule && answers > 0;
        message_rule = !turn_rule && !answer_rule && (chunks > 0 || ready > 0);
        data_wins    = chunks > 0 && (ready == 0 ||
                       !(turn_rule ? link.transmit.turn_data_last : link.transmit.messages_data_last));
        expect_data  = (turn_rule || message_rule) && data_wins;
        expect_turn  = turn_rule;
        limit = turn_rule ? 1 : answer_rule ? 2 : 0;
        expect_answers = expect_data ? 0 : (answers > limit ? limit : answers);
        free = 2 - expect_answers;
        expect_completions = expect_data ? 0 : (ready_completions > free ? free : ready_completions);
        free -= expect_completions;
        expect_requests = expect_data ? 0 : (ready_requests > free ? free : ready_requests);
      end else if (link.transmit.decided == link.transmit.SEND_NEW) begin
        if (link.transmit.decided_data != expect_data || int'(link.transmit.decided_answers) != expect_answers ||
            int'(link.transmit.completion_pop) != expect_completions ||
            int'(link.transmit.request_pop) != expect_requests ||
            (link.transmit.decided_rule == link.transmit.RULE_DRAIN) != expect_drain) begin
          composer_errors[side]++;
          if (composer_errors[side] <= 5)
            $display("[%0t ns] side %0d: new flit took data %0d, %0d answers, %0d completions, %0d requests, rule %0d; rules give %0d, %0d, %0d, %0d, drain %0d",
                     $time / 1000, side, link.transmit.decided_data, link.transmit.decided_answers,
                     link.transmit.completion_pop, link.transmit.request_pop, link.transmit.decided_rule,
                     expect_data, expect_answers, expect_completions, expect_requests, expect_drain);
        end
        if ((link.transmit.decided_rule == link.transmit.RULE_TURN) != expect_turn) begin
          composer_errors[side]++;
          if (composer_errors[side] <= 5)
            $display("[%0t ns] side %0d: new flit by rule %0d, rules give a turn %0d", $time / 1000, side,
                     link.transmit.decided_rule, expect_turn);
        end
        if (link.transmit.decided_rule == link.transmit.RULE_TURN) turns_taken[side]++;
        if (expect_turn) turned = heads_seen - int'(link.transmit.decided_answers);
        else turned = turned > int'(link.transmit.decided_answers) ? turned - int'(link.transmit.decided_answers) : 0;
        carried_answer = link.transmit.decided_answers != 2'd0;

        // Count what each new flit carried while the rules saw a backlog at its choice, and every
        // such flit short of two answers that did not follow 32 two-answer flits
        if (backlog_watch[side] && backlog_at_choice) begin
          if (backlog_flits[side] == 0) backlog_first_ns[side] = $time / 1000;
          backlog_last_ns[side] = $time / 1000;
          backlog_flits[side]++;
          backlog_answers[side] += int'(link.transmit.decided_answers);
          backlog_chunks[side] += int'(link.transmit.decided_data);
          backlog_messages[side] += int'(link.transmit.completion_pop) + int'(link.transmit.request_pop);
          backlog_others_waiting[side] += int'(others_at_choice);
          if (link.transmit.decided_rule == link.transmit.RULE_TURN) begin
            backlog_turns[side]++;
            $display("[%0t ns] side %0d: turn after %0d drain flits with %0d answers waiting: %0d chunk, %0d messages",
                     $time / 1000, side, drain_run, heads_seen, link.transmit.decided_data,
                     int'(link.transmit.completion_pop) + int'(link.transmit.request_pop));
          end
          if (link.transmit.decided_answers != 2'd2 && drain_run < 32) backlog_short[side]++;
        end
        drain_run = expect_drain ? drain_run + 1 : 0;
        if (drain_run > drain_run_longest[side]) drain_run_longest[side] = drain_run;
      end
    end

    // Compare every replayed flit with its first copy
    //
    // At a boundary the frame register holds the flit built from the current choice, so the
    // choice tells a new flit from a replayed one.
    logic [127:16] first_copy [64];
    bit            copy_valid [64];

    always @(posedge tx_clk) begin
      logic [127:16] frame;
      logic [5:0]    number;
      frame = link.transmit.frame;
      frame[119:114] = '0;
      number = frame[125:120];
      if (link.transmit.boundary) begin
        if (link.transmit.chosen == link.transmit.SEND_NEW) begin
          first_copy[number] = frame;
          copy_valid[number] = 1'b1;
        end else if (link.transmit.chosen == link.transmit.SEND_REPLAYED) begin
          replays_compared[side]++;
          if (!copy_valid[number] || first_copy[number] != frame) begin
            replay_mismatches[side]++;
            if (replay_mismatches[side] <= 5)
              $display("[%0t ns] side %0d: flit %0d replayed as %h, first sent as %h", $time / 1000, side,
                       number, frame, first_copy[number]);
          end
        end
      end
    end

    // Count duplicates, replay requests and episode time-outs at the receiver
    always @(posedge rx_clk) begin
      if (link.receive.good_now && link.receive.decide_sequenced && !link.receive.sequence_match) duplicates_seen[side]++;
      if (link.receive.event_valid && link.receive.event_word.replay_send) replay_requests[side]++;
      if (link.receive.episode_timeout && !link.receive.lane_reset) episode_timeouts[side]++;
    end

    // Check the inbound time base as the engine sees it
    logic [31:0] time_last;
    always @(posedge eng_clk[side]) begin
      if (!eng_reset[side] && inbound_time[side] - time_last > 32'd2) begin
        time_errors[side]++;
        if (time_errors[side] <= 5)
          $display("[%0t ns] side %0d: inbound time moved from %0d to %0d in one cycle", $time / 1000, side,
                   time_last, inbound_time[side]);
      end
      time_last <= inbound_time[side];
    end

    // Watch the cycle rules that the receive timing relies on
    //
    // A block end picks outcomes registered a cycle before, so the search state must not change
    // in between. The phase check must hold the sample while it is low. The error window loads
    // a word read ahead from an address that must have held for two cycles. A deskewed byte is
    // handed on only when its delay line has refilled, a byte after the skew last moved.
    task automatic rule_error(input string text);
      timing_rule_errors[side]++;
      if (timing_rule_errors[side] <= 5) $display("[%0t ns] side %0d: %s", $time / 1000, side, text);
    endtask

    // Follow the error window with a list of the last 1,024 decisions, and check that the
    // receiver stops exactly one cycle after the step that brings the count to seventeen
    bit window_history [$];
    int window_bad_count;
    bit stop_expected;

    always @(posedge rx_clk) begin
      if (stop_expected != link.receive.error_pulse) begin
        stop_errors[side]++;
        if (stop_errors[side] <= 5)
          $display("[%0t ns] side %0d: error stop %0b, expected %0b with %0d errors in the window",
                   $time / 1000, side, link.receive.error_pulse, stop_expected, window_bad_count);
      end
      if (link.receive.error_pulse) stops_seen[side]++;
      stop_expected = 1'b0;
      if (link.receive.lane_reset) begin
        window_history.delete();
        window_bad_count = 0;
      end else if (link.receive.window_step) begin
        window_history.push_back(link.receive.window_bad);
        window_bad_count += int'(link.receive.window_bad);
        if (window_history.size() > 1024) window_bad_count -= int'(window_history.pop_front());
        stop_expected = link.receive.window_bad && window_bad_count == ERROR_LIMIT + 1;
      end
    end

    logic [1:0] streak_before [LANES];
    logic [2:0] offset_before [LANES], marker_slot_before [LANES], seen_slot_before [LANES];
    logic       seen_before [LANES], seen_same_before [LANES];
    logic       skew_before [LANES];
    logic [7:0] ahead_before;
    int         ahead_held;
    int         bytes_since_skew;

    always @(posedge rx_clk) begin
      if (link.receive.align.block_step)
        for (int lane = 0; lane < LANES; lane++) begin
          if (link.receive.align.streak[lane] !== streak_before[lane] ||
              link.receive.align.offset[lane] !== offset_before[lane] ||
              link.receive.align.marker_slot[lane] !== marker_slot_before[lane] ||
              link.receive.align.seen[lane] !== seen_before[lane] ||
              link.receive.align.seen_same[lane] !== seen_same_before[lane] ||
              link.receive.align.seen_slot[lane] !== seen_slot_before[lane])
            rule_error($sformatf("lane %0d search state changed between the last byte and its block end", lane));
        end
      if (link.receive.align.block_step) block_steps_seen[side]++;
      for (int lane = 0; lane < LANES; lane++) begin
        streak_before[lane]      = link.receive.align.streak[lane];
        offset_before[lane]      = link.receive.align.offset[lane];
        marker_slot_before[lane] = link.receive.align.marker_slot[lane];
        seen_before[lane]        = link.receive.align.seen[lane];
        seen_same_before[lane]   = link.receive.align.seen_same[lane];
        seen_slot_before[lane]   = link.receive.align.seen_slot[lane];
      end

      if (link.receive.align.shift_apply) begin
        phase_shifts_seen[side]++;
        if (link.receive.align.sample) rule_error("phase check held the sample while it was high");
      end

      ahead_held   = link.receive.ahead_address === ahead_before ? ahead_held + 1 : 0;
      ahead_before = link.receive.ahead_address;
      if (link.receive.window_step && link.receive.phase == 2'd3 && !link.receive.lane_reset) begin
        window_loads_seen[side]++;
        if (ahead_held < 2) rule_error($sformatf("error window word loaded %0d cycles after its address", ahead_held));
      end

      for (int lane = 0; lane < LANES; lane++)
        if (link.receive.align.skew[lane] !== skew_before[lane]) bytes_since_skew = 0;
      for (int lane = 0; lane < LANES; lane++) skew_before[lane] = link.receive.align.skew[lane];
      if (link.receive.align.byte_valid) begin
        if (link.receive.align.state == 2'd3) begin
          handed_on_seen[side]++;
          if (bytes_since_skew < 1) rule_error($sformatf("byte handed on %0d bytes after the skew moved", bytes_since_skew));
        end
        bytes_since_skew++;
      end
    end

    // Check the trace taps
    //
    // The transmit tap numbers every flit in order and marks the sequenced ones. Every flit with
    // a good CRC on the receive tap must be one of the last flits that the other side sent, and
    // an accepted one carries the count of flits accepted before it.
    task automatic tap_error(input string text);
      tap_errors[side]++;
      if (tap_errors[side] <= 5) $display("[%0t ns] side %0d: %s", $time / 1000, side, text);
    endtask

    always @(posedge tx_clk) begin
      if (tx_trace_valid && !eng_reset[side]) begin
        if (tx_trace_status[13:0] != 14'(tap_sent_count[side]))
          tap_error($sformatf("transmit tap index %0d, expected %0d", tx_trace_status[13:0], 14'(tap_sent_count[side])));
        if (!tx_trace_status[14]) tap_error("transmit tap without crc_good");
        // A training flit repeats one byte on every lane and is never sequenced
        if (tx_trace_status[15] != (tx_trace_flit[127:126] inside {FLIT_MSG, FLIT_DATA} &&
                                    tx_trace_flit != {16{tx_trace_flit[7:0]}}))
          tap_error($sformatf("transmit tap accepted %0d for type %0d", tx_trace_status[15], tx_trace_flit[127:126]));
        tap_sent[side][tap_sent_count[side] % TAP_HISTORY] = tx_trace_flit;
        tap_sent_count[side]++;
        if (tx_trace_status[15]) tap_sequenced[side]++;
      end
    end

    logic [31:0] tap_accepted;

    always @(posedge rx_clk) begin
      if (link.receive.rx_reset) tap_accepted <= '0;
      else if (rx_trace_valid) begin
        bit crc_ok, found;
        crc_ok = flit_crc(rx_trace_flit[127:16]) == rx_trace_flit[15:0];
        if (rx_trace_status[14] != crc_ok)
          tap_error($sformatf("receive tap crc_good %0d for a flit whose CRC %s", rx_trace_status[14],
                              crc_ok ? "matches" : "differs"));
        if (crc_ok) begin
          found = 1'b0;
          for (int i = 0; i < TAP_HISTORY && i < tap_sent_count[1 - side]; i++)
            if (tap_sent[1 - side][i] == rx_trace_flit) found = 1'b1;
          if (!found) tap_error($sformatf("receive tap shows %h, which the other side did not send lately", rx_trace_flit));
          tap_received_good[side]++;
        end
        if (rx_trace_status[15]) begin
          if (rx_trace_status[13:0] != tap_accepted[13:0])
            tap_error($sformatf("receive tap index %0d, expected %0d", rx_trace_status[13:0], tap_accepted[13:0]));
          tap_accepted <= tap_accepted + 32'd1;
          tap_received_accepted[side]++;
        end
      end
    end

    // Watch the replay window and the snoop budget. A new flit sent while 63 are outstanding
    // would make 64, which the 6-bit count shows as none, so it is caught as it leaves.
    always @(posedge tx_clk) begin
      int open;
      open = int'(link.transmit.outstanding);
      if (open > outstanding_max[side]) outstanding_max[side] = open;
      if (link.transmit.new_sent && open == REPLAY_WINDOW) window_overruns[side]++;
    end

    always @(posedge rx_clk) begin
      int open;
      open = int'($signed(link.receive.snoops_accepted - link.receive.answers_sent));
      if (open > snoops_open_max[side]) snoops_open_max[side] = open;
    end
  end

  // Helpers
  function automatic bit link_up(input int side);
    return link_status[side][1];
  endfunction

  task automatic wait_up(input int limit_ns, output bit ok);
    int waited;
    waited = 0;
    while (!(link_up(0) && link_up(1)) && waited < limit_ns) begin
      #100000;
      waited += 100;
    end
    ok = link_up(0) && link_up(1);
  endtask

  function automatic bit drained();
    for (int side = 0; side < 2; side++)
      if (expected_messages[side].size() != 0 || expected_free[side].size() != 0 || expected_answers[side].size() != 0 ||
          expected_chunks[side].size() != 0 || backlog[side].size() != 0 || credits_owed[side] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain(input string name);
    int waited;
    traffic[0] = 1'b0;
    traffic[1] = 1'b0;
    waited = 0;
    while (!drained() && waited < 60000) begin
      #100000;
      waited += 100;
    end
    #1000000;
    if (!drained())
      for (int side = 0; side < 2; side++)
        $display("[%0t ns] side %0d still waits for %0d requests, %0d messages, %0d answers, %0d chunks, %0d to answer, %0d credits",
                 $time / 1000, side, expected_messages[side].size(), expected_free[side].size(), expected_answers[side].size(),
                 expected_chunks[side].size(), backlog[side].size(), credits_owed[side]);
    check(drained() && errors == 0, {name, ": every item delivered once and in order"});
  endtask

  // Flip one bit on a random lane, or on one lane when given, so that close flips land in
  // different flits although the lanes are skewed
  task automatic inject(input int direction, input int count, input int spacing_ns, input int fixed_lane = -1);
    for (int i = 0; i < count; i++) begin
      int lane;
      lane = fixed_lane >= 0 ? fixed_lane : int'($urandom % LANES);
      #(spacing_ns * 1000);
      corrupt[direction][lane] = 1'b1;
      #(UNIT_INTERVAL);
      corrupt[direction][lane] = 1'b0;
    end
  endtask

  function automatic int resets(input int side);
    return int'(link_resets[side][27:0]);
  endfunction

  function automatic int cause(input int side);
    return int'(link_resets[side][31:28]);
  endfunction

  // Check the CRC slices against the bit-serial CRC
  task automatic check_crc();
    logic [71:0]  text;
    logic [15:0]  serial;
    logic [111:0] covered;
    logic [15:0]  sliced;
    bit           same;
    bit           lanes_same;
    text = "123456789";
    serial = 16'hFFFF;
    for (int i = 71; i >= 0; i--) serial = crc16_update(serial, text[i]);
    check(serial == 16'h29B1, "CRC: check value 0x29B1 for the string 123456789");
    same = 1'b1;
    lanes_same = 1'b1;
    for (int trial = 0; trial < 1000; trial++) begin
      covered = {$urandom, $urandom, $urandom, 16'($urandom)};
      sliced = link_pkg::CRC_START_TERM;
      for (int slice = 0; slice < link_pkg::CRC_SLICES; slice++) sliced ^= link_pkg::crc_slice(covered, slice);
      if (sliced != flit_crc(covered)) same = 1'b0;
      sliced = link_pkg::CRC_START_TERM;
      for (int lane = 2; lane < LANES; lane++) sliced ^= link_pkg::crc_lane(covered[8 * (lane - 2) +: 8], lane);
      if (sliced != flit_crc(covered)) lanes_same = 1'b0;
    end
    check(same, "CRC: eight slices agree with the bit-serial CRC on 1,000 random flits");
    check(lanes_same, "CRC: the shares of lanes 2 to 15 agree with the bit-serial CRC on 1,000 random flits");
  endtask

  // Test sequence
  initial begin
    bit ok;
    int resets_before [2];
    int crc_before [2];
    int replays_before [2];
    int causes [2];
    logic [31:0] time_before [2];
    int delivered_before, chunks_before, answers_before;

    for (int side = 0; side < 2; side++) begin
      hold_flits[side] = 1'b0;
      hold_answers[side] = 1'b0;
      hold_off[side] = 1'b0;
      traffic[side] = 1'b0;
      link_reset_request[side] = 1'b0;
      snoop_percent[side] = side == 0 ? 20 : 0;
      credits_owed[side] = 0;
      credits_returned[side] = 0;
      credit_pulses_seen[side] = 0;
      requests_open[side] = 0;
      requests_open_max[side] = 0;
      snoops_open_max[side] = 0;
      outstanding_max[side] = 0;
      replay_mismatches[side] = 0;
      replays_compared[side] = 0;
      duplicates_seen[side] = 0;
      replay_requests[side] = 0;
      episode_timeouts[side] = 0;
      time_errors[side] = 0;
      timing_rule_errors[side] = 0;
      block_steps_seen[side] = 0;
      phase_shifts_seen[side] = 0;
      window_loads_seen[side] = 0;
      handed_on_seen[side] = 0;
      completions_delivered[side] = 0;
      composer_errors[side] = 0;
      stop_errors[side] = 0;
      stops_seen[side] = 0;
      window_overruns[side] = 0;
      turns_taken[side] = 0;
      chunks_delivered[side] = 0;
      backlog_watch[side] = 1'b0;
      backlog_flits[side] = 0;
      backlog_answers[side] = 0;
      backlog_turns[side] = 0;
      backlog_chunks[side] = 0;
      backlog_messages[side] = 0;
      backlog_short[side] = 0;
      backlog_others_waiting[side] = 0;
      drain_run_longest[side] = 0;
      hold_credits[side] = 1'b0;
      eng_reset[side] = 1'b1;
    end

    // Skew the lanes of both directions by up to the specification's 8 bits, fractions kept inside
    for (int d = 0; d < 2; d++)
      for (int lane = 0; lane < LANES; lane++) begin
        lane_delay[d][lane] = 2000 + ($urandom % (SKEW_LIMIT + 1)) * UNIT_INTERVAL + ($urandom % 5) * 40 - 80;
        if (lane_delay[d][lane] < 2000) lane_delay[d][lane] = 2000;
        if (lane_delay[d][lane] > 2000 + SKEW_LIMIT * UNIT_INTERVAL) lane_delay[d][lane] = 2000 + SKEW_LIMIT * UNIT_INTERVAL;
      end
    lane_delay[0][3] = 2000;
    lane_delay[0][9] = 2000 + SKEW_LIMIT * UNIT_INTERVAL;
    lane_delay[1][0] = 2000 + SKEW_LIMIT * UNIT_INTERVAL;
    lane_delay[1][15] = 2000;
    $display("[%0t ns] lane delays set, up to %0d bits apart", $time / 1000, SKEW_LIMIT);
    check_crc();

    #2000000;
    eng_reset[0] = 1'b0;
    #300000;
    eng_reset[1] = 1'b0;

    // Training
    wait_up(40000, ok);
    check(ok, "training: both sides up with lanes skewed by up to 8 bits");
    check(link_status[0][7:4] == 4'(SKEW_LIMIT) && link_status[1][7:4] == 4'(SKEW_LIMIT) && !link_status[0][3] &&
          !link_status[1][3],
          $sformatf("training: LINK_STATUS reports lane skews of %0d and %0d bits, none refused",
                    link_status[0][7:4], link_status[1][7:4]));
    check(resets(0) == 0 && resets(1) == 0, "training: no link reset during first training");

    // Clean traffic
    $display("[%0t ns] clean traffic", $time / 1000);
    traffic[0] = 1'b1;
    traffic[1] = 1'b1;
    #20000000;
    drain("clean traffic");
    check(rx_crc_errors[0] == 0 && rx_crc_errors[1] == 0, "clean traffic: no CRC error");
    check(rx_flits[0] > 200 && rx_flits[1] > 200, "sequence wrap: more than 200 flits each way");
    check(credit_pulses_seen[0] == credits_returned[1] && credit_pulses_seen[1] == credits_returned[0],
          "credits: every returned device-request credit reaches the other side");
    check(requests_open_max[0] <= DEV_REQ_CREDITS && requests_open_max[1] <= DEV_REQ_CREDITS,
          "credits: never more than 16 device requests open");

    // Inbound time base on an idle link
    time_before[0] = inbound_time[0];
    time_before[1] = inbound_time[1];
    #4000000;
    $display("[%0t ns] inbound time advanced by %0d and %0d in 4 us of idle flits", $time / 1000,
             inbound_time[0] - time_before[0], inbound_time[1] - time_before[1]);
    check(inbound_time[0] - time_before[0] inside {[32'd295 : 32'd305]} &&
          inbound_time[1] - time_before[1] inside {[32'd295 : 32'd305]},
          "inbound time: idle flits counted, 300 in 4 us");
    check(inbound_time[0] >= rx_flits[0] && inbound_time[1] >= rx_flits[1],
          "inbound time: at least the accepted flits");
    check(time_errors[0] == 0 && time_errors[1] == 0, "inbound time: no step back or jump in eng_clk so far");

    // Completions pass device requests that wait for credit
    $display("[%0t ns] device-request credits withheld", $time / 1000);
    hold_credits[1] = 1'b1;
    traffic[0] = 1'b1;
    #4000000;
    delivered_before = completions_delivered[1];
    #2000000;
    $display("[%0t ns] %0d requests open, %0d completions delivered in 2 us", $time / 1000, requests_open[1],
             completions_delivered[1] - delivered_before);
    check(requests_open[1] == DEV_REQ_CREDITS && completions_delivered[1] - delivered_before > 20,
          "composer: completions keep moving while every device-request credit is taken");
    hold_credits[1] = 1'b0;
    drain("credits withheld");

    // Chunks and messages keep moving beside a stream of answers
    $display("[%0t ns] answers beside chunks and completions", $time / 1000);
    snoop_percent[0] = 100;
    traffic[0] = 1'b1;
    traffic[1] = 1'b1;
    #2000000;
    delivered_before = completions_delivered[0];
    chunks_before = chunks_delivered[0];
    answers_before = int'(snoops_answered[1]);
    #4000000;
    $display("[%0t ns] side 1 sent %0d answers, %0d chunks and %0d completions in 4 us", $time / 1000,
             int'(snoops_answered[1]) - answers_before, chunks_delivered[0] - chunks_before,
             completions_delivered[0] - delivered_before);
    check(int'(snoops_answered[1]) - answers_before > 100 && chunks_delivered[0] - chunks_before > 20 &&
          completions_delivered[0] - delivered_before > 20,
          "composer: chunks and completions take turns with a stream of answers");
    snoop_percent[0] = 20;
    drain("answers beside chunks");

    // Answer backlog beside chunks and messages
    //
    // Side 0 refuses side 1's flits while its snoops keep coming, so side 1's answers fill the
    // answer queue behind a full window up to the snoop budget, and its chunks and messages wait
    // as well. Once side 0 takes flits again the backlog must leave at two answers a flit.
    $display("[%0t ns] answer backlog behind a full window", $time / 1000);
    snoop_percent[0] = 100;
    traffic[0] = 1'b1;
    traffic[1] = 1'b1;
    #2000000;
    snoops_open_max[1] = 0;
    hold_off[0] = 1'b1;
    #3000000;
    backlog_watch[1] = 1'b1;
    hold_off[0] = 1'b0;
    #3000000;
    backlog_watch[1] = 1'b0;
    $display("[%0t ns] side 1 backlog from %0d to %0d ns: %0d flits (%0d with a chunk or message waiting), %0d answers, %0d turns, %0d chunks, %0d messages, %0d flits short of two answers",
             $time / 1000, backlog_first_ns[1], backlog_last_ns[1], backlog_flits[1], backlog_others_waiting[1],
             backlog_answers[1], backlog_turns[1], backlog_chunks[1], backlog_messages[1], backlog_short[1]);
    check(snoops_open_max[1] >= SNOOP_BUDGET,
          $sformatf("answer backlog: %0d snoops open at side 1 behind the full window", snoops_open_max[1]));
    check(backlog_flits[1] >= 28 && backlog_answers[1] >= 56 && backlog_short[1] == 0 &&
          backlog_others_waiting[1] == backlog_flits[1],
          $sformatf("answer backlog: %0d answers in %0d flits, two in every flit, chunks and messages waiting",
                    backlog_answers[1], backlog_flits[1]));
    delivered_before = completions_delivered[0];
    chunks_before = chunks_delivered[0];
    answers_before = int'(snoops_answered[1]);
    #2000000;
    $display("[%0t ns] side 1 sent %0d answers, %0d chunks and %0d completions in 2 us after the drain", $time / 1000,
             int'(snoops_answered[1]) - answers_before, chunks_delivered[0] - chunks_before,
             completions_delivered[0] - delivered_before);
    check(chunks_delivered[0] - chunks_before > 10 && completions_delivered[0] - delivered_before > 10,
          "answer backlog: chunks and completions keep moving after the drain");
    snoop_percent[0] = 20;
    drain("answer backlog");

    // CRC errors both ways
    $display("[%0t ns] CRC errors both ways", $time / 1000);
    for (int side = 0; side < 2; side++) begin
      crc_before[side] = int'(rx_crc_errors[side]);
      replays_before[side] = int'(tx_replays[side]);
      resets_before[side] = resets(side);
    end
    traffic[0] = 1'b1;
    traffic[1] = 1'b1;
    fork
      inject(0, 10, 700);
      inject(1, 10, 650);
    join
    #2000000;
    drain("CRC errors");
    check(int'(rx_crc_errors[1]) - crc_before[1] >= 10 && int'(rx_crc_errors[0]) - crc_before[0] >= 10,
          "CRC errors: every injected error counted");
    check(int'(tx_replays[0]) > replays_before[0] && int'(tx_replays[1]) > replays_before[1],
          "CRC errors: both transmitters replayed");
    check(resets(0) == resets_before[0] && resets(1) == resets_before[1], "CRC errors: no link reset");
    check(replays_compared[0] > 0 && replays_compared[1] > 0 && replay_mismatches[0] == 0 && replay_mismatches[1] == 0,
          "CRC errors: every replayed flit equals its first copy");

    // Window full
    $display("[%0t ns] window full", $time / 1000);
    outstanding_max[0] = 0;
    hold_off[1] = 1'b1;
    traffic[0] = 1'b1;
    #6000000;
    check(outstanding_max[0] == REPLAY_WINDOW && window_overruns[0] == 0 && window_overruns[1] == 0,
          $sformatf("window full: 63 flits outstanding and no more (%0d and %0d sent beyond)",
                    window_overruns[0], window_overruns[1]));
    check(rx_refused[1] > 0, "window full: refused flits counted");
    hold_off[1] = 1'b0;
    drain("window full");

    // Snoop budget
    $display("[%0t ns] snoop budget", $time / 1000);
    snoop_percent[0] = 100;
    snoops_open_max[1] = 0;
    hold_answers[1] = 1'b1;
    traffic[0] = 1'b1;
    #6000000;
    check(snoops_open_max[1] >= SNOOP_BUDGET && snoops_open_max[1] <= ANSWER_DEPTH,
          $sformatf("snoop budget: open snoops reach %0d, within 56 to 64", snoops_open_max[1]));
    hold_answers[1] = 1'b0;
    drain("snoop budget");
    snoop_percent[0] = 20;

    // Flit FIFO full
    $display("[%0t ns] engine stops taking flits", $time / 1000);
    hold_flits[1] = 1'b1;
    traffic[0] = 1'b1;
    #4000000;
    hold_flits[1] = 1'b0;
    drain("flit FIFO full");

    // Forwarded clock removed and restored
    $display("[%0t ns] forwarded clock removed", $time / 1000);
    resets_before[0] = resets(0);
    resets_before[1] = resets(1);
    traffic[0] = 1'b1;
    traffic[1] = 1'b1;
    #3000000;
    fclk_enable[0] = 1'b0;
    #1000000;
    time_before[1] = inbound_time[1];
    #3000000;
    check(inbound_time[1] == time_before[1], "clock lost: inbound time stops while the link is down");
    check(!link_up(1), "clock lost: link down on the receiving side");
    check(cause(1) == 1 && resets(1) == resets_before[1] + 1, "clock lost: one link reset with cause 1");
    fclk_enable[0] = 1'b1;
    $display("[%0t ns] forwarded clock restored", $time / 1000);
    wait_up(40000, ok);
    check(ok, "clock restored: both sides up again");
    check(resets(0) > resets_before[0], "clock restored: the other side retrained too");
    #5000000;
    drain("clock removed and restored");

    // Short clock losses in mid-traffic, as a bridge glitch would cause
    $display("[%0t ns] forwarded clock removed twice for 1.5 us", $time / 1000);
    for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
      traffic[0] = 1'b1;
      traffic[1] = 1'b1;
      #4000000;
      fclk_enable[1] = 1'b0;
      #1500700;
      fclk_enable[1] = 1'b1;
      wait_up(40000, ok);
      check(ok, "short clock loss: both sides up again");
    end
    #4000000;
    drain("short clock losses");

    // A gap of four flit times in the forwarded clock, too short for a link reset. The flits in
    // the gap are lost, so the receiver must ask for them.
    $display("[%0t ns] forwarded clock stopped for four flit times", $time / 1000);
    resets_before[1] = resets(1);
    traffic[0] = 1'b1;
    traffic[1] = 1'b1;
    #3000000;
    @(negedge wire_fclk[0]);
    fclk_enable[0] = 1'b0;
    repeat (16) @(negedge wire_fclk[0]);
    fclk_enable[0] = 1'b1;
    #3000000;
    drain("clock gap");
    check(resets(1) == resets_before[1], "clock gap: no link reset");

    // Sixteen errors, then sixteen more after the first have left the window of 1,024 flits.
    // The clock gap above left errors of its own, so they are let out of the window first.
    $display("[%0t ns] two groups of 16 errors, 16 us apart", $time / 1000);
    traffic[0] = 1'b1;
    traffic[1] = 1'b1;
    #16000000;
    resets_before[1] = resets(1);
    crc_before[1] = int'(rx_crc_errors[1]);
    inject(0, 16, 150, 5);
    #16000000;
    inject(0, 16, 150, 5);
    #2000000;
    check(int'(rx_crc_errors[1]) - crc_before[1] > ERROR_LIMIT && resets(1) == resets_before[1],
          $sformatf("error rate: %0d errors in two windows, no link reset", int'(rx_crc_errors[1]) - crc_before[1]));
    drain("errors in two windows");

    // Error rate
    $display("[%0t ns] error burst", $time / 1000);
    resets_before[1] = resets(1);
    traffic[0] = 1'b1;
    traffic[1] = 1'b1;
    inject(0, 20, 20, 5);
    #3000000;
    check(resets(1) > resets_before[1] && cause(1) == 2, "error rate: link reset with cause 2");
    wait_up(40000, ok);
    check(ok, "error rate: link up again");
    drain("error rate");

    // Register request
    $display("[%0t ns] link reset by register", $time / 1000);
    resets_before[0] = resets(0);
    traffic[0] = 1'b1;
    traffic[1] = 1'b1;
    #2000000;
    @(posedge eng_clk[0]) link_reset_request[0] <= 1'b1;
    @(posedge eng_clk[0]) link_reset_request[0] <= 1'b0;
    #3000000;
    check(resets(0) == resets_before[0] + 1 && cause(0) == 4, "register: one link reset with cause 4");
    wait_up(40000, ok);
    check(ok, "register: link up again");
    drain("register reset");

    // Lane skew past the specification's figure into side 1, then back at the figure
    for (int trial = 0; trial < 3; trial++) begin
      int apart;
      apart = trial == 0 ? SKEW_LIMIT + 1 : trial == 1 ? 2 * SKEW_LIMIT : SKEW_LIMIT;
      $display("[%0t ns] lanes into side 1 set %0d bits apart, link reset by register", $time / 1000, apart);
      for (int lane = 0; lane < LANES; lane++) lane_delay[0][lane] = 2000 + (lane * apart / (LANES - 1)) * UNIT_INTERVAL;
      traffic[0] = 1'b1;
      traffic[1] = 1'b1;
      #1000000;
      @(posedge eng_clk[1]) link_reset_request[1] <= 1'b1;
      @(posedge eng_clk[1]) link_reset_request[1] <= 1'b0;
      if (apart > SKEW_LIMIT) begin
        #40000000;
        check(!link_status[1][0] && link_status[1][3] && link_status[1][7:4] >= 4'(apart > 15 ? 15 : apart),
              $sformatf("skew %0d bits: receiver of side 1 refuses to train, LINK_STATUS %08h reports %0d bits",
                        apart, link_status[1], link_status[1][7:4]));
      end else begin
        wait_up(40000, ok);
        check(ok && !link_status[1][3] && link_status[1][7:4] == 4'(apart),
              $sformatf("skew %0d bits: link up again, LINK_STATUS %08h reports %0d bits", apart, link_status[1],
                        link_status[1][7:4]));
        drain("skew at the figure");
      end
    end

    // Every device-request credit must be back at its transmitter once the traffic has drained,
    // link resets included
    #5000000;
    $display("[%0t ns] device-request credits held by the transmitters: %0d and %0d of %0d", $time / 1000,
             $countones(sides[0].link.transmit.device_credits), $countones(sides[1].link.transmit.device_credits),
             DEV_REQ_CREDITS);
    check(sides[0].link.transmit.device_credits == '1 && sides[1].link.transmit.device_credits == '1,
          "credits: every device-request credit returned to its transmitter");

    // Replays and replay requests over the whole run
    $display("[%0t ns] replayed flits compared %0d and %0d, duplicates received %0d and %0d", $time / 1000,
             replays_compared[0], replays_compared[1], duplicates_seen[0], duplicates_seen[1]);
    $display("[%0t ns] replay requests %0d and %0d, episode time-outs %0d and %0d", $time / 1000,
             replay_requests[0], replay_requests[1], episode_timeouts[0], episode_timeouts[1]);
    check(replays_compared[0] > 0 && replays_compared[1] > 0 && replay_mismatches[0] == 0 && replay_mismatches[1] == 0,
          "replay: every replayed flit equals its first copy");
    for (int side = 0; side < 2; side++)
      causes[side] = int'(rx_crc_errors[side]) + int'(rx_refused[side]) + episode_timeouts[side] + resets(side);
    check(replay_requests[0] <= causes[0] && replay_requests[1] <= causes[1],
          $sformatf("receiver: replay requests %0d and %0d within their causes %0d and %0d",
                    replay_requests[0], replay_requests[1], causes[0], causes[1]));
    check(duplicates_seen[0] + duplicates_seen[1] > 0, "receiver: duplicates arrived and were dropped");
    check(time_errors[0] == 0 && time_errors[1] == 0, "inbound time: never moves backwards or jumps in eng_clk");
    $display("[%0t ns] receive rules watched: block ends %0d and %0d, phase shifts %0d and %0d, window loads %0d and %0d, bytes handed on %0d and %0d",
             $time / 1000, block_steps_seen[0], block_steps_seen[1], phase_shifts_seen[0], phase_shifts_seen[1],
             window_loads_seen[0], window_loads_seen[1], handed_on_seen[0], handed_on_seen[1]);
    check(timing_rule_errors[0] == 0 && timing_rule_errors[1] == 0 && block_steps_seen[0] > 0 && block_steps_seen[1] > 0 &&
          phase_shifts_seen[0] + phase_shifts_seen[1] > 0 && window_loads_seen[0] > 0 && window_loads_seen[1] > 0 &&
          handed_on_seen[0] > 0 && handed_on_seen[1] > 0,
          "receive: search state held to each block end, phase shifts on a low sample, window words read ahead, delay lines refilled");
    $display("[%0t ns] error stops %0d and %0d", $time / 1000, stops_seen[0], stops_seen[1]);
    check(stop_errors[0] == 0 && stop_errors[1] == 0 && stops_seen[0] + stops_seen[1] > 0,
          "error window: the receiver stops exactly at the seventeenth error in 1,024 flits");
    $display("[%0t ns] composer turns %0d and %0d", $time / 1000, turns_taken[0], turns_taken[1]);
    check(composer_errors[0] == 0 && composer_errors[1] == 0 && turns_taken[0] + turns_taken[1] > 0,
          "composer: every new flit follows the rules, turns included");

    $display("[%0t ns] trace taps: sent %0d and %0d (sequenced %0d and %0d), received good %0d and %0d, accepted %0d and %0d",
             $time / 1000, tap_sent_count[0], tap_sent_count[1], tap_sequenced[0], tap_sequenced[1],
             tap_received_good[0], tap_received_good[1], tap_received_accepted[0], tap_received_accepted[1]);
    check(tap_errors[0] == 0 && tap_errors[1] == 0 && tap_received_accepted[0] == int'(rx_flits[0]) &&
          tap_received_accepted[1] == int'(rx_flits[1]) && tap_sequenced[0] > 0 && tap_sequenced[1] > 0,
          "trace taps: every flit sent numbered, every good flit received was sent, accepted flits counted");

    $display("[%0t ns] snoop latency maximum %0d and %0d tx_clk cycles", $time / 1000,
             snoop_latency_max[0], snoop_latency_max[1]);
    $display("[%0t ns] flits %0d and %0d, CRC errors %0d and %0d, replays %0d and %0d, link resets %0d and %0d",
             $time / 1000, rx_flits[0], rx_flits[1], rx_crc_errors[0], rx_crc_errors[1],
             tx_replays[0], tx_replays[1], resets(0), resets(1));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a hung run
  initial begin
    #400000000;
    $display("[%0t ns] FAIL: time limit reached", $time / 1000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
