// Device-request encoder

module request_encoder
  import mantelet_pkg::*;
  import engine_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,

  input  logic [BANKS-1:0]      request_valid,
  output logic [BANKS-1:0]      request_ready,
  input  message_t [BANKS-1:0]  request,

  output logic                  message_valid,
  input  logic                  message_ready,
  output message_t              message,
  input  logic                  dev_req_credit,

  // each request that leaves with a credit, and the deadline time as it leaves
  input  logic [15:0]           deadline_time,
  output logic                  sent_valid,
  output logic [7:0]            sent_tag,
  output logic [15:0]           sent_time
);

  logic       merged_valid;
  logic       merged_ready;
  message_t   merged;
  logic       gate_valid;
  logic       gate_ready;
  logic [5:0] credit;
  logic       credit_held;

  grant_merge #(.WIDTH($bits(message_t)), .SOURCES(BANKS)) merge (
    .clock        (clock),
    .reset        (reset),
    .source_valid (request_valid),
    .source_ready (request_ready),
    .source_data  (request),
    .merged_valid (merged_valid),
    .merged_ready (merged_ready),
    .merged_data  (merged)
  );

  // Send a request only against a credit from the host
  assign credit_held  = credit != '0;
  assign gate_valid   = merged_valid && credit_held;
  assign merged_ready = gate_ready && credit_held;

  stream_slice #(.WIDTH($bits(message_t)), .FULL_RATE(1'b0)) message_out (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (gate_valid),
    .in_ready  (gate_ready),
    .in_data   (merged),
    .out_valid (message_valid),
    .out_ready (message_ready),
    .out_data  (message)
  );

  // Start the count of a request as it takes its credit. BIAS_HOST has no time-out.
  always_ff @(posedge clock)
    if (reset)
      sent_valid <= 1'b0;
    else begin
      sent_valid <= gate_valid && gate_ready && merged.opcode != OP_BIAS_HOST;
      sent_tag   <= merged.tag;
      sent_time  <= deadline_time;
    end

  // Count credits, holding the count at its top against a host that returns too many
  always_ff @(posedge clock)
    if (reset)
      credit <= 6'(DEV_REQ_CREDITS);
    else if (!(dev_req_credit && credit == '1))
      credit <= credit + 6'(dev_req_credit) - 6'(gate_valid && gate_ready);

endmodule
