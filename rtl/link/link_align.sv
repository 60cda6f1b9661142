// Lane alignment and deskew

module link_align
  import mantelet_pkg::*;
  import link_pkg::*;
(
  input  logic         rx_clk,
  input  logic         reset,
  input  logic [63:0]  lane_nibbles,
  output logic         flit_valid,
  output logic [127:0] flit,
  output logic [15:0]  flit_crc_part [2:15],
  output logic [15:0]  flit_marker,
  output logic [15:0]  flit_untrained,
  output logic [15:0]  flit_trained,
  output logic         trained = 1'b0,
  output logic [3:0]   lane_spread,
  output logic [3:0]   lane_skew,
  output logic         skew_refused
);

  localparam int LANES = 16;

  // The specification's lane skew, in bits. A delay line of one flit holds any skew up to 8
  // bits in every sampling phase, and 9 bits can span two flits.
  localparam int SKEW_LIMIT = 8;

  typedef enum logic [1:0] {SEARCH, DESKEW, VERIFY, TRAINED} align_state_t;
  align_state_t state;

  logic [7:0] fits;
  logic [2:0] latest;
  logic       deskew_ok;
  logic       all_marker;
  logic       settled;
  logic [2:0] verified;
  logic [2:0] settle_wait;
  logic       fit_waiting;
  logic       phase_checked;
  logic       verify_failed;
  logic       skew_failed;
  logic       spread_ready;
  logic       spread_over;
  logic       spread_fine;

  // Sample every second cycle
  //
  // A flit is one byte on every lane and lasts two cycles. Either cycle can be sampled, because
  // the bit offset covers a whole byte. The phase is moved once after the lanes lock, see the
  // phase check below.
  logic sample;
  logic shift_apply;

  always_ff @(posedge rx_clk)
    if (reset) sample <= 1'b0;
    else if (!shift_apply) sample <= ~sample;

  // Keep the last four nibbles of each lane, newest bit at the bottom, and look for the marker
  // at every bit offset as the nibbles arrive, so that taking a byte needs no comparator. The
  // history moves four bits a cycle, so the flags of offsets 4 to 7 are those of offsets 0 to 3
  // a cycle earlier and need no comparator either.
  logic [15:0] history [LANES];
  logic [7:0]  marker_at [LANES];

  always_ff @(posedge rx_clk)
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] next;
      next = {history[lane][11:0], lane_nibbles[4 * lane +: 4]};
      history[lane] <= next;
      for (int position = 0; position < 4; position++) begin
        marker_at[lane][position]     <= next[position +: 8] == TRAIN_MARKER;
        marker_at[lane][position + 4] <= marker_at[lane][position];
      end
    end

  // Take one byte per lane at its bit offset
  logic [2:0] offset [LANES];
  logic [7:0] lane_byte [LANES];
  logic [LANES-1:0] lane_marker;
  logic       byte_valid;
  logic [2:0] slot;

  always_ff @(posedge rx_clk) begin
    byte_valid <= sample && !reset;
    if (sample)
      for (int lane = 0; lane < LANES; lane++) begin
        lane_byte[lane]   <= history[lane][{1'b0, offset[lane]} +: 8];
        lane_marker[lane] <= marker_at[lane][offset[lane]];
      end
  end

  always_ff @(posedge rx_clk)
    if (reset) slot <= '0;
    else if (byte_valid) slot <= slot + 3'd1;

  // Search each lane for the marker
  //
  // A lane with no marker in a block moves its offset by one bit. A lane is locked once it has
  // seen the marker at the same slot in two blocks in a row.
  logic       seen [LANES];
  logic       seen_same [LANES];
  logic [2:0] seen_slot [LANES];
  logic [2:0] marker_slot [LANES];
  logic [1:0] streak [LANES];
  logic [LANES-1:0] locked;
  logic [5:0] search_blocks;

  // Register the controls shared by all lanes a cycle ahead, already combined, so that each
  // lane register sees one control of each kind
  logic block_end_next, clear_next;
  logic zero_streaks;
  logic block_step;
  logic forget;
  logic all_locked;

  assign block_end_next = sample && slot == 3'd7 && !reset;
  assign clear_next     = (state == DESKEW && !fit_waiting && !deskew_ok) || (state == VERIFY && (verify_failed || skew_failed));

  always_ff @(posedge rx_clk) begin
    zero_streaks <= clear_next || (block_end_next && state == SEARCH && search_blocks == '1);
    block_step   <= block_end_next && state == SEARCH && !all_locked && !clear_next && !zero_streaks && search_blocks != '1;
    forget       <= clear_next || state != SEARCH || block_end_next;
  end

  // Prepare both outcomes of the last byte
  //
  // The block end comes in the cycle after its last byte is taken, and the offset moves before
  // the next byte is taken. The streak, slot and offset that each outcome of that byte's marker
  // would give are registered while the byte is taken, and the block end only picks one with
  // the registered marker flag, so the 8:1 marker select stays alone in its cycle.
  // The inputs cannot change in between, because a block end right after a clear is skipped.
  // No block end steps once every lane is locked, so the slots that the deskew and the phase
  // shift read stay put from the cycle that DESKEW is entered.
  logic [1:0] streak_if_marker [LANES];
  logic [1:0] streak_if_none [LANES];
  logic       restart_if_marker [LANES];
  logic       restart_if_none [LANES];
  logic [2:0] offset_advanced [LANES];
  logic [2:0] slot_shifted [LANES];

  always_ff @(posedge rx_clk)
    for (int lane = 0; lane < LANES; lane++) begin
      logic repeat_marker, repeat_none;
      logic [1:0] streak_up;
      repeat_marker = streak[lane] != 2'd0 && marker_slot[lane] == 3'd7;
      repeat_none   = streak[lane] != 2'd0 && seen_same[lane];
      streak_up     = streak[lane] == 2'd3 ? 2'd3 : streak[lane] + 2'd1;
      streak_if_marker[lane]  <= repeat_marker ? streak_up : 2'd1;
      streak_if_none[lane]    <= !seen[lane] ? 2'd0 : repeat_none ? streak_up : 2'd1;
      restart_if_marker[lane] <= !repeat_marker;
      restart_if_none[lane]   <= seen[lane] && !repeat_none;
      offset_advanced[lane]   <= offset[lane] + 3'd1;
      slot_shifted[lane]      <= offset[lane][2] ? marker_slot[lane] - 3'd1 : marker_slot[lane];
    end

  // Compare the slot when the marker is seen, so that the block end needs no comparator.
  always_ff @(posedge rx_clk)
    for (int lane = 0; lane < LANES; lane++)
      if (reset) begin
        offset[lane]      <= '0;
        seen[lane]        <= 1'b0;
        seen_slot[lane]   <= '0;
        seen_same[lane]   <= 1'b0;
        marker_slot[lane] <= '0;
        streak[lane]      <= '0;
      end else begin
        if (shift_apply) begin
          offset[lane]      <= offset[lane] ^ 3'd4;
          marker_slot[lane] <= slot_shifted[lane];
        end

        // Step at the block end. A block that zeroes the streaks takes no step.
        if (zero_streaks) streak[lane] <= '0;
        else if (block_step) streak[lane] <= lane_marker[lane] ? streak_if_marker[lane] : streak_if_none[lane];
        if (block_step) begin
          if (!lane_marker[lane] && !seen[lane]) offset[lane] <= offset_advanced[lane];
          if (lane_marker[lane] ? restart_if_marker[lane] : restart_if_none[lane])
            marker_slot[lane] <= lane_marker[lane] ? 3'd7 : seen_slot[lane];
        end

        if (forget) begin
          seen[lane] <= 1'b0;
        end else if (byte_valid && lane_marker[lane]) begin
          seen[lane]      <= 1'b1;
          seen_slot[lane] <= slot;
          seen_same[lane] <= slot == marker_slot[lane];
        end
      end

  always_comb
    for (int lane = 0; lane < LANES; lane++) locked[lane] = streak[lane] >= 2'd2;

  // Find the latest marker slot
  //
  // Lanes may differ by up to one flit, so every marker slot must be the latest one or the slot
  // before it. Each lane is then delayed by its distance from the latest.

  // The slots in use are registered first, and the search enters DESKEW a cycle after the last
  // lane locked, so the fit is ready when it is read.
  // A slot is also marked when every lane in it holds its byte four bits or more back.
  logic [7:0] occupancy;
  logic [7:0] early_byte;

  always_ff @(posedge rx_clk) begin
    logic [7:0] used;
    logic [7:0] recent;
    used   = '0;
    recent = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      used[marker_slot[lane]] = 1'b1;
      if (!offset[lane][2]) recent[marker_slot[lane]] = 1'b1;
    end
    occupancy  <= used;
    early_byte <= ~recent;
    all_locked <= &locked;
  end

  always_ff @(posedge rx_clk) begin
    logic [7:0] fitting;
    for (int candidate = 0; candidate < 8; candidate++) begin
      logic [7:0] window;
      window = '0;
      // Wrap the index as unsigned, because a size cast of an int stays signed and yosys then drops
      // the writes to bits 4 to 7 as out of range
      for (int back = 0; back < 2; back++) window[3'(unsigned'(candidate - back))] = 1'b1;
      fitting[candidate] = occupancy[candidate] && ((occupancy & ~window) == '0);
    end
    fits     <= fitting;
    latest   <= '0;
    for (int candidate = 7; candidate >= 0; candidate--) if (fitting[candidate]) latest <= 3'(candidate);
  end

  // Register the fit once more, because it feeds the deskew decision and every skew register.
  // DESKEW therefore waits after it is entered, and the settle wait covers it too. The wait is
  // two cycles, not one, so that the phase check still holds the sample while it is low.
  always_ff @(posedge rx_clk) deskew_ok <= fits != '0;

  // Delay a lane by one flit
  //
  // A lane in the slot before the latest takes its byte from the delay register, and a lane in
  // the latest slot hands on its byte undelayed.
  logic       skew [LANES];
  logic [7:0] delayed [LANES];
  logic       delayed_marker [LANES];
  logic [7:0] aligned [LANES];
  logic [LANES-1:0] aligned_marker;
  logic [LANES-1:0] marker_chosen;
  logic       aligned_valid;
  logic [2:0] aligned_slot;
  logic [2:0] marker_position;

  always_ff @(posedge rx_clk) begin
    aligned_valid <= byte_valid;
    if (byte_valid) begin
      aligned_slot <= slot;
      for (int lane = 0; lane < LANES; lane++) begin
        delayed[lane]        <= lane_byte[lane];
        delayed_marker[lane] <= lane_marker[lane];
        aligned_marker[lane] <= marker_chosen[lane];
      end
      all_marker <= &marker_chosen;
    end
  end

  // Choose each lane's marker flag and byte by its skew, which the hand-on registers take
  // straight away
  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      marker_chosen[lane] = skew[lane] ? delayed_marker[lane] : lane_marker[lane];
      aligned[lane]       = skew[lane] ? delayed[lane] : lane_byte[lane];
    end

  // Check the deskewed marker in four blocks
  //
  // The all-lanes test is registered beside the lane flags, from the same choice, so the state
  // machine reads one flag instead of a 16-lane AND spread over the strip.
  assign verify_failed = aligned_valid && settled && aligned_slot == marker_position && !all_marker;

  always_ff @(posedge rx_clk)
    if (reset) begin
      state           <= SEARCH;
      marker_position <= '0;
      settled         <= 1'b0;
      verified        <= '0;
      search_blocks   <= '0;
      settle_wait     <= '0;
      fit_waiting     <= 1'b0;
      phase_checked   <= 1'b0;
      shift_apply     <= 1'b0;
    end else begin
      shift_apply <= 1'b0;
      case (state)
        SEARCH: begin
          phase_checked <= 1'b0;
          if (byte_valid && slot == 3'd7) search_blocks <= search_blocks + 6'd1;
          if (all_locked) begin
            state       <= DESKEW;
            settle_wait <= 3'd2;
            fit_waiting <= 1'b1;
          end
        end
        DESKEW: begin
          search_blocks <= '0;

          // Check the phase once
          //
          // When every lane in the latest slot holds its byte four bits or more back, the byte
          // was complete a cycle earlier. The sample is then held for one cycle, which moves
          // the phase a cycle later: those lanes take their byte a cycle sooner, four bits
          // nearer and one slot lower in the count, and the others take theirs a cycle later,
          // four bits further back and in the same slot. The fit is found again before it is read.
          if (fit_waiting) begin
            settle_wait <= settle_wait - 3'd1;
            fit_waiting <= settle_wait != 3'd1;
          end else if (deskew_ok && !phase_checked) begin
            phase_checked <= 1'b1;
            shift_apply   <= early_byte[latest];
            settle_wait   <= 3'd4;
            fit_waiting   <= 1'b1;
          end else if (deskew_ok) begin
            marker_position <= latest;
            settled  <= 1'b0;
            verified <= '0;
            state    <= VERIFY;
          end else begin
            state <= SEARCH;
          end
        end
        VERIFY: begin
          if (aligned_valid && aligned_slot == 3'd7) settled <= 1'b1;
          if (verify_failed || skew_failed) state <= SEARCH;
          else if (aligned_valid && settled && aligned_slot == marker_position) begin
            if (verified != 3'd3) verified <= verified + 3'd1;
            else if (spread_fine) state <= TRAINED;
          end
        end
        default: ;
      endcase
    end

  // Load every lane's skew when the fit is taken
  //
  // The load enable reaches the skew registers of all 16 lanes, so it is kept as a signal of its
  // own, two LUT levels from the state registers, rather than merged into the state logic.
  (* keep *) logic skew_load;

  assign skew_load = state == DESKEW && !fit_waiting && deskew_ok && phase_checked;

  always_ff @(posedge rx_clk)
    for (int lane = 0; lane < LANES; lane++)
      if (reset) skew[lane] <= 1'b0;
      else if (skew_load) skew[lane] <= latest != marker_slot[lane];

  // Hand on every deskewed flit once trained
  //
  // Each lane also hands on its share of the CRC and its training pattern flags, computed from
  // its own selected byte beside its own registers, so that no wide function spans the lanes
  // here. The select and the CRC share take three LUT levels within the lane.
  always_ff @(posedge rx_clk) begin
    flit_valid <= byte_valid && state == TRAINED && !reset;
    if (byte_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        flit[8 * lane +: 8]  <= aligned[lane];
        flit_untrained[lane] <= aligned[lane] == TRAIN_FILL_UNTRAINED;
        flit_trained[lane]   <= aligned[lane] == TRAIN_FILL_TRAINED;
      end
      for (int lane = 2; lane < LANES; lane++) flit_crc_part[lane] <= crc_lane(aligned[lane], lane);
    end
  end

  // Register the trained level, because it crosses into tx_clk and a decode of the two state
  // bits can pass TRAINED for a moment on the step from DESKEW to VERIFY. It starts low from
  // configuration, because rx_clk may not run before the reset must reach it.
  always_ff @(posedge rx_clk) trained <= state == TRAINED;

  // The marker flag of the deskewed byte is already registered for the check above
  assign flit_marker = aligned_marker;

  // Measure the lane skew
  //
  // A lane's byte left the pins 8 bits for each flit of its deskew delay and its offset in bits
  // before the latest lane's, so the spread between the earliest and the latest lane is the
  // range of {skew, offset} over the lanes. The lanes are scanned one a cycle, because the
  // values only change in training. The scan starts again at lane 0 in the cycle after the skew
  // load, from a registered copy of the load, so the first round that ends after the load saw
  // only new values. The spread for the stamp is given in cycles of four bits, rounded up.
  logic       skew_loaded;
  logic [3:0] scan_lane;
  logic [3:0] scan_value, scan_high, scan_low;
  logic       scan_first, scan_last, scan_done;
  logic       round_clean;

  always_ff @(posedge rx_clk) begin
    skew_loaded <= skew_load;
    scan_lane   <= reset || skew_loaded ? 4'd0 : scan_lane + 4'd1;
    scan_value  <= {skew[scan_lane], offset[scan_lane]};
    scan_first <= scan_lane == 4'd0;
    scan_last  <= scan_lane == 4'd15;
    scan_done  <= scan_last;

    // Keep the range of the lanes scanned so far
    if (scan_first) begin
      scan_high <= scan_value;
      scan_low  <= scan_value;
    end else begin
      if (scan_value > scan_high) scan_high <= scan_value;
      if (scan_value < scan_low) scan_low <= scan_value;
    end

    if (reset) lane_spread <= '0;
    else if (scan_done) lane_spread <= 4'((5'(scan_high - scan_low) + 5'd3) >> 2);
  end

  // Judge the spread of the first clean round after each skew load
  //
  // The judgement is registered in two flags beside the state machine, so that the state takes
  // one more input for each outcome. The flags of the last attempt still stand in the cycle
  // after the load, which is harmless, because the four blocks of the check have not begun and
  // the refusal is masked in that cycle.
  always_ff @(posedge rx_clk)
    if (reset || skew_loaded) begin
      round_clean  <= 1'b0;
      spread_ready <= 1'b0;
      spread_fine  <= 1'b0;
    end else begin
      if (scan_first) round_clean <= 1'b1;
      if (scan_done && round_clean && !spread_ready) begin
        spread_ready <= 1'b1;
        spread_fine  <= scan_high - scan_low <= 4'(SKEW_LIMIT);
      end
    end

  always_ff @(posedge rx_clk)
    if (scan_done && round_clean && !spread_ready) spread_over <= scan_high - scan_low > 4'(SKEW_LIMIT);

  // Register the refusal, so that the state machine reads one flag
  always_ff @(posedge rx_clk)
    skew_failed <= !reset && !skew_loaded && state == VERIFY && spread_ready && spread_over;

  // Report the skew of the last training and whether it was refused
  //
  // A fit that fails leaves the lanes more than a flit apart, past what the scan can measure,
  // so it reports 15 bits.
  always_ff @(posedge rx_clk)
    if (reset) begin
      lane_skew    <= '0;
      skew_refused <= 1'b0;
    end else begin
      if (state == DESKEW && !fit_waiting && !deskew_ok) lane_skew <= 4'd15;
      else if (scan_done && round_clean && !spread_ready) lane_skew <= scan_high - scan_low;

      if ((state == DESKEW && !fit_waiting && !deskew_ok) || skew_failed) skew_refused <= 1'b1;
      else if (state == TRAINED) skew_refused <= 1'b0;
    end

endmodule
