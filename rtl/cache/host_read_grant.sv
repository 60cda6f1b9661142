// Host read grants

module host_read_grant #(
  parameter int PLACES = 2
) (
  input  logic       clock,
  input  logic       reset,

  // per bank, device = bank mod 2
  input  logic [7:0] ask,
  input  logic [7:0] arrive,
  input  logic [7:0] finish,
  output logic [7:0] grant
);

  // Register the asks, which come from the banks across the die
  logic [7:0] ask_q;

  always_ff @(posedge clock)
    if (reset)
      ask_q <= '0;
    else
      ask_q <= ask;

  // Pick one asking bank a device, the first after the last one picked
  logic [7:0]      outstanding;
  logic [1:0]      room;
  logic [1:0][1:0] last;
  logic [1:0]      found;
  logic [1:0][1:0] found_slot;
  logic [7:0]      pick;

  always_comb begin
    found      = '0;
    found_slot = last;
    for (int d = 0; d < 2; d++)
      for (int step = 4; step >= 1; step--) begin
        automatic logic [1:0] slot = last[d] + 2'(step);
        if (ask_q[2 * int'(slot) + d] && !outstanding[2 * int'(slot) + d]) begin
          found[d]      = 1'b1;
          found_slot[d] = slot;
        end
      end
    for (int b = 0; b < 8; b++)
      pick[b] = room[b % 2] && found[b % 2] && found_slot[b % 2] == 2'(b / 2);
  end

  // Count the places that each device's grants hold, from the grant to the read's last chunk.
  // A place is counted from the pick, so a read in flight between its pass and its queue is
  // never missed.
  logic [1:0][2:0] places;
  logic [1:0][2:0] places_next;

  always_comb
    for (int d = 0; d < 2; d++) begin
      places_next[d] = places[d] + 3'(room[d] && found[d]);
      for (int slot = 0; slot < 4; slot++)
        places_next[d] = places_next[d] - 3'(finish[2 * slot + d]);
    end

  always_ff @(posedge clock)
    if (reset) begin
      grant       <= '0;
      outstanding <= '0;
      places      <= '0;
      room        <= '0;
      last        <= '0;
    end else begin
      grant       <= pick;
      outstanding <= (outstanding | pick) & ~arrive;
      places      <= places_next;
      for (int d = 0; d < 2; d++) begin
        room[d] <= places_next[d] < 3'(PLACES);
        if (room[d] && found[d])
          last[d] <= found_slot[d];
      end
    end

`ifndef SYNTHESIS
  // Stop on a host read without its grant, or a place given back twice
  always_ff @(posedge clock)
    if (!reset) begin
      for (int b = 0; b < 8; b++)
        if (arrive[b] && !outstanding[b])
          $fatal(1, "host_read_grant: a host read of bank %0d arrives without a grant", b);
      for (int d = 0; d < 2; d++) begin
        if (places_next[d] > 3'(PLACES))
          $fatal(1, "host_read_grant: device %0d counts %0d places of %0d", d, places_next[d], PLACES);
      end
    end
`endif

endmodule
