// Host read grants against random asks

module host_read_grant_tb;

  logic       clock = 1'b0;
  logic       reset = 1'b1;
  logic [7:0] ask = '0;
  logic [7:0] bank_free = '0;
  logic [7:0] arrive = '0;
  logic [7:0] finish = '0;
  logic [7:0] grant;

  host_read_grant #(.PLACES(2)) dut (.*);

  always #5 clock = !clock;

  string  plant;
  int     errors = 0;
  int     grants = 0;
  int     full_cycles = 0;
  longint cycle = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 10) $display("FAIL: %s at cycle %0d", text, cycle);
  endtask

  // Check every cycle's pick against the oldest waiting bank with room, and count the places
  // from each grant to its finish
  longint asked_at [8];
  bit     was_waiting [8];
  int     held [2];

  always @(posedge clock)
    if (!reset) begin
      cycle++;
      for (int b = 0; b < 8; b++) begin
        if (dut.waiting[b] && !was_waiting[b]) asked_at[b] = cycle;
        was_waiting[b] = dut.waiting[b];
      end
      for (int d = 0; d < 2; d++) begin
        automatic int expected = -1;
        automatic int picks = 0;
        for (int b = d; b < 8; b += 2)
          if (dut.waiting[b] && bank_free[b]) begin
            if (expected < 0)
              expected = b;
            else if (plant == "youngest" ? asked_at[b] > asked_at[expected] : asked_at[b] < asked_at[expected])
              expected = b;
          end
        if (held[d] >= 2) begin
          if (expected >= 0) full_cycles++;
          expected = -1;
        end
        for (int b = d; b < 8; b += 2) begin
          picks += int'(dut.pick[b]);
          if (dut.pick[b] && b != expected)
            error($sformatf("bank %0d granted where bank %0d was expected, %0d places held", b, expected, held[d]));
        end
        if (expected >= 0 && !dut.pick[expected])
          error($sformatf("bank %0d waits with a free place and is not granted", expected));
        grants += picks;
        held[d] += picks;
        for (int b = d; b < 8; b += 2)
          held[d] -= int'(finish[b]);
        if (held[d] > 2 || held[d] < 0)
          error($sformatf("device %0d holds %0d places", d, held[d]));
      end
    end

  // Drive each bank as a state bank does: ask while a read waits without a grant, pass the read
  // some cycles after its grant, and finish it later
  bit credit [8];
  bit pending [8];
  int queued [2];

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    repeat (3) @(posedge clock);
    @(negedge clock);
    reset = 1'b0;
    repeat (100000) begin
      @(negedge clock);
      arrive = '0;
      finish = '0;
      for (int b = 0; b < 8; b++) begin
        if (grant[b]) credit[b] = 1'b1;
        if (credit[b] && $urandom_range(2) == 0) begin
          arrive[b]  = 1'b1;
          credit[b]  = 1'b0;
          pending[b] = 1'b0;
          queued[b % 2]++;
        end
        if (!pending[b] && $urandom_range(6) == 0) pending[b] = 1'b1;
        ask[b]       = pending[b] && !credit[b] && !grant[b];
        bank_free[b] = $urandom_range(3) != 0;
      end
      for (int d = 0; d < 2; d++)
        if (queued[d] > 0 && $urandom_range(5) == 0) begin
          finish[2 * $urandom_range(3) + d] = 1'b1;
          queued[d]--;
        end
    end
    $display("%0d grants, %0d cycles with both places of a device held and a bank waiting", grants, full_cycles);
    if (grants < 10000) error($sformatf("only %0d grants", grants));
    if (full_cycles == 0) error("no cycle held both places of a device while a bank waited");
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
