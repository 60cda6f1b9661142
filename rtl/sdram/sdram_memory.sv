// Device memory: two SDRAM controllers on a shared command bus

module sdram_memory #(
  parameter int POWER_UP_CYCLES = 12000,
  parameter int REFRESH_INTERVAL = 1800,
  parameter int READ_CAPTURE = 5
) (
  input  logic              sdram_clk,
  input  logic              sdram_clk_shift,
  input  logic              sdram_card_reset,
  input  logic              sdram_reset_request,
  output logic              sdram_initialising,
  output logic [1:0]        training_failed,
  output logic [1:0][6:0]   delay_tap,

  input  logic              eng_clk,
  input  logic              eng_card_reset,
  output logic              memory_open,
  input  logic [1:0]        request_valid,
  output logic [1:0]        request_ready,
  input  logic [1:0]        request_write,
  input  logic [1:0][15:0]  request_line,
  input  logic [1:0]        write_valid,
  output logic [1:0]        write_ready,
  input  logic [1:0][127:0] write_data,
  output logic [1:0]        read_valid,
  input  logic [1:0]        read_ready,
  output logic [1:0][15:0]  read_line,
  output logic [1:0][127:0] read_data,

  output logic [11:0]       sd_a,
  output logic [1:0]        sd_ba,
  output logic              sd_ras_n,
  output logic              sd_cas_n,
  output logic              sd_we_n,
  output logic              sd_cke,
  inout  wire  [31:0]       sd0_dq,
  inout  wire  [31:0]       sd1_dq,
  output logic              sd0_dqm,
  output logic              sd1_dqm,
  output logic              sd0_cs_n,
  output logic              sd1_cs_n,
  output logic              sd0_clk,
  output logic              sd1_clk
);

  logic [11:0]      address_next;
  logic [1:0]       bank_next;
  logic [2:0]       command_next;
  logic [1:0]       select_n_next;
  logic             clock_enable;
  logic [1:0]       mask;
  logic [1:0][31:0] data_next;
  logic [1:0]       drive_next;
  logic [1:0][31:0] data_captured;
  logic [1:0]       delay_load_n;
  logic [1:0]       delay_move;
  logic [1:0]       delay_direction;

  sdram_core #(.POWER_UP_CYCLES(POWER_UP_CYCLES), .REFRESH_INTERVAL(REFRESH_INTERVAL), .READ_CAPTURE(READ_CAPTURE)) core (
    .sdram_clk, .sdram_card_reset, .sdram_reset_request, .sdram_initialising, .training_failed, .delay_tap,
    .eng_clk, .eng_card_reset, .memory_open,
    .request_valid, .request_ready, .request_write, .request_line,
    .write_valid, .write_ready, .write_data,
    .read_valid, .read_ready, .read_line, .read_data,
    .address_next, .bank_next, .command_next, .select_n_next, .clock_enable, .mask,
    .data_next, .drive_next, .data_captured, .delay_load_n, .delay_move, .delay_direction);

  sdram_pads pads (
    .sdram_clk, .sdram_clk_shift,
    .address_next, .bank_next, .command_next, .select_n_next,
    .clock_enable_next(clock_enable), .mask_next(mask),
    .data_next, .drive_next, .data_captured,
    .delay_load_n, .delay_move, .delay_direction,
    .sd_a, .sd_ba, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_cke,
    .sd0_dq, .sd1_dq, .sd0_dqm, .sd1_dqm, .sd0_cs_n, .sd1_cs_n, .sd0_clk, .sd1_clk);

endmodule
