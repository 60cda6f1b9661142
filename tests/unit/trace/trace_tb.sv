// Flit trace testbench
`timescale 1ps / 1ps

module trace_tb;

  localparam int  DEPTH = 1024;
  localparam int  RX = 0, TX = 1;
  localparam real STOP_LIMIT = 60_000.0;     // ps from the freeze edge to the last entry written
  localparam real RESET_LIMIT = 100_000.0;   // ps from the end of a reset to the first entry written

  int    passed = 0;
  int    failed = 0;
  int    errors = 0;
  string plant = "";

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("[%0t ns] pass: %s", $time / 1000, name);
    end else begin
      failed++;
      $display("[%0t ns] FAIL: %s", $time / 1000, name);
    end
  endtask

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) $display("[%0t ns] error: %s", $time / 1000, text);
  endfunction

  // Clocks: the link directions at 150 MHz with a slight drift, engine 90 MHz, USB 60 MHz
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic eng_clk = 1'b0;
  logic usb_clk = 1'b0;

  always #3333 rx_clk = !rx_clk;
  always #3331 tx_clk = !tx_clk;
  always #5556 eng_clk = !eng_clk;
  always #8333 usb_clk = !usb_clk;

  logic         rx_reset = 1'b1;
  logic         tx_reset = 1'b1;
  logic         eng_reset = 1'b1;
  logic         usb_reset = 1'b1;
  logic         rx_trace_valid = 1'b0;
  logic [127:0] rx_trace_flit = '0;
  logic [15:0]  rx_trace_status = '0;
  logic         tx_trace_valid = 1'b0;
  logic [127:0] tx_trace_flit = '0;
  logic [15:0]  tx_trace_status = '0;
  logic         freeze_request = 1'b0;
  logic         first_entry = 1'b0;
  logic         unfreeze = 1'b0;
  logic [12:0]  trace_select = '0;
  logic [143:0] trace_data;
  logic         frozen;
  logic [9:0]   rx_position;
  logic [9:0]   tx_position;

  // The link directions take the card reset from the engine domain unless they have reset ports
`ifdef TRACE_DIRECTION_RESETS
  flit_trace dut (
    .rx_clk, .rx_reset, .rx_trace_valid, .rx_trace_flit, .rx_trace_status,
    .tx_clk, .tx_reset, .tx_trace_valid, .tx_trace_flit, .tx_trace_status,
`else
  flit_trace dut (
    .rx_clk, .rx_trace_valid, .rx_trace_flit, .rx_trace_status,
    .tx_clk, .tx_trace_valid, .tx_trace_flit, .tx_trace_status,
`endif
    .eng_clk, .eng_reset, .freeze_request, .first_entry, .unfreeze,
    .usb_clk, .usb_reset, .trace_select, .trace_data, .frozen, .rx_position, .tx_position);

  // Every entry offered on each tap, by serial number
  logic [127:0] offered_flit [2][$];
  logic [15:0]  offered_status [2][$];
  realtime      offered_time [2][$];
  bit           offered_in_reset [2][$];

  // Runs of entries expected in the trace since its last reset, oldest first
  int      segment_start [2][$];
  int      segment_end [2][$];
  bit      segment_open [2];
  bit      recording [2];
  bit      unknown_start [2];
  realtime release_time [2];

  // Traffic controls
  bit traffic = 1'b0;
  bit force_next [2];

  function automatic logic [127:0] flit_of(input int d, input int serial);
    logic [63:0] mixed = 64'(serial) * 64'h9E37_79B9_7F4A_7C15;
    return {32'(serial), d == RX ? 8'hA5 : 8'h5A, 24'(serial * 7 + 3), mixed ^ {32'(d), 32'hC0FF_EE00}};
  endfunction

  // Offer one entry at a rising edge of its clock, and follow the runs expected in the trace
  function automatic void offer(input int d, input bit domain_reset, input logic [127:0] flit, input logic [15:0] status);
    int serial = offered_flit[d].size();
    bit in_reset = plant == "reset" ? 1'b0 : domain_reset;
    offered_flit[d].push_back(flit);
    offered_status[d].push_back(status);
    offered_time[d].push_back($realtime);
    offered_in_reset[d].push_back(domain_reset);
    if (unknown_start[d]) begin
      return;
    end else if (!in_reset && recording[d] && !segment_open[d]) begin
      segment_start[d].push_back(serial);
      segment_end[d].push_back(serial);
      segment_open[d] = 1'b1;
    end else if (!in_reset && recording[d]) begin
      segment_end[d][segment_end[d].size() - 1] = serial;
    end
  endfunction

  for (genvar d = 0; d < 2; d++) begin : tap
    logic clock;
    logic domain_reset;
    logic valid = 1'b0;
    logic [127:0] flit = '0;
    logic [15:0] status = '0;

    if (d == RX) begin : rx_side
      assign clock = rx_clk;
      assign domain_reset = rx_reset;
      assign rx_trace_valid = valid;
      assign rx_trace_flit = flit;
      assign rx_trace_status = status;
    end else begin : tx_side
      assign clock = tx_clk;
      assign domain_reset = tx_reset;
      assign tx_trace_valid = valid;
      assign tx_trace_flit = flit;
      assign tx_trace_status = status;
    end

    // A flit every other cycle on average, with runs back to back
    always @(posedge clock) begin
      if (valid) offer(d, domain_reset, flit, status);
      if (force_next[d] || (traffic && ($urandom % 100) < 50)) begin
        force_next[d] = 1'b0;
        valid <= 1'b1;
        flit <= flit_of(d, offered_flit[d].size());
        status <= 16'($urandom);
      end else begin
        valid <= 1'b0;
      end
    end
  end

  // Frozen and positions as the USB domain sees them
  int          usb_cycles = 0;
  bit          frozen_seen = 1'b0;
  logic [9:0]  frozen_position [2];
  bit          positions_moved = 1'b0;

  always @(posedge usb_clk) begin
    usb_cycles++;
    if (!usb_reset && frozen) begin
      if (!frozen_seen) begin
        frozen_position[RX] = rx_position;
        frozen_position[TX] = tx_position;
        frozen_seen = 1'b1;
      end else if (rx_position != frozen_position[RX] || tx_position != frozen_position[TX] || plant == "stable") begin
        if (!positions_moved) error($sformatf("positions moved while frozen: rx %0d to %0d, tx %0d to %0d", frozen_position[RX],
                                              rx_position, frozen_position[TX], tx_position));
        positions_moved = 1'b1;
      end
    end else if (!usb_reset) begin
      frozen_seen = 1'b0;
    end
  end

  // A reset of a direction clears its runs, and the first run after it is found at the readout
  // when the reset reaches the direction through the unit's own synchronizer
  function automatic void begin_reset(input int d, input bit start_known);
    segment_start[d].delete();
    segment_end[d].delete();
    segment_open[d] = 1'b0;
    unknown_start[d] = !start_known;
    recording[d] = 1'b1;
  endfunction

  // Fold the unit's outputs into one signature, printed at the end to compare two builds
  longint unsigned port_signature = 64'hCBF2_9CE4_8422_2325;

  always @(posedge usb_clk)
    if (!usb_reset) begin
      automatic logic [191:0] outputs = {trace_data, 5'd0, frozen, rx_position, tx_position, 22'd0};
      for (int k = 0; k < 3; k++) port_signature = (port_signature ^ outputs[64 * k +: 64]) * 64'h0000_0100_0000_01B3;
    end

  // Read one direction's 1,024 entries, one select a cycle
  logic [143:0] readout [2][DEPTH];

  task automatic read_trace(input int d);
    @(negedge usb_clk);
    for (int i = 0; i <= DEPTH; i++) begin
      if (i > 0) readout[d][plant == "readout" ? i % DEPTH : i - 1] = trace_data;
      trace_select = {d == TX, 2'b00, 10'(i % DEPTH)};
      @(negedge usb_clk);
    end
  endtask

  // The last serial written, from the entry just before the write position
  function automatic int last_written(input int d, input logic [9:0] position);
    logic [143:0] entry = readout[d][(position - 1) % DEPTH];
    int serial = entry[143:112];
    if (serial < 0 || serial >= offered_flit[d].size()) return -1;
    return serial;
  endfunction

  // Compare the frozen window with the runs expected, newest first
  function automatic bit window_matches(input int d, input logic [9:0] position, input string name);
    int  k = 1;
    int  count = 0;
    int  mismatches = 0;
    for (int r = 0; r < segment_start[d].size(); r++) count += segment_end[d][r] - segment_start[d][r] + 1;
    if (plant == "position") count++;
    if (position != 10'(count % DEPTH)) begin
      error($sformatf("%s: position %0d after %0d entries written", name, position, count));
      mismatches++;
    end
    for (int r = segment_start[d].size() - 1; r >= 0 && k <= DEPTH; r--)
      for (int serial = segment_end[d][r]; serial >= segment_start[d][r] && k <= DEPTH; serial--) begin
        logic [143:0] expected = {offered_flit[d][serial], offered_status[d][serial]};
        if (plant == "content" && k == 700) expected[14] = !expected[14];
        if (readout[d][(position - k) % DEPTH] != expected) begin
          if (mismatches < 4)
            error($sformatf("%s: entry %0d holds serial %0d status %04h, expected serial %0d status %04h", name,
                            (position - k) % DEPTH, readout[d][(position - k) % DEPTH][143:112],
                            readout[d][(position - k) % DEPTH][15:0], serial, expected[15:0]));
          mismatches++;
        end
        k++;
      end
    $display("[%0t ns] %s: %0d entries compared, position %0d", $time / 1000, name, k - 1, position);
    return mismatches == 0;
  endfunction

  // Freeze from one source with traffic running, then check both windows and the stop bound
  task automatic freeze_and_check(input string source, input string name, input bit end_engine_reset = 1'b0);
    realtime freeze_time;
    string   cause;
    int      last [2];
    bit      bounded = 1'b1;
    bit      complete = 1'b1;
    logic [9:0] position [2];

    @(negedge eng_clk);
    if (end_engine_reset) eng_reset = 1'b0;
    if (source == "entry") first_entry = plant != "entry";
    else freeze_request = 1'b1;
    @(posedge eng_clk);
    freeze_time = $realtime;
    @(negedge eng_clk);
    first_entry = 1'b0;

    fork
      wait (frozen);
      #(2_000_000);
    join_any
    disable fork;
    cause = source == "entry" ? "first entry" : "freeze command";
    check(frozen, $sformatf("%s: frozen rises %0.0f ns after the %s", name, ($realtime - freeze_time) / 1000.0, cause));
    repeat (4) @(posedge usb_clk);
    position[RX] = rx_position;
    position[TX] = tx_position;
    read_trace(RX);
    read_trace(TX);

    // Close each run at the last entry found, and see that it stopped at the freeze
    for (int d = 0; d < 2; d++) begin
      int serial = last_written(d, position[d]);
      last[d] = serial;
      if (unknown_start[d] && position[d] == 0) begin
        $display("[%0t ns] %s: direction %0d wrote nothing between its reset and the freeze", $time / 1000, name, d);
        last[d] = -1;
        unknown_start[d] = 1'b0;
        recording[d] = 1'b0;
        continue;
      end
      if (serial < 0) begin
        error($sformatf("%s: direction %0d entry before the position holds no offered flit", name, d));
        complete = 1'b0;
        continue;
      end
      if (offered_time[d][serial] > freeze_time + (plant == "bound" ? -20_000.0 : STOP_LIMIT)) begin
        error($sformatf("%s: direction %0d kept writing %0.0f ns after the freeze", name, d,
                        (offered_time[d][serial] - freeze_time) / 1000.0));
        bounded = 1'b0;
      end
      if (serial + 1 < offered_time[d].size() && offered_time[d][serial + 1] <= freeze_time) begin
        error($sformatf("%s: direction %0d stopped before the freeze", name, d));
        bounded = 1'b0;
      end
      if (unknown_start[d]) begin
        // Nothing offered in the reset is written, and writing starts soon after it
        int start = serial - position[d] + 1;
        if (plant == "reset") start--;
        unknown_start[d] = 1'b0;
        if (start < 0 || offered_time[d][start] <= release_time[d]) begin
          error($sformatf("%s: direction %0d wrote an entry offered in the reset", name, d));
          complete = 1'b0;
        end else begin
          if (start > 0 && offered_time[d][start - 1] > release_time[d] + RESET_LIMIT) begin
            error($sformatf("%s: direction %0d first wrote %0.0f ns after the reset ended", name, d,
                            (offered_time[d][start] - release_time[d]) / 1000.0));
            complete = 1'b0;
          end
          $display("[%0t ns] %s: direction %0d writes from %0.0f ns after the reset", $time / 1000, name, d,
                   (offered_time[d][start] - release_time[d]) / 1000.0);
          segment_start[d].push_back(start);
          segment_end[d].push_back(serial);
        end
      end else if (segment_open[d]) begin
        segment_end[d][segment_end[d].size() - 1] = serial;
        segment_open[d] = 1'b0;
      end
      recording[d] = 1'b0;
    end
    check(bounded, $sformatf("%s: each direction stops at its next entry after the freeze (last entries %0.0f and %0.0f ns after it)",
                             name, last[RX] < 0 ? 0.0 : (offered_time[RX][last[RX]] - freeze_time) / 1000.0,
                             last[TX] < 0 ? 0.0 : (offered_time[TX][last[TX]] - freeze_time) / 1000.0));
    check(complete && window_matches(RX, position[RX], {name, ", receive"}) && window_matches(TX, position[TX], {name, ", transmit"}),
          $sformatf("%s: both frozen windows hold the last entries in order, with their status", name));

    // Traffic goes on while frozen, and the trace keeps still
    #(3_000_000);
    begin
      logic [143:0] earlier [2][DEPTH];
      bit same = 1'b1;
      earlier = readout;
      read_trace(RX);
      read_trace(TX);
      for (int d = 0; d < 2; d++) for (int i = 0; i < DEPTH; i++) if (readout[d][i] != earlier[d][i]) same = 1'b0;
      check(same && !positions_moved && rx_position == position[RX] && tx_position == position[TX],
            $sformatf("%s: the trace and its positions keep still while frozen", name));
    end
  endtask

  // Unfreeze with the taps quiet, so each new run starts at a known entry
  task automatic resume(input string name);
    traffic = 1'b0;
    #(200_000);
    @(negedge eng_clk);
    freeze_request = 1'b0;
    unfreeze = 1'b1;
    @(negedge eng_clk);
    unfreeze = 1'b0;
    fork
      wait (!frozen);
      #(2_000_000);
    join_any
    disable fork;
    check(!frozen, $sformatf("%s: frozen falls after the unfreeze", name));
    #(300_000);
    recording[RX] = 1'b1;
    recording[TX] = 1'b1;
    positions_moved = 1'b0;
    traffic = 1'b1;
  endtask

  // Reset one link direction in mid-traffic, with an entry in the first cycle after it
  task automatic direction_reset(input int d);
    if (d == RX) @(negedge rx_clk); else @(negedge tx_clk);
    if (d == RX) rx_reset = 1'b1; else tx_reset = 1'b1;
    begin_reset(d, 1'b1);
    repeat (9) if (d == RX) @(negedge rx_clk); else @(negedge tx_clk);
    force_next[d] = 1'b1;
    if (d == RX) @(negedge rx_clk); else @(negedge tx_clk);
    if (d == RX) rx_reset = 1'b0; else tx_reset = 1'b0;
  endtask

  function automatic int entries_since(input int d, input realtime moment);
    int count = 0;
    for (int i = offered_time[d].size() - 1; i >= 0 && offered_time[d][i] > moment; i--) count++;
    return count;
  endfunction

  initial begin
    logic [143:0] before_usb [2][DEPTH];
    logic [9:0]   position_before [2];
    realtime      moment;
    bit           same;

    void'($value$plusargs("plant=%s", plant));
    if (plant != "") $display("trace_tb: planted fault '%s'", plant);

    // Card reset, then both taps busy
    $display("[%0t ns] case: card reset, traffic past a wrap", $time / 1000);
    #(200_000);
    rx_reset = 1'b0;
    tx_reset = 1'b0;
    eng_reset = 1'b0;
    usb_reset = 1'b0;
    recording[RX] = 1'b1;
    recording[TX] = 1'b1;
    repeat (4) @(posedge usb_clk);
    check(!frozen && rx_position == 0 && tx_position == 0, "after the card reset the trace runs from position 0");
    traffic = 1'b1;
    wait (offered_flit[RX].size() > 3000 && offered_flit[TX].size() > 3000);

    $display("[%0t ns] case: freeze on the first log entry", $time / 1000);
    freeze_and_check("entry", "first entry");

    // A second first entry while frozen changes nothing
    @(negedge eng_clk);
    first_entry = 1'b1;
    @(negedge eng_clk);
    first_entry = 1'b0;
    resume("log clear");

    $display("[%0t ns] case: freeze on command, window across the unfreeze", $time / 1000);
    moment = $realtime;
    wait (entries_since(RX, moment) > 600 && entries_since(TX, moment) > 600);
    freeze_and_check("command", "command");
    resume("command cleared");

`ifdef TRACE_DIRECTION_RESETS
    $display("[%0t ns] case: each link direction reset alone", $time / 1000);
    moment = $realtime;
    wait (offered_flit[RX].size() > 4000);
    direction_reset(RX);
    #(1_500_000);
    direction_reset(TX);
    #(1_500_000);
    $display("[%0t ns] %0d and %0d entries since the resets", $time / 1000, entries_since(RX, moment), entries_since(TX, moment));
    freeze_and_check("entry", "after the direction resets");
    resume("after the direction resets");
`endif

    // The engine domain reset is the card reset of the freeze logic, and of both directions
    // when they have no reset of their own
    $display("[%0t ns] case: engine domain reset alone in mid-traffic", $time / 1000);
    #(1_000_000);
    @(negedge eng_clk);
    eng_reset = 1'b1;
    first_entry = 1'b1;
`ifndef TRACE_DIRECTION_RESETS
    begin_reset(RX, 1'b0);
    begin_reset(TX, 1'b0);
`endif
    @(negedge eng_clk);
    first_entry = 1'b0;
    repeat (8) @(negedge eng_clk);
    if (plant == "engine") first_entry = 1'b1;
    eng_reset = 1'b0;
    release_time[RX] = $realtime;
    release_time[TX] = $realtime;
    @(negedge eng_clk);
    first_entry = 1'b0;
    #(1_000_000);
    check(!frozen, "a first entry during the engine domain reset does not freeze");
    #(1_000_000);
    freeze_and_check("entry", "after the engine domain reset");
    resume("after the engine domain reset");

    // The first cycle after the reset ends carries a first entry
    #(1_000_000);
    @(negedge eng_clk);
    eng_reset = 1'b1;
`ifndef TRACE_DIRECTION_RESETS
    begin_reset(RX, 1'b0);
    begin_reset(TX, 1'b0);
`endif
    repeat (7) @(negedge eng_clk);
    release_time[RX] = $realtime + 11_112.0;
    release_time[TX] = $realtime + 11_112.0;
    freeze_and_check("entry", "first entry in the first cycle after the engine reset", 1'b1);

    $display("[%0t ns] case: USB domain reset alone while frozen", $time / 1000);
    before_usb = readout;
    position_before[RX] = rx_position;
    position_before[TX] = tx_position;
    @(negedge usb_clk);
    usb_reset = 1'b1;
    repeat (10) @(negedge usb_clk);
    usb_reset = 1'b0;
    read_trace(RX);
    read_trace(TX);
    same = 1'b1;
    for (int d = 0; d < 2; d++) for (int i = 0; i < DEPTH; i++) if (readout[d][i] != before_usb[d][i]) same = 1'b0;
    check(same, "a readout from the first cycle after the USB reset returns the frozen trace");
    repeat (8) @(posedge usb_clk);
    check(frozen && rx_position == position_before[RX] && tx_position == position_before[TX],
          "frozen and both positions return after the USB reset");

    $display("[%0t ns] case: card reset while frozen", $time / 1000);
    @(negedge eng_clk);
    rx_reset = 1'b1;
    tx_reset = 1'b1;
    eng_reset = 1'b1;
    usb_reset = 1'b1;
`ifdef TRACE_DIRECTION_RESETS
    begin_reset(RX, 1'b1);
    begin_reset(TX, 1'b1);
`else
    begin_reset(RX, 1'b0);
    begin_reset(TX, 1'b0);
`endif
    #(300_000);
    rx_reset = 1'b0;
    tx_reset = 1'b0;
    eng_reset = 1'b0;
    usb_reset = 1'b0;
    release_time[RX] = $realtime;
    release_time[TX] = $realtime;
    positions_moved = 1'b0;
    repeat (4) @(posedge usb_clk);
    check(!frozen, "the card reset clears the freeze");
    #(2_000_000);
    freeze_and_check("command", "after the card reset");

    check(errors == 0, $sformatf("no other error (%0d)", errors));
    $display("port signature %016h", port_signature);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2_000_000_000);
    $display("[%0t ns] FAIL: time-out", $time / 1000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
