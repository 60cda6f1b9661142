// Host read grants

module host_read_grant #(
  parameter int PLACES = 2
) (
  input  logic       clock,
  input  logic       reset,

  // per bank, device = bank mod 2
  input  logic [7:0] ask,
  input  logic [7:0] bank_free,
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

  // Keep the asking banks of each device in the order of their asks. Slot i of device d is bank
  // 2i + d, and order[d][i][j] says that slot i asked before slot j. A bank that starts to ask is
  // placed after the others at once, so that the pick in the same cycle sees the new order.
  logic [7:0]           outstanding;
  logic [7:0]           waiting;
  logic [7:0]           seen;
  logic [7:0]           fresh;
  logic [1:0][3:0][3:0] older;
  logic [1:0][3:0][3:0] order;

  assign waiting = ask_q & ~outstanding;
  assign fresh   = waiting & ~seen;

  always_comb
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++)
          if (fresh[2 * i + d] && fresh[2 * j + d])
            order[d][i][j] = i < j;
          else if (fresh[2 * i + d] || fresh[2 * j + d])
            order[d][i][j] = fresh[2 * j + d];
          else
            order[d][i][j] = older[d][i][j];

  always_ff @(posedge clock) begin
    seen  <= reset ? '0 : waiting;
    older <= order;
  end

  // Grant the oldest asking bank of each device that has room in its own queue, so that a bank
  // whose queue is full holds no place that another bank could use
  logic [1:0] room;
  logic [7:0] candidate;
  logic [7:0] pick;
  logic [1:0] granted;

  always_comb begin
    for (int b = 0; b < 8; b++)
      candidate[b] = waiting[b] && bank_free[b] && room[b % 2];
    for (int d = 0; d < 2; d++)
      for (int j = 0; j < 4; j++) begin
        pick[2 * j + d] = candidate[2 * j + d];
        for (int i = 0; i < 4; i++)
          if (i != j && candidate[2 * i + d] && order[d][i][j])
            pick[2 * j + d] = 1'b0;
      end
    granted[0] = pick[0] || pick[2] || pick[4] || pick[6];
    granted[1] = pick[1] || pick[3] || pick[5] || pick[7];
  end

  // Count the places that each device's grants hold, from the grant to the read's last chunk.
  // A place is counted from the pick, so a read in flight between its pass and its queue is
  // never missed.
  logic [1:0][2:0] places;
  logic [1:0][2:0] places_next;

  always_comb
    for (int d = 0; d < 2; d++) begin
      places_next[d] = places[d] + 3'(granted[d]);
      for (int slot = 0; slot < 4; slot++)
        places_next[d] = places_next[d] - 3'(finish[2 * slot + d]);
    end

  always_ff @(posedge clock)
    if (reset) begin
      grant       <= '0;
      outstanding <= '0;
      places      <= '0;
      room        <= '0;
    end else begin
      grant       <= pick;
      outstanding <= (outstanding | pick) & ~arrive;
      places      <= places_next;
      for (int d = 0; d < 2; d++)
        room[d] <= places_next[d] < 3'(PLACES);
    end

`ifndef SYNTHESIS
  // Stop on a host read without its grant, a place given back twice, or two grants of a device
  always_ff @(posedge clock)
    if (!reset) begin
      for (int d = 0; d < 2; d++)
        if ($countones({pick[d + 6], pick[d + 4], pick[d + 2], pick[d]}) > 1)
          $fatal(1, "host_read_grant: %0d banks of device %0d granted in one cycle", $countones(pick), d);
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
