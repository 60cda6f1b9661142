// Trace of one link direction

module trace_direction (
  // write side, in the link clock
  input  logic         write_clock,
  input  logic         write_reset,
  input  logic         tap_valid,
  input  logic [127:0] tap_flit,
  input  logic [15:0]  tap_status,
  input  logic         freeze,
  output logic         stopped,

  // read side, in usb_clk
  input  logic         read_clock,
  input  logic [9:0]   read_index,
  output logic [143:0] read_data,
  output logic [9:0]   position
);

  // Bring the freeze level into the link clock
  logic freeze_seen;

  cdc_bit_sync freeze_sync (.clock(write_clock), .in(freeze), .out(freeze_seen));

  // Register the tap beside the RAM
  logic         entry_valid;
  logic [143:0] entry;

  always_ff @(posedge write_clock) begin
    entry_valid <= tap_valid && !write_reset;
    entry       <= {tap_flit, tap_status};
  end

  // Write the ring until the freeze is seen
  //
  // The stop flag is a cycle behind the freeze, so it rises only after the last write has moved
  // the position, and the position that crosses to usb_clk is final once the flag is seen there.
  logic       write_enable;
  logic [9:0] write_position;
  logic       filled;

  assign write_enable = entry_valid && !freeze_seen && !write_reset;

  always_ff @(posedge write_clock)
    if (write_reset) begin
      write_position <= '0;
      filled         <= 1'b0;
    end else if (write_enable) begin
      write_position <= write_position + 10'd1;
      if (write_position == 10'h3FF) filled <= 1'b1;
    end

  // Start from the configuration value, because eng_clk reads the flag while this
  // clock may still be stopped
  /* verilator lint_off PROCASSINIT */
  logic stop_flag = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge write_clock)
    stop_flag <= freeze_seen;

  assign stopped = stop_flag;

  (* ram_style = "block" *) logic [143:0] storage [1024];

  always_ff @(posedge write_clock)
    if (write_enable) storage[write_position] <= entry;

  // Carry the position and the wrap to usb_clk
  logic filled_seen;

  cdc_gray_count #(.WIDTH(10)) position_crossing (
    .source_clock(write_clock), .source_reset(write_reset), .increment(write_enable),
    .destination_clock(read_clock), .destination_count(position));

  cdc_bit_sync filled_sync (.clock(read_clock), .in(filled), .out(filled_seen));

  // Read one entry a cycle
  //
  // An entry that has not been written since the card reset reads as zero, so that a trace
  // cleared by the reset shows no stale flits.
  logic read_written;

  assign read_written = filled_seen || read_index < position;

  always_ff @(posedge read_clock)
    if (!read_written) read_data <= '0;
    else read_data <= storage[read_index];

endmodule
