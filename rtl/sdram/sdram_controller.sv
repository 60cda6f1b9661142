// SDRAM controller for one device

module sdram_controller #(
  parameter int REFRESH_INTERVAL = 1800,
  parameter int READ_CAPTURE = 5
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         hold,
  output logic         ready,
  output logic         idle,
  output logic         training_failed,
  output logic [6:0]   tap,

  input  logic         request_valid,
  output logic         request_take,
  input  logic         request_write,
  input  logic [15:0]  request_line,

  input  logic         data_valid,
  output logic         data_take,
  input  logic [127:0] data,

  input  logic [4:0]   read_free,
  output logic         read_push,
  output logic [143:0] read_word,

  output logic         activate_request,
  output logic [1:0]   activate_bank,
  output logic [11:0]  activate_row,
  input  logic         activate_grant,
  output logic         other_request,
  output logic [2:0]   other_command,
  output logic [11:0]  other_address,
  input  logic         other_grant,
  output logic         column_valid,
  output logic [2:0]   column_command,
  output logic [1:0]   column_bank,
  output logic [11:0]  column_address,

  output logic         mask,
  output logic [31:0]  data_next,
  output logic         drive_next,
  input  logic [31:0]  data_captured,
  output logic         delay_load_n,
  output logic         delay_move,
  output logic         delay_direction,
  output logic         underrun
);

  // Commands as RAS#, CAS#, WE#
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH = 3'b001;
  localparam logic [2:0] MODE = 3'b000;
  localparam logic [2:0] READ = 3'b101;
  localparam logic [2:0] WRITE = 3'b100;

  // Device timing in 8.33 ns cycles, -6 grade part assumed
  localparam int T_RP = 3;
  localparam int T_RFC = 8;
  localparam int T_MRD = 2;

  // Cycles from an activate until its bank may be activated again: the second column at 11,
  // then the burst and tRP for a read, or the last datum, tWR of 2 and tRP for a write
  localparam int READ_BANK_BUSY = 11 + 8 + T_RP;
  localparam int WRITE_BANK_BUSY = 11 + 7 + 2 + T_RP;

  // Cycles from an activate until the next line's first column, by direction
  localparam int SAME_DIRECTION = 19;
  localparam int READ_TO_WRITE = 23;
  localparam int WRITE_TO_READ = 19;

  // Burst length 8, sequential, CAS latency 3, burst writes
  localparam logic [11:0] MODE_WORD = 12'h033;

  // Training pattern, every bit toggling from one word to the next
  localparam logic [7:0][31:0] PATTERN = {
    32'hFF00_FF00, 32'h00FF_00FF, 32'hF0F0_F0F0, 32'h0F0F_0F0F,
    32'hCCCC_CCCC, 32'h3333_3333, 32'hAAAA_AAAA, 32'h5555_5555};

  typedef enum logic [3:0] {
    STEP_PRECHARGE, STEP_REFRESH_FIRST, STEP_REFRESH_SECOND, STEP_MODE,
    STEP_TRAIN_WRITE, STEP_TRAIN_LOAD, STEP_TRAIN_READ, STEP_TRAIN_STEP, STEP_TRAIN_SET, STEP_RUN
  } step_t;

  step_t step;

  // Bank and bus timers
  logic [3:0][4:0] bank_timer;
  logic [4:0]      read_wait;
  logic [4:0]      write_wait;
  logic            banks_settled;
  logic            banks_quiet;

  always_comb begin
    banks_settled = 1'b1;
    banks_quiet   = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (bank_timer[b] > 5'd1) banks_settled = 1'b0;
      if (bank_timer[b] != 5'd0) banks_quiet = 1'b0;
    end
  end

  // Refresh timer and the loaded mode, kept through every reset
  //
  // Neither has a reset, because refresh must go on through a card reset once the device holds
  // its mode. Both start at their configuration values. No grant comes while the controller is in
  // reset, and ignoring one there keeps an unknown grant before the first clock from sticking in a
  // four-state run.
  /* verilator lint_off PROCASSINIT */
  logic [10:0] refresh_count = '0;
  logic        configured = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        refresh_due;

  assign refresh_due = refresh_count >= 11'(REFRESH_INTERVAL);

  always_ff @(posedge clock)
    if (!reset && other_grant && other_command == REFRESH) refresh_count <= '0;
    else if (refresh_count != '1) refresh_count <= refresh_count + 11'd1;

  always_ff @(posedge clock)
    if (!reset && other_grant && other_command == MODE) configured <= 1'b1;

  // Line in flight: activated, then its burst of sixteen words
  logic        pending_valid;
  logic        pending_count;
  logic        pending_write;
  logic        pending_training;
  logic [15:0] pending_line;
  logic        burst_active;
  logic [3:0]  burst_word;
  logic        burst_write;
  logic        burst_training;
  logic [15:0] burst_line;
  logic        line_quiet;

  assign line_quiet = !pending_valid && !burst_active;

  // Capture of read words
  logic        capture_armed;
  logic [2:0]  capture_wait;
  logic        capture_active;
  logic [3:0]  capture_word;
  logic [3:0]  capture_slot;
  logic        capture_training;
  logic [15:0] capture_line;
  logic [95:0] assembly;
  logic        mismatch;
  logic        train_result;
  logic        train_pass;
  logic        word_wrong;
  logic [3:0]  pending_beats;

  // Training progress
  logic       train_issued;
  logic       found;
  logic [6:0] first_pass;
  logic [6:0] last_pass;
  logic [6:0] target;
  logic [1:0] move_phase;

  // Set the tap half a read window from the far end of a passing run that reaches either end of
  // the delay range, because the window then extends beyond the range and the middle of the run
  // is not its centre. A run inside the range, or across all of it, is set to its middle.
  // The target is registered, so it lags the run by a cycle, and the set step never compares it
  // in its first cycle.
  localparam logic [6:0] HALF_WINDOW = 7'd56;

  always_ff @(posedge clock)
    if (first_pass == 7'd0 && last_pass != 7'd127)
      target <= last_pass > HALF_WINDOW ? last_pass - HALF_WINDOW : 7'd0;
    else if (last_pass == 7'd127 && first_pass != 7'd0)
      target <= first_pass < 7'd127 - HALF_WINDOW ? first_pass + HALF_WINDOW : 7'd127;
    else
      target <= 7'((8'(first_pass) + 8'(last_pass)) >> 1);

  // Pick the line to activate next
  logic        source_valid;
  logic        source_write;
  logic        source_training;
  logic [15:0] source_line;

  always_comb begin
    source_valid    = 1'b0;
    source_write    = request_write;
    source_training = 1'b0;
    source_line     = request_line;
    case (step)
      STEP_RUN: source_valid = request_valid && (!request_write || data_valid);
      STEP_TRAIN_WRITE, STEP_TRAIN_READ: begin
        source_valid    = !train_issued;
        source_write    = step == STEP_TRAIN_WRITE;
        source_training = 1'b1;
        source_line     = '0;
      end
      default: ;
    endcase
  end

  // Ask for the activate a cycle ahead, so that the grant only checks the bus slots
  logic credit_ok;
  logic wait_ok;
  logic request_training;
  logic request_is_write;
  logic [15:0] request_held_line;

  assign credit_ok = source_write || source_training || {1'b0, read_free} >= 6'(pending_beats) + 6'd7;
  assign wait_ok = (source_write ? write_wait : read_wait) <= 5'd4;

  always_ff @(posedge clock)
    if (reset) begin
      activate_request <= 1'b0;
    end else begin
      activate_request  <= source_valid && bank_timer[source_line[2:1]] <= 5'd1 && wait_ok && credit_ok
                           && !refresh_due && !activate_grant && !other_grant && !hold;
      activate_bank     <= source_line[2:1];
      activate_row      <= source_line[14:3];
      request_training  <= source_training;
      request_is_write  <= source_write;
      request_held_line <= source_line;
    end

  assign request_take = activate_grant && step == STEP_RUN;

  // Ask for initialisation commands and refreshes
  logic       want_other;
  logic [2:0] want_command;
  logic [11:0] want_address;

  always_comb begin
    want_other   = 1'b0;
    want_command = REFRESH;
    want_address = '0;
    case (step)
      STEP_PRECHARGE: begin
        want_other   = 1'b1;
        want_command = PRECHARGE;
        want_address = 12'h400;
      end
      STEP_REFRESH_FIRST, STEP_REFRESH_SECOND: want_other = 1'b1;
      STEP_MODE: begin
        want_other   = 1'b1;
        want_command = MODE;
        want_address = MODE_WORD;
      end
      default: want_other = refresh_due && line_quiet;
    endcase

    // Only refresh while held, and only a device that holds its mode
    if (hold) begin
      want_other   = configured && refresh_due && line_quiet;
      want_command = REFRESH;
      want_address = '0;
    end
  end

  always_ff @(posedge clock)
    if (reset) begin
      other_request <= 1'b0;
    end else begin
      other_request <= want_other && banks_settled && !other_grant && !activate_grant;
      other_command <= want_command;
      other_address <= want_address;
    end

  // Column commands and write data of the burst
  assign column_valid   = burst_active && burst_word[2:0] == 3'd0;
  assign column_command = burst_write ? WRITE : READ;
  assign column_bank    = burst_line[2:1];
  assign column_address = {1'b0, burst_word[3], 4'b0, burst_training, burst_line[15], burst_word[3], 3'b0};

  // Mask the rest of a write that a card reset overtakes, because its beats are gone with the
  // engine-side FIFO
  logic data_masked;

  assign mask       = data_masked || hold;
  assign drive_next = burst_active && burst_write;
  assign data_next  = burst_training ? PATTERN[burst_word[2:0]] : data[32 * burst_word[1:0] +: 32];
  assign data_take  = burst_active && burst_write && !burst_training && burst_word[1:0] == 2'd3;

  // Assemble read beats
  assign word_wrong = data_captured != PATTERN[capture_word[2:0]];
  assign read_push  = capture_slot[3] && !capture_training;
  assign read_word  = {capture_line, data_captured, assembly};

  // Keep the beat of the word being captured one-hot in flip-flops, so that each quarter of the
  // assembly takes its enable straight from a register and no decode sits on the long route to it
  always_ff @(posedge clock)
    if (reset) capture_slot <= '0;
    else if (capture_armed && capture_wait == 3'd1) capture_slot <= 4'b0001;
    else if (capture_active && capture_word == 4'd15) capture_slot <= '0;
    else if (capture_active) capture_slot <= {capture_slot[2:0], capture_slot[3]};

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && capture_slot != (capture_active ? 4'b0001 << capture_word[1:0] : 4'b0000))
      $fatal(1, "sdram_controller: capture slot %b disagrees with word %0d", capture_slot, capture_word);
`endif

  always_ff @(posedge clock) begin
    for (int quarter = 0; quarter < 3; quarter++)
      if (capture_slot[quarter]) assembly[32 * quarter +: 32] <= data_captured;
    if (capture_armed && capture_wait == 3'd1) begin
      capture_line     <= burst_line;
      capture_training <= burst_training;
    end
  end

  // Sequence the controller
  always_ff @(posedge clock)
    if (reset) begin
      step             <= STEP_PRECHARGE;
      bank_timer       <= '0;
      read_wait        <= '0;
      write_wait       <= '0;
      pending_valid    <= 1'b0;
      pending_count    <= 1'b0;
      burst_active     <= 1'b0;
      burst_word       <= '0;
      capture_armed    <= 1'b0;
      capture_wait     <= '0;
      capture_active   <= 1'b0;
      capture_word     <= '0;
      mismatch         <= 1'b0;
      train_result     <= 1'b0;
      train_pass       <= 1'b0;
      pending_beats    <= '0;
      train_issued     <= 1'b0;
      found            <= 1'b0;
      first_pass       <= '0;
      last_pass        <= '0;
      move_phase       <= '0;
      tap              <= '0;
      data_masked      <= 1'b1;
      ready            <= 1'b0;
      training_failed  <= 1'b0;
      delay_load_n     <= 1'b1;
      delay_move       <= 1'b0;
      delay_direction  <= 1'b0;
      underrun         <= 1'b0;
    end else begin
      // Count the timers down
      for (int b = 0; b < 4; b++)
        if (bank_timer[b] != 5'd0) bank_timer[b] <= bank_timer[b] - 5'd1;
      if (read_wait != 5'd0) read_wait <= read_wait - 5'd1;
      if (write_wait != 5'd0) write_wait <= write_wait - 5'd1;

      // Start a line at its activate
      if (activate_grant) begin
        bank_timer[activate_bank] <= 5'(request_is_write ? WRITE_BANK_BUSY - 1 : READ_BANK_BUSY - 1);
        read_wait        <= 5'(request_is_write ? WRITE_TO_READ - 1 : SAME_DIRECTION - 1);
        write_wait       <= 5'(request_is_write ? SAME_DIRECTION - 1 : READ_TO_WRITE - 1);
        pending_valid    <= 1'b1;
        pending_count    <= 1'b1;
        pending_write    <= request_is_write;
        pending_training <= request_training;
        pending_line     <= request_held_line;
        if (request_training) train_issued <= 1'b1;
      end

      // Hold every bank after an initialisation command or refresh
      if (other_grant)
        for (int b = 0; b < 4; b++)
          bank_timer[b] <= 5'(other_command == PRECHARGE ? T_RP - 1 : other_command == MODE ? T_MRD - 1 : T_RFC - 1);

      // Run the burst, first column three cycles after the activate
      if (burst_active) begin
        burst_word <= burst_word + 4'd1;
        if (burst_word == 4'd15) burst_active <= 1'b0;
        if (burst_write && !burst_training && !data_valid && !hold) underrun <= 1'b1;
      end
      if (pending_valid) begin
        if (pending_count) begin
          pending_count <= 1'b0;
        end else begin
          pending_valid  <= 1'b0;
          burst_active   <= 1'b1;
          burst_word     <= '0;
          burst_write    <= pending_write;
          burst_training <= pending_training;
          burst_line     <= pending_line;
        end
      end

      // Capture words and judge training reads
      train_result <= 1'b0;
      if (capture_active) begin
        capture_word <= capture_word + 4'd1;
        mismatch     <= mismatch || word_wrong;
        if (capture_word == 4'd15) begin
          capture_active <= 1'b0;
          train_result   <= capture_training;
          train_pass     <= !(mismatch || word_wrong);
        end
      end

      // Arm the capture of a read line, which may start as the previous one ends
      if (burst_active && burst_word == 4'd0 && !burst_write) begin
        capture_armed <= 1'b1;
        capture_wait  <= 3'(READ_CAPTURE - 1);
      end else if (capture_armed) begin
        if (capture_wait == 3'd1) begin
          capture_armed  <= 1'b0;
          capture_active <= 1'b1;
          capture_word   <= '0;
          mismatch       <= 1'b0;
        end else begin
          capture_wait <= capture_wait - 3'd1;
        end
      end

      // Count read beats owed to the read FIFO
      pending_beats <= pending_beats + ((activate_grant && !request_is_write && !request_training) ? 4'd4 : 4'd0)
                       - (read_push ? 4'd1 : 4'd0);

      // Step through initialisation, training and operation, never while held
      delay_load_n <= 1'b1;
      delay_move   <= 1'b0;
      if (!hold) case (step)
        STEP_PRECHARGE:      if (other_grant) step <= STEP_REFRESH_FIRST;
        STEP_REFRESH_FIRST:  if (other_grant) step <= STEP_REFRESH_SECOND;
        STEP_REFRESH_SECOND: if (other_grant) step <= STEP_MODE;
        STEP_MODE: if (other_grant) begin
          step         <= STEP_TRAIN_WRITE;
          data_masked  <= 1'b0;
          train_issued <= 1'b0;
        end
        STEP_TRAIN_WRITE: if (train_issued && line_quiet && !activate_grant) step <= STEP_TRAIN_LOAD;
        STEP_TRAIN_LOAD: begin
          delay_load_n    <= 1'b0;
          delay_direction <= 1'b0;
          tap             <= '0;
          found           <= 1'b0;
          train_issued    <= 1'b0;
          step            <= STEP_TRAIN_READ;
        end
        STEP_TRAIN_READ: if (train_result) begin
          if (train_pass) begin
            if (!found) first_pass <= tap;
            found     <= 1'b1;
            last_pass <= tap;
          end
          move_phase <= '0;
          if (tap == 7'd127 || (!train_pass && found)) step <= STEP_TRAIN_SET;
          else step <= STEP_TRAIN_STEP;
        end
        STEP_TRAIN_STEP: begin
          move_phase <= move_phase + 2'd1;
          delay_move <= move_phase == 2'd0;
          if (move_phase == 2'd1) tap <= tap + 7'd1;
          if (move_phase == 2'd3) begin
            train_issued <= 1'b0;
            step         <= STEP_TRAIN_READ;
          end
        end
        STEP_TRAIN_SET: begin
          delay_direction <= 1'b1;
          move_phase      <= move_phase + 2'd1;
          if (!found) begin
            training_failed <= 1'b1;
            step            <= STEP_RUN;
          end else if (move_phase != 2'd0 && tap == target) begin
            step <= STEP_RUN;
          end else begin
            delay_move <= move_phase == 2'd1;
            if (move_phase == 2'd2) tap <= tap - 7'd1;
          end
        end
        STEP_RUN: ready <= 1'b1;
        default: step <= STEP_PRECHARGE;
      endcase
    end

  // Report idle only once no command is asked for, so that a reset that follows cuts nothing.
  // The flag is registered for the sequencer's counter load, and nothing can start in the cycle
  // that it lags, because a request takes a cycle to form from the terms that it requires low.
  always_ff @(posedge clock)
    if (reset) idle <= 1'b0;
    else idle <= line_quiet && !capture_armed && !capture_active && banks_quiet && !activate_request
                 && !other_request && !want_other;

endmodule
