// Receive link

module link_receive
  import mantelet_pkg::*;
  import link_pkg::*;
(
  input  logic         rx_clk,
  input  logic         rx_reset,
  input  logic         rx_gear_reset,
  input  logic [63:0]  lane_nibbles,

  // transmit time base and answers sent, synchronized into rx_clk
  input  logic [15:0]  time_base,
  input  logic [15:0]  answers_sent,

  // link events to the transmit link
  output logic         event_valid,
  output link_event_t  event_word,
  input  logic [4:0]   event_free,

  // engine side
  input  logic         eng_clk,
  input  logic         eng_reset,
  output logic         flit_valid,
  input  logic         flit_ready,
  output rx_flit_t     flit,
  input  logic         hold_off,

  // receive state in rx_clk for the transmit link
  output logic         trained,
  output logic         peer_trained = 1'b0,

  // trace tap in rx_clk
  output logic         trace_valid,
  output logic [127:0] trace_flit,
  output logic [15:0]  trace_status,

  // status in eng_clk
  output logic         device_credit_returned,
  output logic         error_rate_exceeded,
  output logic         bridge_training,
  output logic         clock_tick_seen,
  output logic [31:0]  accepted_count,
  output logic [31:0]  crc_error_count,
  output logic [31:0]  refused_count,
  output logic [31:0]  inbound_time,
  output logic [13:0]  receive_status
);

  localparam int ERROR_LIMIT = 16;
  localparam int ERROR_WINDOW = 1024;
  localparam int FIFO_MARGIN = 8;
  localparam int EVENT_MARGIN = 4;

  // Copy the card reset for each group of consumers
  //
  // One register would drive every group along the tall receive strip, so each group takes a
  // copy of its own beside its logic. Every copy, the lane reset included, is one stage after
  // rx_reset, so the whole receive side leaves the card reset in the same cycle. Each copy is
  // kept, because synthesis would otherwise merge registers with one input. The card reset sets
  // every copy at once, because rx_clk may be stopped when it comes.
  /* verilator lint_off PROCASSINIT */
  logic lane_reset = 1'b1;
  logic counter_reset = 1'b1;
  logic crossing_reset = 1'b1;
  logic fifo_reset_write = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge rx_clk or posedge rx_reset)
    if (rx_reset) lane_reset <= 1'b1;
    else lane_reset <= rx_gear_reset;

  (* keep *) always_ff @(posedge rx_clk or posedge rx_reset)
    if (rx_reset) counter_reset <= 1'b1;
    else counter_reset <= 1'b0;

  (* keep *) always_ff @(posedge rx_clk or posedge rx_reset)
    if (rx_reset) crossing_reset <= 1'b1;
    else crossing_reset <= 1'b0;

  (* keep *) always_ff @(posedge rx_clk or posedge rx_reset)
    if (rx_reset) fifo_reset_write <= 1'b1;
    else fifo_reset_write <= 1'b0;

  // Align and deskew the lanes
  logic         aligned_valid;
  logic [127:0] aligned_flit;
  logic [15:0]  lane_crc [2:15];
  logic [15:0]  lane_marker, lane_untrained, lane_trained;
  logic [3:0]   lane_spread;
  logic [3:0]   lane_skew;
  logic         skew_refused;

  link_align align (
    .rx_clk, .reset(lane_reset), .lane_nibbles,
    .flit_valid(aligned_valid), .flit(aligned_flit), .flit_crc_part(lane_crc),
    .flit_marker(lane_marker), .flit_untrained(lane_untrained), .flit_trained(lane_trained), .trained,
    .lane_spread, .lane_skew, .skew_refused);

  // Check stage 1: CRC value, training patterns and snoop count
  //
  // The lane shares are summed in one cycle. Each check bit is the XOR of 14 registers and the
  // start term, two LUT levels.
  logic         check_valid;
  logic [127:0] check_frame;
  logic [15:0]  crc_value;
  logic         check_marker, check_untrained, check_trained;
  logic [1:0]   check_snoops;

  always_ff @(posedge rx_clk) begin
    check_valid <= aligned_valid && !lane_reset;
    if (aligned_valid) begin
      logic [15:0] sum;
      sum = CRC_START_TERM;
      for (int lane = 2; lane < 16; lane++) sum ^= lane_crc[lane];
      check_frame     <= aligned_flit;
      crc_value       <= sum;
      check_marker    <= &lane_marker;
      check_untrained <= &lane_untrained;
      check_trained   <= &lane_trained;
      check_snoops    <= aligned_flit[127:126] != FLIT_MSG ? 2'd0 :
                         2'(aligned_flit[111:108] >= OP_SNP_DATA && aligned_flit[111:108] <= OP_SNP_CUR) +
                         2'(aligned_flit[63:60] >= OP_SNP_DATA && aligned_flit[63:60] <= OP_SNP_CUR);
    end
  end

  // Check stage 2: CRC and sequence comparison
  logic         decide_valid;
  // Bit 112 (CR_REQ) is zero inbound and the CRC is checked a stage earlier.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:16] decide_frame;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  decide_crc;
  logic         crc_good, sequence_match, decide_sequenced;
  logic         decide_training, decide_untrained, decide_trained;
  logic [1:0]   decide_snoops;
  logic [5:0]   expected;
  logic [5:0]   expected_next;
  logic         act_accept;

  always_ff @(posedge rx_clk) begin
    decide_valid <= check_valid && !lane_reset;
    if (check_valid) begin
      decide_frame     <= check_frame[127:16];
      decide_crc       <= check_frame[15:0];
      crc_good         <= crc_value == check_frame[15:0];
      sequence_match   <= check_frame[125:120] == (act_accept ? expected_next : expected);
      decide_sequenced <= check_frame[127:126] == FLIT_MSG || check_frame[127:126] == FLIT_DATA;
      decide_training  <= check_marker | check_untrained | check_trained;
      decide_untrained <= check_untrained;
      decide_trained   <= check_trained;
      decide_snoops    <= check_snoops;
    end
  end

  // Refuse rules
  logic [15:0] snoops_accepted;
  logic [15:0] snoops_open;
  logic        budget_spent;
  logic        hold_off_seen;
  logic        refusing;
  logic [5:0]  flit_free;
  logic        fifo_ready;

  cdc_bit_sync hold_sync (.clock(rx_clk), .in(hold_off), .out(hold_off_seen));

  // The count and the comparison are registered, and the margin of 8 covers the delay.
  always_ff @(posedge rx_clk) begin
    snoops_open  <= snoops_accepted - answers_sent;
    budget_spent <= $signed(snoops_open) >= 16'(SNOOP_BUDGET);
    refusing     <= budget_spent || flit_free < 6'(FIFO_MARGIN) || !fifo_ready || hold_off_seen ||
                    event_free < 5'(EVENT_MARGIN);
  end

  // Decide on each flit
  logic        up;
  logic        stopped;
  logic        episode;
  logic [6:0]  episode_flits;
  logic [9:0]  window_position;
  logic        window_full;
  logic [4:0]  window_errors;
  logic        error_leaving;
  logic        window_step;
  logic        window_bad;
  logic        window_at_limit;
  logic        accept;
  logic        refuse;
  logic        good;
  logic        normal;
  logic        episode_start;
  logic        episode_timeout;
  logic [1:0]  kind;
  logic [15:0] stamp;
  logic        error_pulse = 1'b0;
  logic        training_pulse = 1'b0;
  logic [31:0] accepted_local, crc_errors, refused;

  // Watch for a missing forwarded clock
  //
  // The transmit time base runs on its own clock, so it moves one step per rx_clk cycle give or
  // take one. A jump of more than three steps means rx_clk stopped for at least a flit time.
  logic [15:0] time_last;
  logic        clock_gap;
  logic        gap_pending;

  always_ff @(posedge rx_clk) begin
    stamp     <= time_base;
    time_last <= stamp;
    clock_gap <= stamp - time_last > 16'd3;
  end

  // Classify each flit in the cycle that it is decided
  //
  // The state that the classes depend on changes only in the act cycle after, and flits are two
  // cycles apart, so the next flit is classified against the updated state. A good flit with
  // another number is only a duplicate of a replay that was asked for twice, so it is dropped
  // without opening an episode.
  logic normal_now, good_now, accept_now, refuse_now, start_now, timeout_now, caught_up_now;
  logic act_valid, act_normal, act_good, act_refuse, act_start, act_timeout, act_caught_up;
  logic act_training, act_untrained, act_trained;
  logic [1:0] act_snoops;
  logic [127:126] act_header;

  assign normal_now  = decide_valid && !stopped && !decide_training && (up || crc_good);
  assign good_now    = normal_now && crc_good;
  assign accept_now  = good_now && decide_sequenced && sequence_match && !refusing;
  assign refuse_now  = good_now && decide_sequenced && sequence_match && refusing;
  assign start_now   = !episode && ((normal_now && !crc_good) || refuse_now || (decide_valid && gap_pending));
  assign timeout_now = episode && episode_flits == 7'd127 && decide_valid;

  // A good IDLE that names the expected number shows that nothing sequenced is missing
  assign caught_up_now = good_now && decide_frame[127:126] == FLIT_IDLE && sequence_match;

  always_ff @(posedge rx_clk) begin
    act_valid     <= decide_valid && !stopped && !lane_reset;
    act_normal    <= normal_now && !lane_reset;
    act_good      <= good_now && !lane_reset;
    act_accept    <= accept_now && !lane_reset;
    act_refuse    <= refuse_now && !lane_reset;
    act_start     <= start_now && !lane_reset;
    act_timeout   <= timeout_now && !lane_reset;
    act_caught_up <= caught_up_now && !lane_reset;
    act_training  <= decide_training;
    act_untrained <= decide_untrained;
    act_trained   <= decide_trained;
    act_snoops    <= decide_snoops;
    act_header    <= decide_frame[127:126];
  end

  assign kind      = act_header[127:126];
  assign normal    = act_normal;
  assign good      = act_good;
  assign accept    = act_accept;
  assign refuse    = act_refuse;
  assign episode_start   = act_start;
  assign episode_timeout = act_timeout;

  always_ff @(posedge rx_clk) begin
    error_pulse    <= 1'b0;
    training_pulse <= 1'b0;
    if (clock_gap) gap_pending <= 1'b1;
    else if (decide_valid) gap_pending <= 1'b0;

    // Open an episode at every lane reset, because a link reset can lose flits. The RESUME
    // sent after training asks for the replay, and the episode timer repeats it if that is lost.
    if (lane_reset) begin
      up            <= 1'b0;
      stopped       <= 1'b0;
      peer_trained  <= 1'b0;
      episode       <= 1'b1;
      episode_flits <= '0;
      gap_pending   <= 1'b0;
    end else if (act_valid && !stopped) begin
      // Follow the peer's training state while the link is down
      if (act_training && !up) begin
        if (act_trained) peer_trained <= 1'b1;
        if (act_untrained) peer_trained <= 1'b0;
      end

      // Treat training on a running link as a retrain by the bridge
      if (act_training && up) begin
        stopped        <= 1'b1;
        training_pulse <= 1'b1;
      end

      if (normal) up <= 1'b1;

      // Open, renew and close replay episodes
      if (accept || act_caught_up) begin
        episode <= 1'b0;
      end else if (episode_start || episode_timeout) begin
        episode       <= 1'b1;
        episode_flits <= '0;
      end else if (episode) begin
        episode_flits <= episode_flits + 7'd1;
      end
    end

    // Stop at the seventeenth error in 1,024 flits until the link reset arrives
    if (!lane_reset && window_step && window_bad && window_at_limit) begin
      stopped     <= 1'b1;
      error_pulse <= 1'b1;
    end
  end

  // Keep one bit per received flit in distributed RAM, four flits to a word
  //
  // The bits of a group of four flits are collected and written as one word when the group is
  // complete. The word of the next group, written 1,024 flits earlier, is read from a
  // registered address while the current group fills, and it becomes the group of leaving bits
  // when the window enters that group. This keeps the slow block RAM output out of the window.
  // Until the first 1,024 flits after a link reset have passed, the old bits are ignored.
  // The words are kept in four RAMs of a quarter each, read into registers and then selected,
  // because one read through the whole window takes four LUT levels. The address holds for at
  // least eight cycles, and the word is ready two cycles after it moves.
  localparam int GROUPS = ERROR_WINDOW / 4;
  localparam int QUARTER = GROUPS / 4;

  logic [2:0] collected;
  logic [3:0] leaving_group;
  logic [3:0] ahead_quarter [4];
  logic [3:0] ahead_group;
  logic [7:0] ahead_address;
  logic [7:0] group;
  logic [1:0] phase;

  assign group = window_position[9:2];
  assign phase = window_position[1:0];
  assign error_leaving = leaving_group[phase];

  for (genvar quarter = 0; quarter < 4; quarter++) begin : history
    (* ram_style = "distributed" *) logic [3:0] words [QUARTER];

    always_ff @(posedge rx_clk) begin
      ahead_quarter[quarter] <= words[ahead_address[5:0]];
      if (window_step && phase == 2'd3 && group[7:6] == 2'(quarter)) words[group[5:0]] <= {window_bad, collected};
    end
  end

  always_ff @(posedge rx_clk) begin
    window_step <= normal_now && !lane_reset;
    window_bad  <= !crc_good;
    ahead_group <= ahead_quarter[ahead_address[7:6]];
    if (window_step && phase != 2'd3) collected[phase] <= window_bad;
  end

  // Test the error count a cycle ahead of the step that reads it
  //
  // The count, the full flag and the leaving bit change only at a step, and steps are at least
  // two cycles apart because a flit takes two cycles, so the registered test is exact at the
  // next step. The test then sits in a register beside the stop logic instead of a carry chain
  // routed down the receive strip. The loopback bench checks the spacing and the stop.
  always_ff @(posedge rx_clk)
    window_at_limit <= window_errors - 5'(window_full && error_leaving) == 5'(ERROR_LIMIT);

  always_ff @(posedge rx_clk)
    if (lane_reset) begin
      window_position <= '0;
      window_full     <= 1'b0;
      window_errors   <= '0;
      ahead_address   <= 8'd1;
    end else if (window_step) begin
      window_position <= window_position + 10'd1;
      if (window_position == 10'(ERROR_WINDOW - 1)) window_full <= 1'b1;
      window_errors <= window_errors + 5'(window_bad) - 5'(window_full && error_leaving);
      if (phase == 2'd3) begin
        leaving_group <= ahead_group;
        ahead_address <= group + 8'd2;
      end
    end

`ifndef SYNTHESIS
  // Stop if two window steps come in consecutive cycles, which the early limit test cannot follow
  logic step_before = 1'b0;

  always_ff @(posedge rx_clk) begin
    step_before <= window_step;
    if (window_step && step_before) $fatal(1, "link_receive: error window stepped in two cycles in a row");
  end
`endif

  // Counters kept across link resets
  always_ff @(posedge rx_clk)
    if (counter_reset) begin
      expected        <= '0;
      expected_next   <= 6'd1;
      snoops_accepted <= '0;
      accepted_local  <= '0;
      crc_errors      <= '0;
      refused         <= '0;
    end else begin
      if (accept) begin
        expected        <= expected_next;
        expected_next   <= expected_next + 6'd1;
        snoops_accepted <= snoops_accepted + 16'(act_snoops);
        accepted_local  <= accepted_local + 32'd1;
      end
      if (normal && !crc_good) crc_errors <= crc_errors + 32'd1;
      if (refuse) refused <= refused + 32'd1;
    end


  // Push accepted flits straight from the act cycle. The decided frame holds through that cycle,
  // because the next flit is decided a cycle later.
  logic         push;
  logic [129:0] push_word;
  logic [15:0]  time_local;

  // Date the stamp back by the lane skew, so that the latency runs from the earliest lane.
  logic [15:0] stamp_spread;

  always_ff @(posedge rx_clk) stamp_spread <= stamp - 16'(lane_spread);

  // Count the good flits beside TIME, so that each accepted flit carries the TIME that it arrived at
  always_ff @(posedge rx_clk)
    if (counter_reset) time_local <= '0;
    else if (good) time_local <= time_local + 16'd1;

  assign push      = accept;
  assign push_word = {time_local, kind, decide_frame[111:16], stamp_spread};

  // Push link events
  //
  // A lane reset that begins in the act cycle still passes the acknowledge and the credit of a
  // good flit, because the flit is already accepted and pushed. Only the replay request waits for
  // the RESUME that the retrain sends.
  logic episode_request;

  assign episode_request = (episode_start || episode_timeout) && !lane_reset;

  always_ff @(posedge rx_clk) begin
    event_valid <= (good || episode_request) && event_free != '0;
    event_word.acknowledge_valid <= good;
    event_word.acknowledge       <= decide_frame[119:114];
    event_word.replay_received   <= good && kind == FLIT_CTRL && decide_frame[111:108] == CTRL_REPLAY;
    event_word.resume_received   <= good && kind == FLIT_CTRL && decide_frame[111:108] == CTRL_RESUME;
    event_word.control_sequence  <= decide_frame[125:120];
    event_word.device_credit     <= accept && decide_frame[113];
    event_word.replay_send       <= episode_request;
    event_word.expected          <= accept ? expected + 6'd1 : expected;
  end

  // Trace every flit decided once the lanes are trained, from the act cycle, while the decided
  // frame still holds. The index is the count of flits accepted before this one.
  //
  // The tap follows the decision, not the lane reset of the act cycle. A flit accepted in the
  // cycle that a link reset begins is still counted and pushed, so the tap must show it, or
  // every later index runs one ahead of the flits that the tap shows as accepted.
  logic act_decided;

  always_ff @(posedge rx_clk) act_decided <= decide_valid && !lane_reset;

  always_ff @(posedge rx_clk) begin
    trace_valid <= act_decided;
    if (act_decided) begin
      trace_flit   <= {decide_frame, decide_crc};
      trace_status <= {accept, crc_good, accepted_local[13:0]};
    end
  end

  // Flit FIFO to the engine
  logic [129:0] read_word;
  logic [31:0]  index;

  cdc_async_fifo #(.WIDTH(130), .DEPTH(32), .BLOCK_RAM(1'b1), .WRITE_REGISTERED(1'b1)) flit_fifo (
    .write_clock(rx_clk), .write_reset(fifo_reset_write), .write_valid(push), .write_ready(fifo_ready),
    .write_data(push_word), .write_free(flit_free),
    .read_clock(eng_clk), .read_reset(eng_reset), .read_valid(flit_valid), .read_ready(flit_ready),
    .read_data(read_word));

  // Number the flits as they leave, which equals the count of flits accepted before each one.
  always_ff @(posedge eng_clk)
    if (eng_reset) index <= '0;
    else if (flit_valid && flit_ready) index <= index + 32'd1;

  assign flit = '{arrival: read_word[129:114], kind: read_word[113:112], body: read_word[111:16], index: index,
                  stamp: read_word[15:0]};

  // Inbound time base, every good flit since the card reset
  cdc_gray_count #(.WIDTH(32)) time_crossing (
    .source_clock(rx_clk), .source_reset(crossing_reset), .increment(good),
    .destination_clock(eng_clk), .destination_count(inbound_time));

  // Crossings to the engine
  logic [15:0]  credits_seen, credits_taken;
  logic [109:0] status_rx, status_eng;

  cdc_gray_count #(.WIDTH(16)) credit_crossing (
    .source_clock(rx_clk), .source_reset(crossing_reset), .increment(accept && decide_frame[113]),
    .destination_clock(eng_clk), .destination_count(credits_seen));

  // Take the count as it stands while in reset, so that no credit seen before the release is
  // returned after it
  always_ff @(posedge eng_clk)
    if (eng_reset) begin
      credits_taken          <= credits_seen;
      device_credit_returned <= 1'b0;
    end else begin
      device_credit_returned <= credits_seen != credits_taken;
      if (credits_seen != credits_taken) credits_taken <= credits_taken + 16'd1;
    end

  cdc_pulse_sync error_crossing (
    .source_clock(rx_clk), .source_pulse(error_pulse),
    .destination_clock(eng_clk), .destination_reset(eng_reset), .destination_pulse(error_rate_exceeded));

  cdc_pulse_sync training_crossing (
    .source_clock(rx_clk), .source_pulse(training_pulse),
    .destination_clock(eng_clk), .destination_reset(eng_reset), .destination_pulse(bridge_training));

  // Divide rx_clk by eight for the clock monitor in eng_clk
  //
  // The reset clears the tick at once, so that a stopped rx_clk leaves no level behind that the
  // monitor could take for an edge after the card reset.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] clock_divider = '0;
  logic       clock_tick = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk or posedge crossing_reset)
    if (crossing_reset) begin
      clock_divider <= '0;
      clock_tick    <= 1'b0;
    end else begin
      clock_divider <= clock_divider + 2'd1;
      if (clock_divider == 2'd3) clock_tick <= ~clock_tick;
    end

  cdc_bit_sync tick_sync (.clock(eng_clk), .in(clock_tick), .out(clock_tick_seen));

  assign status_rx = {skew_refused, lane_skew, trained, up, refusing, expected, accepted_local, crc_errors, refused};

  cdc_snapshot #(.WIDTH(110)) status_crossing (
    .source_clock(rx_clk), .source_reset(crossing_reset), .source_value(status_rx),
    .destination_clock(eng_clk), .destination_reset(eng_reset), .destination_value(status_eng));

  assign receive_status  = status_eng[109:96];
  assign accepted_count  = status_eng[95:64];
  assign crc_error_count = status_eng[63:32];
  assign refused_count   = status_eng[31:0];

endmodule
