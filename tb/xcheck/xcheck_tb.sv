// Four-state check after reset
`timescale 1ps / 1ps

module xcheck_tb;

  logic [15:0] rx_lane = '0;
  logic        rx_fclk = 1'b0;
  logic        usb_clkout = 1'b0;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b1;
  wire  [15:0] tx_lane;
  wire         tx_fclk;
  wire  [11:0] sd_a;
  wire  [1:0]  sd_ba;
  wire         sd_ras_n, sd_cas_n, sd_we_n, sd_cke;
  wire  [31:0] sd0_dq, sd1_dq;
  wire         sd0_dqm, sd1_dqm, sd0_cs_n, sd1_cs_n, sd0_clk, sd1_clk;
  wire  [7:0]  usb_d;
  wire         usb_rd_n, usb_wr_n, usb_oe_n;

  mantelet_top card (.*);

  // keep the board's pull-ups on the shared buses
  assign (weak1, weak0) usb_d = 8'hFF;
  assign (weak1, weak0) sd0_dq = '1;
  assign (weak1, weak0) sd1_dq = '1;

  // USB reference and forwarded clock
  always #8334 usb_clkout = !usb_clkout;
  always #1667 rx_fclk = !rx_fclk;

  // training marker on every lane, changing between forwarded clock edges
  logic [7:0] pattern = 8'h1E;
  integer bit_index = 0;
  always @(posedge rx_fclk or negedge rx_fclk) begin
    #833;
    rx_lane = {16{pattern[7 - bit_index % 8]}};
    bit_index = bit_index + 1;
    if (bit_index % 64 == 0) pattern = 8'h1E;
    else if (bit_index % 8 == 0) pattern = 8'h5A;
  end

  // Output ports, the control signals of each domain and the link state, by name
  localparam int WATCHED = 31;
  logic [WATCHED-1:0] unknown_now;
  integer first_seen [WATCHED];
  string names [WATCHED] = '{
    "tx_lane", "tx_fclk", "sd_a", "sd_ba", "sd_ras_n", "sd_cas_n", "sd_we_n", "sd_cke", "sd0_dqm", "sd1_dqm",
    "sd0_cs_n", "sd1_cs_n", "sd0_clk", "sd1_clk", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_d",
    "card_reset", "usb_reset", "card_reset_eng", "engine_reset", "sdram_reset", "hold_off",
    "flit_valid", "flit_ready", "answer_valid", "log_valid", "rx_gear_reset", "tx_gear_reset", "link_status"};

  task automatic sample;
    unknown_now = {
      $isunknown(card.link_status[1:0]), $isunknown(card.tx_gear_reset), $isunknown(card.rx_gear_reset),
      $isunknown(card.log_valid), $isunknown(card.answer_valid), $isunknown(card.flit_ready), $isunknown(card.flit_valid),
      $isunknown(card.hold_off), $isunknown(card.sdram_reset), $isunknown(card.engine_reset),
      $isunknown(card.card_reset_eng), $isunknown(card.usb_reset), $isunknown(card.card_reset),
      $isunknown(usb_d), $isunknown(usb_oe_n), $isunknown(usb_wr_n), $isunknown(usb_rd_n),
      $isunknown(sd1_clk), $isunknown(sd0_clk), $isunknown(sd1_cs_n), $isunknown(sd0_cs_n),
      $isunknown(sd1_dqm), $isunknown(sd0_dqm), $isunknown(sd_cke), $isunknown(sd_we_n), $isunknown(sd_cas_n),
      $isunknown(sd_ras_n), $isunknown(sd_ba), $isunknown(sd_a), $isunknown(tx_fclk), $isunknown(tx_lane)};
  endtask

  integer unknown = 0;
  integer samples = 0;

  initial begin
    for (int i = 0; i < WATCHED; i++) first_seen[i] = -1;
    $display("xcheck: waiting for the card reset to end");
    wait (card.card_reset === 1'b0);
    $display("xcheck: card reset ended at %0t ps", $time);

    // sample every usb_clkout period for about 330 us
    repeat (20000) begin
      @(posedge usb_clkout);
      #1000 sample();
      samples = samples + 1;
      if (unknown_now != 0) unknown = unknown + 1;
      for (int i = 0; i < WATCHED; i++)
        if (unknown_now[i] && first_seen[i] < 0) begin
          first_seen[i] = samples;
          $display("xcheck: %s unknown at %0t ps", names[i], $time);
        end
      if (samples % 5000 == 0) $display("xcheck: %0d samples, %0d with an unknown signal", samples, unknown);
    end
    $display("xcheck: %0d samples after reset, %0d with an unknown signal", samples, unknown);
    if (unknown == 0 && samples > 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end
    $display("0 passed, 1 failed");
    $fatal(1, "xcheck: unknown signals after reset");
  end

  // give up if the reset never ends, and name what holds it
  initial begin
    #1_000_000_000;
    $display("xcheck: card reset still held after 1 ms: card_reset %b pll_reset %b usb_clk %b pll lock %b%b",
             card.card_reset, card.pll_reset, card.usb_clk, card.pll_b_lock, card.pll_a_lock);
    $display("0 passed, 1 failed");
    $fatal(1, "xcheck: the card never left reset");
  end

endmodule
