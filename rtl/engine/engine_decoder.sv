// Flit decoder

module engine_decoder
  import mantelet_pkg::*;
  import engine_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        engine_sweep,
  input  logic        banks_sweeping,
  output logic        sweeping,

  input  logic        flit_valid,
  output logic        flit_ready,
  input  rx_flit_t    flit,

  // CONTROL bit 2, and the flit at which its last change took effect
  input  logic        snp_cur_enable,
  output logic [31:0] current_switch,

  output crossbar_t   route,
  output logic [31:0] flit_index,

  // device requests as they leave with their credits, and the deadline reference of the trackers
  input  logic        sent_valid,
  input  logic [7:0]  sent_tag,
  input  logic [15:0] sent_time,
  input  logic [15:0] inbound_time,
  input  deadline_stop_t deadline_stop,
  output logic [15:0] handed_time,
  output logic [1:0]  route_late,

  input  logic [7:0]  snoop_freed,
  input  logic [7:0]  response_freed,

  output logic        log_valid,
  input  logic        log_ready,
  output engine_log_t log_entry,
  output logic        log_dropped,

  output logic        chunk_valid,
  output logic [2:0]  chunk_index,
  output logic [15:0] chunk_line,
  output logic [95:0] chunk
);

  localparam int ANNOUNCED = 8;

  // Room that the next flit must find in every queue: a flit can need two entries in one queue,
  // and the count read here misses the two flits still in the decoder.
  localparam int ROOM = 4;

  // ---------------------------------------------------------------------------------------------
  // Input register
  //
  // The receive FIFO's block RAM is read without its output register, so the flit is registered
  // here before any decode. A flit is taken only when the register empties in the same cycle.

  logic     accept;
  logic     input_valid;
  rx_flit_t input_flit;
  logic     decode;
  logic     pending_valid;

  assign accept = flit_valid && flit_ready;
  assign decode = input_valid && !pending_valid;

  always_ff @(posedge clock)
    if (reset)
      input_valid <= 1'b0;
    else if (accept)
      input_valid <= 1'b1;
    else if (decode)
      input_valid <= 1'b0;

  always_ff @(posedge clock)
    if (accept)
      input_flit <= flit;

  // Give the newest flit index to the log, which rebuilds every entry's index from it
  assign flit_index = input_flit.index;

  // ---------------------------------------------------------------------------------------------
  // Snoop-current enable
  //
  // Sample CONTROL bit 2 as each flit is accepted, so that every SNP_CUR of the flit acts on the
  // same value in whichever bank it passes. A change is recorded a cycle later from the input
  // register, because the flit's index leaves the receive FIFO's block RAM late.

  logic input_current;
  logic switch_seen;

  always_ff @(posedge clock)
    if (reset) begin
      input_current  <= 1'b0;
      switch_seen    <= 1'b0;
      current_switch <= '0;
    end else begin
      switch_seen <= accept && snp_cur_enable != input_current;
      if (accept)
        input_current <= snp_cur_enable;
      if (switch_seen)
        current_switch <= {input_current, input_flit.index[30:0]};
    end

  // ---------------------------------------------------------------------------------------------
  // Slot decode

  message_t slot_message [2];
  route_t   slot_route [2];
  logic     slot_reserved [2];
  logic     slot_announce [2];
  logic     conflict;

  assign slot_message[0] = input_flit.body[95:48];
  assign slot_message[1] = input_flit.body[47:0];

  always_comb
    for (int s = 0; s < 2; s++) begin
      slot_route[s]        = '0;
      slot_route[s].opcode = slot_message[s].opcode;
      slot_route[s].tag    = slot_message[s].tag;
      slot_route[s].line   = slot_message[s].line;
      slot_route[s].state  = slot_message[s].state;
      slot_reserved[s]     = 1'b0;
      if (input_flit.kind == FLIT_MSG)
        case (slot_message[s].opcode)
          4'd0: ;
          OP_SNP_DATA, OP_SNP_INV, OP_SNP_CUR: begin
            slot_route[s].valid   = 1'b1;
            slot_route[s].channel = CHANNEL_SNOOP;
          end
          OP_GO, OP_GO_FLIP: begin
            slot_route[s].valid   = 1'b1;
            slot_route[s].channel = CHANNEL_RESPONSE;
          end
          OP_MEM_RD, OP_MEM_WR: begin
            slot_route[s].valid   = 1'b1;
            slot_route[s].channel = CHANNEL_HOST;
          end
          default:
            slot_reserved[s] = 1'b1;
        endcase
      slot_announce[s] = slot_route[s].valid && slot_message[s].opcode == OP_MEM_WR;
    end

  // Split a flit whose slots need the same queue or the same announcement. Two reserved opcodes
  // need no split, because the log keeps only the first entry of a flit.
  assign conflict = (slot_route[0].valid && slot_route[1].valid &&
                     slot_route[0].channel == slot_route[1].channel &&
                     slot_route[0].line[2:0] == slot_route[1].line[2:0]) ||
                    (slot_announce[0] && slot_announce[1]);

  // ---------------------------------------------------------------------------------------------
  // Sweep phases
  //
  // An engine sweep refuses flits from the cycle after its request. The mark goes to the banks
  // behind the last accepted message, and each bank sweeps once its queues hold nothing from
  // before the mark. A card reset starts in the last phase, because the banks sweep from reset.

  typedef enum logic [1:0] {SWEEP_NONE, SWEEP_MARK, SWEEP_START, SWEEP_BANKS} sweep_phase_t;

  sweep_phase_t sweep_phase;
  sweep_phase_t sweep_phase_next;
  logic         sweep_mark;

  always_comb begin
    sweep_phase_next = sweep_phase;
    case (sweep_phase)
      SWEEP_NONE:  if (engine_sweep) sweep_phase_next = SWEEP_MARK;
      SWEEP_MARK:  if (!pending_valid && !input_valid) sweep_phase_next = SWEEP_START;
      SWEEP_START: if (banks_sweeping) sweep_phase_next = SWEEP_BANKS;
      default:     if (!banks_sweeping) sweep_phase_next = SWEEP_NONE;
    endcase
  end

  // Send the mark once the last flit and its held second slot have gone
  assign sweep_mark = sweep_phase == SWEEP_MARK && !pending_valid && !input_valid;

  always_ff @(posedge clock)
    if (reset) begin
      sweep_phase <= SWEEP_BANKS;
      sweeping    <= 1'b1;
    end else begin
      sweep_phase <= sweep_phase_next;
      sweeping    <= sweep_phase_next != SWEEP_NONE;
    end

  // ---------------------------------------------------------------------------------------------
  // Message issue

  route_t      pending_route;
  logic        pending_announce;
  logic        held_current;
  short_index_t held_index;
  logic [15:0] held_stamp;
  logic [15:0] held_time;

  route_t      issue_route [2];
  logic        issue_reserved [2];
  logic        issue_announce [2];
  short_index_t issue_index;
  logic [15:0] issue_stamp;
  logic        issue_current;

  // Take the held second slot, or the slots of the new flit. A held slot is never reserved,
  // because only two routed messages split a flit.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      issue_route[s]    = '0;
      issue_reserved[s] = 1'b0;
      issue_announce[s] = 1'b0;
    end
    issue_index   = input_flit.index[INDEX_BITS-1:0];
    issue_stamp   = input_flit.stamp;
    issue_current = input_current;
    if (pending_valid) begin
      issue_route[0]    = pending_route;
      issue_announce[0] = pending_announce;
      issue_index       = held_index;
      issue_stamp       = held_stamp;
      issue_current     = held_current;
    end else if (decode) begin
      issue_route[0]    = slot_route[0];
      issue_reserved[0] = slot_reserved[0];
      issue_announce[0] = slot_announce[0];
      if (!conflict) begin
        issue_route[1]    = slot_route[1];
        issue_reserved[1] = slot_reserved[1];
        issue_announce[1] = slot_announce[1];
      end
    end
  end

  always_ff @(posedge clock)
    if (reset)
      pending_valid <= 1'b0;
    else begin
      pending_valid    <= decode && conflict;
      pending_route    <= slot_route[1];
      pending_announce <= slot_announce[1];
      held_index       <= input_flit.index[INDEX_BITS-1:0];
      held_stamp       <= input_flit.stamp;
      held_time        <= input_flit.arrival;
      held_current     <= input_current;
    end

  // Report the TIME of the oldest accepted flit that has not left the decoder. With none inside,
  // report TIME less four flits, which covers the skew between the FIFO's pointer crossing and
  // the crossing of TIME. A time-out waits for this reference, so that every response that
  // arrived before its deadline is in its bank's queue ahead of the time-out.
  always_ff @(posedge clock)
    if (reset)
      handed_time <= '0;
    else if (pending_valid)
      handed_time <= held_time;
    else if (input_valid)
      handed_time <= input_flit.arrival;
    else if (flit_valid)
      handed_time <= flit.arrival;
    else
      handed_time <= inbound_time - 16'd4;

  always_ff @(posedge clock)
    if (reset) begin
      route.slot[0].valid <= 1'b0;
      route.slot[1].valid <= 1'b0;
      route.sweep         <= 1'b0;
    end else begin
      route.slot[0] <= issue_route[0];
      route.slot[1] <= issue_route[1];
      route.sweep   <= sweep_mark;
      route.index   <= issue_index;
      route.stamp   <= issue_stamp;
      route.current_enabled <= issue_current;
    end

  // ---------------------------------------------------------------------------------------------
  // Request starts
  //
  // Keep the deadline time at which each tag's latest request left, in one block RAM for each
  // slot. A response is late when its flit arrived 4,096 or more deadline time after that start,
  // and the bank then treats it as stray. The RAMs are read with the route register's tags, so the mark is formed in
  // the cycle after the route and the crossbar's first stage carries it.

  (* ram_style = "block", no_rw_check *) logic [15:0] start_first [256];
  (* ram_style = "block", no_rw_check *) logic [15:0] start_second [256];
  logic [15:0] first_start;
  logic [15:0] second_start;
  logic [15:0] route_arrival;

  initial
    for (int t = 0; t < 256; t++) begin
      start_first[t]  = '0;
      start_second[t] = '0;
    end

  always_ff @(posedge clock) begin
    if (sent_valid) begin
      start_first[sent_tag]  <= sent_time;
      start_second[sent_tag] <= sent_time;
    end
    first_start  <= start_first[issue_route[0].tag];
    second_start <= start_second[issue_route[1].tag];
    route_arrival <= deadline_of(pending_valid ? held_time : input_flit.arrival, deadline_stop);
  end

  assign route_late[0] = (route_arrival - first_start) >= 16'(TIMEOUT_FLITS);
  assign route_late[1] = (route_arrival - second_start) >= 16'(TIMEOUT_FLITS);

  // ---------------------------------------------------------------------------------------------
  // Queue room in each bank

  logic [4:0] snoop_room [BANKS];
  logic [4:0] response_room [BANKS];
  logic       queues_have_room;

  always_ff @(posedge clock)
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] snoop_use;
      logic [1:0] response_use;
      snoop_use    = '0;
      response_use = '0;
      for (int s = 0; s < 2; s++)
        if (issue_route[s].valid && issue_route[s].line[2:0] == 3'(b))
          case (issue_route[s].channel)
            CHANNEL_SNOOP:    snoop_use    = snoop_use + 1'b1;
            CHANNEL_RESPONSE: response_use = response_use + 1'b1;
            default:          ;
          endcase
      if (reset) begin
        snoop_room[b]    <= 5'(SNOOP_DEPTH);
        response_room[b] <= 5'(RESPONSE_DEPTH);
      end else begin
        snoop_room[b]    <= snoop_room[b] - 5'(snoop_use) + 5'(snoop_freed[b]);
        response_room[b] <= response_room[b] - 5'(response_use) + 5'(response_freed[b]);
      end
    end

  // Leave the host queues out. Each holds one entry for each of the host's eight host-request
  // credits, and a credit returns only after its request leaves the queue, so a host request that
  // waits for cache room must never close the port to the snoops of every bank.
  always_comb begin
    queues_have_room = 1'b1;
    for (int b = 0; b < BANKS; b++)
      if (snoop_room[b] < 5'(ROOM) || response_room[b] < 5'(ROOM))
        queues_have_room = 1'b0;
  end

  // ---------------------------------------------------------------------------------------------
  // Data chunks
  //
  // A data flit is matched a cycle after it is accepted, and its log entry is formed a cycle after
  // that, which keeps the announcement lookup off the routes to the FIFOs.

  logic [ANNOUNCED-1:0] announced_valid;
  logic [15:0]          announced_line [ANNOUNCED];
  logic [ANNOUNCED-1:0] announced_hit;
  logic [ANNOUNCED-1:0] announced_free;
  logic                 receiving;
  logic [2:0]           receive_next;
  logic [15:0]          receive_line;
  logic                 data_valid;
  logic [2:0]           data_index;
  logic [15:0]          data_line;
  logic [95:0]          data_body;
  short_index_t         data_flit_index;
  logic                 data_taken;
  logic                 data_starts;
  logic [15:0]          announce_line;
  logic                 announce;

  // Hold the data flit for the lookup
  always_ff @(posedge clock)
    if (reset)
      data_valid <= 1'b0;
    else begin
      data_valid      <= decode && input_flit.kind == FLIT_DATA;
      data_index      <= input_flit.body[95:93];
      data_line       <= input_flit.body[87:72];
      data_body       <= input_flit.body;
      data_flit_index <= input_flit.index[INDEX_BITS-1:0];
    end

  always_comb
    for (int e = 0; e < ANNOUNCED; e++)
      announced_hit[e] = announced_valid[e] && announced_line[e] == data_line;

  assign data_starts = data_index == 3'd0 && announced_hit != '0;
  assign data_taken  = data_starts || (receiving && data_index != 3'd0 && data_index == receive_next);

  // Find the first free entry for an announcement
  always_comb begin
    announced_free = '0;
    for (int e = ANNOUNCED - 1; e >= 0; e--)
      if (!announced_valid[e]) begin
        announced_free    = '0;
        announced_free[e] = 1'b1;
      end
  end

  assign announce      = issue_announce[0] || issue_announce[1];
  assign announce_line = issue_announce[0] ? issue_route[0].line : issue_route[1].line;

  // Announce each write and match its first chunk by line
  always_ff @(posedge clock)
    if (reset) begin
      announced_valid <= '0;
      receiving       <= 1'b0;
    end else begin
      if (data_valid && data_starts)
        announced_valid <= announced_valid & ~(announced_hit & ~(announced_hit - 1'b1));
      if (announce)
        for (int e = 0; e < ANNOUNCED; e++)
          if (announced_free[e]) begin
            announced_valid[e] <= 1'b1;
            announced_line[e]  <= announce_line;
          end
      if (data_valid && data_taken) begin
        receiving    <= data_index != 3'd5;
        receive_next <= data_index + 1'b1;
        if (data_starts)
          receive_line <= data_line;
      end
    end

  always_ff @(posedge clock)
    if (reset)
      chunk_valid <= 1'b0;
    else begin
      chunk_valid <= data_valid && data_taken;
      chunk_index <= data_index;
      chunk_line  <= data_starts ? data_line : receive_line;
      chunk       <= data_body;
    end

  // ---------------------------------------------------------------------------------------------
  // Protocol log: reserved opcodes and stray chunks

  logic       reserved_valid;
  logic       reserved_second;
  logic [3:0] reserved_opcode;
  logic [15:0] reserved_line;
  short_index_t reserved_index;
  typedef struct packed {
    logic [3:0]   opcode;
    logic [15:0]  line;
    short_index_t index;
  } protocol_entry_t;

  logic            log_write;
  protocol_entry_t log_form;
  protocol_entry_t log_head;
  logic [7:0] log_held;
  logic       log_pop;

  // Hold a reserved opcode for as long as a data flit takes to its lookup. Of two in one flit only
  // the first is logged, and the second is counted as not kept.
  always_ff @(posedge clock)
    if (reset) begin
      reserved_valid  <= 1'b0;
      reserved_second <= 1'b0;
    end else begin
      reserved_valid  <= issue_reserved[0] || issue_reserved[1];
      reserved_second <= issue_reserved[0] && issue_reserved[1];
      reserved_opcode <= issue_reserved[0] ? issue_route[0].opcode : issue_route[1].opcode;
      reserved_line   <= issue_reserved[0] ? issue_route[0].line : issue_route[1].line;
      reserved_index  <= issue_index;
    end

  // Form the entry and hold it for the FIFO
  always_ff @(posedge clock)
    if (reset) begin
      log_write   <= 1'b0;
      log_dropped <= 1'b0;
    end else begin
      log_write   <= reserved_valid || (data_valid && !data_taken);
      log_dropped <= reserved_second;
      log_form  <= '{opcode: reserved_valid ? reserved_opcode : 4'd0,
                     line: reserved_valid ? reserved_line : data_index == 3'd0 ? data_line : 16'd0,
                     index: reserved_valid ? reserved_index : data_flit_index};
    end

  // Queue only the fields that vary, the class and the zero state word being the same for all. The
  // queue is deep because the banks' and the checker's entries go first (Mantelet budgets, log
  // rate), and the FIFO stops the simulation if it ever overflows.
  engine_fifo #(.WIDTH($bits(protocol_entry_t)), .DEPTH(DECODER_LOG_DEPTH)) log_fifo (
    .clock       (clock),
    .reset       (reset),
    .write_valid (log_write),
    .write_data  (log_form),
    .read_valid  (log_valid),
    .read_ready  (log_ready),
    .read_data   (log_head)
  );

  assign log_entry = '{class_code: V_HOST_PROTOCOL, thread: 4'd8, opcode: log_head.opcode, state_before: '0,
                       line: log_head.line, detail: 16'd0, index: log_head.index};

  assign log_pop = log_valid && log_ready;

  // Count the entries waiting, for the testbench's port watch
  always_ff @(posedge clock)
    if (reset)
      log_held <= '0;
    else
      log_held <= log_held + 8'(log_write) - 8'(log_pop);

  // ---------------------------------------------------------------------------------------------
  // Flow control

  always_ff @(posedge clock)
    if (reset)
      flit_ready <= 1'b0;
    else
      flit_ready <= sweep_phase_next == SWEEP_NONE && queues_have_room && !(decode && conflict);

endmodule
