// Engine-side registers

module engine_registers (
  input  logic        eng_clk,
  input  logic        card_reset,
  input  logic        responder_reset,

  // access crossing from usb_clk
  input  logic        access_request,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_data,
  output logic        access_acknowledge,
  output logic [31:0] access_read_data,

  // control
  input  logic        threads_stop,
  output logic [2:0]  control,
  output logic [31:0] seed [8],
  output logic [23:0] mix [8],
  output logic [31:0] lines [8],

  // link figures
  input  logic [31:0] link_status,
  input  logic [31:0] rx_flits,
  input  logic [31:0] rx_crc_errors,
  input  logic [31:0] rx_refused,
  input  logic [31:0] tx_replays,
  input  logic [31:0] link_resets,
  input  logic [31:0] snoops_answered,
  input  logic [15:0] snoop_latency_max,
  input  logic [7:0][31:0] operations_done,

  // snoop-current request
  input  logic [31:0] current_switch,
  input  logic [31:0] current_forwards,
  input  logic [31:0] current_reads,

  // log
  output logic        log_pop,
  input  logic [31:0] log_pop_word,
  output logic        log_clear,
  input  logic [8:0]  log_entry_count,
  input  logic [31:0] log_lost_count,
  input  logic [31:0] class_count [1:8]
);

  // Take a request only after it has been seen low, so that one left over from a reset is never served
  logic request_level;
  logic armed;
  logic serve;

  cdc_bit_sync request_sync (.clock(eng_clk), .in(access_request), .out(request_level));

  always_ff @(posedge eng_clk) begin
    if (responder_reset) begin
      armed              <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      if (!request_level)
        armed <= 1'b1;
      if (serve)
        access_acknowledge <= 1'b1;
      else if (!request_level)
        access_acknowledge <= 1'b0;
    end
  end

  assign serve = request_level && armed && !access_acknowledge && !responder_reset;

  // Decode the register read
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    casez (access_address)
      16'h0002: read_value = {29'd0, control};
      16'h0008, 16'h0009, 16'h000A, 16'h000B,
      16'h000C, 16'h000D, 16'h000E, 16'h000F:
        read_value = seed[access_address[2:0]];
      16'h0010, 16'h0011, 16'h0012, 16'h0013,
      16'h0014, 16'h0015, 16'h0016, 16'h0017:
        read_value = {8'd0, mix[access_address[2:0]]};
      16'h0018, 16'h0019, 16'h001A, 16'h001B,
      16'h001C, 16'h001D, 16'h001E, 16'h001F:
        read_value = lines[access_address[2:0]];
      16'h0020: read_value = link_status;
      16'h0021: read_value = rx_flits;
      16'h0022: read_value = rx_crc_errors;
      16'h0023: read_value = rx_refused;
      16'h0024: read_value = tx_replays;
      16'h0025: read_value = link_resets;
      16'h0026: read_value = snoops_answered;
      16'h0027: read_value = {16'd0, snoop_latency_max};
      16'h0028: read_value = current_switch;
      16'h0029: read_value = current_forwards;
      16'h002A: read_value = current_reads;
      16'h0031, 16'h0032, 16'h0033, 16'h0034,
      16'h0035, 16'h0036, 16'h0037, 16'h0038:
        read_value = class_count[access_address[3:0]];
      16'h0040: read_value = {23'd0, log_entry_count};
      16'h0041: read_value = log_lost_count;
      16'h0042: read_value = log_pop_word;
      16'h0060, 16'h0061, 16'h0062, 16'h0063,
      16'h0064, 16'h0065, 16'h0066, 16'h0067:
        read_value = operations_done[access_address[2:0]];
      default:  read_value = 32'd0;
    endcase
  end

  // Serve the access and hold its answer until the request drops
  always_ff @(posedge eng_clk) begin
    if (serve)
      access_read_data <= access_write ? 32'd0 : read_value;
  end

  assign log_pop   = serve && !access_write && access_address == 16'h0042;
  assign log_clear = serve && access_write && access_address == 16'h0043 && access_data[0];

  // Write the stored registers
  always_ff @(posedge eng_clk) begin
    if (card_reset) begin
      control <= '0;
      for (int t = 0; t < 8; t++) begin
        seed[t]  <= '0;
        mix[t]   <= '0;
        lines[t] <= '0;
      end
    end else begin
      if (threads_stop)
        control[0] <= 1'b0;

      if (serve && access_write) begin
        casez (access_address)
          16'h0002: control <= access_data[2:0];
          16'b0000_0000_0000_1???: seed[access_address[2:0]] <= access_data;
          16'b0000_0000_0001_0???: mix[access_address[2:0]] <= access_data[23:0];
          16'b0000_0000_0001_1???: lines[access_address[2:0]] <= access_data;
          default: ;
        endcase
      end
    end
  end

endmodule
