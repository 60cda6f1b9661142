// Mantelet link

module mantelet_link
  import mantelet_pkg::*;
  import link_pkg::*;
#(
  parameter int LATENCY_FIXED = 11
) (
  input  logic [15:0]  rx_lane,
  output logic [15:0]  tx_lane,
  output logic         tx_fclk,

  // The gearing resets are asynchronous in IDDRX2F and ODDRX2F and are released in step with
  // their divided clock, so the fabric takes the same nets as synchronous resets.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rx_eclk,
  input  logic         rx_clk,
  input  logic         rx_gear_reset,
  input  logic         tx_eclk,
  input  logic         tx_clk,
  input  logic         tx_gear_reset,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         eng_clk,
  input  logic         eng_reset,

  output logic         flit_valid,
  input  logic         flit_ready,
  output rx_flit_t     flit,
  input  logic         answer_valid,
  output logic         answer_ready,
  input  answer_t      answer,
  input  logic         message_valid,
  output logic         message_ready,
  input  message_t     message,
  input  logic         completion_valid,
  output logic         completion_ready,
  input  message_t     completion,
  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [95:0]  chunk,
  input  logic         rsp_credit_free,
  input  logic         req_credit_free,
  output logic         dev_req_credit,
  input  logic         link_reset_request,
  input  logic         hold_off,
  output logic         rx_restart,
  output logic         tx_restart,
  output logic [31:0]  inbound_time,

  // trace taps, every flit received after training and every flit sent
  output logic         rx_trace_valid,
  output logic [127:0] rx_trace_flit,
  output logic [15:0]  rx_trace_status,
  output logic         tx_trace_valid,
  output logic [127:0] tx_trace_flit,
  output logic [15:0]  tx_trace_status,

  output logic [31:0]  link_status,
  output logic [31:0]  rx_flits,
  output logic [31:0]  rx_crc_errors,
  output logic [31:0]  rx_refused,
  output logic [31:0]  tx_replays,
  output logic [31:0]  link_resets,
  output logic [31:0]  snoops_answered,
  output logic [15:0]  snoop_latency_max
);

  // Card reset into the link clocks
  logic rx_reset, tx_reset;

  cdc_reset rx_card_reset (
    .source_clock(eng_clk), .source_reset(eng_reset), .destination_clock(rx_clk), .destination_reset(rx_reset));

  cdc_reset tx_card_reset (
    .source_clock(eng_clk), .source_reset(eng_reset), .destination_clock(tx_clk), .destination_reset(tx_reset));

  // Receive lanes
  logic [63:0] rx_nibbles;

  link_capture capture (
    .rx_lane, .rx_eclk, .rx_clk, .rx_gear_reset, .lane_nibbles(rx_nibbles));

  // Receive link
  logic        event_valid;
  link_event_t event_word;
  logic [4:0]  event_free;
  logic [15:0] time_base_rx, answers_sent_rx;
  logic        rx_trained, rx_peer_trained;
  logic        error_rate_exceeded, bridge_training, clock_tick_seen;
  logic [13:0] receive_status;

  link_receive receive (
    .rx_clk, .rx_reset, .rx_gear_reset, .lane_nibbles(rx_nibbles),
    .time_base(time_base_rx), .answers_sent(answers_sent_rx),
    .event_valid, .event_word, .event_free,
    .eng_clk, .eng_reset, .flit_valid, .flit_ready, .flit, .hold_off,
    .trained(rx_trained), .peer_trained(rx_peer_trained),
    .trace_valid(rx_trace_valid), .trace_flit(rx_trace_flit), .trace_status(rx_trace_status),
    .device_credit_returned(dev_req_credit), .error_rate_exceeded, .bridge_training, .clock_tick_seen,
    .accepted_count(rx_flits), .crc_error_count(rx_crc_errors), .refused_count(rx_refused),
    .inbound_time, .receive_status);

  // Transmit link
  logic [63:0] tx_nibbles;
  logic        tx_up;
  logic [5:0]  next_sequence;

  link_transmit #(.LATENCY_FIXED(LATENCY_FIXED)) transmit (
    .tx_clk, .tx_reset, .tx_gear_reset, .lane_nibbles(tx_nibbles),
    .rx_clk, .rx_reset, .event_valid, .event_word, .event_free,
    .rx_trained, .rx_peer_trained, .time_base_rx, .answers_sent_rx,
    .eng_clk, .eng_reset, .answer_valid, .answer_ready, .answer, .message_valid, .message_ready, .message,
    .completion_valid, .completion_ready, .completion,
    .chunk_valid, .chunk_ready, .chunk, .rsp_credit_free, .req_credit_free,
    .trace_valid(tx_trace_valid), .trace_flit(tx_trace_flit), .trace_status(tx_trace_status),
    .up_eng(tx_up), .next_sequence_eng(next_sequence), .replay_count(tx_replays),
    .answer_count(snoops_answered), .latency_max(snoop_latency_max));

  // Transmit lanes
  link_serializer serializer (
    .lane_nibbles(tx_nibbles), .tx_eclk, .tx_clk, .tx_gear_reset, .tx_lane, .tx_fclk);

  // Link resets
  logic clock_present;

  link_control control (
    .eng_clk, .eng_reset, .clock_tick_seen, .error_rate_exceeded, .bridge_training, .link_reset_request,
    .rx_restart, .tx_restart, .clock_present, .link_resets);

  // Status in the register layout
  logic trained_eng, up_eng, refusing_eng, skew_refused_eng;
  logic [3:0] lane_skew_eng;
  logic [5:0] expected_eng;

  assign {skew_refused_eng, lane_skew_eng, trained_eng, up_eng, refusing_eng, expected_eng} = receive_status;

  // Register the up and trained levels, because the up level crosses into usb_clk for STATUS and
  // an AND of three registers can pulse while its inputs change.
  logic link_up, link_trained;

  always_ff @(posedge eng_clk) begin
    link_up      <= up_eng && tx_up && clock_present;
    link_trained <= trained_eng && clock_present;
  end

  assign link_status = {10'h0, next_sequence, 2'b00, expected_eng, lane_skew_eng, skew_refused_eng, refusing_eng,
                        link_up, link_trained};

endmodule
