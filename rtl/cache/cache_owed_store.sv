// Owed reads of the eight banks

module cache_owed_store
  import engine_pkg::*;
  import cache_core_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,

  input  logic [BANKS-1:0]        push,
  input  owed_entry_t [BANKS-1:0] entry,

  output logic [BANKS-1:0]        pending,
  output logic [BANKS-1:0]        head_valid,
  output owed_entry_t [BANKS-1:0] head,
  input  logic [BANKS-1:0]        pop
);

  localparam int REGION_BITS = $clog2(OWED_REGION);
  localparam int SKID_BITS   = $clog2(OWED_SKID);

  typedef logic [REGION_BITS:0] pointer_t;

  // Each bank's owed reads pass through a skid FIFO, its region of one block RAM and a head
  // register. Pushes come from all banks at once, and the RAM takes one a cycle.
  logic [BANKS-1:0]        skid_pop;
  owed_entry_t [BANKS-1:0] skid_head;

  for (genvar b = 0; b < BANKS; b++) begin : skid
    // The count kept beside the FIFO gives its state a cycle ahead.
    /* verilator lint_off PINCONNECTEMPTY */
    engine_fifo #(.WIDTH($bits(owed_entry_t)), .DEPTH(OWED_SKID)) queue (
      .clock, .reset,
      .write_valid (push[b]),
      .write_data  (entry[b]),
      .read_valid  (),
      .read_ready  (skid_pop[b]),
      .read_data   (skid_head[b])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Keep the counts and pointers, and decide from their next values which banks may move in the
  // next cycle, so the picks start from registers. The region pointers are one bit wider than
  // the index, and a region entry is read no sooner than the third cycle after its merge.
  logic [BANKS-1:0][SKID_BITS:0] skid_count;
  pointer_t [BANKS-1:0]          region_write;
  pointer_t [BANKS-1:0]          region_read;
  logic [BANKS-1:0]              loading;
  logic [BANKS-1:0]              merge_want;
  logic [BANKS-1:0]              fetch_want;
  logic [BANKS-1:0]              merge_pick;
  logic [BANKS-1:0]              fetch_pick;
  logic [2:0]                    merge_last;
  logic [2:0]                    fetch_last;
  logic [2:0]                    merge_bank;
  logic [2:0]                    fetch_bank;
  logic                          fetch_done;
  logic [2:0]                    fetched_bank;

  // Pick one bank to move into the RAM and one to read out of it, in rotation
  assign merge_pick = pick_after(merge_want, merge_last);
  assign fetch_pick = pick_after(fetch_want, fetch_last);
  assign merge_bank = one_hot_index(merge_pick);
  assign fetch_bank = one_hot_index(fetch_pick);

  assign skid_pop = merge_pick;

  // Store from a register and fetch
  logic             store_write;
  logic [2:0]       store_bank;
  logic [REGION_BITS-1:0] store_index;
  owed_entry_t      store_data;
  owed_entry_t      fetched;
  logic             fetch_read;
  logic [2:0]       fetch_read_bank;
  logic [REGION_BITS-1:0] fetch_read_index;

  // Read a cycle after the pick, from registers, to keep the pick off the RAM address
  always_ff @(posedge clock)
    if (reset)
      fetch_read <= 1'b0;
    else
      fetch_read <= fetch_want != '0;

  always_ff @(posedge clock) begin
    fetch_read_bank  <= fetch_bank;
    fetch_read_index <= region_read[fetch_bank][REGION_BITS-1:0];
  end

  always_ff @(posedge clock)
    if (reset)
      store_write <= 1'b0;
    else
      store_write <= merge_want != '0;

  always_ff @(posedge clock) begin
    store_bank  <= merge_bank;
    store_index <= region_write[merge_bank][REGION_BITS-1:0];
    store_data  <= skid_head[merge_bank];
  end

  cache_ram #(.WIDTH($bits(owed_entry_t)), .DEPTH(BANKS * OWED_REGION)) store (
    .clock,
    .write_enable  (store_write),
    .write_address ({store_bank, store_index}),
    .write_data    (store_data),
    .read_enable   (fetch_read),
    .read_address  ({fetch_read_bank, fetch_read_index}),
    .read_data     (fetched)
  );

  always_ff @(posedge clock)
    if (reset) begin
      merge_last   <= '0;
      fetch_last   <= '0;
      fetch_done   <= 1'b0;
      fetched_bank <= '0;
      skid_count   <= '0;
      region_write <= '0;
      region_read  <= '0;
      loading      <= '0;
      head_valid   <= '0;
      merge_want   <= '0;
      fetch_want   <= '0;
    end else begin
      if (merge_want != '0)
        merge_last <= merge_bank;
      if (fetch_want != '0)
        fetch_last <= fetch_bank;
      fetch_done   <= fetch_read;
      fetched_bank <= fetch_read_bank;
      for (int b = 0; b < BANKS; b++) begin
        logic [SKID_BITS:0] count_next;
        pointer_t           write_next;
        pointer_t           read_next;
        logic               head_next;
        logic               loading_next;
        count_next   = skid_count[b] + (SKID_BITS+1)'(push[b]) - (SKID_BITS+1)'(merge_pick[b]);
        write_next   = region_write[b] + pointer_t'(merge_pick[b]);
        read_next    = region_read[b] + pointer_t'(fetch_pick[b]);
        loading_next = fetch_pick[b] || (loading[b] && !(fetch_done && fetched_bank == 3'(b)));
        head_next    = (fetch_done && fetched_bank == 3'(b)) || (head_valid[b] && !pop[b]);
        skid_count[b]   <= count_next;
        region_write[b] <= write_next;
        region_read[b]  <= read_next;
        loading[b]      <= loading_next;
        head_valid[b]   <= head_next;
        merge_want[b]   <= count_next != '0 && write_next != (read_next ^ pointer_t'(OWED_REGION));
        fetch_want[b]   <= !head_next && !loading_next && region_write[b] != read_next;
      end
    end

  always_ff @(posedge clock)
    for (int b = 0; b < BANKS; b++)
      if (fetch_done && fetched_bank == 3'(b))
        head[b] <= fetched;

  always_comb
    for (int b = 0; b < BANKS; b++)
      pending[b] = skid_count[b] != '0 || region_write[b] != region_read[b] || head_valid[b] || loading[b];

`ifndef SYNTHESIS
  // Stop when a skid overflows
  always_ff @(posedge clock)
    if (!reset)
      for (int b = 0; b < BANKS; b++)
        if (skid_count[b] > (SKID_BITS+1)'(OWED_SKID))
          $fatal(1, "cache_owed_store: skid of bank %0d holds %0d entries", b, skid_count[b]);
`endif

endmodule
