// Device cache

module device_cache
  import mantelet_pkg::*;
  import engine_pkg::*;
  import cache_pkg::*;
  import cache_core_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      sweep_request,
  output logic                      flushing,

  // banks
  input  logic [7:0]                cache_valid,
  input  cache_action_t [7:0]       cache_action,
  output logic [7:0]                cache_free,
  output logic [7:0]                thread_room,
  input  logic [7:0][3:0]           reserve_count,
  input  logic [7:0][3:0]           unreserve_count,

  // MEM_WR chunks from the decoder, checks to the banks
  input  logic                      chunk_in_valid,
  input  logic [2:0]                chunk_in_index,
  input  logic [15:0]               chunk_in_line,
  input  logic [95:0]               chunk_in,
  output logic [7:0]                check_valid,
  input  logic [7:0]                check_ready,
  output write_check_t [7:0]        check,

  // to the composer
  output logic                      completion_valid,
  input  logic                      completion_ready,
  output message_t                  completion,
  output logic                      chunk_valid,
  input  logic                      chunk_ready,
  output logic [95:0]               chunk,

  // checker log entries
  output logic                      log_valid,
  input  logic                      log_ready,
  output log_entry_t                log_entry,

  // SDRAM engine-side streams
  output logic [1:0]                request_valid,
  input  logic [1:0]                request_ready,
  output logic [1:0]                request_write,
  output logic [1:0][15:0]          request_line,
  output logic [1:0]                write_valid,
  input  logic [1:0]                write_ready,
  output logic [1:0][127:0]         write_data,
  input  logic [1:0]                read_valid,
  output logic [1:0]                read_ready,
  input  logic [1:0][15:0]          read_line,
  input  logic [1:0][127:0]         read_data
);

  typedef enum logic [2:0] {DEST_NONE, DEST_ARRAY, DEST_SDRAM, DEST_CHUNK, DEST_CHECK} dest_t;
  typedef enum logic [1:0] {SOURCE_ARRAY, SOURCE_BUFFER, SOURCE_PATTERN} source_t;
  typedef enum logic [1:0] {OWNER_FREE, OWNER_SEQUENCER, OWNER_RETURN0, OWNER_RETURN1} owner_t;
  typedef enum logic [2:0] {SEQ_IDLE, SEQ_LOCK, SEQ_STREAM, SEQ_REQUEST, SEQ_END} seq_state_t;

  // What a beat in the stream pipe needs once its job has moved on
  typedef struct packed {
    dest_t      dest;        // consumer of the beat
    logic       fill;        // the beat is also written into the array
    logic [9:0] set;
    source_t    source;
  } beat_tag_t;

  // ---------------------------------------------------------------------------------------------
  // Bank queues

  logic [BANKS-1:0]          action_valid;
  cache_action_t [BANKS-1:0] action;

  // Register the actions, which come from the banks across the die
  always_ff @(posedge clock)
    if (reset)
      action_valid <= '0;
    else
      action_valid <= cache_valid;

  always_ff @(posedge clock)
    action <= cache_action;

  logic [BANKS-1:0]          head_valid;
  logic [BANKS-1:0]          head_owed;
  queue_entry_t [BANKS-1:0]  queue_head;
  read_extra_t [BANKS-1:0]   extra_head;
  logic [BANKS-1:0]          queue_empty;
  logic [BANKS-1:0]          owed_pop;
  logic [BANKS-1:0]          owed_pop_q;
  logic [BANKS-1:0]          finish_main;
  logic [BANKS-1:0]          finish_write;
  logic [BANKS-1:0]          finish_thread;

  // Count the host reads that each device's banks hold, from their arrival to their last chunk,
  // and show no room for another while they fill its park. A host read waits for the outbound
  // chunks, and one more in a bank queue would only hold up the thread actions behind it.
  logic [1:0][5:0] host_reads;
  logic [1:0]      host_read_room;
  logic            host_read_end;
  logic            host_read_end_device;

  always_ff @(posedge clock)
    if (reset) begin
      host_reads     <= '0;
      host_read_room <= '0;
    end else
      for (int d = 0; d < 2; d++) begin
        automatic logic [5:0] count = host_reads[d] - 6'(host_read_end && host_read_end_device == 1'(d));
        for (int b = d; b < BANKS; b += 2)
          count = count + 6'(action_valid[b] && action[b].kind == CACHE_HOST_READ);
        host_reads[d]     <= count;
        host_read_room[d] <= count < 6'(PARK_LINES);
      end

  for (genvar b = 0; b < BANKS; b++) begin : bank
    cache_bank_queue queue (
      .clock, .reset,
      .action_valid    (action_valid[b]),
      .action          (action[b]),
      .reserve_count   (reserve_count[b]),
      .unreserve_count (unreserve_count[b]),
      .host_read_room  (host_read_room[b % 2]),
      .thread_room     (thread_room[b]),
      .cache_free      (cache_free[b]),
      .head_valid      (head_valid[b]),
      .head_owed       (head_owed[b]),
      .head            (queue_head[b]),
      .extra_head      (extra_head[b]),
      .queue_empty     (queue_empty[b]),
      .owed_pop        (owed_pop_q[b]),
      .finish_main     (finish_main[b]),
      .finish_write    (finish_write[b]),
      .finish_thread   (finish_thread[b])
    );
  end

  // ---------------------------------------------------------------------------------------------
  // Set copies and data array

  logic       state_read;
  logic [9:0] state_read_set;
  set_state_t state_out;
  set_state_t state_q;
  logic       state_write;
  logic [9:0] state_write_set;
  set_state_t state_next;

  cache_ram #(.WIDTH($bits(set_state_t)), .DEPTH(1024)) set_states (
    .clock,
    .write_enable  (state_write),
    .write_address (state_write_set),
    .write_data    (state_next),
    .read_enable   (state_read),
    .read_address  (state_read_set),
    .read_data     (state_out)
  );

  // Register the set copy before the decision, because the block RAM's output is slow
  always_ff @(posedge clock)
    state_q <= state_out;

  logic         array_write;
  logic [11:0]  array_write_address;
  logic [127:0] array_write_data;
  logic         array_store;
  logic [11:0]  array_store_address;
  logic [127:0] array_store_data;
  logic         array_read;
  logic [11:0]  array_read_address;
  logic [127:0] array_q;

  cache_ram #(.WIDTH(128), .DEPTH(4096)) data_array (
    .clock,
    .write_enable  (array_store),
    .write_address (array_store_address),
    .write_data    (array_store_data),
    .read_enable   (array_read),
    .read_address  (array_read_address),
    .read_data     (array_q)
  );

  // ---------------------------------------------------------------------------------------------
  // Dispatch
  //
  // A bank has at most one action under way, so its actions take effect in queue order and no
  // two actions ever meet on one set. Owed reads leave the store when they start, queued actions
  // when they finish.

  seq_state_t       seq_state;
  logic [BANKS-1:0] active;
  logic [BANKS-1:0] active_owed;
  logic [BANKS-1:0] clear_active;
  logic [BANKS-1:0] candidate;
  logic [2:0]       pick_last;
  logic [2:0]       pick_bank;
  logic [BANKS-1:0] pick_one_hot;
  logic             pick;
  logic             sweep_running;
  logic             sweep_write_back;
  logic [9:0]       sweep_set;
  logic             sweep_pick;

  // Register each bank's offer, leaving out a head that leaves this cycle, so that the pick
  // starts from registers. A bank picked in the last cycles is active until its new head shows.
  logic [BANKS-1:0]      offer;
  logic [BANKS-1:0]      offer_owed;
  logic [BANKS-1:0]      offer_host_read;
  logic [BANKS-1:0]      offer_held;
  queue_entry_t [BANKS-1:0] offer_entry;
  logic [1:0]            park_full;

  // Hold back a host read while its device's park places are all reserved. A pick reserves its
  // place a cycle later, and the flag then reaches the pick three cycles after it, which is the
  // earliest that the front end picks again.
  always_ff @(posedge clock)
    if (reset) begin
      offer      <= '0;
      offer_owed <= '0;
      offer_held <= '0;
    end else
      for (int b = 0; b < BANKS; b++) begin
        offer[b]      <= head_valid[b] && !finish_main[b] && !finish_write[b];
        offer_owed[b] <= head_owed[b];
        offer_held[b] <= queue_head[b].kind == CACHE_HOST_READ && park_full[b % 2];
      end

  always_ff @(posedge clock)
    for (int b = 0; b < BANKS; b++) begin
      offer_entry[b]     <= queue_head[b];
      offer_host_read[b] <= queue_head[b].kind == CACHE_HOST_READ;
    end

  always_comb
    for (int b = 0; b < BANKS; b++)
      candidate[b] = offer[b] && !active[b] && !clear_active[b] && !offer_held[b];

  assign pick_one_hot = pick_after(candidate, pick_last);
  assign pick_bank    = one_hot_index(pick_one_hot);

  // Pick the next action while the last one is decided. Every action in the front end, the ready
  // register and the sequencer is of its own bank, so no two of them share a set copy.
  typedef enum logic [1:0] {FRONT_IDLE, FRONT_READ, FRONT_HOLD, FRONT_DECIDE} front_state_t;

  front_state_t front_state;
  logic         ready_valid;
  logic         decide_move;
  logic         front_take;
  logic         front_open;
  logic         job_done_late;

  assign decide_move = front_state == FRONT_DECIDE && !ready_valid;
  assign front_open  = front_state == FRONT_IDLE || decide_move;

  // Start sweep steps from an idle front end only, because a step counts its set when decided
  assign sweep_pick = front_state == FRONT_IDLE && sweep_running;
  assign pick       = front_open && !sweep_running && candidate != '0;

  assign owed_pop = pick ? pick_one_hot & offer_owed : '0;

  // Tell the queue a cycle later, which is safe because the bank is active by then
  always_ff @(posedge clock)
    if (reset)
      owed_pop_q <= '0;
    else
      owed_pop_q <= owed_pop;

  // Latch the chosen action and read its set copy. The front end picks and decides the next
  // job while the sequencer still runs the last one, which is always of another bank.
  logic         f_sweep;
  logic         f_owed;
  logic [2:0]   f_bank;
  logic [9:0]   f_set;
  logic         f_invalidate;
  logic         f_park;

  // The set bits of the latched entry are kept in f_set instead.
  /* verilator lint_off UNUSEDSIGNAL */
  queue_entry_t f_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  // Select the picked offer with the one-hot pick itself, which keeps the encoder of the bank
  // number off the path into the latched entry
  logic [$bits(queue_entry_t)-1:0] pick_bits;
  queue_entry_t                    pick_entry;
  logic                            pick_owed;

  always_comb begin
    pick_bits = '0;
    pick_owed = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      pick_bits = pick_bits | (offer_entry[b] & {$bits(queue_entry_t){pick_one_hot[b]}});
      pick_owed = pick_owed | (offer_owed[b] && pick_one_hot[b]);
    end
    pick_entry = queue_entry_t'(pick_bits);
  end

  always_ff @(posedge clock)
    if (pick) begin
      f_sweep      <= 1'b0;
      f_owed       <= pick_owed;
      f_bank       <= pick_bank;
      f_set        <= {pick_entry.set, pick_bank};
      f_entry      <= pick_entry;
      f_invalidate <= pick_entry.invalidate;
      f_park       <= (pick_one_hot & offer_host_read) != '0;
    end else if (sweep_pick) begin
      f_sweep      <= 1'b1;
      f_owed       <= 1'b0;
      f_bank       <= sweep_set[2:0];
      f_set        <= sweep_set;
      f_invalidate <= 1'b0;
      f_park       <= 1'b0;
    end

  assign state_read     = 1'b1;
  assign state_read_set = f_set;

  always_ff @(posedge clock)
    if (reset) begin
      pick_last   <= '0;
      active      <= '0;
      active_owed <= '0;
    end else begin
      if (pick)
        pick_last <= pick_bank;
      for (int b = 0; b < BANKS; b++)
        if (pick && pick_one_hot[b]) begin
          active[b]      <= 1'b1;
          active_owed[b] <= offer_owed[b];
        end else if (clear_active[b])
          active[b] <= 1'b0;
    end

  // ---------------------------------------------------------------------------------------------
  // Decide the work from the action and its set copy

  logic        hit;
  logic [15:0] decide_line;
  logic [31:0] decide_header;

  logic        d_state_write;
  set_state_t  d_state;
  logic        d_stream;
  source_t     d_source;
  dest_t       d_dest;
  logic        d_request;
  logic        d_request_write;
  logic [15:0] d_request_line;
  logic        d_fill;
  dest_t       d_return;
  logic        d_message;
  logic        d_cmp;
  logic        d_finish;
  logic        d_clear;

  assign hit           = state_q.loaded && state_q.held == f_entry.high;
  assign decide_line   = f_sweep || f_owed ? {state_q.held, f_set} : {f_entry.high, f_set};
  assign decide_header = pattern_header(f_entry.payload[11:0], {1'b0, f_entry.payload[14:12]}, decide_line);

  always_comb begin
    d_state_write   = 1'b0;
    d_state         = state_q;
    d_stream        = 1'b0;
    d_source        = SOURCE_ARRAY;
    d_dest          = DEST_NONE;
    d_request       = 1'b0;
    d_request_write = 1'b0;
    d_request_line  = decide_line;
    d_fill          = 1'b0;
    d_return        = DEST_NONE;
    d_message       = 1'b0;
    d_cmp           = 1'b0;
    d_finish        = !f_owed && !f_sweep;
    d_clear         = !f_sweep;

    if (f_sweep) begin
      // Write back a dirty set and forget it
      d_state_write = 1'b1;
      d_state       = '0;
      if (sweep_write_back && state_q.loaded && state_q.dirty) begin
        d_stream        = 1'b1;
        d_dest          = DEST_SDRAM;
        d_request       = 1'b1;
        d_request_write = 1'b1;
      end
    end else if (f_owed) begin
      // Send the owed line, filling it first if it was never loaded
      if (state_q.loaded) begin
        d_stream      = 1'b1;
        d_dest        = DEST_CHUNK;
        d_state_write = f_invalidate;
        d_state.dirty = 1'b0;
      end else begin
        d_request      = 1'b1;
        d_fill         = 1'b1;
        d_return       = DEST_CHUNK;
        d_state_write  = 1'b1;
        d_state        = '{loaded: 1'b1, dirty: 1'b0, held: state_q.held};
        d_clear        = 1'b0;
      end
    end else
      unique case (f_entry.kind)
        CACHE_THREAD_WRITE: begin
          d_stream      = 1'b1;
          d_source      = SOURCE_PATTERN;
          d_dest        = DEST_ARRAY;
          d_state_write = 1'b1;
          d_state       = '{loaded: 1'b1, dirty: 1'b1, held: f_entry.high};
        end
        CACHE_THREAD_READ: begin
          d_finish = 1'b0;
          d_clear  = 1'b0;
          if (hit) begin
            d_stream = 1'b1;
            d_dest   = DEST_CHECK;
          end else begin
            d_request     = 1'b1;
            d_fill        = 1'b1;
            d_return      = DEST_CHECK;
            d_state_write = 1'b1;
            d_state       = '{loaded: 1'b1, dirty: 1'b0, held: f_entry.high};
          end
        end
        // Read the line where the bank's tag and the set copy find it, and check it. A current
        // read fills, writes back and marks nothing.
        CACHE_CURRENT_READ: begin
          d_finish = 1'b0;
          d_clear  = 1'b0;
          if (f_entry.payload[15] && hit) begin
            d_stream = 1'b1;
            d_dest   = DEST_CHECK;
          end else begin
            d_request = 1'b1;
            d_return  = DEST_CHECK;
          end
        end
        CACHE_HOST_READ: begin
          if (f_entry.payload[8] && hit) begin
            d_stream  = 1'b1;
            d_dest    = DEST_CHUNK;
            d_message = 1'b1;
          end else begin
            d_request = 1'b1;
            d_return  = DEST_CHUNK;
            d_finish  = 1'b0;
            d_clear   = 1'b0;
            if (f_entry.payload[8]) begin
              d_fill        = 1'b1;
              d_state_write = 1'b1;
              d_state       = '{loaded: 1'b1, dirty: 1'b0, held: f_entry.high};
            end
          end
        end
        CACHE_HOST_WRITE: begin
          d_stream = 1'b1;
          d_source = SOURCE_BUFFER;
          d_cmp    = 1'b1;
          if (f_entry.payload[8]) begin
            d_dest        = DEST_ARRAY;
            d_state_write = 1'b1;
            d_state       = '{loaded: 1'b1, dirty: 1'b1, held: f_entry.high};
          end else begin
            d_dest          = DEST_SDRAM;
            d_request       = 1'b1;
            d_request_write = 1'b1;
          end
        end
        CACHE_VICTIM: begin
          // Write the leaving line back when dirty, and mark the new line not loaded
          d_state_write = 1'b1;
          d_state       = '{loaded: 1'b0, dirty: 1'b0, held: f_entry.high};
          if (state_q.loaded && state_q.dirty && state_q.held == f_entry.payload[5:0]) begin
            d_stream        = 1'b1;
            d_dest          = DEST_SDRAM;
            d_request       = 1'b1;
            d_request_write = 1'b1;
            d_request_line  = {f_entry.payload[5:0], f_set};
          end
        end
        default: ;
      endcase
  end

  // Write the set copy a cycle after the decision, off the decision's own path. The next read of
  // that set belongs to a later action of the same bank, which is picked only after this one.
  always_ff @(posedge clock)
    if (reset)
      state_write <= 1'b0;
    else
      state_write <= decide_move && d_state_write;

  always_ff @(posedge clock) begin
    state_write_set <= f_set;
    state_next      <= d_state;
  end

  // ---------------------------------------------------------------------------------------------
  // Sequencer
  //
  // One job is issued at a time: up to four beats into the stream pipe, then an SDRAM request. The
  // next job may start while the last beats are still in the pipe, because the pipe keeps their
  // destinations. A write request waits at the port until its four beats are in. A fill is only
  // requested here, and the return path finishes its action.

  logic [2:0]  job_bank;
  logic [9:0]  job_set;
  source_t     job_source;
  dest_t       job_dest;
  logic        job_request;
  logic        job_request_write;
  logic [15:0] job_request_line;
  logic        job_message;
  logic        job_cmp;
  logic        job_finish;
  logic        job_clear;
  logic [15:0] job_line;
  logic [31:0] job_header;
  logic [1:0]  issue_beat;
  logic        job_device;
  logic [$clog2(WRITE_BUFFER_LINES)-1:0] ready_slot;
  logic [$clog2(WRITE_BUFFER_LINES)-1:0] job_slot;

  // Only the tag, version and thread of the entry are read once the job has been decided.
  /* verilator lint_off UNUSEDSIGNAL */
  queue_entry_t job_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [BANKS-1:0]       plan_fill;
  dest_t [BANKS-1:0]      plan_return;
  logic [BANKS-1:0]       plan_message;
  logic [BANKS-1:0][11:0] plan_version;
  logic [BANKS-1:0][7:0]  plan_tag;

  logic        lock_take;
  logic        issue;
  logic        advance_a;
  logic        advance_b;
  logic        end_ready;
  logic        cmp_pending;
  logic [1:0]  request_free;

  assign job_device   = job_set[0];
  assign request_free = ~request_valid | request_ready;
  assign issue        = seq_state == SEQ_STREAM;
  assign end_ready    = !job_cmp || !cmp_pending;

  // Decided job waiting in the front end
  logic        f_stream;
  source_t     f_source;
  dest_t       f_dest;
  logic        f_request;
  logic        f_request_write;
  logic [15:0] f_request_line;
  logic        f_message;
  logic        f_cmp;
  logic        f_finish;
  logic        f_clear;
  logic [15:0] f_line;
  logic [31:0] f_header;

  logic [2:0]   ready_bank;
  logic [9:0]   ready_set;
  // Only the tag, version and thread of the entry are read once the job has been decided.
  /* verilator lint_off UNUSEDSIGNAL */
  queue_entry_t ready_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clock)
    if (reset)
      ready_valid <= 1'b0;
    else if (decide_move)
      ready_valid <= 1'b1;
    else if (front_take)
      ready_valid <= 1'b0;

  always_ff @(posedge clock)
    if (decide_move) begin
      ready_bank      <= f_bank;
      ready_set       <= f_set;
      ready_entry     <= f_entry;
      f_stream        <= d_stream;
      f_source        <= d_source;
      f_dest          <= d_stream ? d_dest : DEST_NONE;
      f_request       <= d_request;
      f_request_write <= d_request_write;
      f_request_line  <= d_request_line;
      f_message       <= d_message;
      f_cmp           <= d_cmp;
      f_finish        <= d_finish;
      f_clear         <= d_clear;
      f_line          <= decide_line;
      f_header        <= decide_header;
    end

  // A job ends with its last beat issued or its request handed over. A fill is only a request,
  // and it ends as it leaves the front end when its device's request register is free.
  logic last_issue;
  logic back_load;
  logic front_load;
  logic back_pending;

  assign last_issue   = seq_state == SEQ_STREAM && advance_a && issue_beat == 2'd3;
  assign back_pending = job_request && (seq_state == SEQ_REQUEST || (seq_state == SEQ_STREAM && issue_beat == 2'd3));

  // Split every end of a job into a part formed from registers and a part that waits only for
  // the stream pipe's advance, and keep both, so that the advance is the last input of the
  // front end's take and of the request loads
  (* keep *) logic end_if_advance;
  (* keep *) logic end_without_advance;
  (* keep *) logic take_if_advance;
  (* keep *) logic take_without_advance;
  (* keep *) logic front_request_load;

  assign end_if_advance       = end_ready && seq_state == SEQ_STREAM && issue_beat == 2'd3 &&
                                (!job_request || request_free[job_device]);
  assign end_without_advance  = end_ready && (seq_state == SEQ_END || (seq_state == SEQ_REQUEST && request_free[job_device]));
  assign take_if_advance      = ready_valid && end_if_advance;
  assign take_without_advance = ready_valid && (seq_state == SEQ_IDLE || end_without_advance);

  assign job_done_late = end_without_advance || (end_if_advance && advance_a);
  assign front_take    = take_without_advance || (take_if_advance && advance_a);

  // A job that still has its request to hand over leaves the front end no load
  assign front_request_load = !f_stream && f_request && request_free[ready_set[0]] && !back_pending;

  assign back_load  = (last_issue && job_request && request_free[job_device]) ||
                      (seq_state == SEQ_REQUEST && request_free[job_device]);
  assign front_load = front_take && front_request_load;

  always_ff @(posedge clock)
    if (reset)
      front_state <= FRONT_IDLE;
    else
      unique case (front_state)
        FRONT_READ:   front_state <= FRONT_HOLD;
        FRONT_HOLD:   front_state <= FRONT_DECIDE;
        FRONT_DECIDE: if (decide_move) front_state <= pick ? FRONT_READ : FRONT_IDLE;
        default:      if (pick || sweep_pick) front_state <= FRONT_READ;
      endcase

  always_ff @(posedge clock)
    if (reset) begin
      seq_state  <= SEQ_IDLE;
      issue_beat <= '0;
    end else begin
      unique case (seq_state)
        SEQ_LOCK: if (lock_take) seq_state <= SEQ_STREAM;
        SEQ_STREAM: if (advance_a) begin
          issue_beat <= issue_beat + 2'd1;
          if (issue_beat == 2'd3)
            seq_state <= job_request && !request_free[job_device] ? SEQ_REQUEST : SEQ_END;
        end
        SEQ_REQUEST: if (request_free[job_device]) seq_state <= SEQ_END;
        default: ;
      endcase
      if (job_done_late)
        seq_state <= SEQ_IDLE;
      if (front_take) begin
        issue_beat <= '0;
        if (f_stream)
          seq_state <= f_dest == DEST_CHUNK || f_dest == DEST_CHECK ? SEQ_LOCK : SEQ_STREAM;
        else if (f_request && !front_request_load)
          seq_state <= SEQ_REQUEST;
        else if (f_request)
          seq_state <= SEQ_IDLE;
        else
          seq_state <= SEQ_END;
      end
    end

  always_ff @(posedge clock)
    if (front_take) begin
      job_bank          <= ready_bank;
      job_set           <= ready_set;
      job_entry         <= ready_entry;
      job_source        <= f_source;
      job_dest          <= f_dest;
      job_request       <= f_request;
      job_request_write <= f_request_write;
      job_request_line  <= f_request_line;
      job_message       <= f_message;
      job_cmp           <= f_cmp && !front_request_load;
      job_finish        <= f_finish;
      job_clear         <= f_clear;
      job_line          <= f_line;
      job_header        <= f_header;
    end

  // Leave the return path its plan for the line requested, so it never reads the queue heads
  always_ff @(posedge clock)
    if (decide_move && d_request && !d_request_write) begin
      plan_fill[f_bank]    <= d_fill;
      plan_return[f_bank]  <= d_return;
      plan_message[f_bank] <= !f_owed && f_entry.kind == CACHE_HOST_READ;
      plan_version[f_bank] <= f_entry.payload[11:0];
      plan_tag[f_bank]     <= f_entry.payload[7:0];
    end

  // Hand the request to a register of its device, which keeps the device's requests in order
  // and lets the sequencer go on while a write request waits for its beats to reach the port.
  // Each device's load is again split around the stream pipe's advance.
  (* keep *) logic [1:0] load_if_advance;
  (* keep *) logic [1:0] load_without_advance;
  logic [1:0]            load_device;

  always_comb
    for (int d = 0; d < 2; d++) begin
      load_if_advance[d]      = (seq_state == SEQ_STREAM && issue_beat == 2'd3 && job_request && request_free[d] &&
                                 job_device == 1'(d)) ||
                                (take_if_advance && front_request_load && ready_set[0] == 1'(d));
      load_without_advance[d] = (seq_state == SEQ_REQUEST && request_free[d] && job_device == 1'(d)) ||
                                (take_without_advance && front_request_load && ready_set[0] == 1'(d));
      load_device[d]          = load_without_advance[d] || (load_if_advance[d] && advance_a);
    end

  always_ff @(posedge clock)
    if (reset)
      request_valid <= '0;
    else
      for (int d = 0; d < 2; d++)
        if (load_device[d])
          request_valid[d] <= 1'b1;
        else if (request_ready[d])
          request_valid[d] <= 1'b0;

  // Load the data of a free register every cycle, which only its valid bit qualifies. The select
  // is formed from registers, because a job with its request still to hand over is the only
  // source that can load then.
  always_ff @(posedge clock)
    for (int d = 0; d < 2; d++)
      if (request_free[d]) begin
        request_write[d] <= back_pending ? job_request_write : f_request_write;
        request_line[d]  <= back_pending ? job_request_line : f_request_line;
      end

`ifndef SYNTHESIS
  // Stop on a request load from a source that the data select did not choose, or a split load
  // that differs from the sequencer's own
  always_ff @(posedge clock)
    if (!reset) begin
      if ((back_load && !back_pending) || (front_load && back_pending))
        $fatal(1, "device_cache: request loaded from the unselected source");
      if (load_device != ({back_load && job_device, back_load && !job_device} |
                          {front_load && ready_set[0], front_load && !ready_set[0]}))
        $fatal(1, "device_cache: split request load disagrees with the sequencer");
    end
`endif

  // Finish the job
  logic [BANKS-1:0] seq_finish;
  logic [BANKS-1:0] seq_written;
  logic [BANKS-1:0] seq_thread;
  logic [BANKS-1:0] seq_clear;
  logic             sweep_end;
  logic             job_thread_write;
  logic             job_owed_write;

  assign job_thread_write = job_entry.kind == CACHE_THREAD_WRITE;
  assign job_owed_write   = job_thread_write && job_entry.owed;

  // A thread write with owed data stays queued as its owed read
  always_comb begin
    seq_finish  = '0;
    seq_written = '0;
    seq_thread  = '0;
    seq_clear   = '0;
    if (job_done_late) begin
      seq_finish[job_bank]  = job_finish && !job_owed_write;
      seq_written[job_bank] = job_finish && job_owed_write;
      seq_thread[job_bank]  = job_finish && job_thread_write;
      seq_clear[job_bank]   = job_clear;
    end
  end

  assign sweep_end = decide_move && f_sweep;

  // ---------------------------------------------------------------------------------------------
  // Stream pipe
  //
  // Stage A is the block RAM output (or the write buffer's, or the pattern register), stages B
  // and O are fabric registers. Each stage holds while the one after it is not ready.

  owner_t              chunk_owner;
  owner_t              check_owner;
  logic                chunk_return_line;
  logic [2:0]          chunk_bank;
  logic                chunk_message;
  logic [7:0]          chunk_tag;
  logic [15:0]         chunk_line;
  logic [2:0]          check_bank;
  logic [15:0]         check_line;
  logic [11:0]         check_version;
  logic [1:0][1:0]     return_beat;
  logic [1:0]          hold_valid;
  logic [1:0][15:0]    hold_line;
  logic [1:0][127:0]   hold_data;
  logic [1:0][1:0]     hold_beat;
  logic [1:0]          hold_fill;
  dest_t [1:0]         hold_dest;
  logic [1:0]          return_can;
  logic [1:0]          return_pick;
  logic                return_take;
  logic                hold_take;
  logic                hold_want;
  logic                return_device;
  logic                return_last_device;
  logic                return_last_park;
  logic                return_want;
  logic                park_want;
  logic                park_take;
  logic                use_park;
  logic                park_streaming;
  logic                park_device;
  logic                park_fill_locked;
  logic [1:0]          park_beat;
  logic [127:0]        park_q;
  logic [1:0]          chunk_want;
  logic [1:0]          check_want;
  logic                return_chunk_lock;
  logic                return_check_lock;
  logic                chunk_lock_device;
  logic                check_lock_device;

  logic [31:0]  pattern_last;
  logic [127:0] pattern_follow_words;
  logic [127:0] pattern_data;
  logic [127:0] pattern_beat_data;
  logic         a_valid;
  logic [1:0]   a_beat;
  beat_tag_t    a_tag;
  logic [127:0] a_data;
  logic         b_valid;
  logic [1:0]   b_beat;
  beat_tag_t    b_tag;
  logic [127:0] b_data;
  logic         o_valid;
  logic [1:0]   o_beat;
  // Stage O never reads the source, which only selects stage B's data.
  /* verilator lint_off UNUSEDSIGNAL */
  beat_tag_t    o_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] o_data;
  beat_tag_t    issue_tag;
  logic         o_take;
  logic         advance_o;
  logic         chunk_line_ready;
  logic         data_pending;

  // Stage B writes the array and the SDRAM itself and passes only consumer beats to stage O.
  // Stage B goes first, into stage O ahead of a held return beat and onto the array port ahead of
  // a fill beat in stage O, so its take depends on registers alone and the sequencer's issue
  // stays off the return path and the consumers.
  logic       b_wants_o;
  logic       b_array_write;
  logic       b_stall;
  logic [1:0] b_to_sdram;
  logic       o_fill;
  logic       o_blocked;

  // Keep stage B's consumer as one-hot registers, loaded with the beat, so that the stall of the
  // stream pipe is one small function of registers and the port's room flags
  always_ff @(posedge clock)
    if (reset) begin
      b_wants_o     <= 1'b0;
      b_array_write <= 1'b0;
      b_to_sdram    <= '0;
    end else if (advance_b) begin
      b_wants_o     <= a_valid && (a_tag.dest == DEST_CHUNK || a_tag.dest == DEST_CHECK);
      b_array_write <= a_valid && a_tag.dest == DEST_ARRAY;
      b_to_sdram[0] <= a_valid && a_tag.dest == DEST_SDRAM && !a_tag.set[0];
      b_to_sdram[1] <= a_valid && a_tag.dest == DEST_SDRAM && a_tag.set[0];
    end

  assign b_stall = (b_to_sdram & ~write_ready) != '0 || (b_wants_o && !advance_o);

  // A fill beat in stage O waits while stage B writes the array, and so does its consumer
  assign o_blocked = o_tag.fill && b_array_write;
  assign o_fill    = o_valid && o_tag.fill && o_take;

  assign advance_b = !b_stall;
  assign advance_a = !a_valid || advance_b;
  assign issue_tag = '{dest: job_dest, fill: 1'b0, set: job_set, source: job_source};

  // Generate the pattern beat by beat from the last word of the beat before
  assign pattern_follow_words = pattern_follow(pattern_last);
  assign pattern_data = issue_beat == 2'd0 ? {pattern_follow_words[95:0], job_header} : pattern_follow_words;

  always_ff @(posedge clock)
  begin
    if (issue && advance_a && job_source == SOURCE_PATTERN) begin
      pattern_last      <= issue_beat == 2'd0 ? pattern_follow_words[95:64] : pattern_follow_words[127:96];
      pattern_beat_data <= pattern_data;
    end
    if (front_take)
      pattern_last <= f_header ^ PATTERN_SALT;
  end

  // Read the array or the write buffer into stage A, and register the beat in stage B. Every
  // block RAM output then reaches a register first, because it leaves the RAM late.
  logic         take_valid;
  logic [127:0] take_data;

  assign array_read         = advance_a;
  assign array_read_address = {job_set, issue_beat};
  assign take_valid         = issue && advance_a && job_source == SOURCE_BUFFER;

  always_comb
    unique case (a_tag.source)
      SOURCE_BUFFER:  a_data = take_data;
      SOURCE_PATTERN: a_data = pattern_beat_data;
      default:        a_data = array_q;
    endcase

  always_ff @(posedge clock)
    if (reset) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (advance_a)
        a_valid <= issue;
      if (advance_b)
        b_valid <= a_valid;
    end

  always_ff @(posedge clock) begin
    if (advance_a) begin
      a_beat <= issue_beat;
      a_tag  <= issue_tag;
    end
    if (advance_b) begin
      b_beat <= a_beat;
      b_tag  <= a_tag;
      b_data <= a_data;
    end
  end

  // Stage O takes a beat of stage B ahead of a held return beat
  typedef struct packed {
    logic [1:0]   beat;
    beat_tag_t    tag;
    logic [127:0] data;
  } stage_t;

  stage_t o_in;
  stage_t o_out;

  always_comb
    if (b_wants_o)
      o_in = '{beat: b_beat, tag: b_tag, data: b_data};
    else if (use_park)
      o_in = '{beat: park_beat, data: park_q,
               tag: '{dest: DEST_CHUNK, fill: park_fill_locked, set: chunk_line[9:0], source: SOURCE_ARRAY}};
    else
      o_in = '{beat: hold_beat[return_device], data: hold_data[return_device],
               tag: '{dest: hold_dest[return_device], fill: hold_fill[return_device],
                      set: hold_line[return_device][9:0], source: SOURCE_ARRAY}};

  stream_slice #(.WIDTH($bits(stage_t))) stage_o (
    .clock, .reset,
    .in_valid  (b_wants_o || return_want),
    .in_ready  (advance_o),
    .in_data   (o_in),
    .out_valid (o_valid),
    .out_ready (o_take),
    .out_data  (o_out)
  );

  assign o_beat = o_out.beat;
  assign o_tag  = o_out.tag;
  assign o_data = o_out.data;

  // Take beats out of stage O. A chunk or check beat here always holds its consumer.
  logic chunk_hold;

  assign chunk_hold = o_beat == 2'd3 && chunk_message && data_pending;

  assign o_take = !o_blocked && (o_tag.dest != DEST_CHUNK || (chunk_line_ready && !chunk_hold));

  always_comb
    for (int d = 0; d < 2; d++) begin
      write_valid[d] = b_to_sdram[d];
      write_data[d]  = b_data;
    end

  // ---------------------------------------------------------------------------------------------
  // Return path
  //
  // SDRAM lines come back in request order on each device, and the bank bits of the line name
  // the action waiting for it. Each device's beat is first held in a register with its plan, so
  // the handshake with the port is registered, and a device takes a beat every second cycle. A
  // beat for the chunk sender moves on into its device's park. One held or parked beat a cycle
  // then goes into the array for a fill and to the consumer of its line.

  always_comb
    for (int d = 0; d < 2; d++)
      read_ready[d] = !hold_valid[d] && !reset;

  // Park chunk lines
  //
  // A line for the chunk sender waits in a park of PARK_LINES lines per device until the sender
  // is free, so the fills and current reads behind it on the port go on. A host read reserves
  // its place when picked and holds back further host reads of its device while every place is
  // taken, so a chunk line finds room in the park and never waits in the hold register.
  localparam int PARK_BEATS = 4 * PARK_LINES;
  localparam int PARK_BITS  = $clog2(PARK_BEATS);

  (* ram_style = "distributed" *) logic [127:0] park_data [2 * PARK_BEATS];

  logic [1:0]                            park_wants;
  logic                                  park_write;
  logic                                  park_write_device;
  logic                                  park_last_write;
  logic [1:0][PARK_BITS-1:0]             park_write_pointer;
  logic [1:0][PARK_BITS-1:0]             park_read_pointer;
  logic [1:0][PARK_BITS:0]               park_count;
  logic [1:0][PARK_BITS:0]               park_count_next;
  logic [1:0]                            park_filled;
  logic [1:0][PARK_LINES-1:0][15:0]      park_line;
  logic [1:0][PARK_LINES-1:0]            park_fill;
  logic                                  park_last_lock;

  // Admit a line's first beat only with room for all four, so that its other beats never wait
  always_comb
    for (int d = 0; d < 2; d++)
      park_wants[d] = hold_valid[d] && hold_dest[d] == DEST_CHUNK &&
                      (hold_beat[d] != 2'd0 || park_count[d] <= (PARK_BITS + 1)'(PARK_BEATS - 4));

  assign park_write        = park_wants != '0;
  assign park_write_device = park_wants == 2'b11 ? !park_last_write : park_wants[1];

  always_ff @(posedge clock)
    if (park_write)
      park_data[{park_write_device, park_write_pointer[park_write_device]}] <= hold_data[park_write_device];

  always_ff @(posedge clock)
    if (park_write && hold_beat[park_write_device] == 2'd0) begin
      park_line[park_write_device][park_write_pointer[park_write_device][PARK_BITS-1:2]] <= hold_line[park_write_device];
      park_fill[park_write_device][park_write_pointer[park_write_device][PARK_BITS-1:2]] <= hold_fill[park_write_device];
    end

  assign park_beat = park_read_pointer[park_device][1:0];
  assign park_q    = park_data[{park_device, park_read_pointer[park_device]}];
  assign park_want = park_streaming && park_filled[park_device];

  // Keep a flag of a parked beat beside each count, so that stage O's select starts from registers
  always_comb
    for (int d = 0; d < 2; d++)
      park_count_next[d] = park_count[d] + (PARK_BITS + 1)'(park_write && park_write_device == 1'(d))
                                         - (PARK_BITS + 1)'(park_take && park_device == 1'(d));

  always_ff @(posedge clock)
    if (reset) begin
      park_write_pointer <= '0;
      park_read_pointer  <= '0;
      park_count         <= '0;
      park_filled        <= '0;
      park_last_write    <= 1'b0;
      park_streaming     <= 1'b0;
      park_last_lock     <= 1'b0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (park_write && park_write_device == 1'(d))
          park_write_pointer[d] <= park_write_pointer[d] + 1'b1;
        if (park_take && park_device == 1'(d))
          park_read_pointer[d] <= park_read_pointer[d] + 1'b1;
        park_count[d]  <= park_count_next[d];
        park_filled[d] <= park_count_next[d] != '0;
      end
      if (park_write)
        park_last_write <= park_write_device;
      if (return_chunk_lock) begin
        park_streaming <= 1'b1;
        park_last_lock <= chunk_lock_device;
      end else if (park_take && park_beat == 2'd3)
        park_streaming <= 1'b0;
    end

  always_ff @(posedge clock)
    if (return_chunk_lock) begin
      park_device      <= chunk_lock_device;
      park_fill_locked <= park_fill[chunk_lock_device][park_read_pointer[chunk_lock_device][PARK_BITS-1:2]];
    end

  // Count the park places of each device that host reads and unloaded owed reads hold, from the
  // pick (or for an owed read the decision) until the line's last beat leaves the park

  logic [1:0][2:0] park_reserved;
  logic [1:0][2:0] park_reserved_next;
  logic            park_exit;
  logic            park_exit_device;

  // Give a place back a cycle after its line's last beat leaves, off the path of stage O's take
  always_ff @(posedge clock)
    if (reset)
      park_exit <= 1'b0;
    else
      park_exit <= park_take && park_beat == 2'd3;

  always_ff @(posedge clock)
    park_exit_device <= park_device;

  always_comb
    for (int d = 0; d < 2; d++)
      park_reserved_next[d] = park_reserved[d]
        + 3'(front_state == FRONT_READ && f_park && f_set[0] == 1'(d))
        + 3'(decide_move && f_owed && !state_q.loaded && f_set[0] == 1'(d))
        - 3'(decide_move && f_park && f_entry.payload[8] && hit && f_set[0] == 1'(d))
        - 3'(park_exit && park_exit_device == 1'(d));

  always_ff @(posedge clock)
    if (reset) begin
      park_reserved <= '0;
      park_full     <= '0;
    end else
      for (int d = 0; d < 2; d++) begin
        park_reserved[d] <= park_reserved_next[d];
        park_full[d]     <= park_reserved_next[d] >= 3'(PARK_LINES);
      end

  // Hold each device's returned beat
  always_ff @(posedge clock)
    if (reset) begin
      hold_valid  <= '0;
      return_beat <= '0;
    end else
      for (int d = 0; d < 2; d++)
        if (read_valid[d] && read_ready[d]) begin
          hold_valid[d]  <= 1'b1;
          return_beat[d] <= return_beat[d] + 2'd1;
        end else if ((hold_take && return_device == 1'(d)) || (park_write && park_write_device == 1'(d)))
          hold_valid[d] <= 1'b0;

  always_ff @(posedge clock)
    for (int d = 0; d < 2; d++)
      if (read_valid[d] && read_ready[d]) begin
        hold_line[d] <= read_line[d];
        hold_data[d] <= read_data[d];
        hold_beat[d] <= return_beat[d];
        hold_fill[d] <= plan_fill[read_line[d][2:0]];
        hold_dest[d] <= plan_return[read_line[d][2:0]];
      end

  // Pass a held beat to stage O once its line holds the checker, and a parked beat once its line
  // holds the chunk sender

  // A device's line holds the checker from the lock to its beat 3, and the lock of its previous
  // line can still be held when beat 0 of the next arrives.
  logic [1:0] line_locked;

  always_comb
    for (int d = 0; d < 2; d++)
      return_can[d] = hold_valid[d] && hold_dest[d] != DEST_CHUNK && (line_locked[d] || hold_dest[d] == DEST_NONE);

  always_ff @(posedge clock)
    if (reset)
      line_locked <= '0;
    else
      for (int d = 0; d < 2; d++)
        if (return_check_lock && check_lock_device == 1'(d))
          line_locked[d] <= 1'b1;
        else if (hold_take && return_device == 1'(d) && hold_beat[d] == 2'd3)
          line_locked[d] <= 1'b0;

  always_comb begin
    return_pick = '0;
    if (return_can == 2'b11)
      return_pick[!return_last_device] = 1'b1;
    else
      return_pick = return_can;
  end

  // Alternate between a held and a parked beat when both wait
  assign hold_want     = return_pick != '0;
  assign use_park      = park_want && (!hold_want || !return_last_park);
  assign return_want   = hold_want || park_want;
  assign return_take   = return_want && advance_o && !b_wants_o;
  assign hold_take     = return_take && !use_park;
  assign park_take     = return_take && use_park;
  assign return_device = return_pick[1];

  always_ff @(posedge clock)
    if (reset) begin
      return_last_device <= 1'b0;
      return_last_park   <= 1'b0;
    end else begin
      if (hold_take)
        return_last_device <= return_device;
      if (return_take)
        return_last_park <= use_park;
    end

  // Write the array from a fill beat in stage O or a sequencer beat in stage B
  assign array_write         = o_fill || b_array_write;
  assign array_write_address = b_array_write ? {b_tag.set, b_beat} : {o_tag.set, o_beat};
  assign array_write_data    = b_array_write ? b_data : o_data;

  // Register the write port, because the array's block RAMs spread across the die far from stages
  // B and O. The enable has no reset, because stages B and O are empty in reset and the array
  // holds nothing that a cleared set copy still names.
  always_ff @(posedge clock) begin
    array_store         <= array_write;
    array_store_address <= array_write_address;
    array_store_data    <= array_write_data;
  end

`ifndef SYNTHESIS
  // Stop on an array read that meets a registered write of its beat. The write lands an edge
  // later than the beat left stage B or O, and a read of it on that edge returns the old word.
  // The front end takes more cycles than that between the end of an action and the first read
  // of the next action of its bank, and this check holds it to that.
  logic array_read_used;

  assign array_read_used = issue && advance_a && job_source == SOURCE_ARRAY;

  always_ff @(posedge clock)
    if (!reset && array_read_used && ((array_store && array_store_address == array_read_address) ||
                                     (array_write && array_write_address == array_read_address)))
      $fatal(1, "device_cache: array read of beat %03h meets its own write", array_read_address);
`endif

  // ---------------------------------------------------------------------------------------------
  // Consumers
  //
  // A line holds its consumer from beat 0 to the end, so two lines never mix in stage O.

  logic chunk_end;

  assign chunk_end = o_valid && o_take && o_tag.dest == DEST_CHUNK && o_beat == 2'd3;

  chunk_sender sender (
    .clock, .reset,
    .line_valid   (o_valid && o_tag.dest == DEST_CHUNK && !chunk_hold && !o_blocked),
    .line_ready   (chunk_line_ready),
    .line_address (chunk_line),
    .beat         (o_beat),
    .data         (o_data),
    .chunk_valid,
    .chunk_ready,
    .chunk
  );

  logic        result_valid;
  logic        result_corrupt;
  logic        result_stale;
  // The log takes the version and writer of the header only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] result_header;
  /* verilator lint_on UNUSEDSIGNAL */

  line_checker read_check (
    .clock, .reset,
    .beat_valid       (o_valid && o_tag.dest == DEST_CHECK && !o_blocked),
    .beat             (o_beat),
    .data             (o_data),
    .expected_line    (check_line),
    .expected_version (check_version),
    .host_write       (1'b0),
    .result_valid     (result_valid),
    .corrupt          (result_corrupt),
    .stale            (result_stale),
    .header           (result_header)
  );

  // Give each consumer to one line at a time, the sequencer first. A returned line waits in
  // the SDRAM port meanwhile, and the sequencer would otherwise wait for the slow beats of a
  // line still arriving.
  logic seq_chunk_lock;
  logic seq_check_lock;

  assign seq_chunk_lock = seq_state == SEQ_LOCK && job_dest == DEST_CHUNK && chunk_owner == OWNER_FREE;
  assign seq_check_lock = seq_state == SEQ_LOCK && job_dest == DEST_CHECK && check_owner == OWNER_FREE && !log_valid;
  assign lock_take      = seq_chunk_lock || seq_check_lock;

  // A parked line starts at the head of its park, because the line before it has left
  always_comb
    for (int d = 0; d < 2; d++) begin
      chunk_want[d] = park_filled[d] && chunk_owner == OWNER_FREE && !seq_chunk_lock;
      check_want[d] = hold_valid[d] && hold_beat[d] == 2'd0 && hold_dest[d] == DEST_CHECK && check_owner == OWNER_FREE &&
                      !log_valid && !seq_check_lock;
    end

  assign return_chunk_lock = chunk_want != '0;
  assign return_check_lock = check_want != '0;
  assign chunk_lock_device = chunk_want == 2'b11 ? !park_last_lock : chunk_want[1];
  assign check_lock_device = !check_want[0];

  logic [15:0] park_head_line;

  assign park_head_line = park_line[chunk_lock_device][park_read_pointer[chunk_lock_device][PARK_BITS-1:2]];

  always_ff @(posedge clock)
    if (reset) begin
      chunk_owner <= OWNER_FREE;
      check_owner <= OWNER_FREE;
    end else begin
      if (return_chunk_lock)
        chunk_owner <= chunk_lock_device ? OWNER_RETURN1 : OWNER_RETURN0;
      else if (lock_take && job_dest == DEST_CHUNK)
        chunk_owner <= OWNER_SEQUENCER;
      else if (chunk_end)
        chunk_owner <= OWNER_FREE;
      if (return_check_lock)
        check_owner <= check_lock_device ? OWNER_RETURN1 : OWNER_RETURN0;
      else if (lock_take && job_dest == DEST_CHECK)
        check_owner <= OWNER_SEQUENCER;
      else if (result_valid)
        check_owner <= OWNER_FREE;
    end

  always_ff @(posedge clock) begin
    if (return_chunk_lock) begin
      chunk_return_line <= 1'b1;
      chunk_bank        <= park_head_line[2:0];
      chunk_message     <= plan_message[park_head_line[2:0]];
      chunk_tag         <= plan_tag[park_head_line[2:0]];
      chunk_line        <= park_head_line;
    end else if (lock_take && job_dest == DEST_CHUNK) begin
      chunk_return_line <= 1'b0;
      chunk_bank        <= job_bank;
      chunk_message     <= job_message;
      chunk_tag         <= job_entry.payload[7:0];
      chunk_line        <= job_line;
    end
    if (return_check_lock) begin
      check_bank    <= hold_line[check_lock_device][2:0];
      check_line    <= hold_line[check_lock_device];
      check_version <= plan_version[hold_line[check_lock_device][2:0]];
    end else if (lock_take && job_dest == DEST_CHECK) begin
      check_bank    <= job_bank;
      check_line    <= job_line;
      check_version <= job_entry.payload[11:0];
    end
  end

  // Finish lines at their consumers
  logic [BANKS-1:0] line_finish;
  logic [BANKS-1:0] line_thread;
  logic [BANKS-1:0] line_clear;

  always_comb begin
    line_finish = '0;
    line_thread = '0;
    line_clear  = '0;
    if (chunk_end && chunk_return_line) begin
      line_finish[chunk_bank] = !active_owed[chunk_bank];
      line_clear[chunk_bank]  = 1'b1;
    end
    if (result_valid) begin
      line_finish[check_bank] = 1'b1;
      line_thread[check_bank] = 1'b1;
      line_clear[check_bank]  = 1'b1;
    end
  end

  // Finish a cycle later to keep the consumers' handshakes off the queue counters
  always_ff @(posedge clock)
    if (reset) begin
      finish_main   <= '0;
      finish_write  <= '0;
      finish_thread <= '0;
      clear_active  <= '0;
    end else begin
      finish_main   <= seq_finish | line_finish;
      finish_write  <= seq_written;
      finish_thread <= seq_thread | line_thread;
      clear_active  <= seq_clear | line_clear;
    end

  // ---------------------------------------------------------------------------------------------
  // Write buffer
  //
  // Release a written line a cycle after its job ends, to keep the end of a stream off the
  // buffer's slot matching.

  logic        release_valid;
  logic [15:0] release_line;

  // Carry the write buffer's slot of the decided line with the job
  always_ff @(posedge clock)
    if (front_take)
      job_slot <= ready_slot;

  always_ff @(posedge clock)
    if (reset)
      release_valid <= 1'b0;
    else
      release_valid <= job_done_late && job_cmp;

  always_ff @(posedge clock)
    release_line <= job_line;

  write_buffer buffer (
    .clock, .reset,
    .chunk_in_valid, .chunk_in_index, .chunk_in_line, .chunk_in,
    .check_valid, .check_ready, .check,
    .find_valid    (decide_move),
    .find_line     ({f_entry.high, f_set}),
    .found_slot    (ready_slot),
    .take_valid,
    .take_slot     (job_slot),
    .take_beat     (issue_beat),
    .take_line     (job_line),
    .take_data,
    .release_valid (release_valid),
    .release_line  (release_line)
  );

  // ---------------------------------------------------------------------------------------------
  // Completions and log entries

  logic [7:0]  data_tag;
  logic [15:0] data_line;
  logic [7:0]  cmp_tag;
  logic [15:0] cmp_line;

  always_ff @(posedge clock)
    if (reset) begin
      data_pending     <= 1'b0;
      cmp_pending      <= 1'b0;
      completion_valid <= 1'b0;
    end else begin
      if (!completion_valid || completion_ready) begin
        completion_valid <= data_pending || cmp_pending;
        if (data_pending)
          data_pending <= 1'b0;
        else if (cmp_pending)
          cmp_pending <= 1'b0;
      end
      if (chunk_end && chunk_message)
        data_pending <= 1'b1;
      if (job_done_late && job_cmp)
        cmp_pending <= 1'b1;
    end

  always_ff @(posedge clock)
    if (reset)
      host_read_end <= 1'b0;
    else
      host_read_end <= chunk_end && chunk_message;

  always_ff @(posedge clock)
    host_read_end_device <= chunk_bank[0];

  always_ff @(posedge clock) begin
    if (!completion_valid || completion_ready) begin
      if (data_pending)
        completion <= '{opcode: OP_MEM_DATA, tag: data_tag, line: data_line, state: ST_I, zero: '0};
      else
        completion <= '{opcode: OP_CMP, tag: cmp_tag, line: cmp_line, state: ST_I, zero: '0};
    end
    if (chunk_end && chunk_message) begin
      data_tag  <= chunk_tag;
      data_line <= chunk_line;
    end
    if (job_done_late && job_cmp) begin
      cmp_tag  <= job_entry.payload[7:0];
      cmp_line <= job_line;
    end
  end

  // Copy the log fields of the read being checked from its queue head, which stays until the
  // read finishes, so the block RAM's output has a cycle of its own
  read_extra_t check_extra;
  logic [2:0]  check_thread;

  always_ff @(posedge clock) begin
    check_extra  <= extra_head[check_bank];
    check_thread <= queue_head[check_bank].payload[14:12];
  end

  // Log a thread read whose line is stale or corrupt, unless the line is untracked
  logic read_tracked;

  assign read_tracked = check_extra.word[15:14] != HOST_U;

  always_ff @(posedge clock)
    if (reset)
      log_valid <= 1'b0;
    else if (result_valid && read_tracked && (result_corrupt || result_stale))
      log_valid <= 1'b1;
    else if (log_ready)
      log_valid <= 1'b0;

  always_ff @(posedge clock)
    if (result_valid)
      log_entry <= '{class_code: result_corrupt ? V_CORRUPT_DATA : V_STALE_DATA,
                     thread: {1'b0, check_thread}, opcode: 4'd0, zero: '0,
                     state_before: check_extra.word, line: check_line,
                     detail: result_header[31:16], index: check_extra.pass_time};

  // ---------------------------------------------------------------------------------------------
  // Sweeps
  //
  // After a card reset every set copy is cleared, so no set is loaded. An engine sweep waits for
  // every queue to drain, then writes back each dirty set and clears it.

  logic flush_pending;
  logic all_idle;

  assign all_idle = active == '0 && &queue_empty && seq_state == SEQ_IDLE && front_state == FRONT_IDLE &&
                    !ready_valid &&
                    !a_valid && !b_valid && !o_valid &&
                    hold_valid == '0 && park_count == '0 && !park_streaming &&
                    chunk_owner == OWNER_FREE && check_owner == OWNER_FREE;

  always_ff @(posedge clock)
    if (reset) begin
      sweep_running    <= 1'b1;
      sweep_write_back <= 1'b0;
      sweep_set        <= '0;
      flush_pending    <= 1'b0;
      flushing         <= 1'b0;
    end else begin
      if (sweep_request) begin
        flush_pending <= 1'b1;
        flushing      <= 1'b1;
      end
      if (flush_pending && !sweep_running && all_idle) begin
        flush_pending    <= 1'b0;
        sweep_running    <= 1'b1;
        sweep_write_back <= 1'b1;
      end
      if (sweep_end) begin
        sweep_set <= sweep_set + 10'd1;
        if (sweep_set == 10'd1023)
          sweep_running <= 1'b0;
      end
      // Drop flushing once the last write-back is with the SDRAM port
      if (flushing && !flush_pending && !sweep_request && !sweep_running && front_state == FRONT_IDLE && !ready_valid &&
          seq_state == SEQ_IDLE && !a_valid && !b_valid && request_valid == '0)
        flushing <= 1'b0;
    end

`ifndef SYNTHESIS
  // Stop on a fill for a bank with nothing under way, an owed read of a line never loaded, or a
  // beat in stage B whose consumer flags do not match its tag
  always_ff @(posedge clock)
    if (!reset) begin
      if (hold_take && !active[hold_line[return_device][2:0]])
        $fatal(1, "device_cache: line %04h returned for an idle bank", hold_line[return_device]);
      if (park_write && !active[hold_line[park_write_device][2:0]])
        $fatal(1, "device_cache: line %04h parked for an idle bank", hold_line[park_write_device]);
      if (host_read_end && host_reads[host_read_end_device] == '0)
        $fatal(1, "device_cache: a host read of device %0d ends with none counted", host_read_end_device);
      for (int d = 0; d < 2; d++)
        if (hold_valid[d] && hold_dest[d] == DEST_CHUNK && !park_wants[d])
          $fatal(1, "device_cache: chunk line %04h of device %0d finds its park full", hold_line[d], d);
      if (decide_move && f_owed && !state_q.loaded)
        $warning("device_cache: owed line of set %03h is not loaded", f_set);
      if (b_valid && b_tag.dest == DEST_NONE)
        $fatal(1, "device_cache: beat without a consumer in stage B");
      if (b_wants_o != (b_valid && (b_tag.dest == DEST_CHUNK || b_tag.dest == DEST_CHECK)) ||
          b_array_write != (b_valid && b_tag.dest == DEST_ARRAY) ||
          b_to_sdram != (b_valid && b_tag.dest == DEST_SDRAM ? (b_tag.set[0] ? 2'b10 : 2'b01) : 2'b00))
        $fatal(1, "device_cache: consumer flags of stage B disagree with its tag");
    end
`endif

endmodule
