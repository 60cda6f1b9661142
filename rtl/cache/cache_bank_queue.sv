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
  output logic          thread_room,
  output logic          cache_free,

  // owed reads to the owed store, and its head for this bank
  output logic          owed_push,
  output owed_entry_t   owed_entry,
  input  logic          owed_pending,
  input  logic          owed_head_valid,
  input  stamp_t        owed_head_stamp,

  // heads offered to the dispatcher
  output logic          main_ready,
  output logic          owed_ready,
  output queue_entry_t  main_head,
  output read_extra_t   extra_head,
  output logic          main_empty,
  input  logic          dispatch_main,
  input  logic          finish_main
);

  logic thread_kind;
  logic read_kind;
  logic main_push;

  assign thread_kind = action.kind == CACHE_THREAD_READ || action.kind == CACHE_THREAD_WRITE;
  assign read_kind   = action.kind == CACHE_THREAD_READ;
  assign main_push   = action_valid && action.kind != CACHE_OWED;

  // Form the queue entry
  queue_entry_t entry;

  always_comb begin
    entry.kind    = action.kind;
    entry.high    = action.line[15:10];
    entry.set     = action.line[9:3];
    entry.payload = '0;
    unique case (action.kind)
      CACHE_HOST_READ, CACHE_HOST_WRITE: entry.payload = {6'd0, action.cached, action.tag};
      CACHE_THREAD_READ, CACHE_THREAD_WRITE: entry.payload = {action.tag[7:5], action.version};
      CACHE_VICTIM: entry.payload = {9'd0, action.old_line};
      default: ;
    endcase
  end

  // Queue the actions and the log fields of thread reads
  logic main_valid;
  logic extra_valid;
  logic head_thread;
  logic head_read;

  engine_fifo #(.WIDTH($bits(queue_entry_t)), .DEPTH(QUEUE_DEPTH)) main_queue (
    .clock, .reset,
    .write_valid (main_push),
    .write_data  (entry),
    .read_valid  (main_valid),
    .read_ready  (finish_main),
    .read_data   (main_head)
  );

  assign head_thread = main_head.kind == CACHE_THREAD_READ || main_head.kind == CACHE_THREAD_WRITE;
  assign head_read   = main_head.kind == CACHE_THREAD_READ;

  read_extra_t extra;

  assign extra = '{word: action.word, pass_time: action.pass_time};

  engine_fifo #(.WIDTH($bits(read_extra_t)), .DEPTH(THREAD_POOL)) extra_queue (
    .clock, .reset,
    .write_valid (action_valid && read_kind),
    .write_data  (extra),
    .read_valid  (extra_valid),
    .read_ready  (finish_main && head_read),
    .read_data   (extra_head)
  );

  // Stamp owed reads with the count of entries queued before them. A thread write that
  // carries owed data puts its owed read behind itself.
  stamp_t arrived;
  stamp_t started;

  assign owed_push  = action_valid && (action.kind == CACHE_OWED || (action.kind == CACHE_THREAD_WRITE && action.owed));
  assign owed_entry = '{set: action.line[9:3], invalidate: action.invalidate,
                        stamp: main_push ? arrived + 1'b1 : arrived};

  always_ff @(posedge clock)
    if (reset) begin
      arrived <= '0;
      started <= '0;
    end else begin
      if (main_push)
        arrived <= arrived + 1'b1;
      if (dispatch_main)
        started <= started + 1'b1;
    end

  // Offer the main head unless an owed read comes first, and the owed head when its turn has come.
  // While an owed entry is still on its way to the store head, the main head waits.
  assign main_ready = main_valid && !(owed_pending && !(owed_head_valid && owed_head_stamp != started));
  assign owed_ready = owed_head_valid && owed_head_stamp == started;
  assign main_empty = !main_valid;

  // Count reservations and the entries of other kinds. Both outputs are registered from the
  // counts after this cycle's changes, so a full take of 8 in the next cycle still fits.
  logic [5:0] reserved;
  logic [5:0] reserved_next;
  logic [5:0] others;
  logic [5:0] others_next;
  logic       pool_return;

  assign pool_return   = finish_main && head_thread;
  assign reserved_next = reserved + 6'(reserve_count) - 6'(unreserve_count) - 6'(pool_return);
  assign others_next   = others + 6'(main_push && !thread_kind) - 6'(finish_main && !head_thread);

  always_ff @(posedge clock)
    if (reset) begin
      reserved    <= '0;
      others      <= '0;
      thread_room <= 1'b0;
      cache_free  <= 1'b0;
    end else begin
      reserved    <= reserved_next;
      others      <= others_next;
      thread_room <= 7'(THREAD_POOL) - 7'(reserved_next) >= 7'd8;
      cache_free  <= 7'(others_next) + 7'(HOST_MARGIN + 1) <= 7'(QUEUE_DEPTH - THREAD_POOL);
    end

`ifndef SYNTHESIS
  // Stop on a broken room rule
  always_ff @(posedge clock)
    if (!reset) begin
      if (reserved > 6'(THREAD_POOL))
        $fatal(1, "cache_bank_queue: %0d entries reserved in a pool of %0d", reserved, THREAD_POOL);
      if (others > 6'(QUEUE_DEPTH - THREAD_POOL))
        $fatal(1, "cache_bank_queue: %0d host and victim entries queued", others);
      if (finish_main && !main_valid)
        $fatal(1, "cache_bank_queue: finish with an empty queue");
      if (finish_main && head_read && !extra_valid)
        $fatal(1, "cache_bank_queue: thread read without its log fields");
    end
`endif

endmodule
