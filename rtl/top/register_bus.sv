// Register bus

module register_bus #(
  parameter int TIMEOUT_CYCLES = 256
) (
  input  logic        usb_clk,
  input  logic        usb_reset,
  input  logic        card_reset,

  // byte streams from and to the USB FIFO
  output logic [2:0]  receive_wanted,
  input  logic        receive_valid,
  output logic        receive_ready,
  input  logic [7:0]  receive_byte,
  output logic        send_valid,
  input  logic        send_ready,
  output logic [7:0]  send_byte,

  // access crossing to eng_clk
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,

  // status, already in usb_clk
  input  logic        link_up,
  input  logic        quiescing,
  input  logic        sweeping,
  input  logic        sdram_initialising,
  input  logic        reference_lost,
  input  logic        lock_lost,

  // traces and SDRAM training, already in usb_clk
  input  logic         trace_frozen,
  input  logic [9:0]   trace_rx_position,
  input  logic [9:0]   trace_tx_position,
  output logic [12:0]  trace_select,
  input  logic [143:0] trace_data,
  input  logic [15:0]  sdram_training,

  // sticky cause clear, crossing to the oscillator
  output logic        clear_request,
  output logic [1:0]  clear_mask,
  input  logic        clear_acknowledge,

  // reset requests
  output logic        card_request,
  output logic        link_request = 1'b0,
  output logic        engine_request = 1'b0,
  output logic        sdram_request = 1'b0,
  output logic        usb_request
);

  localparam logic [7:0] COMMAND_READ  = 8'h52;
  localparam logic [7:0] COMMAND_WRITE = 8'h57;

  localparam logic [7:0] STATUS_DONE     = 8'h00;
  localparam logic [7:0] STATUS_TIMEOUT  = 8'h01;
  localparam logic [7:0] STATUS_ABSENT   = 8'h02;
  localparam logic [7:0] STATUS_UNKNOWN  = 8'h03;

  localparam logic [31:0] IDENTITY      = 32'h4D4E544C;
  localparam logic [31:0] MAP_VERSION   = 32'd3;

  typedef enum logic [2:0] {COMMAND, COLLECT, EXECUTE, CROSS, ANSWER} phase_t;

  phase_t      phase;
  logic        write;
  logic [2:0]  bytes_left;
  logic [47:0] request_bytes;
  logic        discarding;

  // Decode the register domain
  typedef enum logic [1:0] {LOCAL, ENGINE, ABSENT} place_t;

  function automatic place_t place_of(input logic [15:0] address);
    if (address == 16'h0000 || address == 16'h0001 || address == 16'h0003 || address == 16'h0004
        || (address >= 16'h0050 && address <= 16'h0056) || address == 16'h0068)
      return LOCAL;
    if (address == 16'h0002 || (address >= 16'h0008 && address <= 16'h002A)
        || (address >= 16'h0031 && address <= 16'h0038)
        || (address >= 16'h0040 && address <= 16'h0043)
        || (address >= 16'h0060 && address <= 16'h0067))
      return ENGINE;
    return ABSENT;
  endfunction

  // Track the crossing
  logic acknowledge_seen;
  logic clear_seen;

  cdc_bit_sync acknowledge_sync (.clock(usb_clk), .in(access_acknowledge), .out(acknowledge_seen));
  cdc_bit_sync clear_sync (.clock(usb_clk), .in(clear_acknowledge), .out(clear_seen));

  logic [$clog2(TIMEOUT_CYCLES+1)-1:0] wait_count;

  // Sample the engine's read data into a register with no logic in front of it. The engine holds
  // the data from its acknowledge until the request drops, so the sample is settled by the time the
  // acknowledge has passed its synchronizer, and the routed check sees the crossing alone.
  logic [31:0] read_sample;

  always_ff @(posedge usb_clk)
    read_sample <= access_read_data;

  // Answer bytes
  logic [7:0]  answer_status;
  logic [31:0] answer_value;
  logic [2:0]  answer_index;
  logic [2:0]  answer_length;
  logic [4:0]  reset_bits;

  logic [31:0] status_value;

  assign status_value = {19'd0, 3'd0, lock_lost, reference_lost, 4'd0,
                         sdram_initialising, sweeping, quiescing, link_up};

  assign receive_ready = phase == COMMAND || phase == COLLECT;

  // Ask for the bytes of the request being collected, and none beyond them
  always_comb begin
    case (phase)
      COMMAND: receive_wanted = 3'd1;
      COLLECT: receive_wanted = bytes_left;
      default: receive_wanted = 3'd0;
    endcase
  end

  always_comb begin
    case (answer_index)
      3'd0:    send_byte = answer_status;
      3'd1:    send_byte = answer_value[31:24];
      3'd2:    send_byte = answer_value[23:16];
      3'd3:    send_byte = answer_value[15:8];
      default: send_byte = answer_value[7:0];
    endcase
  end

  assign send_valid = phase == ANSWER;

  logic answer_sent;

  assign answer_sent = phase == ANSWER && send_ready && answer_index == answer_length - 3'd1;

  // Hold the card request until the card reset arrives. A USB reset in the same write must not
  // clear it, because the reference monitor samples it on a slower clock.
  always_ff @(posedge usb_clk) begin
    if (card_reset)
      card_request <= 1'b0;
    else if (answer_sent && reset_bits[0])
      card_request <= 1'b1;
  end

  always_ff @(posedge usb_clk) begin
    if (usb_reset) begin
      phase          <= COMMAND;
      discarding     <= 1'b0;
      access_request <= 1'b0;
      clear_request  <= 1'b0;
      clear_mask     <= '0;
      link_request   <= 1'b0;
      engine_request <= 1'b0;
      sdram_request  <= 1'b0;
      usb_request    <= 1'b0;
      reset_bits     <= '0;
      answer_index   <= '0;
      trace_select   <= '0;
    end else begin
      link_request   <= 1'b0;
      engine_request <= 1'b0;
      sdram_request  <= 1'b0;
      usb_request    <= 1'b0;

      // Drop the clear once the oscillator side has taken it
      if (clear_seen)
        clear_request <= 1'b0;

      case (phase)
        // Take a command byte, or skip bytes after an unknown one
        COMMAND:
          if (receive_valid) begin
            if (receive_byte == COMMAND_READ || receive_byte == COMMAND_WRITE) begin
              discarding <= 1'b0;
              write      <= receive_byte == COMMAND_WRITE;
              bytes_left <= receive_byte == COMMAND_WRITE ? 3'd6 : 3'd2;
              phase      <= COLLECT;
            end else if (!discarding) begin
              discarding    <= 1'b1;
              answer_status <= STATUS_UNKNOWN;
              answer_value  <= '0;
              answer_length <= 3'd1;
              answer_index  <= '0;
              reset_bits    <= '0;
              phase         <= ANSWER;
            end
          end

        // Shift in the address and value, high byte first
        COLLECT:
          if (receive_valid) begin
            request_bytes <= {request_bytes[39:0], receive_byte};
            bytes_left    <= bytes_left - 3'd1;
            if (bytes_left == 3'd1)
              phase <= EXECUTE;
          end

        EXECUTE: begin
          access_write   <= write;
          access_address <= write ? request_bytes[47:32] : request_bytes[15:0];
          access_data    <= write ? request_bytes[31:0] : 32'd0;
          answer_value   <= '0;
          answer_length  <= write ? 3'd1 : 3'd5;
          answer_index   <= '0;
          reset_bits     <= '0;
          wait_count     <= '0;

          case (place_of(write ? request_bytes[47:32] : request_bytes[15:0]))
            LOCAL: begin
              answer_status <= STATUS_DONE;
              phase         <= ANSWER;
              case (write ? request_bytes[47:32] : request_bytes[15:0])
                16'h0000: if (!write) answer_value <= IDENTITY;
                16'h0001: if (!write) answer_value <= MAP_VERSION;
                16'h0003: if (write) begin
                  reset_bits     <= request_bytes[4:0];
                  link_request   <= request_bytes[1];
                  engine_request <= request_bytes[2];
                  sdram_request  <= request_bytes[3];
                end
                16'h0050: if (!write) answer_value <= {6'd0, trace_rx_position, 2'd0, trace_tx_position, 3'd0, trace_frozen};
                16'h0051:
                  if (write)
                    trace_select <= request_bytes[12:0];
                  else
                    answer_value <= {19'd0, trace_select};
                16'h0052: if (!write) answer_value <= trace_data[143:112];
                16'h0053: if (!write) answer_value <= trace_data[111:80];
                16'h0054: if (!write) answer_value <= trace_data[79:48];
                16'h0055: if (!write) answer_value <= trace_data[47:16];
                16'h0056: if (!write) answer_value <= {16'd0, trace_data[15:0]};
                16'h0068: if (!write) answer_value <= {14'd0, sdram_training[15:14], 1'b0, sdram_training[13:7],
                                                       1'b0, sdram_training[6:0]};
                16'h0004: if (!write) begin
                  answer_value <= status_value;
                  if (!clear_request && !clear_seen && (reference_lost || lock_lost)) begin
                    clear_request <= 1'b1;
                    clear_mask    <= {lock_lost, reference_lost};
                  end
                end
                default: ;
              endcase
            end
            ENGINE:
              phase <= CROSS;
            default: begin
              answer_status <= STATUS_ABSENT;
              phase         <= ANSWER;
            end
          endcase
        end

        // Wait for the engine side, or give up after the time-out
        CROSS: begin
          wait_count <= wait_count + 1'b1;
          if (!access_request && !acknowledge_seen)
            access_request <= 1'b1;
          if (access_request && acknowledge_seen) begin
            access_request <= 1'b0;
            answer_value   <= access_write ? 32'd0 : read_sample;
            answer_status  <= STATUS_DONE;
            phase          <= ANSWER;
          end else if (wait_count == TIMEOUT_CYCLES[$bits(wait_count)-1:0] - 1'b1) begin
            access_request <= 1'b0;
            answer_status  <= STATUS_TIMEOUT;
            phase          <= ANSWER;
          end
        end

        // Send the status byte and, for a read, the value, then start the resets that would
        // have cut off their own answer
        ANSWER:
          if (answer_sent) begin
            usb_request <= reset_bits[4];
            phase       <= COMMAND;
          end else if (send_ready)
            answer_index <= answer_index + 3'd1;

        default:
          phase <= COMMAND;
      endcase
    end
  end

endmodule
