# Size and timing of the link directions and the SDRAM unit, fourth round

Each link direction was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context`) at 200 MHz on `rx_clk` and `tx_clk` and 120 MHz on `eng_clk`, with `make link-ooc-seeds` on seeds 1, 2 and 3. The SDRAM unit without its pin cells ran with `make sdram-ooc` (`SDRAM_SEED` 1 and 2) at 160 MHz on `sdram_clk`. The out-of-context targets now synthesize with `-nowidelut`, as the full flow does. The "before" figures come from the tree of commit 8a62881 with only that setting changed. LUT sites count LUT4 + 2 x CCU2C + 6 x DPR16X4.

## Cause

The transmit FIFOs and the SDRAM write-beat FIFOs kept two copies of their distributed RAM, so that the take only chose between two words read from registered addresses. The copies were 90 of the 180 `TRELLIS_DPR16X4` of the transmit link and 74 of the 148 of the SDRAM unit. The completion and device-request queues also carried the 18 zero bits of every message slot through their FIFOs and head entries.

With `-nowidelut` the transmit direction missed 200 MHz on seeds 1 and 3 (195.35 and 192.46 MHz), on two paths of the composer of five LUT levels each: the new-flit test into the pop registers, and the pops through the device-request credit count into the ready flags.

```
seed 3 (before): chunk_one -> four LUTs -> replay_active LUT -> request_pop LSR          5.28 ns, 3.70 ns routing
seed 1 (after FIFO change): request_pop -> credit level -> credit_two_next -> ready_two   5.24 ns, 3.95 ns routing
```

## Fix

- `cdc_async_fifo` keeps one copy. In the link FIFOs the read side fetches up to two entries ahead of the take into the head (`read_data`) and a spare register, from a registered address, and the take only enables the head. The read pointer that the write side sees still moves with the take, so the capacity and every port cycle are unchanged. The SDRAM command and write-beat FIFOs (`FETCH_AHEAD` 0) select the read address with the take, as the block RAM FIFOs do, because `sdram_clk` has the time.
- The transmit link carries bits 47:18 of a device message or completion and puts the zero bits back at the gather.
- The new-flit test is one flat function of registers, and the ready terms of the completion and request queues are kept as signals of their own, so each stage is two LUT levels.
- The lane alignment compares the marker at bit offsets 0 to 3 only. The history moves four bits a cycle, so the flags of offsets 4 to 7 are those of offsets 0 to 3 one cycle earlier.

## Results

| Unit | LUT sites before | LUT sites after | DPR16X4 before | DPR16X4 after |
|---|---|---|---|---|
| Transmit link, alone, flat | 4,222 | 3,266 | 180 | 82 |
| Receive link, alone, flat | 3,767 | 3,607 | 16 | 16 |
| SDRAM unit without pins, alone, flat | 2,909 (without `-nowidelut`) | 2,126 | 148 | 74 |
| Transmit link, whole card, hierarchy kept | 4,473 | 3,527 | 180 | 82 |
| Receive link, whole card, hierarchy kept | 3,802 | 3,648 | 16 | 16 |
| SDRAM controllers, whole card, hierarchy kept | 3,008 | 2,378 | 148 | 74 |
| Whole card, hierarchy kept | 77,640 | 75,910 | 2,018 | 1,846 |

The rows of the whole card come from `make cells` (`synth_ecp5 -nowidelut -noflatten`), before on commit 8a62881 and after on commit 05f628d of this branch.

| Seed | Transmit before (MHz) | Transmit after (MHz) | Receive before (MHz) | Receive after (MHz) |
|---|---|---|---|---|
| 1 | 195.35 | 206.40 | 208.64 | 201.33 |
| 2 | 210.53 | 207.81 | 181.32 | 202.06 |
| 3 | 192.46 | 201.86 | not run | 210.08 |

| SDRAM unit, `sdram_clk` at 160 MHz | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|
| Earlier record, without `-nowidelut` | 185.15 | not run |
| One copy of the command and beat FIFOs | 179.63 | 175.96 |
| Training rule with the target unregistered | 148.21 | 155.86 |
| Training target registered (final) | 175.32 | 165.45 |

The training rule first put its target select and compare in front of the tap enable, seven LUT levels from `first_pass` and `last_pass`, and missed 160 MHz on both seeds. The target is now a register, and the set step does not compare it in its first cycle, when it still holds the value of the run before the last read. The trained taps and the unit test logs did not change with that fix.

The worst paths after the changes:

```
transmit seed 1: acknowledged -> advance_fits (window test)                     4.84 ns, 2.90 ns routing
transmit seed 2: request_pop -> ready_two                                       4.81 ns, 3.52 ns routing
transmit seed 3: decided_replay_next -> pointer_distance (two carry chains)     4.95 ns, 2.97 ns routing
receive seed 1:  align.marker_slot -> align.early_byte                          4.96 ns, 3.67 ns routing
receive seed 2:  crc_good -> act_caught_up                                      4.94 ns, 3.65 ns routing
receive seed 3:  align.lane_byte -> align.flit_crc_part                         4.75 ns, 3.46 ns routing
```

Every change keeps the port behaviour. The loopback log of `make link-test`, and the logs of `make sdram-unit` before the training change, are identical line for line to those of commit 8a62881, apart from the run times. The FIFO testbench now runs both distributed reads. A copy of the FIFO with the spare flag kept over a take, and one with the read address not moved by the take, each failed 11 of 14 checks.

## Tests

On the final tree, `make link-test` (54 loopback checks, both FIFO benches with 14 each, the primitive models in Verilator and Icarus), `make sdram-test` (16 checks at each of the three return delays, the model checks and the packing with 88 I/O cells), `make lint` and `make cache-test` (30 passed) pass. `make tb-short` ended `22 passed, 0 failed, 1 skipped` with the figures of the earlier record, for example `snoop_stream` with 3,742 snoops, worst 362.3 ns and mean 359.5 ns. The alignment against its netlist (the steps of `make tb-netlist-align`, synthesized with `-nowidelut`) trained in cycle 204 or 220 in each of its eight draws, as before. `make faults` ended `15 passed, 0 failed` in 38 minutes. Its flat synthesis of the whole card gave 56,811 LUT4, 2,741 `CCU2C`, 1,769 `TRELLIS_DPR16X4` and 149 `DP16KD` (57,519, 2,732, 1,941 and 149 before), and packing filled 75,205 of the 83,640 `TRELLIS_COMB` (89%, against 76,993 or 92% before).

## Not met or not run

Both links together take 7,254 LUT sites in the whole card (3,648 receive, 3,527 transmit and 79 of link clocking and control), against the plan's 6,000 (3,000 a direction) and 654 above 6,600, which allows 10% more. The deskew is still about 2,700 of them, and no change to the byte select, the delay lines or the CRC shares was found that keeps every cycle of the search. The receive direction meets 200 MHz on all three seeds but with 1% to 5% to spare. No full-size place and route was run. Receive seed 3 before the changes was not run. Hold time is not reported by nextpnr for this device.
