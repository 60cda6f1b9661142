// Allowance with registered inputs, for cell counts and timing

module allowance_harness #(
  parameter int WIDTH     = 12,
  parameter int BURST     = 8,
  parameter int RATE      = 128,
  parameter int CLAMP     = 1792,
  parameter bit SINGLE    = 1'b0,
  parameter bit REFERENCE = 1'b0,
  parameter bit HELD      = 1'b1
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic [WIDTH-1:0]      reference,
  input  logic [1:0]            request,
  input  logic [1:0][WIDTH-1:0] index,
  output logic [1:0]            keep
);

  // Register the inputs for timing, as the bank and the checker do, or pass them on for counting
  logic                  reset_held;
  logic [WIDTH-1:0]      reference_held;
  logic [1:0]            request_held;
  logic [1:0][WIDTH-1:0] index_held;

  if (HELD) begin : held
    always_ff @(posedge clock) begin
      reset_held     <= reset;
      reference_held <= reference;
      request_held   <= SINGLE ? {1'b0, request[0]} : request;
      index_held     <= index;
    end
  end else begin : passed
    assign reset_held     = reset;
    assign reference_held = reference;
    assign request_held   = SINGLE ? {1'b0, request[0]} : request;
    assign index_held     = index;
  end

  if (REFERENCE) begin : original
    log_allowance_reference #(.WIDTH(WIDTH), .BURST(BURST), .RATE(RATE), .CLAMP(CLAMP)) unit (
      .clock     (clock),
      .reset     (reset_held),
      .reference (reference_held),
      .request   (request_held),
      .index     (index_held),
      .keep      (keep)
    );
  end else begin : rewritten
    log_allowance #(.WIDTH(WIDTH), .BURST(BURST), .RATE(RATE), .CLAMP(CLAMP)) unit (
      .clock     (clock),
      .reset     (reset_held),
      .reference (reference_held),
      .request   (request_held),
      .index     (index_held),
      .keep      (keep)
    );
  end

endmodule
