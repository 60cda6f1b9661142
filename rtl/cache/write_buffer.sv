// Host write buffer

module write_buffer
  import engine_pkg::*;
  import cache_pkg::*;
#(
  parameter int LINES = WRITE_BUFFER_LINES,
  localparam int SLOT_BITS = $clog2(LINES)
) (
  input  logic                     clock,
  input  logic                     reset,

  input  logic                     chunk_in_valid,
  input  logic [2:0]               chunk_in_index,
  input  logic [15:0]              chunk_in_line,
  // The index and the zero bits of the body are read from chunk_in_index instead.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]              chunk_in,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [BANKS-1:0]         check_valid,
  input  logic [BANKS-1:0]         check_ready,
  output write_check_t [BANKS-1:0] check,

  input  logic                     find_valid,
  input  logic [15:0]              find_line,
  output logic [SLOT_BITS-1:0]     found_slot,

  input  logic                     take_valid,
  input  logic [SLOT_BITS-1:0]     take_slot,
  input  logic [1:0]               take_beat,
  // The line of a take is read only by the check of its slot.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]              take_line,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [127:0]             take_data,

  input  logic                     release_valid,
  input  logic [15:0]              release_line
);

  // ---------------------------------------------------------------------------------------------
  // Chunk input

  logic        in_valid;
  logic [2:0]  in_index;
  logic [15:0] in_line;
  logic [87:0] in_bits;

  // Register the chunks, which come from the decoder across the die
  always_ff @(posedge clock)
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= chunk_in_valid;

  always_ff @(posedge clock) begin
    in_index <= chunk_in_index;
    in_line  <= chunk_in_line;
    in_bits  <= chunk_in[87:0];
  end

  // ---------------------------------------------------------------------------------------------
  // Slots
  //
  // A slot is busy from its chunk 0 until its release, and held (visible to take and release)
  // once its last beat is stored. A second write of a line can arrive before the first is
  // released, so the newer slot stays shadowed until then and every match finds the older one.

  logic [LINES-1:0]     busy;
  logic [LINES-1:0]     held;
  logic [LINES-1:0]     shadowed;
  logic [15:0]          slot_line [LINES];
  logic [LINES-1:0]     find_match;
  logic [LINES-1:0]     release_match;
  logic [LINES-1:0]     same_line;
  logic [LINES-1:0]     released_line;
  logic [SLOT_BITS-1:0] free_slot;
  logic                 have_free;

  always_comb
    for (int s = 0; s < LINES; s++) begin
      find_match[s]    = held[s] && !shadowed[s] && slot_line[s] == find_line;
      release_match[s] = release_valid && held[s] && !shadowed[s] && slot_line[s] == release_line;
      same_line[s]     = busy[s] && !release_match[s] && slot_line[s] == in_line;
      released_line[s] = release_valid && busy[s] && slot_line[s] == release_line;
    end

  // Find the lowest free slot a cycle ahead. A slot taken last cycle cannot be taken again now,
  // because the line that took it is still being assembled, and a slot freed last cycle waits.
  always_ff @(posedge clock)
    if (reset) begin
      free_slot <= '0;
      have_free <= 1'b0;
    end else begin
      free_slot <= '0;
      for (int s = LINES - 1; s >= 0; s--)
        if (!busy[s])
          free_slot <= SLOT_BITS'(s);
      have_free <= busy != '1;
    end

  // Find the slot of a line when its job is decided, which keeps the slot match off the read
  // address of the storage. The slot stays held and unshadowed until the job releases it.
  logic [SLOT_BITS-1:0] find_slot;

  always_comb begin
    find_slot = '0;
    for (int s = 0; s < LINES; s++)
      if (find_match[s])
        find_slot = find_slot | SLOT_BITS'(s);
  end

  always_ff @(posedge clock)
    if (find_valid)
      found_slot <= find_slot;

  // ---------------------------------------------------------------------------------------------
  // Assembly
  //
  // Chunks 1, 3, 4 and 5 each complete a beat. The parts of a beat that came in earlier chunks
  // wait in the piece registers, each loaded from one fixed chunk position.

  logic                 assembling;
  logic [SLOT_BITS-1:0] assembly_slot;
  logic [15:0]          assembly_line;
  logic [2:0]           assembly_next;
  logic                 start;
  logic [SLOT_BITS-1:0] start_slot;
  logic                 follow;
  logic [71:0]          piece_0;
  logic [31:0]          piece_1;
  logic [87:0]          piece_2;
  logic [79:0]          piece_3;
  logic [39:0]          piece_4;

  // Restart in the same slot on a second chunk 0, and take a later chunk only in order
  assign start_slot      = assembling ? assembly_slot : free_slot;
  assign start           = in_valid && in_index == 3'd0 && (assembling || have_free);
  assign follow          = in_valid && assembling && in_index != 3'd0 && in_index == assembly_next &&
                           in_line == assembly_line;

  always_ff @(posedge clock)
    if (reset)
      assembling <= 1'b0;
    else if (start)
      assembling <= 1'b1;
    else if (follow && in_index == 3'd5)
      assembling <= 1'b0;

  always_ff @(posedge clock) begin
    if (start) begin
      assembly_slot <= start_slot;
      assembly_line <= in_line;
      assembly_next <= 3'd1;
    end else if (follow)
      assembly_next <= in_index + 3'd1;

    if (start)
      piece_0 <= in_bits[71:0];
    if (follow && in_index == 3'd1)
      piece_1 <= in_bits[87:56];
    if (follow && in_index == 3'd2)
      piece_2 <= in_bits;
    if (follow && in_index == 3'd3)
      piece_3 <= in_bits[87:8];
    if (follow && in_index == 3'd4)
      piece_4 <= in_bits[87:48];
  end

  // ---------------------------------------------------------------------------------------------
  // Beats

  logic                 beat_valid;
  logic [1:0]           beat;
  logic [127:0]         beat_data;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [15:0]          beat_line;
  logic                 beat_follows;
  logic [1:0]           beat_next;
  logic [127:0]         beat_form;

  assign beat_follows = follow && in_index != 3'd2;

  always_comb
    unique case (in_index)
      3'd1: begin
        beat_next = 2'd0;
        beat_form = {in_bits[55:0], piece_0};
      end
      3'd3: begin
        beat_next = 2'd1;
        beat_form = {in_bits[7:0], piece_2, piece_1};
      end
      3'd4: begin
        beat_next = 2'd2;
        beat_form = {in_bits[47:0], piece_3};
      end
      default: begin
        beat_next = 2'd3;
        beat_form = {in_bits, piece_4};
      end
    endcase

  always_ff @(posedge clock)
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_follows;

  always_ff @(posedge clock) begin
    beat      <= beat_next;
    beat_data <= beat_form;
    beat_slot <= assembly_slot;
    beat_line <= assembly_line;
  end

  // Store the beats, and read one for a take a cycle later. A take reads a held slot and a beat
  // is written only into a slot still being assembled, so the collision logic is left out.
  (* ram_style = "block", no_rw_check *) logic [127:0] storage [LINES * 4];

  always_ff @(posedge clock) begin
    if (beat_valid)
      storage[{beat_slot, beat}] <= beat_data;
    if (take_valid)
      take_data <= storage[{take_slot, take_beat}];
  end

  // Track the slots
  always_ff @(posedge clock)
    if (reset) begin
      busy     <= '0;
      held     <= '0;
      shadowed <= '0;
    end else begin
      for (int s = 0; s < LINES; s++)
        if (release_match[s]) begin
          busy[s] <= 1'b0;
          held[s] <= 1'b0;
        end else if (released_line[s])
          shadowed[s] <= 1'b0;
      if (start) begin
        busy[start_slot]     <= 1'b1;
        held[start_slot]     <= 1'b0;
        shadowed[start_slot] <= (same_line & ~(LINES'(1) << start_slot)) != '0;
      end
      if (beat_valid && beat == 2'd3)
        held[beat_slot] <= 1'b1;
    end

  always_ff @(posedge clock)
    if (start)
      slot_line[start_slot] <= in_line;

  // ---------------------------------------------------------------------------------------------
  // Check
  //
  // The checker gives its result the cycle after beat 3, and the result goes to the bank of the
  // line. The bank takes checks in arrival order.

  logic        result_valid;
  logic        result_corrupt;
  logic [15:0] result_line;
  // The line of the header was compared by the checker.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] result_header;
  /* verilator lint_on UNUSEDSIGNAL */

  // A host write is not stale by the checker's rule, because the bank tests its version.
  /* verilator lint_off PINCONNECTEMPTY */
  line_checker pattern_check (
    .clock            (clock),
    .reset            (reset),
    .beat_valid       (beat_valid),
    .beat             (beat),
    .data             (beat_data),
    .expected_line    (beat_line),
    .expected_version (12'd0),
    .host_write       (1'b1),
    .result_valid     (result_valid),
    .corrupt          (result_corrupt),
    .stale            (),
    .header           (result_header)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clock)
    if (beat_valid && beat == 2'd3)
      result_line <= beat_line;

  localparam int ENTRY_BITS = $bits(write_check_t) - 3;

  for (genvar b = 0; b < BANKS; b++) begin : bank_check
    logic                  queue_valid;
    logic                  queue_ready;
    logic [ENTRY_BITS-1:0] queue_head;
    logic [ENTRY_BITS-1:0] entry;
    write_check_t          head;

    // Leave the bank bits of the line out of the queue, because they name the queue
    assign entry = {result_line[15:3], result_header[31:16], result_corrupt};
    assign head  = '{line: {queue_head[ENTRY_BITS-1 -: 13], 3'(b)}, version: queue_head[16:5],
                     writer: queue_head[4:1], corrupt: queue_head[0]};

    // Queue the checks of this bank. At most eight writes hold credits, so it never fills.
    engine_fifo #(.WIDTH(ENTRY_BITS), .DEPTH(LINES)) queue (
      .clock       (clock),
      .reset       (reset),
      .write_valid (result_valid && result_line[2:0] == 3'(b)),
      .write_data  (entry),
      .read_valid  (queue_valid),
      .read_ready  (queue_ready),
      .read_data   (queue_head)
    );

    // Offer the head from a register, because the bank reads it across the die
    stream_slice #(.WIDTH($bits(write_check_t)), .FULL_RATE(1'b0)) offer (
      .clock     (clock),
      .reset     (reset),
      .in_valid  (queue_valid),
      .in_ready  (queue_ready),
      .in_data   (head),
      .out_valid (check_valid[b]),
      .out_ready (check_ready[b]),
      .out_data  (check[b])
    );
  end

`ifndef SYNTHESIS
  // Stop when a write finds no free slot, which breaks the room rule of the cache
  always_ff @(posedge clock)
    if (!reset && in_valid && in_index == 3'd0 && !assembling && !have_free)
      $fatal(1, "write_buffer: no free slot for line %04h", in_line);

  // Stop on a take from a slot that no longer holds its line, visible, since the job was decided
  always_ff @(posedge clock)
    if (!reset && take_valid && !(held[take_slot] && !shadowed[take_slot] && slot_line[take_slot] == take_line))
      $fatal(1, "write_buffer: take of line %04h from slot %0d, which does not hold it", take_line, take_slot);
`endif

endmodule
