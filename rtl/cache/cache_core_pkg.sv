// Device cache core definitions

package cache_core_pkg;

  import mantelet_pkg::*;

  localparam int THREAD_POOL = 16;     // entries the threads may reserve
  localparam int HOST_MARGIN = 6;      // host and victim passes that can be in flight unseen

  // Host requests and victim passes of one bank, those in flight included. A thread read that
  // follows its own victim then waits behind at most this many write-backs and their reads, which
  // keeps its log entry within 392 flit times of its pass. It must exceed HOST_MARGIN, because the
  // room flag rises at HOST_POOL - HOST_MARGIN - 1 entries or fewer.
  localparam int HOST_POOL = 8;

  // A bank has at most THREAD_POOL + HOST_POOL = 24 actions queued. It owes at most one read for
  // each of its 128 sets and one behind each queued action, so its queue holds at most
  // 24 + 128 + 24 = 176 entries with the owed reads in pass order.
  localparam int BANK_QUEUE_DEPTH = 256;

  // Lines for the chunk sender that each SDRAM device's park holds. Two keep the sender busy
  // through a device's read latency while host reads run at the rate of the outbound chunks.
  localparam int PARK_LINES = 2;

  // One queued action, the bank bits of the line implied by its queue
  typedef struct packed {
    logic [2:0]  kind;
    logic [5:0]  high;       // line bits 15:10
    logic [6:0]  set;        // line bits 9:3
    logic [15:0] payload;    // host: cached and tag, thread: thread and version, current read:
                             // cached, thread and version, victim: old line
    logic        owed;       // thread write: the owed read of its line follows
    logic        invalidate; // owed read of SNP_INV
  } queue_entry_t;

  typedef struct packed {
    state_word_t word;
    logic [31:0] pass_time;
  } read_extra_t;

  // A thread read's version is the VER of its word, so the queue keeps VER once, in the payload.
  typedef struct packed {
    queue_entry_t entry;
    logic [5:0]   word_state;  // DEV, HOST, BIAS and BUSY of the word
    logic [31:0]  pass_time;
  } queue_word_t;

  // Copy of one cache set
  typedef struct packed {
    logic       loaded;      // the data of the held line is in the array
    logic       dirty;
    logic [5:0] held;        // line bits 15:10
  } set_state_t;

  // Pick the first requester after the last one picked, one-hot. The requests above the last
  // pick are placed below all requests, so one carry chain of x & -x finds the pick.
  function automatic logic [7:0] pick_after(input logic [7:0] want, input logic [2:0] last);
    logic [7:0]  above;
    logic [15:0] both;
    logic [15:0] lowest;
    for (int i = 0; i < 8; i++)
      above[i] = 3'(i) > last;
    both   = {want, want & above};
    lowest = both & (~both + 16'd1);
    return lowest[15:8] | lowest[7:0];
  endfunction

  // Bit 0 encodes as zero, so it is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] one_hot_index(input logic [7:0] one_hot);
  /* verilator lint_on UNUSEDSIGNAL */
    return {|one_hot[7:4], |{one_hot[7:6], one_hot[3:2]}, |{one_hot[7], one_hot[5], one_hot[3], one_hot[1]}};
  endfunction

endpackage
