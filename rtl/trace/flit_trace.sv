// Flit traces

module flit_trace (
  // receive tap
  input  logic         rx_clk,
  input  logic         rx_trace_valid,
  input  logic [127:0] rx_trace_flit,
  input  logic [15:0]  rx_trace_status,

  // transmit tap
  input  logic         tx_clk,
  input  logic         tx_trace_valid,
  input  logic [127:0] tx_trace_flit,
  input  logic [15:0]  tx_trace_status,

  // freeze control
  input  logic         eng_clk,
  input  logic         eng_reset,
  input  logic         freeze_request,
  input  logic         first_entry,
  input  logic         unfreeze,

  // readout
  input  logic         usb_clk,
  input  logic         usb_reset,
  // Bits 11:10 of the select are unused in the register map
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]  trace_select,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [143:0] trace_data,
  output logic         frozen,
  output logic [9:0]   rx_position,
  output logic [9:0]   tx_position
);

  // Card reset into the link clocks, which may be stopped
  logic rx_reset;
  logic tx_reset;

  cdc_reset rx_reset_crossing (
    .source_clock(eng_clk), .source_reset(eng_reset), .destination_clock(rx_clk), .destination_reset(rx_reset));

  cdc_reset tx_reset_crossing (
    .source_clock(eng_clk), .source_reset(eng_reset), .destination_clock(tx_clk), .destination_reset(tx_reset));

  // Decide the freeze
  //
  // Each direction's level changes only once that side has answered its last change, so frozen
  // never stands on an answer left over from an earlier freeze, and a stopped receive clock does
  // not hold up the transmit side. Frozen falls in the same cycle as the levels, ahead of any
  // write that the release allows.
  logic       entry_freeze;
  logic       freeze_wanted;
  logic [1:0] freeze_level;
  logic [1:0] stopped;
  logic [1:0] stopped_seen;
  logic       frozen_eng;

  assign freeze_wanted = freeze_request || entry_freeze;

  always_ff @(posedge eng_clk)
    if (eng_reset) begin
      entry_freeze <= 1'b0;
      freeze_level <= '0;
      frozen_eng   <= 1'b0;
    end else begin
      // An entry in the cycle of a clear is the first one after it
      if (first_entry) entry_freeze <= 1'b1;
      else if (unfreeze) entry_freeze <= 1'b0;

      for (int side = 0; side < 2; side++)
        if (stopped_seen[side] == freeze_level[side]) freeze_level[side] <= freeze_wanted;
      frozen_eng <= freeze_wanted && freeze_level == 2'b11 && stopped_seen == 2'b11;
    end

  cdc_bit_sync #(.WIDTH(2)) stopped_sync (.clock(eng_clk), .in(stopped), .out(stopped_seen));

  // Both directions
  logic [143:0] rx_data, tx_data;

  trace_direction receive (
    .write_clock(rx_clk), .write_reset(rx_reset),
    .tap_valid(rx_trace_valid), .tap_flit(rx_trace_flit), .tap_status(rx_trace_status),
    .freeze(freeze_level[0]), .stopped(stopped[0]),
    .read_clock(usb_clk), .read_index(trace_select[9:0]), .read_data(rx_data), .position(rx_position));

  trace_direction transmit (
    .write_clock(tx_clk), .write_reset(tx_reset),
    .tap_valid(tx_trace_valid), .tap_flit(tx_trace_flit), .tap_status(tx_trace_status),
    .freeze(freeze_level[1]), .stopped(stopped[1]),
    .read_clock(usb_clk), .read_index(trace_select[9:0]), .read_data(tx_data), .position(tx_position));

  // Select the direction a cycle after the read
  logic transmit_selected;

  always_ff @(posedge usb_clk)
    transmit_selected <= trace_select[12];

  assign trace_data = transmit_selected ? tx_data : rx_data;

  // Report frozen in usb_clk
  //
  // Delay the rise by four cycles, because a position can take up to five usb_clk cycles after
  // its last write to cross (two synchronizer stages, two of Gray decoding and a missed edge),
  // against two for the flag. The fall is at once.
  logic       frozen_seen;
  logic [3:0] frozen_delay;

  cdc_bit_sync frozen_sync (.clock(usb_clk), .in(frozen_eng), .out(frozen_seen));

  always_ff @(posedge usb_clk)
    if (usb_reset || !frozen_seen) frozen_delay <= '0;
    else frozen_delay <= {frozen_delay[2:0], 1'b1};

  assign frozen = frozen_seen && frozen_delay[3];

endmodule
