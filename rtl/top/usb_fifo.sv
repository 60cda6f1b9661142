// USB synchronous FIFO interface

module usb_fifo (
  input  logic       usb_clk,
  input  logic       usb_reset,
  input  logic       card_reset,

  // bridge pins
  inout  wire  [7:0] usb_d,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,

  // byte streams
  input  logic [2:0] receive_wanted,
  output logic       receive_valid,
  input  logic       receive_ready,
  output logic [7:0] receive_byte,
  input  logic       send_valid,
  output logic       send_ready,
  input  logic [7:0] send_byte
);

  // Register every pin in its I/O cell
  (* syn_useioff *) logic [7:0] data_in;
  (* syn_useioff *) logic       rxf_n;
  (* syn_useioff *) logic       txe_n;
  (* syn_useioff *) logic [7:0] data_out;
  (* syn_useioff *) logic       rd_n = 1'b1;
  (* syn_useioff *) logic       wr_n = 1'b1;
  (* syn_useioff *) logic       oe_n = 1'b1;

  // The output enable stays in the fabric, because the top-bank I/O cells hold no tristate register.
  // The strobes start high, because CLKOUT runs before usb_clk does.
  logic drive = 1'b0;

  assign usb_d    = drive ? data_out : 8'bz;
  assign usb_rd_n = rd_n;
  assign usb_wr_n = wr_n;
  assign usb_oe_n = oe_n;

  always_ff @(posedge usb_clk) begin
    data_in <= usb_d;
    rxf_n   <= usb_rxf_n;
    txe_n   <= usb_txe_n;
  end

  // Keep the strobes as the bridge saw them at the last edge. RD# is low exactly
  // in READ and WR# exactly in WRITE, so the copies follow the state and leave
  // the pin registers free to sit in their I/O cells.
  logic rd_n_at_pin;
  logic wr_n_at_pin;

  logic byte_read;
  logic byte_written;

  assign byte_read    = !rd_n_at_pin && !rxf_n;
  assign byte_written = !wr_n_at_pin && !txe_n;

  // Buffer received bytes
  logic [7:0] buffer [8];
  logic [2:0] buffer_head;
  logic [2:0] buffer_tail;
  logic [3:0] buffer_count;
  logic       buffer_pop;

  assign receive_valid = buffer_count != 0;
  assign receive_byte  = buffer[buffer_head];
  assign buffer_pop    = receive_valid && receive_ready;

  always_ff @(posedge usb_clk) begin
    if (usb_reset) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      if (byte_read) begin
        buffer[buffer_tail] <= data_in;
        buffer_tail <= buffer_tail + 3'd1;
      end
      if (buffer_pop)
        buffer_head <= buffer_head + 3'd1;
      buffer_count <= buffer_count + {3'd0, byte_read} - {3'd0, buffer_pop};
    end
  end

  // Strobe only for bytes that the register bus still wants. RXF# is seen a cycle after the
  // edge at which a strobe lands, so the strobe in flight counts as a byte taken. This keeps
  // the bytes of a later request in the bridge.
  logic [3:0] wanted;
  logic [3:0] bytes_seen;
  logic       start_read;
  logic       keep_reading;

  assign wanted       = {1'b0, receive_wanted};
  assign bytes_seen   = buffer_count + {3'd0, byte_read};
  assign start_read   = wanted > bytes_seen;
  assign keep_reading = wanted > bytes_seen + 4'd1;

  // Run the bus: answers first, then the bytes that the register bus wants
  typedef enum logic [2:0] {IDLE, ENABLE, READ, RELEASE, WRITE, CHECK} bus_state_t;

  bus_state_t state;
  logic [1:0] release_count;

  always_ff @(posedge usb_clk) begin
    rd_n_at_pin <= state != READ;
    wr_n_at_pin <= state != WRITE;
  end

  // Load the data register with each strobe
  logic start_write;

  assign start_write = !usb_reset && send_valid && !txe_n && (state == IDLE || (state == CHECK && wr_n_at_pin));

  always_ff @(posedge usb_clk)
    if (start_write) data_out <= send_byte;

  // Set the strobes high at once in a card reset, because usb_clk may have stopped with the
  // reference and must not run on from its old state when it returns
  always_ff @(posedge usb_clk or posedge card_reset) begin
    if (card_reset) begin
      state         <= IDLE;
      rd_n          <= 1'b1;
      wr_n          <= 1'b1;
      oe_n          <= 1'b1;
      drive         <= 1'b0;
      release_count <= '0;
    end else if (usb_reset) begin
      state         <= IDLE;
      rd_n          <= 1'b1;
      wr_n          <= 1'b1;
      oe_n          <= 1'b1;
      drive         <= 1'b0;
      release_count <= '0;
    end else begin
      case (state)
        IDLE:
          if (send_valid && !txe_n) begin
            state    <= WRITE;
            drive    <= 1'b1;
            wr_n     <= 1'b0;
          end else if (!rxf_n && start_read) begin
            state <= ENABLE;
            oe_n  <= 1'b0;
          end

        // The bridge drives the bus one cycle after OE# and before RD#
        ENABLE: begin
          state <= READ;
          rd_n  <= 1'b0;
        end

        // Stop with the strobe that may take the last wanted byte, and release the bus with it
        READ:
          if (!keep_reading) begin
            state         <= RELEASE;
            rd_n          <= 1'b1;
            oe_n          <= 1'b1;
            release_count <= '0;
          end

        // Leave two cycles for the bridge to release the bus
        RELEASE: begin
          release_count <= release_count + 2'd1;
          if (release_count == 2'd1)
            state <= IDLE;
        end

        // Strobe one byte, then check that the bridge took it
        WRITE: begin
          wr_n  <= 1'b1;
          state <= CHECK;
        end

        CHECK:
          if (!wr_n_at_pin) begin
            // wait for the edge at which the strobe reached the bridge
          end else if (send_valid && !txe_n) begin
            state    <= WRITE;
            wr_n     <= 1'b0;
          end else if (!send_valid) begin
            state <= IDLE;
            drive <= 1'b0;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

  assign send_ready = byte_written;

endmodule
