// Stimulus thread and request tracker

module thread_tracker
  import mantelet_pkg::*;
  import engine_pkg::*;
#(
  parameter logic [2:0] THREAD = 3'd0
) (
  input  logic                       clock,
  input  logic                       reset,

  input  logic                       start,
  input  logic                       running,
  input  logic [31:0]                seed,
  input  logic [23:0]                mix,
  input  logic [31:0]                lines,
  input  logic [15:0]                deadline_time,
  input  logic                       request_sent_valid,
  input  logic [7:0]                 request_sent_tag,
  input  logic [15:0]                request_sent_time,

  // results as they leave the banks
  input  logic [BANKS-1:0]           result_valid,
  input  thread_result_t [BANKS-1:0] thread_result,
  input  logic [BANKS-1:0][31:0]     result_hot,   // slot of each result, decoded

  // offer to the bank arbiters
  output logic                       offer_valid,
  output thread_op_t                 offer,
  output logic                       offer_first,
  output logic                       offer_held,
  input  logic                       taken,
  output logic                       cancel,

  // reservations
  input  logic [BANKS-1:0]           thread_room,
  output logic [BANKS-1:0]           reserve_banks,
  output logic                       unreserve_valid,
  output logic [2:0]                 unreserve_bank,

  output logic                       idle,
  output logic [31:0]                operations_done,
  output logic                       current_counted
);

  localparam int SLOTS = 32;

  // The tracker keeps a current read as kind 3, the code of a time-out, because no drawn or
  // stored operation is a time-out. The 18-bit slot entry has no room for another flag.
  localparam logic [1:0] KIND_CURRENT = 2'd3;

  typedef logic [SLOTS-1:0] slots_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] line;
  } operation_t;

  // The kind comes from state bits 7:0 and the line from bits 31:16
  function automatic operation_t draw(input logic [15:0] high, input logic [7:0] low,
                                      input logic [23:0] limits, input logic [31:0] window);
    operation_t op;
    if (low < limits[7:0])
      op.kind = THREAD_READ;
    else if (low < limits[15:8])
      op.kind = THREAD_WRITE;
    else if (low < limits[23:16])
      op.kind = KIND_CURRENT;
    else
      op.kind = THREAD_FLIP;
    op.line = (high & window[31:16]) + window[15:0];
    return op;
  endfunction

  function automatic slots_t lowest(input slots_t vector);
    return vector & (~vector + 1'b1);
  endfunction

  function automatic logic [4:0] encode(input slots_t one_hot);
    logic [4:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++)
      if (one_hot[s]) index = index | 5'(s);
    return index;
  endfunction

  // Same-line order compares a 9-bit fold of the line. Two lines with one fold are kept in
  // order as well, which only delays the younger operation.
  function automatic logic [8:0] fold(input logic [15:0] line);
    return {line[8:4] ^ line[13:9] ^ {line[15:14], 3'b000}, line[3:0]};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Generator

  logic [31:0] generator;
  logic [31:0] generator_step;
  logic        primed;
  logic [23:0] mix_setting;
  logic [31:0] lines_setting;
  operation_t  drawn;
  operation_t  next_op;
  logic [7:0]  next_bank;
  logic [8:0]  next_fold;
  logic [4:0]  next_slot;
  logic [7:0]  next_lap;
  logic [7:0]  last_lap;
  slots_t      next_hot;
  logic        pick_new;

  assign generator_step = xorshift32(generator);
  assign drawn          = draw(generator_step[31:16], generator_step[7:0], mix_setting, lines_setting);
  assign next_fold      = fold(next_op.line);

  // Load the settings at the start, then draw one operation ahead of its issue
  always_ff @(posedge clock)
    if (reset) begin
      generator     <= SEED_ZERO;
      primed        <= 1'b0;
      mix_setting   <= '0;
      lines_setting <= '0;
      next_op       <= '0;
      next_bank     <= '0;
      next_slot     <= '0;
      next_lap      <= 8'd1;
      last_lap      <= 8'd0;
      next_hot      <= slots_t'(1);
    end else if (start) begin
      generator     <= seed == '0 ? SEED_ZERO : seed;
      primed        <= 1'b0;
      mix_setting   <= mix;
      lines_setting <= lines;
      next_slot     <= '0;
      next_lap      <= next_lap + 1'b1;
      last_lap      <= next_lap;
      next_hot      <= slots_t'(1);
    end else if (!primed || pick_new) begin
      generator     <= generator_step;
      primed        <= 1'b1;
      next_op       <= drawn;
      next_bank     <= 8'(1) << drawn.line[2:0];
      if (primed) begin
        next_slot <= next_slot + 1'b1;
        if (next_slot == 5'd31) begin
          next_lap <= next_lap + 1'b1;
          last_lap <= next_lap;
        end
        next_hot  <= {next_hot[SLOTS-2:0], next_hot[SLOTS-1]};
      end
    end

  // ---------------------------------------------------------------------------------------------
  // Results

  // Only DONE can reach one thread from several banks in a cycle, by GO passes, so only DONE is
  // taken per slot from all eight banks, whose slots the array decodes once for every thread.
  // Every other outcome answers a pass of the thread's own offers, which are taken one a cycle
  // and all take the same number of cycles, so at most one such result arrives a cycle and it is
  // carried as a slot number.
  logic [BANKS-1:0]      done_here;
  logic [BANKS-1:0]      own_pass;
  slots_t                done_arriving;
  logic [3:0]            done_total;
  logic                  own_arriving;
  logic [4:0]            own_slot_arriving;
  logic [1:0]            own_outcome_arriving;
  slots_t                done_seen;
  logic [7:0]            own_group;
  logic [3:0]            own_member;
  logic                  own_retry;
  slots_t                own_hot;
  logic [3:0]            done_count;
  slots_t                ended;       // DONE, WAITING or ABANDONED
  slots_t                unfinished;  // RETRY, WAITING or ABANDONED
  slots_t                hit;
  slots_t                hit_done;
  slots_t                hit_retry;
  slots_t                hit_waiting;
  slots_t                hit_abandoned;
  slots_t                hit_end;

  // Register every bank's result here, in a copy of this tracker's own, and decode it a cycle
  // later. The results leave banks all over the die, so only the thread match and the array's
  // shared slot decode may stand between a bank and this register. The keep goes on the process,
  // because yosys would otherwise merge the eight trackers' copies into one.
  logic [BANKS-1:0]       arrived_mine;
  logic [BANKS-1:0][1:0]  arrived_outcome;
  logic [BANKS-1:0][4:0]  arrived_slot;
  logic [BANKS-1:0][31:0] arrived_hot;

  always_ff @(posedge clock)
    if (reset)
      arrived_mine <= '0;
    else
      for (int p = 0; p < BANKS; p++)
        arrived_mine[p] <= result_valid[p] && thread_result[p].tag[7:5] == THREAD;

  (* keep *) always_ff @(posedge clock)
    for (int p = 0; p < BANKS; p++) begin
      arrived_outcome[p] <= thread_result[p].outcome;
      arrived_slot[p]    <= thread_result[p].tag[4:0];
      arrived_hot[p]     <= result_hot[p];
    end

  // Sort the registered results into DONE by slot and the own outcome
  always_comb begin
    done_total           = '0;
    own_arriving         = 1'b0;
    own_slot_arriving    = '0;
    own_outcome_arriving = '0;
    for (int p = 0; p < BANKS; p++) begin
      done_here[p] = arrived_mine[p] && arrived_outcome[p] == RESULT_DONE;
      own_pass[p]  = arrived_mine[p] && arrived_outcome[p] != RESULT_DONE;
      if (done_here[p]) done_total = done_total + 1'b1;
      own_arriving         = own_arriving | own_pass[p];
      own_slot_arriving    = own_slot_arriving | (own_pass[p] ? arrived_slot[p] : '0);
      own_outcome_arriving = own_outcome_arriving | (own_pass[p] ? arrived_outcome[p] : '0);
    end
  end

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      done_arriving[s] = 1'b0;
      for (int p = 0; p < BANKS; p++)
        done_arriving[s] = done_arriving[s] || (done_here[p] && arrived_hot[p][s]);
    end

  always_ff @(posedge clock)
    if (reset) begin
      done_seen   <= '0;
      own_group   <= '0;
      own_member  <= '0;
      own_retry   <= 1'b0;
      done_count  <= '0;
    end else begin
      done_seen   <= done_arriving;
      own_group   <= own_arriving ? 8'(1) << own_slot_arriving[4:2] : '0;
      own_member  <= 4'(1) << own_slot_arriving[1:0];
      own_retry   <= own_outcome_arriving == RESULT_RETRY;
      done_count  <= done_total;
    end

`ifndef SYNTHESIS
  // Stop when two passes of this thread answer in one cycle, which the slot number cannot carry
  always_ff @(posedge clock)
    if (!reset && !$onehot0(own_pass))
      $fatal(1, "thread_tracker %0d: passes of banks %b answer in one cycle", THREAD, own_pass);
`endif

  // One bank answers a slot, so a DONE and another outcome never meet on one slot
  always_comb
    for (int s = 0; s < SLOTS; s++)
      own_hot[s] = own_group[s / 4] && own_member[s % 4];

  assign unfinished = own_hot;
  assign ended      = done_seen | (own_retry ? '0 : own_hot);

  assign hit           = ended | unfinished;
  assign hit_done      = ended & ~unfinished;
  assign hit_retry     = ~ended & unfinished;

  // Count completed operations since the start
  always_ff @(posedge clock)
    if (reset || start)
      operations_done <= '0;
    else
      operations_done <= operations_done + 32'(done_count);

  // ---------------------------------------------------------------------------------------------
  // Slots

  // A slot is free when none of its state flags is set
  slots_t      in_flight;      // offered or in a bank pass, result due
  slots_t      retrying;       // presented again sixteen cycles after its RETRY
  slots_t      waiting;        // request open, GO or time-out due
  slots_t      timing_out;     // time-out offered or passed, ABANDONED or DONE due
  slots_t      draining;       // DONE seen while the time-out is still in its pass
  slots_t      busy;
  slots_t      flip;
  slots_t      current;
  slots_t      current_done;   // current read took effect, counted as the scan passes
  slots_t      due;
  slots_t      unreserve_pending;
  slots_t      retry_ready;

  logic [2:0]  slot_bank [SLOTS];

  assign busy = in_flight | retrying | waiting | timing_out | draining;

  assign hit_waiting   = ended & unfinished & in_flight;
  assign hit_abandoned = ended & unfinished & ~in_flight;
  assign hit_end       = hit_done | hit_abandoned;

  // Open operations by line fold, in the lower half of a block RAM whose upper half holds the
  // kind and line of every slot. Busy slots never share a fold, so the entry of a fold names the
  // only operation that can hold it, as its number {lap, slot}. The entry is current when that
  // slot still holds that number. Laps keep counting across starts. An entry left from before a
  // card reset, or from 256 laps back, can only delay an issue.
  (* ram_style = "block" *) logic [17:0] slot_store [1024];
  logic [12:0] fold_read;
  logic [12:0] fold_entry;
  logic        holder_current;
  logic        line_conflict;
  logic        next_free;

  // Clear the table at configuration. Lap 0 is never current, because a card reset starts the
  // laps at 1.
  initial
    for (int f = 0; f < 1024; f++) slot_store[f] = '0;

  // Write the issued operation and read the next one on the same port
  always_ff @(posedge clock) begin
    if (pick_new) slot_store[{1'b0, next_fold}] <= 18'({next_lap, next_slot});
    fold_read <= slot_store[{1'b0, next_fold}][12:0];
  end

  always_ff @(posedge clock)
    fold_entry <= fold_read;

  // Test the entry and the next slot ahead of the issue. The results are stale only in the three
  // cycles after an issue, while the offer register is still full, so no issue can use them.
  assign holder_current = fold_entry[4:0] < next_slot ? fold_entry[12:5] == next_lap
                                                      : fold_entry[12:5] == last_lap;

  always_ff @(posedge clock)
    if (reset) begin
      line_conflict <= 1'b0;
      next_free     <= 1'b1;
    end else begin
      line_conflict <= busy[fold_entry[4:0]] && holder_current;
      next_free     <= !(|(next_hot & (busy | unreserve_pending | current_done)));
    end

  // Delay every RETRY by sixteen cycles in a ring of result vectors
  slots_t     retry_delay [16];
  logic [3:0] delay_slot;
  slots_t     retry_aged;

  always_ff @(posedge clock)
    if (reset)
      delay_slot <= '0;
    else
      delay_slot <= delay_slot + 1'b1;

  always_ff @(posedge clock)
    retry_delay[delay_slot] <= hit_retry;

  assign retry_aged = retry_delay[delay_slot + 1'b1];

  // ---------------------------------------------------------------------------------------------
  // Offer

  logic        offer_free;
  slots_t      offer_hot;
  logic [2:0]  passing_count;
  slots_t      passing_hot;
  slots_t      passing;
  logic        cand_timeout;
  logic        cand_retry;
  slots_t      cand_hot;
  logic [4:0]  cand_slot;
  logic        choice_timeout;
  logic        choice_retry;
  slots_t      choice_hot;
  logic [4:0]  choice_slot;
  slots_t      pick_hot;
  logic        timeout_due;
  logic        pick_timeout;
  logic        pick_retry;
  operation_t  pick_entry;
  logic        issued;
  logic        entry_lost;
  logic [17:0] entry_read;
  logic [4:0]  entry_address;
  logic        new_ready;
  logic        timeout_answered;
  logic        timeout_offered;
  logic        withdraw_first;
  logic        withdraw;
  logic        timeout_taken;
  logic        offer_timeout;
  operation_t  offer_stored;
  logic [4:0]  offer_slot;

  // Choose a due time-out, then a retry, two cycles before the pick, so that the slot entry is
  // read from the block RAM in between. The pick checks that the choice still holds, because a
  // DONE can clear a due flag meanwhile.
  logic due_seen;

  always_ff @(posedge clock)
    if (reset)
      due_seen <= 1'b0;
    else
      due_seen <= |due;

  // Find the lowest due or retry slot in one chain. The slot number is encoded from the
  // candidate register, a cycle later.
  assign timeout_due = passing_count == '0 && due_seen;
  assign pick_hot    = lowest(timeout_due ? due : retry_ready);
  assign cand_slot   = encode(cand_hot);

  always_ff @(posedge clock)
    if (reset) begin
      cand_timeout <= 1'b0;
      cand_retry   <= 1'b0;
      cand_hot     <= '0;
      choice_timeout <= 1'b0;
      choice_retry   <= 1'b0;
      choice_hot     <= '0;
      choice_slot    <= '0;
    end else begin
      cand_timeout   <= timeout_due;
      cand_retry     <= !timeout_due && |retry_ready;
      cand_hot       <= pick_hot;
      choice_timeout <= cand_timeout;
      choice_retry   <= cand_retry;
      choice_hot     <= cand_hot;
      choice_slot    <= cand_slot;
    end

  // Pick no time-out as another is reported taken, because the pass window holds one slot
  assign pick_timeout = offer_free && !entry_lost && choice_timeout && passing_count == '0 && !timeout_taken &&
                        |(choice_hot & due);
  assign pick_retry   = offer_free && !entry_lost && choice_retry && |(choice_hot & retry_ready);

  // Register the cache's room flags beside the pick. The flag that a pick sees is then a cycle
  // older, which the room margin covers because a thread picks at most once in five cycles.
  logic [BANKS-1:0] room_seen;

  always_ff @(posedge clock)
    if (reset)
      room_seen <= '0;
    else
      room_seen <= thread_room;

  // Pick the next new operation when neither was chosen
  assign new_ready = running && primed && offer_free && !cand_timeout && !cand_retry &&
                     !choice_timeout && !choice_retry &&
                     next_free && !line_conflict;
  assign pick_new  = new_ready && |(room_seen & next_bank);

  // A GO that passes before its time-out is taken withdraws the time-out two cycles after its
  // DONE leaves the bank, a cycle after the registered copy, from a register of the DONE flags and
  // the slot that the offer holds next. The array drops its own copy in the cycle of the DONE and
  // loads none in the two cycles after, so the bank never takes the time-out meanwhile. Only a
  // time-out can be withdrawn this way, and a time-out enters the offer from the choice, so the
  // choice stands for every slot that the offer can take.
  logic done_offered;

  always_ff @(posedge clock)
    if (reset)
      done_offered <= 1'b0;
    else
      done_offered <= |(done_arriving & (offer_free ? choice_hot : offer_hot));

  assign timeout_answered = done_offered;

  // The array reports a take a cycle after the bank took the operation, while the offer register
  // still holds it. A take and a withdrawal never meet on one operation, because the array stops
  // offering its copy in every cycle in which this tracker withdraws, so a taken operation was
  // still held in the cycle of its take. The cycle in which the take arrives counts as free, so a
  // thread picks as often as when the take was seen at once.
  assign offer_free      = !offer_held || taken;
  assign timeout_offered = offer_held && offer_timeout;
  assign cancel          = timeout_offered && timeout_answered;
  assign withdraw_first  = offer_held && offer_first && !running && !taken;
  assign withdraw        = withdraw_first || (cancel && !taken);
  assign timeout_taken   = timeout_offered && taken;
  assign offer_valid     = offer_held && !(offer_first && !running);

`ifndef SYNTHESIS
  // Stop when the registered DONE disagrees with the decoded results for an offered time-out
  always_ff @(posedge clock)
    if (!reset && timeout_offered && done_offered != |(hit_done & offer_hot))
      $fatal(1, "thread_tracker %0d: registered DONE %b for slot %0d against the decoded results",
             THREAD, done_offered, offer_slot);
`endif

  always_ff @(posedge clock)
    if (reset)
      offer_held <= 1'b0;
    else
      offer_held <= offer_free ? pick_timeout || pick_retry || pick_new : !withdraw;

  always_ff @(posedge clock)
    if (reset) begin
      offer_first   <= 1'b0;
      offer_hot     <= '0;
      offer_timeout <= 1'b0;
      offer_stored  <= '0;
      offer_slot    <= '0;
    end else if (offer_free && (pick_timeout || pick_retry || pick_new)) begin
      offer_first       <= pick_new;
      offer_hot         <= pick_new ? next_hot : choice_hot;
      offer_timeout     <= pick_timeout;
      offer_stored.kind <= pick_timeout ? THREAD_TIMEOUT : pick_retry ? pick_entry.kind : next_op.kind;
      offer_stored.line <= pick_new ? next_op.line : pick_entry.line;
      offer_slot        <= pick_new ? next_slot : choice_slot;
    end

  // Give a current read the kind of a read and its flag on the way to the arbiters, whose copies
  // register it, to keep the decode off the block RAM's path into the offer
  always_comb begin
    offer          = '0;
    offer.thread   = THREAD;
    offer.kind     = offer_stored.kind == KIND_CURRENT && !offer_timeout ? THREAD_READ : offer_stored.kind;
    offer.current  = offer_stored.kind == KIND_CURRENT && !offer_timeout;
    offer.line     = offer_stored.line;
    offer.slot     = offer_slot;
    offer.reserved = !offer_timeout;
  end

  // Hold a slot whose time-out is taken until the time-out pass has ended. The window opens as
  // the take is reported, a cycle after the bank took it, and lasts six cycles, so it still covers
  // every DONE that a GO ahead of the time-out in the bank pipeline can send, which this tracker
  // sees two cycles after the bank.
  always_ff @(posedge clock)
    if (reset) begin
      passing_count <= '0;
      passing_hot   <= '0;
    end else if (timeout_taken) begin
      passing_count <= 3'd5;
      passing_hot   <= offer_hot;
    end else if (passing_count != '0)
      passing_count <= passing_count - 1'b1;

  assign passing = (passing_count != '0 ? passing_hot : '0) | (timeout_taken ? offer_hot : '0);

  // ---------------------------------------------------------------------------------------------
  // Slot tables

  // Write the tables a cycle after the issue, from the offer register, to keep the issue's
  // fan-out small. No slot entry is read that early.
  always_ff @(posedge clock)
    if (reset) begin
      issued     <= 1'b0;
      entry_lost <= 1'b0;
    end else begin
      issued     <= pick_new;
      entry_lost <= issued;
    end

  always_ff @(posedge clock)
    if (issued)
      slot_bank[offer_slot] <= offer_stored.line[2:0];

  // Report the issue's reservation from the same registers, which keeps the array's count off the
  // pick
  assign reserve_banks = issued ? 8'(1) << offer_stored.line[2:0] : '0;

  // Read the entry of the slot chosen to present again, a cycle ahead of its pick. The write of
  // an issue takes the port instead, so no pick uses the read of that cycle.
  assign entry_address = issued ? offer_slot : cand_slot;

  always_ff @(posedge clock) begin
    if (issued) slot_store[{5'b10000, entry_address}] <= offer_stored;
    entry_read <= slot_store[{5'b10000, entry_address}];
  end

  assign pick_entry = '{kind: entry_read[17:16], line: entry_read[15:0]};

  always_ff @(posedge clock)
    for (int s = 0; s < SLOTS; s++)
      if (issued && offer_hot[s]) begin
        flip[s]    <= offer_stored.kind == THREAD_FLIP;
        current[s] <= offer_stored.kind == KIND_CURRENT;
      end

  // ---------------------------------------------------------------------------------------------
  // Time stamps of waiting requests

  // Write the stamp as the request leaves with its credit, which can be before or after the
  // WAITING outcome arrives. The scan checks a slot only once it is waiting and sent, a cycle after
  // the write.
  (* ram_style = "block" *) logic [15:0] stamp_table [SLOTS];
  slots_t      sent;
  logic        sent_mine;
  logic [4:0]  scan_slot;
  slots_t      scan_hot;
  slots_t      check_hot;
  logic        read_ok;
  logic        check_ok;
  logic [15:0] read_stamp;
  logic [15:0] check_stamp;
  logic [15:0] elapsed;
  logic        found_due;

  assign sent_mine = request_sent_valid && request_sent_tag[7:5] == THREAD;

  always_ff @(posedge clock)
    if (sent_mine) stamp_table[request_sent_tag[4:0]] <= request_sent_time;

  // Clear the flag a cycle after a new operation takes the slot, from the offer register, which
  // keeps the pick's fan-out as it was. No request of the slot can leave that early.
  always_ff @(posedge clock)
    if (reset)
      sent <= '0;
    else
      sent <= (sent & ~(issued ? offer_hot : '0)) | (sent_mine ? slots_t'(1) << request_sent_tag[4:0] : '0);

  always_ff @(posedge clock)
    read_stamp <= stamp_table[scan_slot];

  // Scan every slot once in 32 cycles, checking a waiting one for a time-out due
  always_ff @(posedge clock)
    if (reset) begin
      scan_slot   <= '0;
      scan_hot    <= slots_t'(1);
      check_hot   <= slots_t'(1) << (SLOTS - 2);
      read_ok     <= 1'b0;
      check_ok    <= 1'b0;
      check_stamp <= '0;
    end else begin
      scan_slot   <= scan_slot + 1'b1;
      scan_hot    <= {scan_hot[SLOTS-2:0], scan_hot[SLOTS-1]};
      check_hot   <= {check_hot[SLOTS-2:0], check_hot[SLOTS-1]};
      read_ok     <= |(scan_hot & waiting & sent);
      check_ok    <= read_ok;
      check_stamp <= read_stamp;
    end

  // The reference can lag the start, so a negative difference is not yet due
  assign elapsed   = deadline_time - check_stamp;
  assign found_due = check_ok && !elapsed[15] && elapsed >= 16'(TIMEOUT_FLITS);

  // ---------------------------------------------------------------------------------------------
  // Slot states

  slots_t new_hot;
  slots_t withdrawn;
  slots_t retried;
  slots_t timed_out;
  slots_t waiting_next;

  assign new_hot      = pick_new ? next_hot : '0;
  assign withdrawn    = withdraw_first ? offer_hot : '0;
  assign retried      = pick_retry ? choice_hot : '0;
  assign timed_out    = pick_timeout ? choice_hot : '0;
  assign waiting_next = (in_flight & hit_waiting) | (waiting & ~hit_end);

  always_ff @(posedge clock)
    if (reset) begin
      in_flight         <= '0;
      retrying          <= '0;
      waiting           <= '0;
      timing_out        <= '0;
      draining          <= '0;
      retry_ready       <= '0;
      due               <= '0;
      unreserve_pending <= '0;
    end else begin
      in_flight   <= new_hot | retried | (in_flight & ~withdrawn & ~hit);
      retrying    <= (in_flight & hit_retry) | (retrying & ~retried);
      retry_ready <= retrying & ~retried & (retry_ready | retry_aged);
      waiting     <= waiting_next & ~timed_out;
      timing_out  <= timed_out | (timing_out & ~hit_end);
      draining    <= (timing_out & hit_done & passing) | (draining & passing);

      // Clear a due flag as the request's DONE is decoded. A time-out picked before that is
      // withdrawn through done_offered.
      due           <= waiting_next & ~timed_out & ~done_arriving & (due | (found_due ? check_hot : '0));

      // Give back the reservation of a flip, a time-out or a withdrawn operation
      unreserve_pending <= (unreserve_pending & ~scan_hot) |
                           (busy & ((hit_done & flip) | hit_abandoned)) | withdrawn;
    end

  // Count a current read that took effect as the scan passes its slot, and issue nothing in the
  // slot until then. Several DONE can reach a thread in one cycle, and the scan counts them one at
  // a time without an adder over the slots.
  always_ff @(posedge clock)
    if (reset) begin
      current_done    <= '0;
      current_counted <= 1'b0;
    end else begin
      current_done    <= (current_done & ~scan_hot) | (done_seen & current);
      current_counted <= |(scan_hot & current_done);
    end

  // ---------------------------------------------------------------------------------------------
  // Reservations given back as the scan passes their slots, at most 32 cycles late. The slot is
  // picked a cycle before its bank is read, and it cannot be issued again before that read.
  logic       unreserve_picked;
  logic [4:0] unreserve_slot;

  always_ff @(posedge clock)
    if (reset) begin
      unreserve_picked <= 1'b0;
      unreserve_slot   <= '0;
      unreserve_valid  <= 1'b0;
      unreserve_bank   <= '0;
    end else begin
      unreserve_picked <= |(scan_hot & unreserve_pending);
      unreserve_slot   <= scan_slot;
      unreserve_valid  <= unreserve_picked;
      unreserve_bank   <= slot_bank[unreserve_slot];
    end

  // Register the idle flag, which the array combines across the die
  always_ff @(posedge clock)
    if (reset)
      idle <= 1'b1;
    else
      idle <= !(|busy) && !(|unreserve_pending) && !unreserve_picked && !unreserve_valid &&
              !(|current_done) && !current_counted;

endmodule
