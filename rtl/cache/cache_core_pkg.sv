// Device cache core definitions

package cache_core_pkg;

  import mantelet_pkg::*;

  localparam int QUEUE_DEPTH = 32;     // actions of one bank, owed reads apart
  localparam int THREAD_POOL = 16;     // of those, entries the threads may reserve
  localparam int HOST_MARGIN = 6;      // host and victim passes that can be in flight unseen
  // A bank owes at most one read for each of its 128 sets and one behind each queued action, so
  // its skid and its region of the owed RAM hold 128 plus the queue depth between them.
  localparam int OWED_SKID   = 32;
  localparam int OWED_REGION = 128;

  // Bank pass order is kept by counting the bank's queue entries modulo 64. An owed read
  // carries the count at its arrival and runs when exactly that many entries have been started.
  typedef logic [5:0] stamp_t;

  // One queued action, the bank bits of the line implied by its queue
  typedef struct packed {
    logic [2:0]  kind;
    logic [5:0]  high;       // line bits 15:10
    logic [6:0]  set;        // line bits 9:3
    logic [14:0] payload;    // host: cached and tag, thread: thread and version, victim: old line
  } queue_entry_t;

  typedef struct packed {
    state_word_t word;
    logic [31:0] pass_time;
  } read_extra_t;

  typedef struct packed {
    logic [6:0] set;
    logic       invalidate;
    stamp_t     stamp;
  } owed_entry_t;

  // Copy of one cache set
  typedef struct packed {
    logic       loaded;      // the data of the held line is in the array
    logic       dirty;
    logic [5:0] held;        // line bits 15:10
  } set_state_t;

  // Pick the first requester after the last one picked, one-hot. The lowest set bit comes from
  // x & -x, which maps onto the carry chain and keeps the pick shallow.
  function automatic logic [7:0] pick_after(input logic [7:0] want, input logic [2:0] last);
    logic [7:0] above;
    logic [7:0] masked;
    above  = ~((8'd2 << last) - 8'd1);
    masked = want & above;
    return masked != '0 ? masked & (~masked + 8'd1) : want & (~want + 8'd1);
  endfunction

  // Bit 0 encodes as zero, so it is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] one_hot_index(input logic [7:0] one_hot);
  /* verilator lint_on UNUSEDSIGNAL */
    return {|one_hot[7:4], |{one_hot[7:6], one_hot[3:2]}, |{one_hot[7], one_hot[5], one_hot[3], one_hot[1]}};
  endfunction

endpackage
