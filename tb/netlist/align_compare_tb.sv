// Lane alignment, RTL against netlist
`timescale 1ps / 1ps

module align_compare_tb;

  localparam int DRAWS = 8;
  localparam int CYCLES = 4000;

  logic        rx_clk = 1'b0;
  logic        reset = 1'b1;
  logic [63:0] lane_nibbles = '0;

  always #3333 rx_clk = !rx_clk;

  // Both models on the same lanes
  typedef struct packed {
    logic         flit_valid;
    logic [127:0] flit;
    logic [223:0] flit_crc_parts;
    logic [15:0]  flit_marker;
    logic [15:0]  flit_untrained;
    logic [15:0]  flit_trained;
    logic         trained;
    logic [3:0]   lane_spread;
    logic [3:0]   lane_skew;
    logic         skew_refused;
  } outputs_t;

  outputs_t rtl, netlist;

  align_ports reference (
    .rx_clk, .reset, .lane_nibbles, .flit_valid(rtl.flit_valid), .flit(rtl.flit),
    .flit_crc_parts(rtl.flit_crc_parts), .flit_marker(rtl.flit_marker), .flit_untrained(rtl.flit_untrained),
    .flit_trained(rtl.flit_trained), .trained(rtl.trained), .lane_spread(rtl.lane_spread),
    .lane_skew(rtl.lane_skew), .skew_refused(rtl.skew_refused));

  align_ports_netlist gates (
    .rx_clk, .reset, .lane_nibbles, .flit_valid(netlist.flit_valid), .flit(netlist.flit),
    .flit_crc_parts(netlist.flit_crc_parts), .flit_marker(netlist.flit_marker),
    .flit_untrained(netlist.flit_untrained), .flit_trained(netlist.flit_trained), .trained(netlist.trained),
    .lane_spread(netlist.lane_spread), .lane_skew(netlist.lane_skew), .skew_refused(netlist.skew_refused));

  // Training flits on every lane, each lane late by its own number of bits
  int skew [16];
  int bit_count;

  function automatic logic lane_bit(input int lane, input int position);
    int late;
    logic [7:0] value;
    late = position - skew[lane];
    if (late < 0) return 1'b0;
    value = (late / 8) % 8 == 0 ? 8'h1E : 8'h5A;
    return value[7 - late % 8];
  endfunction

  // Compare every output each cycle
  int  mismatches;
  int  rtl_trained_at, netlist_trained_at;
  int  cycle;

  always @(posedge rx_clk) begin
    #1;
    cycle++;
    if (!reset) begin
      if (rtl.trained && rtl_trained_at < 0) rtl_trained_at = cycle;
      if (netlist.trained && netlist_trained_at < 0) netlist_trained_at = cycle;
      if (rtl !== netlist) begin
        if (mismatches == 0)
          $display("    first difference at cycle %0d: trained %b against %b, marker %h against %h", cycle,
                   rtl.trained, netlist.trained, rtl.flit_marker, netlist.flit_marker);
        mismatches++;
      end
    end
  end

  int passed = 0;
  int failed = 0;

  initial begin
    for (int draw = 0; draw < DRAWS; draw++) begin
      // Draw the skew up to the specification's 8 bits, and in the last draw up to 24, which both
      // must refuse
      for (int lane = 0; lane < 16; lane++) skew[lane] = $urandom_range(0, draw == DRAWS - 1 ? 24 : 8);
      if (draw == DRAWS - 1) skew[5] = 24;
      mismatches = 0;
      rtl_trained_at = -1;
      netlist_trained_at = -1;
      bit_count = 0;
      reset <= 1'b1;
      repeat (8) @(posedge rx_clk);
      cycle = 0;
      reset <= 1'b0;

      // Drive four bits a lane a cycle, earliest bit on top
      repeat (CYCLES) begin
        @(negedge rx_clk);
        for (int lane = 0; lane < 16; lane++)
          for (int k = 0; k < 4; k++) lane_nibbles[4 * lane + 3 - k] = lane_bit(lane, bit_count + k);
        bit_count += 4;
      end

      if (draw == DRAWS - 1 && mismatches == 0 && rtl_trained_at < 0 && netlist_trained_at < 0 &&
          rtl.skew_refused) begin
        passed++;
        $display("[draw %0d] PASS: both refused the skew, %0d bits reported", draw, rtl.lane_skew);
      end else if (draw < DRAWS - 1 && mismatches == 0 && rtl_trained_at >= 0 && netlist_trained_at == rtl_trained_at) begin
        passed++;
        $display("[draw %0d] PASS: both trained at cycle %0d, %0d bits reported", draw, rtl_trained_at, rtl.lane_skew);
      end else begin
        failed++;
        $display("[draw %0d] FAIL: %0d cycles differ, RTL trained at %0d, netlist at %0d", draw, mismatches,
                 rtl_trained_at, netlist_trained_at);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
