// Link reset control

module link_control (
  input  logic        eng_clk,
  input  logic        eng_reset,
  input  logic        clock_tick_seen,
  input  logic        error_rate_exceeded,
  input  logic        bridge_training,
  input  logic        link_reset_request,
  output logic        rx_restart,
  output logic        tx_restart,
  output logic        clock_present,
  output logic [31:0] link_resets
);

  localparam logic [3:0] CAUSE_CLOCK = 4'd1;
  localparam logic [3:0] CAUSE_ERRORS = 4'd2;
  localparam logic [3:0] CAUSE_TRAINING = 4'd3;
  localparam logic [3:0] CAUSE_REGISTER = 4'd4;

  // Watch the divided receive clock
  //
  // The receive link toggles a bit every four rx_clk cycles (26.7 ns), which is more than two
  // eng_clk cycles, so every level is seen. No change in 16 cycles means the clock is lost.
  // The last level follows the tick through reset, so that the level left by a stopped clock
  // is not taken for a change when the reset ends.
  logic       tick_last;
  logic [4:0] quiet;

  always_ff @(posedge eng_clk)
    if (eng_reset) begin
      tick_last <= clock_tick_seen;
      quiet     <= 5'd16;
    end else begin
      tick_last <= clock_tick_seen;
      if (clock_tick_seen != tick_last) quiet <= '0;
      else if (quiet != 5'd16) quiet <= quiet + 5'd1;
    end

  assign clock_present = quiet != 5'd16;

  // Restart the lanes and count each cause
  typedef enum logic [1:0] {WAIT_CLOCK, SETTLE, RUN} control_t;
  control_t   state;
  logic [7:0] timer;
  logic       request_pending;
  logic [27:0] count;
  logic [3:0]  cause;

  assign link_resets = {cause, count};

  always_ff @(posedge eng_clk) begin
    rx_restart <= 1'b0;
    tx_restart <= 1'b0;
    if (eng_reset) begin
      state           <= WAIT_CLOCK;
      timer           <= '0;
      request_pending <= 1'b0;
      count           <= '0;
      cause           <= '0;
    end else begin
      if (link_reset_request) request_pending <= 1'b1;
      case (state)
        // Restart the receive gearing once its clock is back
        WAIT_CLOCK:
          if (clock_present) begin
            rx_restart      <= 1'b1;
            tx_restart      <= 1'b1;
            request_pending <= 1'b0;
            timer           <= '0;
            state           <= SETTLE;
          end

        // Ignore every cause while the gearing restarts, because it stops rx_clk on purpose
        SETTLE: begin
          timer <= timer + 8'd1;
          if (timer == 8'hFF) state <= RUN;
        end

        default:
          if (!clock_present) begin
            tx_restart <= 1'b1;
            count      <= count + 28'd1;
            cause      <= CAUSE_CLOCK;
            state      <= WAIT_CLOCK;
          end else if (error_rate_exceeded || bridge_training || request_pending) begin
            rx_restart      <= 1'b1;
            tx_restart      <= 1'b1;
            request_pending <= 1'b0;
            count           <= count + 28'd1;
            cause           <= error_rate_exceeded ? CAUSE_ERRORS :
                               bridge_training ? CAUSE_TRAINING : CAUSE_REGISTER;
            timer           <= '0;
            state           <= SETTLE;
          end
      endcase
    end
  end

endmodule
