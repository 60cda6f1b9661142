// Coherence engine definitions

package engine_pkg;

  import mantelet_pkg::*;

  localparam int BANKS      = 8;
  localparam int LINE_INDEX = 13;
  localparam int WORD_COUNT = 8192;

  // queue depths
  localparam int SNOOP_DEPTH       = 16;
  localparam int RESPONSE_DEPTH    = 16;
  localparam int HOST_DEPTH        = 8;
  localparam int OUTPUT_DEPTH      = 16;
  localparam int DECODER_LOG_DEPTH = 128;

  // Log allowances: the entries that a source can keep in a row, and the flit indexes or TIME
  // counts that give back one (Mantelet budgets, log rate)
  localparam int MESSAGE_BURST = 8;
  localparam int MESSAGE_RATE  = 128;
  localparam int TIMEOUT_BURST = 2;
  localparam int TIMEOUT_RATE  = 512;

  // The engine carries the low bits of each flit index and pass time, and rebuilds the full value
  // before the log. An entry reaches the log at most 512 flit times after its flit, well inside the
  // 4,096 that these bits tell apart.
  localparam int INDEX_BITS = 12;

  typedef logic [INDEX_BITS-1:0] short_index_t;

  // Rebuild a full index from its low bits and a reference at or past it
  function automatic logic [31:0] rebuild_index(logic [31:0] reference, short_index_t low);
    return {reference[31:INDEX_BITS] - (32-INDEX_BITS)'(low > reference[INDEX_BITS-1:0]), low};
  endfunction

  // The deadline time base stops this many flits after the engine sees the memory close or open.
  // A flit can reach the decoder a flit or two ahead of TIME, so every arrival converted before
  // the change still lies ahead of it.
  localparam logic [15:0] DEADLINE_LEAD = 16'd8;

  // The latest stop of the deadline time base, kept until every flit that arrived before its
  // restart has been converted. Values are the low 16 bits of TIME and of the deadline time base.
  typedef struct packed {
    logic        valid;
    logic        stopped;
    logic [15:0] start;      // first TIME not counted
    logic [15:0] finish;     // first TIME counted again, once restarted
    logic [15:0] lag_before; // TIME less deadline time before the stop
    logic [15:0] lag_after;  // TIME less deadline time after the restart
    logic [15:0] held;       // deadline time throughout the stop
  } deadline_stop_t;

  // Convert a TIME value to the deadline time base
  function automatic logic [15:0] deadline_of(logic [15:0] time_value, deadline_stop_t stop);
    logic before_start;
    logic before_finish;
    before_start  = 1'(16'(time_value - stop.start) >> 15);
    before_finish = 1'(16'(time_value - stop.finish) >> 15);
    if (!stop.valid || before_start)
      return time_value - stop.lag_before;
    else if (stop.stopped || before_finish)
      return stop.held;
    else
      return time_value - stop.lag_after;
  endfunction

  // inbound channels
  localparam logic [1:0] CHANNEL_SNOOP    = 2'd0;
  localparam logic [1:0] CHANNEL_RESPONSE = 2'd1;
  localparam logic [1:0] CHANNEL_HOST     = 2'd2;

  // one decoded message on the crossbar. A response is late when its flit arrived at or past the
  // deadline of its tag's latest request to leave.
  typedef struct packed {
    logic       valid;
    logic       late;
    logic [1:0] channel;
    logic [3:0] opcode;
    logic [7:0] tag;
    logic [15:0] line;
    logic [1:0] state;
  } route_t;

  // The sweep mark follows the last message accepted before an engine sweep. CONTROL bit 2 is
  // sampled once for each flit and goes with both of its slots.
  typedef struct packed {
    route_t [1:0] slot;
    logic         current_enabled;
    logic         sweep;
    short_index_t index;
    logic [15:0]  stamp;
  } crossbar_t;

  // queue entries
  // An SNP_CUR carries CONTROL bit 2 as sampled for its flit
  typedef struct packed {
    logic [1:0]            opcode;   // low bits of SNP_DATA, SNP_INV, SNP_CUR
    logic                  current_enabled;
    logic [LINE_INDEX-1:0] line;
    short_index_t          index;
    logic [15:0]           stamp;
  } snoop_entry_t;

  typedef struct packed {
    logic                  late;
    logic                  flip;
    logic [1:0]            state;
    logic [7:0]            tag;
    logic [LINE_INDEX-1:0] line;
    short_index_t          index;
  } response_entry_t;

  typedef struct packed {
    logic                  write;
    logic [1:0]            state;
    logic [7:0]            tag;
    logic [LINE_INDEX-1:0] line;
    short_index_t          index;
  } host_entry_t;

  // A log entry inside the engine. The thread field tells the index apart: a flit index for a
  // host message (thread 8), TIME at the pass for a thread operation.
  typedef struct packed {
    logic [3:0]   class_code;
    logic [3:0]   thread;
    logic [3:0]   opcode;
    state_word_t  state_before;
    logic [15:0]  line;
    logic [15:0]  detail;
    short_index_t index;
  } engine_log_t;

  // The class of a log entry that its source did not keep
  typedef struct packed {
    logic       valid;
    logic [3:0] class_code;
  } dropped_t;

  // A device request in its bank queue, the fields that the host reads. RD_SHARED, RD_OWN,
  // FLIP_REQ, BIAS_HOST and RD_CUR differ in the low three bits of their opcodes, so only those are
  // queued.
  typedef struct packed {
    logic [2:0]            opcode;
    logic [7:0]            tag;
    logic [LINE_INDEX-1:0] line;
  } request_entry_t;

  // thread side
  localparam logic [1:0] THREAD_READ    = 2'd0;
  localparam logic [1:0] THREAD_WRITE   = 2'd1;
  localparam logic [1:0] THREAD_FLIP    = 2'd2;
  localparam logic [1:0] THREAD_TIMEOUT = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic        current;    // a read that allocates nothing
    logic [2:0]  thread;
    logic [4:0]  slot;
    logic [15:0] line;
    logic        reserved;   // a cache-queue entry is held for it
  } thread_op_t;

  localparam logic [1:0] RESULT_DONE      = 2'd0;
  localparam logic [1:0] RESULT_RETRY     = 2'd1;
  localparam logic [1:0] RESULT_WAITING   = 2'd2;
  localparam logic [1:0] RESULT_ABANDONED = 2'd3;

  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] outcome;
  } thread_result_t;

  // pattern check of a written line
  typedef struct packed {
    logic [15:0] line;
    logic [11:0] version;
    logic [3:0]  writer;
    logic        corrupt;
  } write_check_t;

  // cache work formed by a pass, one action a pass at most
  localparam logic [2:0] CACHE_CURRENT_READ = 3'd1;
  localparam logic [2:0] CACHE_HOST_READ    = 3'd2;
  localparam logic [2:0] CACHE_HOST_WRITE   = 3'd3;
  localparam logic [2:0] CACHE_THREAD_READ  = 3'd4;
  localparam logic [2:0] CACHE_THREAD_WRITE = 3'd5;
  localparam logic [2:0] CACHE_VICTIM       = 3'd6;
  localparam logic [2:0] CACHE_OWED         = 3'd7;

  // A grant that completes a waiting write can join a snoop that forwards the new data. The
  // pass then forms one thread write with owed set, which the cache carries out as the write
  // followed by the owed read of the same line.
  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  tag;           // host tag, or thread and slot
    logic [15:0] line;          // victim: the line that takes the set
    logic [5:0]  old_line;      // victim: bits 15:10 of the line that leaves
    logic        cached;        // host kinds and current read: the set holds the line
    logic        invalidate;    // owed data of SNP_INV
    logic        owed;          // thread write: the line is owed once written
    logic [11:0] version;
    state_word_t word;          // thread and current read: the word before the pass
    logic [31:0] pass_time;     // thread and current read: TIME at the pass
  } cache_action_t;

  // cache tag of one set
  localparam int SET_COUNT = 128;

  typedef struct packed {
    logic       valid;
    logic [5:0] line;           // line bits 15:10
    logic       pinned;         // a request of the held line is open
    logic       waiting;        // a victim pass is queued for the held line
    logic [5:0] waiting_line;
    logic       claimed;        // filled by a victim pass for a line that has not taken effect
  } cache_tag_t;

  localparam int VICTIM_DEPTH = 16;

  // open-request table entry
  localparam logic [1:0] OPEN_SHARED = 2'd0;
  localparam logic [1:0] OPEN_OWN    = 2'd1;
  localparam logic [1:0] OPEN_FLIP   = 2'd2;
  localparam logic [1:0] OPEN_CURRENT = 2'd3;

  typedef struct packed {
    logic                  valid;
    logic [1:0]            kind;
    logic [LINE_INDEX-1:0] line;
  } open_entry_t;

  // operation of one bank pass
  typedef enum logic [3:0] {
    PASS_SNP_DATA,
    PASS_SNP_INV,
    PASS_SNP_CUR,
    PASS_RESPONSE,
    PASS_MEM_RD,
    PASS_MEM_WR,
    PASS_VICTIM,
    PASS_READ,
    PASS_WRITE,
    PASS_FLIP,
    PASS_TIMEOUT,
    PASS_SWEEP,
    PASS_CURRENT
  } pass_kind_t;

endpackage
