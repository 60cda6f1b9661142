// Mantelet shared definitions

package mantelet_pkg;

  // flit types
  localparam logic [1:0] FLIT_IDLE = 2'd0;
  localparam logic [1:0] FLIT_MSG  = 2'd1;
  localparam logic [1:0] FLIT_DATA = 2'd2;
  localparam logic [1:0] FLIT_CTRL = 2'd3;

  // control codes
  localparam logic [3:0] CTRL_REPLAY = 4'd1;
  localparam logic [3:0] CTRL_RESUME = 4'd2;

  // inbound opcodes
  localparam logic [3:0] OP_SNP_DATA = 4'd1;
  localparam logic [3:0] OP_SNP_INV  = 4'd2;
  localparam logic [3:0] OP_SNP_CUR  = 4'd3;
  localparam logic [3:0] OP_GO       = 4'd4;
  localparam logic [3:0] OP_GO_FLIP  = 4'd5;
  localparam logic [3:0] OP_MEM_RD   = 4'd6;
  localparam logic [3:0] OP_MEM_WR   = 4'd7;

  // outbound opcodes
  localparam logic [3:0] OP_RSP_I       = 4'd1;
  localparam logic [3:0] OP_RSP_S       = 4'd2;
  localparam logic [3:0] OP_RSP_I_FWD_M = 4'd3;
  localparam logic [3:0] OP_RSP_S_FWD_M = 4'd4;
  localparam logic [3:0] OP_RSP_CUR     = 4'd5;
  localparam logic [3:0] OP_RD_SHARED   = 4'd6;
  localparam logic [3:0] OP_RD_OWN      = 4'd7;
  localparam logic [3:0] OP_FLIP_REQ    = 4'd8;
  localparam logic [3:0] OP_BIAS_HOST   = 4'd9;
  localparam logic [3:0] OP_MEM_DATA    = 4'd10;
  localparam logic [3:0] OP_CMP         = 4'd11;
  localparam logic [3:0] OP_RSP_CUR_FWD_M = 4'd12;
  localparam logic [3:0] OP_RD_CUR      = 4'd13;

  // state codes of message bits 19:18
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_E = 2'd2;
  localparam logic [1:0] ST_A = 2'd2;

  // state word fields
  localparam logic [1:0] DEV_I = 2'd0, DEV_S = 2'd1, DEV_E = 2'd2, DEV_M = 2'd3;
  localparam logic [1:0] HOST_I = 2'd0, HOST_S = 2'd1, HOST_A = 2'd2, HOST_U = 2'd3;

  typedef struct packed {
    logic [1:0]  dev;
    logic [1:0]  host;
    logic        bias;     // 1 device bias
    logic        busy;
    logic [11:0] ver;
  } state_word_t;

  localparam state_word_t STATE_RESET = '{dev: DEV_I, host: HOST_U, bias: 1'b0, busy: 1'b0, ver: 12'd0};

  // violation classes
  localparam logic [3:0] V_SNOOP_STATE    = 4'd1;
  localparam logic [3:0] V_BOTH_MODIFIED  = 4'd2;
  localparam logic [3:0] V_BIAS_CACHED    = 4'd3;
  localparam logic [3:0] V_STALE_DATA     = 4'd4;
  localparam logic [3:0] V_CORRUPT_DATA   = 4'd5;
  localparam logic [3:0] V_STRAY_RESPONSE = 4'd6;
  localparam logic [3:0] V_TIMEOUT        = 4'd7;
  localparam logic [3:0] V_HOST_PROTOCOL  = 4'd8;

  // message slot
  typedef struct packed {
    logic [3:0]  opcode;
    logic [7:0]  tag;
    logic [15:0] line;
    logic [1:0]  state;
    logic [17:0] zero;
  } message_t;

  // streams between units
  // The arrival is the low bits of TIME as the flit arrived, and goes first so that the other fields
  // keep their places in the word.
  typedef struct packed {
    logic [15:0] arrival;
    logic [1:0]  kind;
    logic [95:0] body;
    logic [31:0] index;
    logic [15:0] stamp;
  } rx_flit_t;

  typedef struct packed {
    logic [3:0]  opcode;
    logic [15:0] line;
    logic [15:0] stamp;
  } answer_t;

  typedef struct packed {
    logic [3:0]  class_code;
    logic [3:0]  thread;
    logic [3:0]  opcode;
    logic [1:0]  zero;
    state_word_t state_before;
    logic [15:0] line;
    logic [15:0] detail;
    logic [31:0] index;
  } log_entry_t;

  // link parameters
  localparam int SEQ_BITS        = 6;
  localparam int REPLAY_WINDOW   = 63;
  localparam int REPLAY_RESEND   = 128;   // flit times
  localparam int SNOOP_BUDGET    = 56;
  localparam int ANSWER_DEPTH    = 64;
  localparam int RSP_CREDITS     = 16;
  localparam int REQ_CREDITS     = 8;
  localparam int DEV_REQ_CREDITS = 16;
  localparam int TIMEOUT_FLITS   = 4096;

  localparam logic [7:0] TRAIN_MARKER        = 8'h1E;
  localparam logic [7:0] TRAIN_FILL_UNTRAINED = 8'h5A;
  localparam logic [7:0] TRAIN_FILL_TRAINED   = 8'h66;

  // crc-16/ccitt, msb first, one step per bit
  function automatic logic [15:0] crc16_update(input logic [15:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[15] ^ bit_in;
    crc16_update = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

  function automatic logic [15:0] flit_crc(input logic [111:0] covered);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 111; i >= 0; i--) crc = crc16_update(crc, covered[i]);
    flit_crc = crc;
  endfunction

  // pattern generator step
  function automatic logic [31:0] xorshift32(input logic [31:0] s);
    logic [31:0] t;
    t = s ^ (s << 13);
    t = t ^ (t >> 17);
    t = t ^ (t << 5);
    xorshift32 = t;
  endfunction

  localparam logic [31:0] PATTERN_SALT = 32'h9E3779B9;
  localparam logic [31:0] SEED_ZERO    = 32'h2545F491;

endpackage
