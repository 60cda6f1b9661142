// Cache block RAM, one write port and one read port

module cache_ram #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4096,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clock,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  // The read data holds while read_enable is low, which stalls the stage behind it. No reader
  // uses a word read in the edge that writes its address, so the collision logic is left out.
  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clock) begin
    if (write_enable)
      memory[write_address] <= write_data;
    if (read_enable)
      read_data <= memory[read_address];
  end

endmodule
