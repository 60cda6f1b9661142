// Stimulus threads and their bank arbiters

module thread_array
  import mantelet_pkg::*;
  import engine_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        run,
  input  logic [7:0][31:0]            seed,
  input  logic [7:0][23:0]            mix,
  input  logic [7:0][31:0]            lines,
  input  logic [15:0]                 deadline_time,
  input  logic                        request_sent_valid,
  input  logic [7:0]                  request_sent_tag,
  input  logic [15:0]                 request_sent_time,
  output logic                        threads_idle,

  // banks
  output logic [7:0]                  thread_valid,
  input  logic [7:0]                  thread_ready,
  output thread_op_t [7:0]            thread_op,
  input  logic [7:0]                  result_valid,
  input  thread_result_t [7:0]        thread_result,

  // reservations
  input  logic [7:0]                  thread_room,
  output logic [7:0][3:0]             reserve_count,
  output logic [7:0][3:0]             unreserve_count,

  output logic [7:0][31:0]            operations_done,
  output logic [31:0]                 current_reads
);

  localparam int THREADS = 8;

  // ---------------------------------------------------------------------------------------------
  // Reset copies

  // Register one reset copy for each tracker and one for the arbiters, so the array leaves reset a
  // cycle after its input and no reset net reaches across the die into logic. The keep goes on the
  // process, because yosys merges the flip-flops when only the variable carries it.
  logic [THREADS-1:0] tracker_reset;
  logic               arbiter_reset;

  for (genvar t = 0; t < THREADS; t++) begin : reset_copy
    logic copy;

    (* keep *) always_ff @(posedge clock)
      copy <= reset;

    assign tracker_reset[t] = copy;
  end

  logic arbiter_copy;

  (* keep *) always_ff @(posedge clock)
    arbiter_copy <= reset;

  assign arbiter_reset = arbiter_copy;

  // ---------------------------------------------------------------------------------------------
  // Start and stop

  logic run_seen;
  logic start_waiting;
  logic started;
  logic start;

  // A start waits until every slot of the last run is free, so no late result lands on a new
  // operation of the same tag.
  assign start = run && !started && (start_waiting || !run_seen) && threads_idle;

  always_ff @(posedge clock)
    if (arbiter_reset) begin
      run_seen      <= 1'b0;
      start_waiting <= 1'b0;
      started       <= 1'b0;
    end else begin
      run_seen      <= run;
      start_waiting <= run && !started && !start && (start_waiting || !run_seen);
      started       <= run && (started || start);
    end

  // Give each tracker a start and run flag of its own, from copies of the same registers that
  // leave reset with its own reset copy. The copies equal the arbiters' flags in every cycle, so
  // the threads start as before, but no run flag reaches across the die into a tracker's pick.
  logic [THREADS-1:0] tracker_start;
  logic [THREADS-1:0] tracker_running;

  for (genvar t = 0; t < THREADS; t++) begin : start_copy
    logic run_seen_copy;
    logic start_waiting_copy;
    logic started_copy;
    logic start_here;

    assign start_here = run && !started_copy && (start_waiting_copy || !run_seen_copy) && threads_idle;

    (* keep *) always_ff @(posedge clock)
      if (tracker_reset[t]) begin
        run_seen_copy      <= 1'b0;
        start_waiting_copy <= 1'b0;
        started_copy       <= 1'b0;
      end else begin
        run_seen_copy      <= run;
        start_waiting_copy <= run && !started_copy && !start_here && (start_waiting_copy || !run_seen_copy);
        started_copy       <= run && (started_copy || start_here);
      end

    assign tracker_start[t]   = start_here;
    assign tracker_running[t] = started_copy;
  end

`ifndef SYNTHESIS
  // Stop when a tracker's start or run flag leaves the arbiters' own
  always_ff @(posedge clock)
    if (!arbiter_reset && (tracker_start != {THREADS{start}} || tracker_running != {THREADS{started}}))
      $fatal(1, "thread_array: tracker start %b and run %b against the arbiters' %b and %b", tracker_start,
             tracker_running, start, started);
`endif

  // ---------------------------------------------------------------------------------------------
  // Threads

  logic [THREADS-1:0]            offer_valid;
  thread_op_t [THREADS-1:0]      offer;
  logic [THREADS-1:0]            offer_first;
  logic [THREADS-1:0]            offer_held;
  logic [THREADS-1:0]            taken;
  logic [THREADS-1:0]            cancel;
  logic [THREADS-1:0][BANKS-1:0] reserve_banks;
  logic [THREADS-1:0]            unreserve_valid;
  logic [THREADS-1:0][2:0]       unreserve_bank;
  logic [THREADS-1:0]            idle;
  logic [THREADS-1:0]            current_counted;
  logic [BANKS-1:0][31:0]        result_hot;

  // Decode the slot of every bank's result once for all eight threads
  always_comb
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < 32; s++)
        result_hot[b][s] = thread_result[b].tag[4:0] == 5'(s);

  for (genvar t = 0; t < THREADS; t++) begin : thread
    thread_tracker #(.THREAD(3'(t))) tracker (
      .clock,
      .reset           (tracker_reset[t]),
      .start           (tracker_start[t]),
      .running         (tracker_running[t]),
      .seed            (seed[t]),
      .mix             (mix[t]),
      .lines           (lines[t]),
      .deadline_time   (deadline_time),
      .request_sent_valid,
      .request_sent_tag,
      .request_sent_time,
      .result_valid,
      .thread_result,
      .result_hot,
      .offer_valid     (offer_valid[t]),
      .offer           (offer[t]),
      .offer_first     (offer_first[t]),
      .offer_held      (offer_held[t]),
      .taken           (taken[t]),
      .cancel          (cancel[t]),
      .thread_room,
      .reserve_banks   (reserve_banks[t]),
      .unreserve_valid (unreserve_valid[t]),
      .unreserve_bank  (unreserve_bank[t]),
      .idle            (idle[t]),
      .operations_done (operations_done[t]),
      .current_counted (current_counted[t])
    );
  end

  always_ff @(posedge clock)
    if (arbiter_reset)
      threads_idle <= 1'b1;
    else
      threads_idle <= &idle;

  // ---------------------------------------------------------------------------------------------
  // Bank arbiters, round robin over the threads

  function automatic logic [THREADS-1:0] first_of(input logic [THREADS-1:0] vector);
    logic [THREADS-1:0] first;
    logic               seen;
    seen = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      first[t] = vector[t] && !seen;
      seen     = seen || vector[t];
    end
    return first;
  endfunction

  function automatic logic [THREADS-1:0] above(input logic [THREADS-1:0] one_hot);
    logic [THREADS-1:0] mask;
    mask[0] = 1'b0;
    for (int t = 1; t < THREADS; t++)
      mask[t] = mask[t - 1] || one_hot[t - 1];
    return mask;
  endfunction

  function automatic logic [2:0] index_of(input logic [THREADS-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int t = 0; t < THREADS; t++)
      if (one_hot[t]) index = index | 3'(t);
    return index;
  endfunction

  // The bank register keeps what differs between threads. The line's bank bits are the bank's
  // own number, and only a time-out goes without a reservation.
  typedef struct packed {
    logic [1:0]  kind;
    logic        current;
    logic [4:0]  slot;
    logic [12:0] line;
  } held_t;

  logic [BANKS-1:0]              offered;
  held_t [BANKS-1:0]             held;
  logic [BANKS-1:0][2:0]         held_thread;
  logic [BANKS-1:0]              held_first;
  logic [BANKS-1:0]              take;
  logic [BANKS-1:0]              dropped;
  logic [BANKS-1:0]              bank_free;
  logic [BANKS-1:0]              answered;
  logic [BANKS-1:0]              selected;
  logic [BANKS-1:0][THREADS-1:0] select_hot;
  logic [BANKS-1:0][THREADS-1:0] after;
  logic [BANKS-1:0]              advance;
  logic [BANKS-1:0]              select_free;
  logic [BANKS-1:0][THREADS-1:0] request;
  logic [BANKS-1:0][THREADS-1:0] grant;
  held_t [BANKS-1:0]             chosen;
  logic [BANKS-1:0]              chosen_first;
  logic [BANKS-1:0]              chosen_cancel;
  logic [BANKS-1:0]              chosen_answered;
  logic [BANKS-1:0]              chosen_answered_before;
  logic [BANKS-1:0]              chosen_answered_earlier;
  logic [BANKS-1:0]              chosen_live;
  logic [BANKS-1:0]              done_before;
  logic [BANKS-1:0][7:0]         done_tag_before;
  logic [BANKS-1:0]              done_earlier;
  logic [BANKS-1:0][7:0]         done_tag_earlier;

  // Drop a held time-out whose GO passes first, and a held new operation once the threads stop.
  // Only the bank of the time-out can answer its request.
  always_comb
    for (int b = 0; b < BANKS; b++) begin
      answered[b]  = result_valid[b] && thread_result[b].outcome == RESULT_DONE &&
                     thread_result[b].tag == {held_thread[b], held[b].slot};
      dropped[b]   = offered[b] && ((held[b].kind == THREAD_TIMEOUT && answered[b]) || (held_first[b] && !started));
      bank_free[b] = !offered[b];
    end

  // Offer no new operation that is dropped at a stop, and keep every port quiet in the first
  // cycle of a reset. A time-out answered in this cycle is still offered, because its bank sent
  // the DONE and refuses it itself, so no bank takes a withdrawn operation and the bank's result
  // does not return to the bank through this offer.
  assign thread_valid = arbiter_reset ? '0 : offered & ~(held_first & {BANKS{!started}});
  assign take         = thread_valid & thread_ready;

  // Keep each bank's DONE of the last two cycles, which its tracker withdraws only two cycles
  // after the DONE
  always_ff @(posedge clock)
    if (arbiter_reset) begin
      done_before  <= '0;
      done_earlier <= '0;
    end else
      for (int b = 0; b < BANKS; b++) begin
        done_before[b]  <= result_valid[b] && thread_result[b].outcome == RESULT_DONE;
        done_earlier[b] <= done_before[b];
      end

  always_ff @(posedge clock)
    for (int b = 0; b < BANKS; b++) begin
      done_tag_before[b]  <= thread_result[b].tag;
      done_tag_earlier[b] <= done_tag_before[b];
    end

  // Register each thread's offer beside the arbiter of its bank, so the round robin starts from
  // registers of its own and not from the trackers across the die. An offer is kept when the
  // tracker will still offer it in the next cycle, neither taken nor withdrawn and the threads
  // still running, so a kept offer always names the operation that the tracker offers. A new
  // offer therefore reaches the arbiters a cycle after the tracker picks it.
  logic [BANKS-1:0][THREADS-1:0] offer_kept;
  logic [BANKS-1:0][THREADS-1:0] offer_granted;
  logic                          started_next;

  assign started_next = run && (started || start);

  always_ff @(posedge clock)
    if (arbiter_reset)
      offer_kept <= '0;
    else
      for (int b = 0; b < BANKS; b++)
        for (int t = 0; t < THREADS; t++)
          offer_kept[b][t] <= offer_held[t] && !taken[t] && !cancel[t] && offer[t].line[2:0] == 3'(b) &&
                              !(offer_first[t] && !(started && started_next));

  // Select a thread a cycle before its operation enters the bank register. A selection whose
  // offer was withdrawn is dropped a cycle later, and the load checks the same conditions as the
  // withdrawal itself, so no withdrawn operation reaches the bank. The load compares the bank's
  // own results of this cycle and the two before with the chosen time-out instead of taking the
  // tracker's cancel, which follows the DONE by two cycles.
  always_comb
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < THREADS; t++)
        request[b][t] = offer_kept[b][t] && !offer_granted[b][t];
      advance[b]     = selected[b] && bank_free[b];
      select_free[b] = !selected[b] || advance[b] || !(|(select_hot[b] & offer_kept[b]));
      if (!select_free[b])
        grant[b] = '0;
      else if (|(request[b] & after[b]))
        grant[b] = first_of(request[b] & after[b]);
      else
        grant[b] = first_of(request[b]);
    end

  // Copy every offer beside the arbiters. A load takes only a kept offer, which equals its copy,
  // so the bank register loads from the copies and not from the trackers across the die.
  held_t [THREADS-1:0] offer_copy;
  logic [THREADS-1:0]  first_copy;

  always_ff @(posedge clock)
    for (int t = 0; t < THREADS; t++) begin
      offer_copy[t] <= held_t'({offer[t].kind, offer[t].current, offer[t].slot, offer[t].line[15:3]});
      first_copy[t] <= offer_first[t];
    end

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      chosen[b]        = '0;
      chosen_first[b]  = 1'b0;
      chosen_cancel[b] = 1'b0;
      chosen_live[b]   = 1'b0;
      for (int t = 0; t < THREADS; t++)
        if (select_hot[b][t]) begin
          chosen_live[b]   = chosen_live[b] | offer_kept[b][t];
          chosen[b]        = chosen[b] | offer_copy[t];
          chosen_first[b]  = chosen_first[b] | first_copy[t];
          chosen_cancel[b] = chosen_cancel[b] | cancel[t];
        end
      chosen_answered_earlier[b] = chosen[b].kind == THREAD_TIMEOUT && done_earlier[b] &&
                                   done_tag_earlier[b] == {index_of(select_hot[b]), chosen[b].slot};
      chosen_answered_before[b]  = chosen[b].kind == THREAD_TIMEOUT && done_before[b] &&
                                   done_tag_before[b] == {index_of(select_hot[b]), chosen[b].slot};
      chosen_answered[b] = chosen_answered_earlier[b] || chosen_answered_before[b] ||
                           (chosen[b].kind == THREAD_TIMEOUT && result_valid[b] &&
                            thread_result[b].outcome == RESULT_DONE &&
                            thread_result[b].tag == {index_of(select_hot[b]), chosen[b].slot});
    end

  // Load the bank register only when it was empty at the start of the cycle. A take or a drop
  // empties it without a load, which leaves one idle cycle between two operations of a bank but
  // keeps thread_ready and the bank's own result out of the selection and the trackers.
  always_ff @(posedge clock)
    if (arbiter_reset) begin
      selected    <= '0;
      select_hot  <= '0;
      after       <= '0;
      offered     <= '0;
      held        <= '0;
      held_thread <= '0;
      held_first  <= '0;
    end else
      for (int b = 0; b < BANKS; b++) begin
        if (select_free[b]) begin
          selected[b]   <= |grant[b];
          select_hot[b] <= grant[b];
          if (|grant[b]) after[b] <= above(grant[b]);
        end
        if (bank_free[b]) begin
          offered[b] <= advance[b] && chosen_live[b] && !chosen_answered[b] && !(chosen_first[b] && !started);
          if (advance[b]) begin
            held[b]        <= chosen[b];
            held_thread[b] <= index_of(select_hot[b]);
            held_first[b]  <= chosen_first[b];
          end
        end else if (take[b] || dropped[b])
          offered[b] <= 1'b0;
      end

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      thread_op[b].kind     = held[b].kind;
      thread_op[b].current  = held[b].current;
      thread_op[b].thread   = held_thread[b];
      thread_op[b].slot     = held[b].slot;
      thread_op[b].line     = {held[b].line, 3'(b)};
      thread_op[b].reserved = held[b].kind != THREAD_TIMEOUT;
    end

  logic [THREADS-1:0] taken_now;

  always_comb begin
    taken_now = '0;
    for (int b = 0; b < BANKS; b++)
      if (take[b]) taken_now[held_thread[b]] = 1'b1;
  end

  // Tell each tracker of its take a cycle later, from a register. The tracker still holds the
  // operation then, and it never withdraws an operation in the cycle its take arrives.
  always_ff @(posedge clock)
    if (arbiter_reset)
      taken <= '0;
    else
      taken <= taken_now;

  // Keep each thread's grant flag beside the arbiter of its bank, so the grant loop stays out of
  // the trackers. The flag clears as the offer register frees, exactly as the tracker frees it.
  // Only a kept offer can be granted, and it stays kept until it is taken or withdrawn.
  always_ff @(posedge clock)
    if (arbiter_reset)
      offer_granted <= '0;
    else
      for (int b = 0; b < BANKS; b++)
        offer_granted[b] <= offer_kept[b] & ~taken & (offer_granted[b] | grant[b]);

`ifndef SYNTHESIS
  // Stop when a kept offer is not the operation that its tracker offers
  thread_op_t [THREADS-1:0] offer_before;
  logic [THREADS-1:0]       first_before;

  always_ff @(posedge clock) begin
    offer_before <= offer;
    first_before <= offer_first;
  end

  always_ff @(posedge clock)
    if (!arbiter_reset)
      for (int t = 0; t < THREADS; t++)
        for (int b = 0; b < BANKS; b++)
          if (offer_kept[b][t] && (!offer_valid[t] || offer[t] != offer_before[t] || offer_first[t] != first_before[t] ||
                                   offer[t].line[2:0] != 3'(b)))
            $fatal(1, "thread_array: bank %0d keeps an offer of tracker %0d that it no longer offers", b, t);
`endif

`ifndef SYNTHESIS
  // Stop when a bank takes an operation that its tracker no longer offers, or that is dropped
  logic [BANKS-1:0][THREADS-1:0] held_grant;

  always_ff @(posedge clock)
    for (int b = 0; b < BANKS; b++)
      if (bank_free[b] && advance[b]) held_grant[b] <= select_hot[b];

  // Stop when a load disagrees with the tracker's own cancel, which reports the DONE of two cycles
  // before
  always_ff @(posedge clock)
    if (!arbiter_reset)
      for (int b = 0; b < BANKS; b++)
        if (bank_free[b] && advance[b] && chosen_live[b] && chosen_cancel[b] != chosen_answered_earlier[b])
          $fatal(1, "thread_array: bank %0d loads slot %0d against its tracker's cancel", b, chosen[b].slot);

  // Stop when a bank takes a time-out whose DONE left any bank in this cycle or the one before,
  // which its tracker withdraws only later. This also covers a withdrawal that meets the report
  // of a take, which can only follow such a take.
  logic [THREADS-1:0][31:0] done_now;
  logic [THREADS-1:0][31:0] done_last;

  always_comb begin
    done_now = '0;
    for (int b = 0; b < BANKS; b++)
      if (result_valid[b] && thread_result[b].outcome == RESULT_DONE)
        done_now[thread_result[b].tag[7:5]][thread_result[b].tag[4:0]] = 1'b1;
  end

  always_ff @(posedge clock)
    done_last <= done_now;

  always_ff @(posedge clock)
    if (!arbiter_reset)
      for (int b = 0; b < BANKS; b++)
        if (take[b] && held[b].kind == THREAD_TIMEOUT &&
            (done_now[held_thread[b]][held[b].slot] || done_last[held_thread[b]][held[b].slot]))
          $fatal(1, "thread_array: bank %0d took slot %0d after its DONE, which tracker %0d withdraws", b,
                 held[b].slot, held_thread[b]);

  always_ff @(posedge clock)
    if (!arbiter_reset)
      for (int b = 0; b < BANKS; b++)
        if (take[b]) begin
          automatic int t = int'(held_thread[b]);
          if (dropped[b])
            $fatal(1, "thread_array: bank %0d took the operation that it drops", b);
          if (held_grant[b] != THREADS'(1) << t)
            $fatal(1, "thread_array: bank %0d took an operation granted to trackers %b", b, held_grant[b]);
          if (!offer_held[t] || offer[t].slot != held[b].slot || offer[t].kind != held[b].kind ||
              offer[t].current != held[b].current || offer[t].line != {held[b].line, 3'(b)})
            $fatal(1, "thread_array: bank %0d took slot %0d, which tracker %0d no longer offers", b, held[b].slot, t);
          if (cancel[t] || (offer_first[t] && !started))
            $fatal(1, "thread_array: bank %0d took slot %0d, which tracker %0d withdraws", b, held[b].slot, t);
          for (int other = 0; other < b; other++)
            if (take[other] && held_thread[other] == held_thread[b])
              $fatal(1, "thread_array: banks %0d and %0d took operations of tracker %0d together", other, b, t);
        end
`endif

  // ---------------------------------------------------------------------------------------------
  // Reservations

  // Count each bank's new operations from the trackers' issue registers into a register here,
  // so no path runs from the cache's room flag through a pick back into the cache. The cache
  // counts a pick two cycles after it, and the tracker registers the flag once more, so the flag
  // that a pick sees leaves out the picks of the last four cycles. A thread picks a new operation
  // at most once in five cycles, so those are at most eight, which the flag's margin of eight
  // free entries already covers.
  logic [BANKS-1:0][3:0] reserve_sum;
  logic [BANKS-1:0][3:0] reserve_held;

  // Add the eight flags in a tree, not a chain
  function automatic logic [3:0] count_of(input logic [THREADS-1:0] flags);
    logic [1:0] pair  [4];
    logic [2:0] quad  [2];
    for (int p = 0; p < 4; p++)
      pair[p] = 2'(flags[2 * p]) + 2'(flags[2 * p + 1]);
    for (int q = 0; q < 2; q++)
      quad[q] = 3'(pair[2 * q]) + 3'(pair[2 * q + 1]);
    return 4'(quad[0]) + 4'(quad[1]);
  endfunction

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      logic [THREADS-1:0] flags;
      for (int t = 0; t < THREADS; t++)
        flags[t] = reserve_banks[t][b];
      reserve_sum[b] = count_of(flags);
    end

  always_ff @(posedge clock)
    if (arbiter_reset)
      reserve_held <= '0;
    else
      reserve_held <= reserve_sum;

  assign reserve_count = arbiter_reset ? '0 : reserve_held;

`ifndef SYNTHESIS
  // Stop when the picks that a room flag has not seen exceed its margin
  logic [BANKS-1:0][3:0] reserve_before;
  logic [BANKS-1:0][3:0] reserve_earlier;

  always_ff @(posedge clock) begin
    reserve_before  <= reserve_held;
    reserve_earlier <= reserve_before;
  end

  always_ff @(posedge clock)
    if (!arbiter_reset)
      for (int b = 0; b < BANKS; b++)
        if (reserve_sum[b] != '0 &&
            5'(reserve_sum[b]) + 5'(reserve_held[b]) + 5'(reserve_before[b]) + 5'(reserve_earlier[b]) > 5'd8)
          $fatal(1, "thread_array: bank %0d reserves %0d, %0d, %0d and %0d entries in four cycles", b,
                 reserve_earlier[b], reserve_before[b], reserve_held[b], reserve_sum[b]);
`endif

  logic [BANKS-1:0][3:0] unreserve_sum;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      logic [THREADS-1:0] flags;
      for (int t = 0; t < THREADS; t++)
        flags[t] = unreserve_valid[t] && unreserve_bank[t] == 3'(b);
      unreserve_sum[b] = count_of(flags);
    end

  logic [BANKS-1:0][3:0] unreserve_held;

  always_ff @(posedge clock)
    if (arbiter_reset)
      unreserve_held <= '0;
    else
      unreserve_held <= unreserve_sum;

  assign unreserve_count = arbiter_reset ? '0 : unreserve_held;

  // ---------------------------------------------------------------------------------------------
  // Current reads

  // Add the trackers' counted flags since the threads last started
  logic [3:0] current_sum;

  always_ff @(posedge clock)
    if (arbiter_reset) begin
      current_sum   <= '0;
      current_reads <= '0;
    end else begin
      current_sum   <= count_of(current_counted);
      current_reads <= start ? '0 : current_reads + 32'(current_sum);
    end

endmodule
