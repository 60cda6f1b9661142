// Card with its SDRAM devices
`timescale 1ps / 1ps

module mantelet_board (
  input  logic [15:0] rx_lane,
  input  logic        rx_fclk,
  output logic [15:0] tx_lane,
  output logic        tx_fclk,
  output logic [11:0] sd_a,
  output logic [1:0]  sd_ba,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic        sd_cke,
  output logic        sd0_dqm,
  output logic        sd1_dqm,
  output logic        sd0_cs_n,
  output logic        sd1_cs_n,
  output logic        sd0_clk,
  output logic        sd1_clk,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  input  logic        usb_clkout
);

  wire [31:0] sd0_dq;
  wire [31:0] sd1_dq;

  mantelet_top card (.*);

  // Devices on their own data buses, sharing the command bus
  sdram_model #(.NAME("device 0")) device_0 (
    .clk(sd0_clk), .cke(sd_cke), .cs_n(sd0_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd0_dqm), .fpga_drive(!card.memory.pads.data_0[0].pad.tristate), .dq(sd0_dq));

  sdram_model #(.NAME("device 1")) device_1 (
    .clk(sd1_clk), .cke(sd_cke), .cs_n(sd1_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd1_dqm), .fpga_drive(!card.memory.pads.data_1[0].pad.tristate), .dq(sd1_dq));

  // Host reads at each bank's cache queue
  //
  // Decode the kinds here with the queue's own types, so that the bench keeps its own count of
  // the host reads held and never reads the cache's counters.
  logic [7:0] host_read_queued;
  logic [7:0] host_read_left;

  for (genvar b = 0; b < 8; b++) begin : bank
    engine_pkg::cache_action_t    action;
    cache_core_pkg::queue_entry_t head;

    assign action = card.cache.bank[b].queue.action;
    assign head   = card.cache.bank[b].queue.head;

    assign host_read_queued[b] = card.cache.bank[b].queue.action_valid && action.kind == engine_pkg::CACHE_HOST_READ;
    assign host_read_left[b]   = card.cache.bank[b].queue.pop && head.kind == engine_pkg::CACHE_HOST_READ;
  end

endmodule
