// Deadline time base testbench

module deadline_tb;

  import engine_pkg::*;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int reported = 0;

  task automatic check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      if (reported < 20)
        $display("[%0d] FAIL: %s", cycle, name);
      reported++;
    end
  endtask

  // Clock and unit
  logic clock = 1'b0;
  always #5 clock = !clock;

  logic           reset = 1'b1;
  logic           memory_open = 1'b0;
  logic [31:0]    time_full = '0;
  logic [31:0]    oldest_full = '0;
  deadline_stop_t stop;
  logic [15:0]    deadline_now;

  deadline_base dut (
    .clock, .reset, .memory_open, .inbound_time(time_full[15:0]), .oldest_time(oldest_full[15:0]), .stop,
    .deadline_now);

  // Stops seen at the unit's outputs, as full TIME values
  longint unsigned stop_start [$];
  longint unsigned stop_finish [$];
  bit              stop_open = 1'b0;
  bit              stopped_before = 1'b0;

  function automatic longint unsigned full_of(logic [15:0] low, logic [31:0] reference);
    return longint'(reference) + longint'(shortint'(low - reference[15:0]));
  endfunction

  // Convert a full TIME value to the deadline time base from the stops seen
  function automatic longint unsigned reference_of(longint unsigned time_value);
    longint unsigned stopped = 0;
    for (int s = 0; s < stop_start.size(); s++) begin
      longint unsigned finish;
      if (time_value <= stop_start[s]) break;
      finish = (s == stop_start.size() - 1 && stop_open) ? time_value :
               (time_value < stop_finish[s] ? time_value : stop_finish[s]);
      stopped += finish - stop_start[s];
    end
    return time_value - stopped;
  endfunction

  // Drive TIME and the oldest flit at each rising edge, at the flit rate and by a random lag
  int flit_rate = 83;

  always @(posedge clock) begin
    cycle++;
    if ($urandom_range(99) < flit_rate)
      time_full <= time_full + 1;
    if (time_full - oldest_full > 32'd4 && $urandom_range(3) != 0)
      oldest_full <= oldest_full + ((time_full - oldest_full > 32'd40) ? 32'd2 : 32'd1);
  end

  // Check at each falling edge, against TIME as the unit saw it at the rising edge before
  int          closed_cycles = 0;
  int          open_cycles = 0;
  int          stop_checks = 0;
  logic [31:0] time_seen = '0;

  always @(negedge clock) begin
    if (!reset) begin
      // Record each stop and restart, which must lie eight flits past TIME as the unit saw it
      if (stop.valid && stop.stopped && !stopped_before) begin
        stop_start.push_back(full_of(stop.start, time_full));
        stop_finish.push_back(0);
        stop_open = 1'b1;
        check(stop.start == 16'(time_seen[15:0] + DEADLINE_LEAD), "stop eight flits past TIME");
      end
      if (stopped_before && !(stop.valid && stop.stopped)) begin
        stop_finish[stop_finish.size() - 1] = full_of(stop.finish, time_full);
        stop_open = 1'b0;
        check(stop.finish == 16'(time_seen[15:0] + DEADLINE_LEAD), "restart eight flits past TIME");
      end
      stopped_before = stop.valid && stop.stopped;

      // Check every TIME value from the oldest flit to the lead ahead of TIME
      for (longint unsigned a = longint'(oldest_full); a < longint'(time_full) + 8; a++)
        check(deadline_of(16'(a), stop) == 16'(reference_of(a)),
              $sformatf("TIME %0d converts to %0d, expected %0d", a, deadline_of(16'(a), stop),
                        16'(reference_of(a))));

      // The base follows TIME as the unit saw it
      check(deadline_now == 16'(reference_of(time_seen)),
            $sformatf("deadline time %0d at TIME %0d, expected %0d", deadline_now, time_seen,
                      16'(reference_of(time_seen))));

      // Stop within a few cycles of a close once the previous restart has passed, and run again
      closed_cycles = memory_open ? 0 : closed_cycles + 1;
      open_cycles = memory_open ? open_cycles + 1 : 0;
      if (closed_cycles == 100) begin
        check(stop.valid && stop.stopped, "stopped 100 cycles after a close");
        stop_checks++;
      end
      if (open_cycles == 100) begin
        check(!(stop.valid && stop.stopped), "running 100 cycles after an open");
        stop_checks++;
      end
    end
    time_seen = time_full;
  end

  // Phases of the memory level: after reset, an SDRAM reset, stops long enough to move their
  // start, short ones, one right after a restart, and one with the link down
  task automatic phase(input bit open, input int cycles);
    memory_open = open;
    repeat (cycles) @(posedge clock);
  endtask

  initial begin
    $display("deadline_tb: stops, restarts and conversions of the deadline time base");
    repeat (4) @(posedge clock);
    reset = 1'b0;

    phase(1'b0, 300);
    phase(1'b1, 2000);
    $display("[%0d] SDRAM reset of 6,000 cycles", cycle);
    phase(1'b0, 6000);
    phase(1'b1, 1500);
    $display("[%0d] stop of 40,000 cycles, past the 16-bit half range", cycle);
    phase(1'b0, 40000);
    phase(1'b1, 3000);
    $display("[%0d] short stops and one right after a restart", cycle);
    for (int n = 0; n < 20; n++) begin
      phase(1'b0, 1 + $urandom_range(30));
      phase(1'b1, 1 + $urandom_range(30));
    end
    phase(1'b0, 500);
    phase(1'b1, 2);
    phase(1'b0, 500);
    phase(1'b1, 500);
    $display("[%0d] stop and restart with the link down", cycle);
    flit_rate = 0;
    phase(1'b0, 200);
    phase(1'b1, 200);
    flit_rate = 83;
    phase(1'b1, 500);
    $display("[%0d] running through two wraps of TIME's low bits", cycle);
    phase(1'b1, 160000);
    phase(1'b0, 300);
    phase(1'b1, 300);

    check(stop_start.size() >= 12, $sformatf("%0d stops seen", stop_start.size()));
    check(stop_checks >= 8, $sformatf("%0d stop level checks", stop_checks));
    $display("deadline_tb: %0d stops, TIME %0d, deadline time %0d", stop_start.size(), time_full,
             deadline_now);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
