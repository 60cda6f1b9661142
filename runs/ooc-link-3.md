# Timing of the link directions, third round

Each direction was placed and routed alone at 200 MHz (`rx_clk`, `tx_clk`) and 120 MHz (`eng_clk`) with nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --out-of-context`, seeds 1, 2 and 3 on one netlist per direction. The runs after the changes used the new target `make link-ooc-seeds BUILD=build/link3/final -j1`, which synthesizes each direction once and lists the `rx_clk` or `tx_clk` figure of every seed in `LINK_SEEDS` (1 2 3 by default). The runs before used the same yosys and nextpnr commands on a copy of the committed link. A netlist gives the same figures on every run with the same seed, and the committed link reproduced the three receive and three transmit figures of the earlier seed runs exactly.

## Cause

Before the changes, the receive direction failed on the same path in all three seeds. It ran from a lane's bit offset through the 8:1 select of the marker flags and into the block-end decision (`final_bump`), five cells and two long routes in one cycle:

```
seed 2: Source align.offset[3]            0.40
        routing (52,3) -> (75,3)          1.36
        ... LUT, PFUMX, LUT, LUT, PFUMX
        routing (74,3) -> (49,3)          1.34
        Sink align.final_bump[0]          5.93 ns, 1.32 ns logic, 4.61 ns routing
```

Once that path was gone, each seed showed another path of four or five cells: the 256-word error window read, the deskew fit into the skew enables, the skew select into the CRC share and pattern flags, and the write side of the flit FIFO. The seeds differed in which of these came out worst, which is why the earlier spread looked like placement.

The transmit seeds failed on three different paths, each of four cells with about 80% routing: the chunk FIFO's take into its read register (seed 1), the answer FIFO's 64-word read (seed 2), and the answer pop into the head entry select (seed 3). What they have in common is the read side of `cdc_async_fifo` and the head queue behind it. In the FIFO, yosys builds the take from the valid signal (hold, valid, take in three LUTs), and it folds the take into the full and empty compares instead of choosing between two finished compares. In the head queue, the pop, the count and the staged flag met in one select of three LUTs ahead of each entry register.

## Fix

Receive, in `link_align.sv` and `link_receive.sv`:

- The block end now comes in the cycle after its last byte is taken, and it only picks between two outcomes that were registered while the byte was taken (streak, restart and offset for a marker and for none). The 8:1 marker select feeds only the registered marker flag. A block end right after a clear, or once every lane is locked, takes no step, so the registered outcomes cannot go stale.
- The fit is registered once more before the deskew decision. DESKEW therefore waits two cycles after it is entered. The wait must be two cycles, not one: with one, the phase check held `sample` while it was high, a byte was taken twice, and side 1 of the loopback failed VERIFY and searched again (training took 7.0 us instead of 5.9 us). With two, the loopback log is unchanged, and the comparison of the alignment against its netlist (`make tb-netlist-align`) passes and trains in the same cycle as before, cycle 204 or 220 in each of its eight draws.
- The byte enters its delay line at the depth of its skew, so the hand-on registers choose between the undelayed byte and the line's output with a registered `skew_zero` flag. The marker flags keep every depth for VERIFY, and `flit_marker` is now the registered `aligned_marker`.
- The error window is kept in four RAMs of 64 words, read into registers and then selected. The address holds for at least eight cycles and the word is ready two cycles after it moves.

Transmit, in `link_head_queue.sv` and `link_transmit.sv`:

- Every head entry at or above the count after the pops takes the staged word, and the others move down by the pops. Entries above the count are never read, so the staged flag stays out of the select, and each entry's load is one LUT of the pop and the count.
- The latency record reads the pops from the choice registers, so the pop registers drive only the heads. The worst latency is compared a cycle before it is updated, and the answer count for the status register counts a cycle late.

The loopback testbench now watches the cycle rules that these changes rely on, and fails on any breach: the search state of every lane holds from the cycle its last byte is taken to its block end, the phase check holds the sample only while it is low, an error window word is loaded at least two cycles after its address moved, and a byte is handed on only after three bytes have passed since the skew last moved. The last run saw 65 and 59 block ends, 4 and 2 phase shifts, 3,004 and 3,010 window loads and 12,316 and 12,255 bytes handed on. Each rule was seen to fail on a copy of the link with that rule broken (a one-cycle DESKEW wait, the read-ahead address moved a flit early, VERIFY skipped, the block end a cycle late). No path was made multicycle, because every changed path is timed in one cycle.

The remaining common cause is in `rtl/common/cdc_async_fifo.sv`, which the SDRAM unit uses as well and which was left as it is. A change to it was tried on a copy only. It computes the full and empty flags for both outcomes as separate signals, keeps the stop of the read side in one register, and makes the take one LUT. The FIFO testbench and the loopback testbench pass with it, and both logs are identical to those of the committed FIFO. Its effect is in the last two columns of the table.

## Results

| Seed | Receive before (MHz) | Receive after (MHz) | Transmit before (MHz) | Transmit after (MHz) | Receive with the FIFO change (MHz) | Transmit with the FIFO change (MHz) |
|---|---|---|---|---|---|---|
| 1 | 176.06 | 212.59 | 183.69 | 199.52 | 221.14 | 214.45 |
| 2 | 168.58 | 213.90 | 190.84 | 202.72 | 194.14 | 204.92 |
| 3 | 184.50 | 214.59 | 188.93 | 197.16 | 212.31 | 209.07 |
| lowest | 168.58 | 212.59 | 183.69 | 197.16 | 194.14 | 204.92 |

The receive direction now meets 200 MHz in every seed, with 6% to 7% to spare, and its lowest seed rose by 44 MHz. The transmit direction rose by 8 to 16 MHz in each seed and meets 200 MHz in one of three, missing by 0.01 ns and 0.07 ns in the other two. With the FIFO change as well, the transmit direction meets 200 MHz in all three seeds, and the receive direction misses in seed 2 on a path of its classify stage. The seeds of one netlist can still spread by 27 MHz: 194.14 to 221.14 MHz for the receive direction with the FIFO change, and 175.35 to 202.55 MHz for an intermediate transmit netlist two status changes short of the final one, with the answer FIFO read limiting its seed 2. Three seeds are therefore a small sample, and a single seed says little.

## Critical paths after

Receive, tree as it stands:

```
seed 1: flit_fifo.write_hold -> write_ready -> write_take -> full compare -> write_full   4.70 ns, 3.41 ns routing
seed 2: align.aligned_marker -> all_marker (16-input AND) -> zero_streaks                4.68 ns, 3.55 ns routing
seed 3: align.lane_byte -> aligned select -> CRC share -> flit_crc_part                  4.66 ns, 3.37 ns routing
```

Transmit, tree as it stands:

```
seed 1: acknowledged -> two 6-bit subtractions and a compare -> advance_fits              5.01 ns, 3.02 ns routing
seed 2: answer_heads.has_one -> composer choice -> request_pop                            4.93 ns, 3.59 ns routing
seed 3: next_sequence -> two 6-bit subtractions and a compare -> advance_fits             5.07 ns, 3.08 ns routing
```

With the FIFO change as well:

```
receive seed 2:  lane_reset -> classify (normal, good, caught up) -> act_caught_up           5.15 ns, 3.86 ns routing
transmit seed 1: acknowledged -> advance_fits                                                4.66 ns, 2.64 ns routing
transmit seed 2: request_credit_crossing.destination_count -> request_freed_last            4.88 ns, 3.77 ns routing
transmit seed 3: events -> replay_accepted -> replay start distance                          4.78 ns, 3.14 ns routing
```

The window test (`advance_fits`, two 6-bit carry chains and a compare) and the classify stage in front of the act registers are the next paths to shorten. The answer FIFO's 64-word read stays at three cells ahead of the take select, and only a read-ahead register behind the RAM inside `cdc_async_fifo` removes it.

## Snoop path

No register was added to or removed from the snoop path. In the receive link a flit still passes five `rx_clk` registers from the byte take to the flit FIFO write (`lane_byte`, the hand-on registers, check, decide and act), and in the transmit link an answer still passes the staging register and a head entry before the choice. The changed logic is either off that path (search, deskew decision, error window, status counters) or keeps its cycle (the head entry select and the hand-on select).

The short suite gave the same figures before and after. It was built from a worktree of commit ed5847e, once as committed and once with the four changed link files:

```
before: snoop_stream pass, 3,742 snoops, worst 362.3 ns, mean 359.5 ns, pins to engine flit port 143.2 ns, engine answer port to pins 82.9 ns
after:  snoop_stream pass, 3,742 snoops, worst 362.3 ns, mean 359.5 ns, pins to engine flit port 143.2 ns, engine answer port to pins 82.9 ns
```

Both runs ended `19 passed, 0 failed, 4 skipped`, and every figure of the suite's report matched. `make tb-short` on the working tree over commit ed5847e, with the uncommitted changes of the other units, ended the same way with the same snoop figures. The loopback testbench log of `make link-test` is identical line for line to the log of the committed link, including the training times and `snoop latency maximum 0 and 979 tx_clk cycles`.

## Not run or not checked

The whole design was not placed and routed, and the snoop stages were not timed with `make latency-stages`. The FIFO change was run only out of context and in the FIFO and loopback testbenches, not in the short suite. Only seeds 1 to 3 were run. Whether any test reaches the block end that is skipped after a clear or after the last lane locks was not checked. Hold time is not reported by nextpnr for this device.
