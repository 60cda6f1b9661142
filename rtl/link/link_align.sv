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
  output logic         trained,
  output logic [3:0]   lane_spread
);

  localparam int LANES = 16;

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
  // at every bit offset as the nibbles arrive, so that taking a byte needs no comparator.
  logic [15:0] history [LANES];
  logic [7:0]  marker_at [LANES];

  always_ff @(posedge rx_clk)
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] next;
      next = {history[lane][11:0], lane_nibbles[4 * lane +: 4]};
      history[lane] <= next;
      for (int position = 0; position < 8; position++)
        marker_at[lane][position] <= next[position +: 8] == TRAIN_MARKER;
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

  assign block_end_next = sample && slot == 3'd7 && !reset;
  assign clear_next     = (state == DESKEW && !fit_waiting && !deskew_ok) || (state == VERIFY && verify_failed);

  always_ff @(posedge rx_clk) begin
    zero_streaks <= clear_next || (block_end_next && state == SEARCH && search_blocks == '1);
    block_step   <= block_end_next && state == SEARCH && !clear_next && search_blocks != '1;
    forget       <= clear_next || state != SEARCH || block_end_next;
  end

  // Fold the last byte of the block in while it is taken
  //
  // The offset must move before the next byte is taken, so the block ends in the cycle of its
  // last byte. That byte's marker is folded into the block's result a cycle earlier, straight
  // from the marker search, and the block end only reads registers.
  // The step that the block end will take is decided here too. The streak cannot change in
  // between, because only a block end or a clear in DESKEW or VERIFY changes it.
  logic       final_advance [LANES];
  logic       final_bump [LANES];
  logic       final_restart [LANES];
  logic [2:0] final_slot [LANES];

  always_ff @(posedge rx_clk)
    for (int lane = 0; lane < LANES; lane++) begin
      logic match, found, same;
      match = marker_at[lane][offset[lane]];
      found = seen[lane] || match;
      same  = match ? marker_slot[lane] == 3'd7 : seen_same[lane];
      final_advance[lane] <= !found;
      final_bump[lane]    <= found && streak[lane] != 2'd0 && same && streak[lane] != 2'd3;
      final_restart[lane] <= found && !(streak[lane] != 2'd0 && same);
      final_slot[lane]    <= match ? 3'd7 : seen_slot[lane];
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
          offset[lane] <= offset[lane] ^ 3'd4;
          if (offset[lane][2]) marker_slot[lane] <= marker_slot[lane] - 3'd1;
        end
        if (zero_streaks) begin
          streak[lane] <= '0;
        end else if (block_step) begin
          if (final_advance[lane]) begin
            offset[lane] <= offset[lane] + 3'd1;
            streak[lane] <= '0;
          end
          if (final_bump[lane]) streak[lane] <= streak[lane] + 2'd1;
          if (final_restart[lane]) begin
            marker_slot[lane] <= final_slot[lane];
            streak[lane]      <= 2'd1;
          end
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
  // Lanes may differ by up to three flits, so every marker slot must lie in the three slots
  // before the latest one. Each lane is then delayed by its distance from the latest.

  // The slots in use are registered first, and the search enters DESKEW a cycle after the last
  // lane locked, so the fit is ready when it is read.
  // A slot is also marked when every lane in it holds its byte four bits or more back.
  logic [7:0] occupancy;
  logic [7:0] early_byte;
  logic       all_locked;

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
      for (int back = 0; back < 4; back++) window[3'(unsigned'(candidate - back))] = 1'b1;
      fitting[candidate] = occupancy[candidate] && ((occupancy & ~window) == '0);
    end
    fits     <= fitting;
    latest   <= '0;
    for (int candidate = 7; candidate >= 0; candidate--) if (fitting[candidate]) latest <= 3'(candidate);
  end

  assign deskew_ok = fits != '0;

  // Delay each lane by whole flits
  logic [1:0] skew [LANES];
  logic [7:0] delayed [LANES][3];
  logic [2:0] delayed_marker [LANES];
  logic [7:0] aligned [LANES];
  logic [LANES-1:0] aligned_marker;
  logic       aligned_valid;
  logic [2:0] aligned_slot;
  logic [2:0] marker_position;

  always_ff @(posedge rx_clk) begin
    aligned_valid <= byte_valid;
    if (byte_valid) begin
      aligned_slot <= slot;
      for (int lane = 0; lane < LANES; lane++) begin
        delayed[lane][0] <= lane_byte[lane];
        delayed[lane][1] <= delayed[lane][0];
        delayed[lane][2] <= delayed[lane][1];
        delayed_marker[lane] <= {delayed_marker[lane][1:0], lane_marker[lane]};
        case (skew[lane])
          2'd0: aligned_marker[lane] <= lane_marker[lane];
          2'd1: aligned_marker[lane] <= delayed_marker[lane][0];
          2'd2: aligned_marker[lane] <= delayed_marker[lane][1];
          default: aligned_marker[lane] <= delayed_marker[lane][2];
        endcase
      end
    end
  end

  // Select each lane's deskewed byte, which the hand-on registers take straight away
  always_comb
    for (int lane = 0; lane < LANES; lane++)
      case (skew[lane])
        2'd0: aligned[lane] = lane_byte[lane];
        2'd1: aligned[lane] = delayed[lane][0];
        2'd2: aligned[lane] = delayed[lane][1];
        default: aligned[lane] = delayed[lane][2];
      endcase

  // Check the deskewed marker in four blocks

  assign all_marker = &aligned_marker;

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
      for (int lane = 0; lane < LANES; lane++) skew[lane] <= '0;
    end else begin
      shift_apply <= 1'b0;
      case (state)
        SEARCH: begin
          phase_checked <= 1'b0;
          if (byte_valid && slot == 3'd7) search_blocks <= search_blocks + 6'd1;
          if (all_locked) state <= DESKEW;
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
            for (int lane = 0; lane < LANES; lane++) skew[lane] <= 2'(latest - marker_slot[lane]);
            settled  <= 1'b0;
            verified <= '0;
            state    <= VERIFY;
          end else begin
            state <= SEARCH;
          end
        end
        VERIFY: begin
          if (aligned_valid && aligned_slot == 3'd7) settled <= 1'b1;
          if (verify_failed) state <= SEARCH;
          else if (aligned_valid && settled && aligned_slot == marker_position) begin
            verified <= verified + 3'd1;
            if (verified == 3'd3) state <= TRAINED;
          end
        end
        default: ;
      endcase
    end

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
        flit_marker[lane]    <= aligned[lane] == TRAIN_MARKER;
        flit_untrained[lane] <= aligned[lane] == TRAIN_FILL_UNTRAINED;
        flit_trained[lane]   <= aligned[lane] == TRAIN_FILL_TRAINED;
      end
      for (int lane = 2; lane < LANES; lane++) flit_crc_part[lane] <= crc_lane(aligned[lane], lane);
    end
  end

  assign trained = state == TRAINED;

  // Measure the lane skew
  //
  // A lane's byte left the pins 8 bits for each flit of its deskew delay and its offset in bits
  // before the latest lane's, so the spread between the earliest and the latest lane is the
  // range of {skew, offset} over the lanes. The lanes are scanned one a cycle, because the
  // values only change in training, and the spread is given in cycles of four bits, rounded up.
  logic [3:0] scan_lane;
  logic [4:0] scan_value, scan_high, scan_low;
  logic       scan_first, scan_last, scan_done;

  always_ff @(posedge rx_clk) begin
    scan_lane  <= reset ? 4'd0 : scan_lane + 4'd1;
    scan_value <= {skew[scan_lane], offset[scan_lane]};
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
    else if (scan_done) lane_spread <= 4'((6'(scan_high - scan_low) + 6'd3) >> 2);
  end

endmodule
