// Gearing start-up sequence

module link_gearing_start (
  input  logic eng_clk,
  input  logic eng_reset,
  input  logic restart,
  output logic stop,
  output logic divider_reset,
  output logic gear_reset
);

  // Hold the gearing in reset, stop the edge clock, reset the divider while the clock is
  // stopped, start the clock again and then release the gearing. The divider and the
  // IDDRX2F or ODDRX2F word counters then start on the same edge-clock edge.
  typedef enum logic [2:0] {ENTER, STOPPING, DIVIDER, RELEASE, STARTING, DONE} step_t;
  step_t      step;
  logic [2:0] timer;

  // Enter the first step at once on a card reset, because eng_clk and the edge clock may be
  // stopped when it comes and the gearing must be held from the edge clock's first edge.
  always_ff @(posedge eng_clk or posedge eng_reset)
    if (eng_reset) begin
      step  <= ENTER;
      timer <= '0;
    end else if (restart) begin
      step  <= ENTER;
      timer <= '0;
    end else if (step != DONE) begin
      timer <= timer + 3'd1;
      if (timer == 3'd7) step <= step_t'(step + 3'd1);
    end

  always_ff @(posedge eng_clk or posedge eng_reset)
    if (eng_reset) begin
      gear_reset    <= 1'b1;
      stop          <= 1'b0;
      divider_reset <= 1'b0;
    end else begin
      gear_reset    <= step != DONE;
      stop          <= step == STOPPING || step == DIVIDER || step == RELEASE;
      divider_reset <= step == DIVIDER;
    end

endmodule
