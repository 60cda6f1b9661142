// Deadline time base

module deadline_base
  import engine_pkg::*;
(
  input  logic           clock,
  input  logic           reset,
  input  logic           memory_open,
  input  logic [15:0]    inbound_time,
  input  logic [15:0]    oldest_time,
  output deadline_stop_t stop,
  output logic [15:0]    deadline_now
);

  logic        memory_seen;
  logic [15:0] edge_time;
  logic [2:0]  oldest_eighths;
  logic        stop_long;
  logic        stop_passed;

  // Take the open level in a register beside the engine, since it comes from the SDRAM ports
  always_ff @(posedge clock)
    if (reset)
      memory_seen <= 1'b1;
    else
      memory_seen <= memory_open;

  assign edge_time      = inbound_time + DEADLINE_LEAD;
  assign oldest_eighths = 3'(16'(oldest_time - stop.start) >> 13);

  // Move a long stop's start up behind the oldest flit still to be converted, so that the start
  // stays within the half range of the 16-bit comparisons. The held value does not change.
  assign stop_long = oldest_eighths inside {3'd1, 3'd2, 3'd3};

  // Retire a restarted stop once the oldest flit still to be converted arrived after it
  assign stop_passed = !1'(16'(oldest_time - stop.finish) >> 15);

  // Stop, restart and retire
  always_ff @(posedge clock)
    if (reset) begin
      stop.valid      <= 1'b0;
      stop.stopped    <= 1'b0;
      stop.lag_before <= '0;
    end else if (!stop.valid) begin
      if (!memory_seen) begin
        stop.valid   <= 1'b1;
        stop.stopped <= 1'b1;
        stop.start   <= edge_time;
        stop.held    <= edge_time - stop.lag_before;
      end
    end else if (stop.stopped) begin
      if (memory_seen) begin
        stop.stopped   <= 1'b0;
        stop.finish    <= edge_time;
        stop.lag_after <= stop.lag_before + (edge_time - stop.start);
      end else if (stop_long) begin
        stop.start      <= stop.start + 16'd4096;
        stop.lag_before <= stop.lag_before + 16'd4096;
      end
    end else if (stop_passed) begin
      stop.valid      <= 1'b0;
      stop.lag_before <= stop.lag_after;
    end

  always_ff @(posedge clock)
    if (reset)
      deadline_now <= '0;
    else
      deadline_now <= deadline_of(inbound_time, stop);

endmodule
