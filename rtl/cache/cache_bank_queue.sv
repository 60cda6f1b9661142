// Cache action queue of one bank

module cache_bank_queue
  import mantelet_pkg::*;
  import engine_pkg::*;
  import cache_core_pkg::*;
(
  input  logic          clock,
  input  logic          reset,

  // actions of the bank, registered
  input  logic          action_valid,
  input  cache_action_t action,

  // reservations
  input  logic [3:0]    reserve_count,
  input  logic [3:0]    unreserve_count,
  input  logic          host_read_room,
  output logic          thread_room,
  output logic          cache_free,

  // head offered to the dispatcher
  output logic          head_valid,
  output logic          head_owed,
  output queue_entry_t  head,
  output read_extra_t   extra_head,
  output logic          queue_empty,
  input  logic          owed_pop,
  input  logic          finish_main,
  input  logic          finish_write,
  input  logic          finish_thread
);

  logic thread_kind;
  logic counted_kind;

  assign thread_kind  = action.kind == CACHE_THREAD_READ || action.kind == CACHE_THREAD_WRITE ||
                        action.kind == CACHE_CURRENT_READ;
  assign counted_kind = action.kind != CACHE_OWED && !thread_kind;

  // Form the queue word
  queue_word_t word_in;

  always_comb begin
    word_in.entry.kind       = action.kind;
    word_in.entry.high       = action.line[15:10];
    word_in.entry.set        = action.line[9:3];
    word_in.entry.payload    = '0;
    word_in.entry.owed       = action.kind == CACHE_THREAD_WRITE && action.owed;
    word_in.entry.invalidate = action.invalidate;
    word_in.word_state       = action.word[17:12];
    word_in.pass_time        = action.pass_time;
    unique case (action.kind)
      CACHE_HOST_READ, CACHE_HOST_WRITE: word_in.entry.payload = {7'd0, action.cached, action.tag};
      CACHE_THREAD_READ, CACHE_THREAD_WRITE: word_in.entry.payload = {1'b0, action.tag[7:5], action.version};
      CACHE_CURRENT_READ: word_in.entry.payload = {action.cached, action.tag[7:5], action.version};
      CACHE_VICTIM: word_in.entry.payload = {10'd0, action.old_line};
      default: ;
    endcase
  end

  // Queue every action of the bank, owed reads included, in pass order
  logic        head_thread;
  logic        owed_write;
  logic        write_done;
  logic        pop;
  queue_word_t word_out;

  cache_fifo #(.WIDTH($bits(queue_word_t)), .DEPTH(BANK_QUEUE_DEPTH)) queue (
    .clock, .reset,
    .write_valid (action_valid),
    .write_data  (word_in),
    .read_valid  (head_valid),
    .read_ready  (pop),
    .read_data   (word_out),
    .empty       (queue_empty)
  );

  assign head        = word_out.entry;
  assign extra_head  = '{word: {word_out.word_state, word_out.entry.payload[11:0]}, pass_time: word_out.pass_time};
  assign head_thread = head.kind == CACHE_THREAD_READ || head.kind == CACHE_THREAD_WRITE ||
                       head.kind == CACHE_CURRENT_READ;

  // A thread write that carries owed data stays at the head once written, as the owed read of
  // its line. Owed reads leave when they start, other actions when they finish. The dispatcher
  // says which kind finishes, because the head leaves the block RAM too late for the pointers.
  assign owed_write = head.kind == CACHE_THREAD_WRITE && head.owed;
  assign head_owed  = head.kind == CACHE_OWED || (owed_write && write_done);
  assign pop        = owed_pop || finish_main;

  always_ff @(posedge clock)
    if (reset)
      write_done <= 1'b0;
    else if (finish_write)
      write_done <= 1'b1;
    else if (owed_pop)
      write_done <= 1'b0;

  // Count reservations and the entries of other kinds. Both outputs are registered from the
  // counts after this cycle's changes, and thread_room keeps 8 entries free for the takes that it
  // has not yet seen. The threads count a take two cycles after it, so those are the takes of
  // three cycles, at most one from each thread.
  logic [4:0] reserved;
  logic [4:0] reserved_next;
  logic [4:0] others;
  logic [4:0] others_next;
  logic       pool_return;

  assign pool_return   = finish_thread;
  assign reserved_next = reserved + 5'(reserve_count) - 5'(unreserve_count) - 5'(pool_return);
  assign others_next   = others + 5'(action_valid && counted_kind) - 5'(finish_main && !finish_thread);

  always_ff @(posedge clock)
    if (reset) begin
      reserved    <= '0;
      others      <= '0;
      thread_room <= 1'b0;
      cache_free  <= 1'b0;
    end else begin
      reserved    <= reserved_next;
      others      <= others_next;
      thread_room <= reserved_next <= 5'(THREAD_POOL - 8);
      cache_free  <= others_next <= 5'(HOST_POOL - HOST_MARGIN - 1) && host_read_room;
    end

`ifndef SYNTHESIS
  // Stop on a broken room rule
  always_ff @(posedge clock)
    if (!reset) begin
      if (reserved > 5'(THREAD_POOL))
        $fatal(1, "cache_bank_queue: %0d entries reserved in a pool of %0d", reserved, THREAD_POOL);
      if (others > 5'(HOST_POOL))
        $fatal(1, "cache_bank_queue: %0d host and victim entries queued", others);
      if ((finish_main || owed_pop) && !head_valid)
        $fatal(1, "cache_bank_queue: an action leaves an empty queue");
      if (owed_pop && !head_owed)
        $fatal(1, "cache_bank_queue: owed read taken from a head of kind %0d", head.kind);
      if (finish_write && !(owed_write && !write_done))
        $fatal(1, "cache_bank_queue: write finished for a head of kind %0d without owed data", head.kind);
      if (finish_thread != ((finish_main || finish_write) && head_thread))
        $fatal(1, "cache_bank_queue: finish of kind %0d counted as a thread action %0d", head.kind, finish_thread);
    end
`endif

endmodule
