# Link clocks at full size, fifth link round

The fifth full-size run record (tree 53dd547) names four link paths that keep `rx_clk` and `tx_clk`
below 150 MHz at full size. This round cuts each of them in the RTL. No full-size place and route was
made on the new tree, so the routed figures of these paths at full size are not known yet. The
out-of-context runs below are `make link-ooc-seeds` on seeds 1 to 3 (yosys 0.69, `synth_ecp5
-nowidelut`, nextpnr-ecp5 0.11.1 `--85k --package CABGA756 --speed 8 --out-of-context`, 200 MHz on
both link clocks and 120 MHz on `eng_clk`).

## Cause

```
rx, regions 1:  link.receive.window_position -> window_full LUTs (3,66) -> 3.14 ns route
                -> carry chain and three LUTs (5,15) -> stopped.LSR (14,16)             8.07 ns
rx, free 1:     link.rx_card_reset.destination_reset (107,6) -> 3.49 ns route
                -> flit_fifo.write_full -> write_take -> block RAM address (49,70)      7.46 ns
tx, free 2:     link.tx_card_reset.destination_reset (25,4) -> 6.55 ns route
                -> response_freed_last.LSR (119,62)                                      7.23 ns
tx, regions 1:  link.transmit.last_new_answer -> turn_data_last -> new_data -> answer_slot0
                -> take_answers -> ready_two -> slot1_source -> take_completions
                -> completion_pop, ten LUT levels                                        6.92 ns
rx, free 2:     link.receive.align.aligned_marker -> all_marker, four LUT levels
                -> align.state.CE                                                        6.39 ns
```

The error window compared its count, less the leaving bit, with 16 through a carry chain in front of
the stop register, and the receive region is a strip 55 rows tall. Each link clock had one reset
register at the end of its handshake, driving about 330 (receive) and 400 (transmit) inputs along its
whole strip, among them ready terms of the crossing FIFOs. The composer formed the turn, the data
choice, the answer slots and the message slots one after another in the cycle before the boundary.

## Fix

- The error window registers its limit test a cycle ahead. The count, the full flag and the leaving
  bit change only at a step, and a step comes at most every second cycle, so the test is exact at the
  next step and the stop reads three registers. The simulation stops if two steps come in
  consecutive cycles. The stop still comes in the cycle after the seventeenth error, as before.
- Each link clock has one reset copy per consumer group, beside its logic, all one stage after the
  handshake: lane logic, counters, crossings and the flit FIFO's write side in `rx_clk`, and lane
  logic, the answer queue, the other queues, the event and credit logic, the composer and the status
  counters in `tx_clk`, plus a copy of `rx_reset` for the event FIFO's write side. Every consumer of
  one link clock, the lane reset included, leaves the card reset in the same cycle.
- The composer loads its data choice in the boundary cycle from the values that its inputs are about
  to load, once for each value of the ready flag, and the slot terms are written flat. The pops test
  only the clear half of the new-flit test, because a pop or a credit implies that something waits. No
  cycle is added, so the snoop latency budget keeps its figures.
- The alignment loads its all-lanes marker test beside the lane flags, from the same choice.
- The alignment's skew load enable, which reaches the skew registers of all 16 lanes, is a kept
  signal of its own. Receive seed 3 had run from the state registers through four merged LUT levels
  into those enables (5.38 ns) before this change.

## Results

Before is main at commit 7402c57 (seeds 1 and 2 only). The receive middle column is commit db1d710,
before the skew load change, and the transmit middle column is the first composer change, with the
whole data choice precomputed and the new-flit test in one piece. After is commit 9a59c3c.

| Seed | Receive before (MHz) | Receive, db1d710 | Receive after | Transmit before | Transmit, first composer change | Transmit after |
|---|---|---|---|---|---|---|
| 1 | 201.33 | 214.68 | 215.80 | 206.40 | 202.27 | 192.64 |
| 2 | 202.06 | 207.08 | 193.91 | 207.81 | 196.39 | 214.13 |
| 3 | not run | 185.80 | 204.29 | not run | not run | 214.22 |

The worst paths after the change:

```
receive seed 1:  lane_reset -> act_start                                      4.63 ns, 3.34 ns routing
receive seed 2:  align.marker_slot -> align.early_byte, five LUT levels       5.16 ns, 3.86 ns routing
receive seed 3:  align.marker_slot -> align.early_byte, five LUT levels       4.90 ns, 3.60 ns routing
transmit seed 1: acknowledged -> advance_fits -> position_fits (carry chains)  5.19 ns, 3.17 ns routing
transmit seed 2: chunk_fifo.write_to_read.stable -> spare_loaded              4.67 ns, 3.37 ns routing
transmit seed 3: 214.22 MHz, not examined
```

None of the five paths above appears in the out-of-context runs, before or after. They come from the
placement of the whole card, so these runs only show that the direction still meets its own timing.
Transmit seed 1 misses 200 MHz on the acknowledge window test, which the fourth link round already
found worst on seed 1 (4.84 ns), and receive seed 2 on the search's early-byte test, which that round
found worst on its seed 1 (4.96 ns). This round changed neither. The spread between seeds (185.8 to
215.8 MHz on one receive netlist) is larger than any gain of a single change here. The composer path of the first
change (ready flag into the data choice, 5.09 ns on seed 2) is gone in the final tree.

Reset fan-out in the out-of-context netlists after the change, from `python3 scripts/reset_fanout.py
build/link/ooc/receive.json --top link_receive` and the same for `link_transmit`:

| Clock | Copy | Inputs |
|---|---|---|
| `rx_clk` | `lane_reset` | 306 |
| `rx_clk` | `crossing_reset` | 203 |
| `rx_clk` | `counter_reset` | 124 |
| `rx_clk` | `fifo_reset_write`, `event_write_reset` | 2 each |
| `tx_clk` | `status_reset` | 265 |
| `tx_clk` | `event_reset` | 79 |
| `tx_clk` | `lane_reset`, `composer_reset` | 26 each |
| `tx_clk` | `queue_reset` | 24 |
| `tx_clk` | `answer_reset` | 11 |

The handshake outputs (`rx_reset`, `tx_reset`) now drive only the copies. The whole-card figures
before the change (reset tree run record) were 332 inputs on `link.rx_reset`, 317 on the receive lane
reset and 404 on `link.tx_reset`.

## Tests

| Check | Result |
|---|---|
| `make link-lint` | clean |
| `make link-test`, on db1d710 and on 9a59c3c (identical loopback logs) | loopback 55 passed, 0 failed (one check more than before, the error window below); both FIFO benches 14 passed; primitive models 10 passed in Verilator and Icarus |
| Loopback error window check, with the limit test planted at 15 in a copy of the tree | caught: `53 passed, 2 failed`, the stop came at the sixteenth error three times |
| Composer choice, old form against the flat form and against the data choice split by the ready flag, every flag state in which a second entry has a first (a script outside the repository) | 864 states, 0 differ in either. With slot 1 allowed to take the second answer in a turn, 120 differ |

| Composer assertion, with the data choice for a waiting ready flag planted without the turn term in a copy of the tree | caught: the loopback run stopped with `precomputed data choice 0 differs from the flags` |
| `make lint` | passed |
| `make tb-short TB_JOBS=2`, on db1d710 and again on 9a59c3c | `27 passed, 1 failed, 1 skipped` both times, the same list as on main: the listed miss `reset_card_busy` and the `scenarios` test that cannot run through the pins. The precompute and window assertions never fired |

The window check keeps its own list of the last 1,024 decisions and expects the stop exactly one
cycle after the step that brings the count to seventeen. In the loopback run it saw one stop (the
error burst) and no stop in the test with two groups of 16 errors.

## Latency in the short suite

The short suite's snoop figures moved by about half a `tx_clk` cycle:

| Test | Main, 7402c57 (worst / mean ns) | Branch, db1d710 and 9a59c3c |
|---|---|---|
| `snoop_stream`, 3,742 snoops | 365.5 / 356.5 | 369.0 / 358.5 |
| `dr1_answers_first`, snoops alone | 365.5 / 356.5 | 369.0 / 358.1 |
| `dr1_answers_first`, other queues busy | 364.2 / 356.7 | 367.6 / 359.2 |

No stage of the snoop path changed length. The transmit side now leaves the card reset one cycle later,
which moves the phase of its flit boundary against the other clocks, and the short runs drift too little
to sweep that phase. A copy of the branch with the reset copies replaced by wires (composer, window and
marker changes kept) gave exactly the figures of main in `snoop_stream` (365.5 and 356.5 ns). The snoop
latency budget already counts the worst phase of the flit boundary, and 369.0 ns is within its total.

## Not run

No full-size place and route was made (a seed takes about 71 minutes), so it is not known whether
`rx_clk` and `tx_clk` now meet 150 MHz at full size, nor whether the reset copies are placed beside
their groups by the floorplan. Hold is not reported by nextpnr in these runs. Only two seeds were
run.
