// SDRAM controllers, arbiter, crossings and reset sequencer, without the pins

module sdram_core #(
  parameter int POWER_UP_CYCLES = 12000,
  parameter int REFRESH_INTERVAL = 1800,
  parameter int READ_CAPTURE = 5
) (
  input  logic              sdram_clk,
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

  output logic [11:0]       address_next,
  output logic [1:0]        bank_next,
  output logic [2:0]        command_next,
  output logic [1:0]        select_n_next,
  output logic              clock_enable,
  output logic [1:0]        mask,
  output logic [1:0][31:0]  data_next,
  output logic [1:0]        drive_next,
  input  logic [1:0][31:0]  data_captured,
  output logic [1:0]        delay_load_n,
  output logic [1:0]        delay_move,
  output logic [1:0]        delay_direction
);

  typedef enum logic [2:0] {POWER_UP, INITIALISE, OPENING, RUNNING, CLOSING, DRAINING, RESETTING, HOLDING} phase_t;

  // Wait after a close before trusting the FIFOs to be empty, so that the last pointer moves
  // written before the close have crossed.
  localparam int SETTLE = 8;

  phase_t      phase;
  logic [13:0] phase_count;
  logic        reset_pending;
  logic        close_request;
  logic        controller_reset;
  logic        controller_hold;
  logic [1:0]  ready;
  logic [1:0]  idle;
  logic [1:0]  closed;
  logic [1:0]  port_open;

  // Command path between the ports and the controllers
  logic [1:0]         command_valid;
  logic [1:0]         command_take;
  logic [1:0]         command_write;
  logic [1:0][15:0]   command_line;
  logic [1:0]         data_valid;
  logic [1:0]         data_take;
  logic [1:0][127:0]  data;
  logic [1:0]         return_push;
  logic [1:0][143:0]  return_word;
  logic [1:0][4:0]    return_free;

  // Controller side of the bus and pins
  logic [1:0]         activate_request;
  logic [1:0][1:0]    activate_bank;
  logic [1:0][11:0]   activate_row;
  logic [1:0]         activate_grant;
  logic [1:0]         other_request;
  logic [1:0][2:0]    other_command;
  logic [1:0][11:0]   other_address;
  logic [1:0]         other_grant;
  logic [1:0]         column_valid;
  logic [1:0][2:0]    column_command;
  logic [1:0][1:0]    column_bank;
  logic [1:0][11:0]   column_address;
  logic [1:0]         underrun;
  logic               schedule_error;

  // Remember that the power-up wait has passed, which only configuration clears. The card reset
  // term keeps an unknown phase before the first clock from sticking in a four-state run.
  /* verilator lint_off PROCASSINIT */
  logic powered = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sdram_clk)
    if (!sdram_card_reset && phase == INITIALISE) powered <= 1'b1;

  // Sequence power-up, card resets and SDRAM resets for both devices
  //
  // A card reset after the power-up wait holds the controllers instead of resetting them. They
  // finish the line in flight, whose second column the arbiter has already reserved, and go on
  // refreshing with the clock enable kept high. Once the reset ends and both are idle, they
  // initialise again without the power-up wait.
  always_ff @(posedge sdram_clk)
    if (sdram_card_reset) begin
      phase         <= powered ? HOLDING : POWER_UP;
      phase_count   <= 14'(POWER_UP_CYCLES - 1);
      reset_pending <= 1'b0;
      close_request <= 1'b1;
      clock_enable  <= powered;
    end else begin
      clock_enable <= 1'b1;
      if (phase_count != '0) phase_count <= phase_count - 14'd1;
      case (phase)
        POWER_UP: if (phase_count == '0) phase <= INITIALISE;
        INITIALISE: if (&ready) begin
          close_request <= 1'b0;
          phase         <= OPENING;
        end
        OPENING: if (closed == 2'b00) phase <= RUNNING;
        RUNNING: if (reset_pending) begin
          close_request <= 1'b1;
          phase         <= CLOSING;
        end
        CLOSING: if (closed == 2'b11) begin
          phase_count <= 14'(SETTLE);
          phase       <= DRAINING;
        end
        DRAINING: if (phase_count == '0 && idle == 2'b11 && command_valid == 2'b00) begin
          phase_count <= 14'd3;
          phase       <= RESETTING;
        end
        RESETTING: if (phase_count == '0) phase <= INITIALISE;
        HOLDING: if (idle == 2'b11) begin
          phase_count <= 14'd3;
          phase       <= RESETTING;
        end
        default: phase <= POWER_UP;
      endcase
      if (phase == RUNNING && reset_pending) reset_pending <= 1'b0;
      if (sdram_reset_request) reset_pending <= 1'b1;
    end

  assign controller_reset   = (sdram_card_reset && !powered) || phase == POWER_UP || phase == RESETTING;
  assign controller_hold    = sdram_card_reset || phase == HOLDING;

  // Register the ready level, because it crosses into usb_clk and a decode of the phase can pass
  // RUNNING for a moment on a step that changes two bits
  /* verilator lint_off PROCASSINIT */
  logic initialising = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sdram_clk) initialising <= phase != RUNNING;

  assign sdram_initialising = initialising;

  // Ports, controllers and their crossings
  for (genvar d = 0; d < 2; d++) begin : device
    sdram_port port (
      .eng_clk, .eng_reset(eng_card_reset), .sdram_clk, .sdram_reset(sdram_card_reset),
      .request_valid(request_valid[d]), .request_ready(request_ready[d]),
      .request_write(request_write[d]), .request_line(request_line[d]),
      .write_valid(write_valid[d]), .write_ready(write_ready[d]), .write_data(write_data[d]),
      .read_valid(read_valid[d]), .read_ready(read_ready[d]), .read_line(read_line[d]), .read_data(read_data[d]),
      .close_request, .closed(closed[d]), .open(port_open[d]),
      .command_valid(command_valid[d]), .command_take(command_take[d]),
      .command_write(command_write[d]), .command_line(command_line[d]),
      .data_valid(data_valid[d]), .data_take(data_take[d]), .data(data[d]),
      .return_push(return_push[d]), .return_word(return_word[d]), .return_free(return_free[d]));

    sdram_controller #(.REFRESH_INTERVAL(REFRESH_INTERVAL), .READ_CAPTURE(READ_CAPTURE)) controller (
      .clock(sdram_clk), .reset(controller_reset), .hold(controller_hold),
      .ready(ready[d]), .idle(idle[d]), .training_failed(training_failed[d]), .tap(delay_tap[d]),
      .request_valid(command_valid[d]), .request_take(command_take[d]),
      .request_write(command_write[d]), .request_line(command_line[d]),
      .data_valid(data_valid[d]), .data_take(data_take[d]), .data(data[d]),
      .read_free(return_free[d]), .read_push(return_push[d]), .read_word(return_word[d]),
      .activate_request(activate_request[d]), .activate_bank(activate_bank[d]), .activate_row(activate_row[d]),
      .activate_grant(activate_grant[d]),
      .other_request(other_request[d]), .other_command(other_command[d]), .other_address(other_address[d]),
      .other_grant(other_grant[d]),
      .column_valid(column_valid[d]), .column_command(column_command[d]), .column_bank(column_bank[d]),
      .column_address(column_address[d]),
      .mask(mask[d]), .data_next(data_next[d]), .drive_next(drive_next[d]), .data_captured(data_captured[d]),
      .delay_load_n(delay_load_n[d]), .delay_move(delay_move[d]), .delay_direction(delay_direction[d]),
      .underrun(underrun[d]));
  end

  // Report the memory open to the engine once both ports have opened, from their eng_clk registers
  assign memory_open = &port_open;

  sdram_arbiter arbiter (
    .clock(sdram_clk), .reset(controller_reset),
    .activate_request, .activate_bank, .activate_row, .activate_grant,
    .other_request, .other_command, .other_address, .other_grant,
    .column_valid, .column_command, .column_bank, .column_address,
    .address_next, .bank_next, .command_next, .select_n_next, .schedule_error);

endmodule
