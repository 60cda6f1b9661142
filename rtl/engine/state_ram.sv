// Bank state RAM, 8K x 18

module state_ram
  import mantelet_pkg::*;
(
  input  logic        clock,

  input  logic        write_enable,
  input  logic [12:0] write_line,
  input  state_word_t write_word,

  input  logic [12:0] read_line,
  output state_word_t read_word
);

  logic [17:0] block_data [8];
  logic [17:0] block_held [8];
  logic [2:0]  select_read;

  // Split the words over eight 1K x 18 blocks so each maps to one DP16KD with its parity bits.
  for (genvar b = 0; b < 8; b++) begin : block
    state_ram_block ram (
      .clock         (clock),
      .write_enable  (write_enable && write_line[12:10] == 3'(b)),
      .write_address (write_line[9:0]),
      .write_data    (write_word),
      .read_address  (read_line[9:0]),
      .read_data     (block_data[b])
    );
  end

  // Hold the output of the block read and clear the others, so that the pick is an OR of the held
  // words. The clear is the flip-flops' own synchronous reset, and the OR takes fewer LUTs and
  // levels than a multiplexer of eight.
  always_ff @(posedge clock)
    select_read <= read_line[12:10];

  always_ff @(posedge clock)
    for (int b = 0; b < 8; b++)
      if (select_read != 3'(b))
        block_held[b] <= '0;
      else
        block_held[b] <= block_data[b];

  always_comb begin
    read_word = '0;
    for (int b = 0; b < 8; b++)
      read_word = read_word | block_held[b];
  end

endmodule
