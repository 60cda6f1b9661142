// Gray-pointer asynchronous FIFO

module cdc_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  parameter bit BLOCK_RAM = 1'b0,
  parameter bit FETCH_AHEAD = 1'b1,
  parameter bit WRITE_REGISTERED = 1'b0,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                  write_clock,
  input  logic                  write_reset,
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [WIDTH-1:0]      write_data,
  output logic [ADDRESS_BITS:0] write_free,

  input  logic                  read_clock,
  input  logic                  read_reset,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data
);

  typedef logic [ADDRESS_BITS:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    for (int i = 0; i <= ADDRESS_BITS; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // Reset handshake
  //
  // The write side leads every reset. A reset on the read side asks for one. Each side clears its
  // own pointer while it is held, and the write side is released only after the read side has
  // seen the request and let it go, so both pointers are zero before either side moves.
  logic write_request;
  logic write_hold;
  logic read_wants;
  logic read_acknowledge;
  logic read_wants_seen;
  logic read_acknowledge_seen;
  logic write_request_seen;
  logic read_hold;

  always_ff @(posedge write_clock)
    if (write_reset || (!write_hold && read_wants_seen)) begin
      write_request <= 1'b1;
      write_hold    <= 1'b1;
    end else if (write_request) begin
      if (read_acknowledge_seen) write_request <= 1'b0;
    end else if (write_hold && !read_acknowledge_seen) begin
      write_hold <= 1'b0;
    end

  always_ff @(posedge read_clock) begin
    read_acknowledge <= write_request_seen;
    if (read_reset) read_wants <= 1'b1;
    else if (read_acknowledge) read_wants <= 1'b0;
  end

  // Register the hold, because it gates the take that selects the RAM word. A request from the
  // write side then holds the read side one cycle later, which only lengthens the synchronizer
  // delay that the handshake already allows for.
  logic hold_registered;

  always_ff @(posedge read_clock)
    hold_registered <= read_reset | read_wants | write_request_seen | read_acknowledge;

  assign read_hold = read_reset | hold_registered;

  cdc_bit_sync request_to_read (.clock(read_clock), .in(write_request), .out(write_request_seen));
  cdc_bit_sync acknowledge_to_write (.clock(write_clock), .in(read_acknowledge), .out(read_acknowledge_seen));
  cdc_bit_sync wants_to_write (.clock(write_clock), .in(read_wants), .out(read_wants_seen));

  // Write pointer
  //
  // The next pointer and its Gray code are kept ready, and full is registered from the read
  // pointer of the previous cycle, so the take signal only selects between registers.
  pointer_t write_pointer, write_gray, write_pointer_next, write_gray_next;
  pointer_t read_gray_seen, read_pointer_seen;
  pointer_t read_gray, read_pointer_next, read_gray_next, write_gray_seen;
  logic     write_full;
  logic     write_take;
  logic     read_take;

  function automatic logic is_full(input pointer_t write_code, input pointer_t read_code);
    return write_code == {~read_code[ADDRESS_BITS:ADDRESS_BITS-1], read_code[ADDRESS_BITS-2:0]};
  endfunction

  cdc_bit_sync #(.WIDTH(ADDRESS_BITS + 1)) read_to_write (
    .clock(write_clock), .in(read_gray), .out(read_gray_seen));

  assign write_ready = !write_reset && !write_hold && !write_full;

  (* keep *) logic full_if_take, full_if_stay;
  assign full_if_take = is_full(write_gray_next, read_gray_seen);
  assign full_if_stay = is_full(write_gray, read_gray_seen);
  assign write_take = write_valid && write_ready;

  always_ff @(posedge write_clock)
    if (write_hold) begin
      write_pointer      <= '0;
      write_gray         <= '0;
      write_pointer_next <= pointer_t'(1);
      write_gray_next    <= to_gray(pointer_t'(1));
      write_full         <= 1'b1;
    end else if (write_take) begin
      write_pointer      <= write_pointer_next;
      write_gray         <= write_gray_next;
      write_pointer_next <= write_pointer_next + 1'b1;
      write_gray_next    <= to_gray(write_pointer_next + 1'b1);
      write_full         <= full_if_take;
    end else begin
      write_full         <= full_if_stay;
    end

  // Count the free entries from registered pointers. The count lags by a cycle and can be one
  // too high, so a user that stops on it must leave that margin.
  always_ff @(posedge write_clock) begin
    read_pointer_seen <= from_gray(read_gray_seen);
    write_free        <= write_hold ? '0 : pointer_t'(DEPTH) - (write_pointer - read_pointer_seen);
  end

  // Storage write port
  //
  // A registered port writes the word a cycle after its take, so the pointer that the read side
  // sees is published from a register a cycle after the take as well, and a word is always in the
  // RAM before its pointer leaves. The published pointer clears with the hold, in the same cycle
  // as the pointer itself, so a reset never shows the read side an entry that was not written.
  logic                    store;
  logic [ADDRESS_BITS-1:0] store_address;
  logic [WIDTH-1:0]        store_data;
  pointer_t                write_gray_published;

  if (WRITE_REGISTERED) begin : registered_write
    always_ff @(posedge write_clock) begin
      store         <= write_take;
      store_address <= write_pointer[ADDRESS_BITS-1:0];
      store_data    <= write_data;
      if (write_hold) write_gray_published <= '0;
      else write_gray_published <= write_gray;
    end
  end else begin : direct_write
    assign store                = write_take;
    assign store_address        = write_pointer[ADDRESS_BITS-1:0];
    assign store_data           = write_data;
    assign write_gray_published = write_gray;
  end

  // Read pointer
  cdc_bit_sync #(.WIDTH(ADDRESS_BITS + 1)) write_to_read (
    .clock(read_clock), .in(write_gray_published), .out(write_gray_seen));

  // Write the take as one function of four registers, so that it is one LUT
  (* keep *) logic empty_if_take, empty_if_stay;
  assign empty_if_take = read_gray_next == write_gray_seen;
  assign empty_if_stay = read_gray == write_gray_seen;

  // Keep the stop of the read side in one register, so that the take is one LUT
  logic read_stopped;
  always_ff @(posedge read_clock)
    read_stopped <= read_reset | read_wants | write_request_seen | read_acknowledge |
                    (!read_hold && (read_take ? empty_if_take : empty_if_stay)) | read_hold;

  assign read_valid = !read_reset && !read_stopped;
  (* keep *) logic read_take_kept;
  assign read_take_kept = !read_reset && !read_stopped && read_ready;
  assign read_take  = read_take_kept;

  always_ff @(posedge read_clock)
    if (read_hold) begin
      read_gray         <= '0;
      read_pointer_next <= pointer_t'(1);
      read_gray_next    <= to_gray(pointer_t'(1));
    end else if (read_take) begin
      read_gray         <= read_gray_next;
      read_pointer_next <= read_pointer_next + 1'b1;
      read_gray_next    <= to_gray(read_pointer_next + 1'b1);
    end

  // Storage
  //
  // The read port is addressed with the pointer that the read side will hold next, so its
  // registered output always holds the head entry. A word written while the FIFO looked empty
  // is read again every cycle and is settled long before its write pointer reaches the read side.

  generate
    if (BLOCK_RAM || !FETCH_AHEAD) begin : direct
      logic [ADDRESS_BITS-1:0] read_position;
      logic [ADDRESS_BITS-1:0] read_address;
      logic [WIDTH-1:0]        read_word;

      always_ff @(posedge read_clock)
        if (read_hold) read_position <= '0;
        else if (read_take) read_position <= read_pointer_next[ADDRESS_BITS-1:0];

      assign read_address = read_take ? read_pointer_next[ADDRESS_BITS-1:0] : read_position;

      if (BLOCK_RAM) begin : block
        (* ram_style = "block" *) logic [WIDTH-1:0] storage [DEPTH];
        always_ff @(posedge write_clock)
          if (store) storage[store_address] <= store_data;
        always_ff @(posedge read_clock)
          read_word <= storage[read_address];
      end else begin : single
        // Select the read address with the take, which puts the take ahead of the RAM read.
        // Only a user with time to spare in its read clock can take this.
        (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [DEPTH];
        always_ff @(posedge write_clock)
          if (store) storage[store_address] <= store_data;
        always_ff @(posedge read_clock)
          read_word <= storage[read_address];
      end

      assign read_data = read_word;
    end else begin : distributed
      // Keep one copy of the RAM and fetch up to two words ahead of the take into the head
      // (read_data) and a spare register, from a registered address. The take then only enables
      // the head, and the read pointer that the write side sees still moves with the take, so
      // both registers hold entries that the write side cannot yet overwrite.
      (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [DEPTH];
      logic [ADDRESS_BITS-1:0] fetch_position;
      logic [WIDTH-1:0]        fetched;
      logic [WIDTH-1:0]        spare;
      logic                    spare_loaded;
      logic                    fetch;

      always_ff @(posedge write_clock)
        if (store) storage[store_address] <= store_data;

      assign fetched = storage[fetch_position];

      // Fetch the entry behind the head, or the head itself while the read side is stopped.
      // A stopped read side outside a hold has no word in the head, so the stop stands for an
      // empty head here.
      assign fetch = !read_hold && !spare_loaded && (read_stopped ? !empty_if_stay : !empty_if_take);

      always_ff @(posedge read_clock)
        if (read_hold) begin
          fetch_position <= '0;
          spare_loaded   <= 1'b0;
        end else begin
          if (fetch) fetch_position <= fetch_position + 1'b1;
          spare_loaded <= spare_loaded ? !read_take : fetch && !read_stopped && !read_take;
        end

      // Load the head on a take or while it is empty, and the spare while it is empty
      always_ff @(posedge read_clock) begin
        if (read_take || read_stopped) read_data <= spare_loaded ? spare : fetched;
        if (!spare_loaded) spare <= fetched;
      end
    end
  endgenerate

endmodule
