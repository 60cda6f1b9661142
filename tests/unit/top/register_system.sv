// Register path without the PLLs

module register_system
  import mantelet_pkg::*;
(
  input  logic        usb_clk,
  input  logic        eng_clk,
  input  logic        card_reset,

  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  input  logic        log_valid,
  output logic        log_ready,
  input  log_entry_t  log_entry,
  input  logic        streams_busy,

  output logic        link_reset_request,
  output logic        hold_off,
  output logic        engine_reset,
  output logic        engine_sweep,
  output logic        engine_ready,
  output logic [2:0]  control,
  output logic        card_request
);

  // Bring the card reset into both domains
  logic card_reset_usb;
  logic card_reset_eng;

  reset_synchronizer card_to_usb (.clock(usb_clk), .in(card_reset), .out(card_reset_usb));
  reset_synchronizer card_to_eng (.clock(eng_clk), .in(card_reset), .out(card_reset_eng));

  // Hold the USB reset for 15 cycles from the edge after its answer
  logic       usb_request;
  logic [3:0] usb_hold = '0;
  logic       usb_reset;

  always_ff @(posedge usb_clk) begin
    if (card_reset_usb)
      usb_hold <= '0;
    else if (usb_request)
      usb_hold <= 4'd14;
    else if (usb_hold != 0)
      usb_hold <= usb_hold - 4'd1;
  end

  assign usb_reset = card_reset_usb || usb_request || usb_hold != 0;

  // Cross the reset requests
  logic link_request;
  logic engine_request;
  logic sdram_request;
  logic engine_start;

  cdc_pulse_sync link_crossing (
    .source_clock(usb_clk), .source_pulse(link_request),
    .destination_clock(eng_clk), .destination_reset(card_reset_eng), .destination_pulse(link_reset_request));

  cdc_pulse_sync engine_crossing (
    .source_clock(usb_clk), .source_pulse(engine_request),
    .destination_clock(eng_clk), .destination_reset(card_reset_eng), .destination_pulse(engine_start));

  logic threads_stop;
  logic quiescing;
  logic sweeping;

  // Stand in for the engine: a sweep of 512 lines after its reset and after each sweep request,
  // its flag and its flit port changing at the same edge
  logic [9:0] sweep_count;
  logic       engine_sweeping;

  always_ff @(posedge eng_clk) begin
    if (card_reset_eng) begin
      sweep_count     <= 10'd512;
      engine_sweeping <= 1'b1;
      engine_ready    <= 1'b0;
    end else begin
      if (engine_sweep)
        sweep_count <= 10'd512;
      else if (sweep_count != 0)
        sweep_count <= sweep_count - 10'd1;
      engine_sweeping <= engine_sweep || sweep_count > 1;
      engine_ready    <= !(engine_sweep || sweep_count > 1);
    end
  end

  engine_quiesce #(.DRAIN_CYCLES(16)) quiesce (
    .eng_clk(eng_clk),
    .card_reset(card_reset_eng),
    .start(engine_start),
    .trackers_empty(1'b1),
    .streams_idle(!streams_busy && !log_valid),
    .engine_sweeping(engine_sweeping),
    .threads_stop(threads_stop),
    .hold_off(hold_off),
    .engine_sweep(engine_sweep),
    .engine_reset(engine_reset),
    .quiescing(quiescing),
    .sweeping(sweeping)
  );

  logic        log_pop;
  logic [31:0] log_pop_word;
  logic        log_clear;
  logic [8:0]  log_entry_count;
  logic [31:0] log_lost_count;
  logic [31:0] class_count [1:8];

  violation_log log (
    .eng_clk(eng_clk), .card_reset(card_reset_eng),
    .log_valid(log_valid), .log_ready(log_ready), .log_entry(log_entry), .dropped('0), .dropped_total('0),
    .pop(log_pop), .pop_word(log_pop_word), .clear(log_clear),
    .entry_count(log_entry_count), .lost_count(log_lost_count), .class_count(class_count));

  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic [31:0] seed [8];
  logic [23:0] mix [8];
  logic [31:0] lines [8];

  engine_registers registers (
    .eng_clk(eng_clk), .card_reset(card_reset_eng), .responder_reset(engine_reset),
    .access_request(access_request), .access_write(access_write), .access_address(access_address),
    .access_data(access_data), .access_acknowledge(access_acknowledge), .access_read_data(access_read_data),
    .threads_stop(threads_stop), .control(control), .seed(seed), .mix(mix), .lines(lines),
    .link_status(32'h0000_0003), .rx_flits(32'd1000), .rx_crc_errors(32'd2), .rx_refused(32'd3),
    .tx_replays(32'd4), .link_resets(32'h4000_0005), .snoops_answered(32'd6), .snoop_latency_max(16'd52),
    .operations_done('0), .current_switch(32'h8000_0123), .current_forwards(32'd9), .current_reads(32'd11),
    .log_pop(log_pop), .log_pop_word(log_pop_word), .log_clear(log_clear),
    .log_entry_count(log_entry_count), .log_lost_count(log_lost_count), .class_count(class_count));

  logic [5:0] status_seen;

  cdc_bit_sync #(.WIDTH(6)) status_sync (
    .clock(usb_clk),
    .in({2'b00, 1'b0, sweeping, quiescing, 1'b1}),
    .out(status_seen));

  logic [2:0] receive_wanted;
  logic       receive_valid;
  logic       receive_ready;
  logic [7:0] receive_byte;
  logic       send_valid;
  logic       send_ready;
  logic [7:0] send_byte;

  usb_fifo usb (
    .usb_clk(usb_clk), .usb_reset(usb_reset), .card_reset(card_reset_usb),
    .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .receive_wanted(receive_wanted), .receive_valid(receive_valid), .receive_ready(receive_ready),
    .receive_byte(receive_byte),
    .send_valid(send_valid), .send_ready(send_ready), .send_byte(send_byte));

  register_bus bus (
    .usb_clk(usb_clk), .usb_reset(usb_reset), .card_reset(card_reset_usb),
    .receive_wanted(receive_wanted), .receive_valid(receive_valid), .receive_ready(receive_ready),
    .receive_byte(receive_byte),
    .send_valid(send_valid), .send_ready(send_ready), .send_byte(send_byte),
    .access_request(access_request), .access_write(access_write), .access_address(access_address),
    .access_data(access_data), .access_acknowledge(access_acknowledge), .access_read_data(access_read_data),
    .link_up(status_seen[0]), .quiescing(status_seen[1]), .sweeping(status_seen[2]),
    .sdram_initialising(status_seen[3]), .reference_lost(status_seen[4]), .lock_lost(status_seen[5]),
    .clear_request(), .clear_mask(), .clear_acknowledge(1'b0),
    .card_request(card_request), .link_request(link_request), .engine_request(engine_request),
    .sdram_request(sdram_request), .usb_request(usb_request));

endmodule
