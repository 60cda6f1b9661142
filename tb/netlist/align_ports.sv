// Lane alignment with packed ports

module align_ports (
  input  logic         rx_clk,
  input  logic         reset,
  input  logic [63:0]  lane_nibbles,
  output logic         flit_valid,
  output logic [127:0] flit,
  output logic [223:0] flit_crc_parts,
  output logic [15:0]  flit_marker,
  output logic [15:0]  flit_untrained,
  output logic [15:0]  flit_trained,
  output logic         trained,
  output logic [3:0]   lane_spread,
  output logic [3:0]   lane_skew,
  output logic         skew_refused
);

  logic [15:0] crc_part [2:15];

  link_align align (
    .rx_clk, .reset, .lane_nibbles, .flit_valid, .flit, .flit_crc_part(crc_part),
    .flit_marker, .flit_untrained, .flit_trained, .trained, .lane_spread, .lane_skew, .skew_refused);

  for (genvar lane = 2; lane < 16; lane++) begin : parts
    assign flit_crc_parts[16 * (lane - 2) +: 16] = crc_part[lane];
  end

endmodule
