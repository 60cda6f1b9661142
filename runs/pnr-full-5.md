# Full-size place and route, fifth run

The card was brought down from 92% to 71% of the logic cells (`runs/cells-2.md`) and then placed and
routed in three steps, each on four or fewer seeds side by side with nextpnr-ecp5 0.11.1, `--85k --package
CABGA756 --speed 8 --placer static`, every clock constrained by the LPF and no allow-fail or
allow-unconstrained option. Synthesis is `make synth` (yosys 0.69, `synth_ecp5 -nowidelut`). The routed
runs with regions are `make pnr-seed-N`, which writes the summary, the routed crossing table and the
placement picture; the runs without regions use the same nextpnr command without `--pre-place`.

| Step | Tree | Fill after packing | Placement |
|---|---|---|---|
| A | 351cfa2 (smaller cache, links, SDRAM and threads, first engine changes) | 58,212 LUT4 before packing (69%) | no regions, seeds 1 and 2 |
| B | 3f8dcb9 (every unit smaller, decoder fix DR-63) | 59,639 `TRELLIS_COMB` (71%) | floorplan regions, margin 20 tiles, seeds 1 and 2; margin 10 on seed 3 |
| C | 53dd547 (B with the thread handshake DR-64 and the reset tree DR-65) | 59,648 `TRELLIS_COMB` (71%), 932 `TRELLIS_RAMW`, 35,046 `TRELLIS_FF`, 180 `DP16KD` | floorplan regions on seeds 1 to 4, no regions on seeds 1 and 2 |

## Steps A and B

Every seed placed and routed. Placement took about 14 minutes and the router about 35 to 60 minutes
(router1), longer with the regions than without. With a margin of 10 tiles the router of seed 3 still
had 227,000 overused wires after 28 minutes and was stopped.

| Clock | Target MHz | A, seed 1 | A, seed 2 | B, seed 1 | B, seed 2 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 58.05 | 63.84 | 62.20 | 65.13 |
| `rx_clk` | 150 | 125.31 | 148.26 | 129.37 | 116.85 |
| `tx_clk` | 150 | 145.48 | 127.05 | 143.25 | 128.29 |
| `sdram_clk` | 120 | 127.86 | 139.35 | 141.44 | 144.68 |
| `usb_clk` | 60 | 83.55 | 91.29 | 82.58 | 86.27 |

The worst `eng_clk` path of all four runs was the same round trip from a bank's thread pick back into a
tracker, started either by the array's offer register or by the synchronized card reset:

```
card_to_eng.stable.Q -> card_reset_eng (51,9)->(106,59) 4.58 ns -> bank[6] victim_room -> request_room
  -> thread_ready[6] (104,59)->(69,59) 1.72 ns -> bank[2] pick_thread -> tracker[0] timeout_taken
  (67,59)->(6,85) 3.82 ns -> ... -> tracker[0].draining  16.08 ns   (B, seed 1)
```

Both were fixed before step C: the array's bank register now decides a take alone and reports it to the
trackers a cycle late (design review DR-64), and the reset reaches each unit, bank and tracker through a
register of its own (DR-65, 11,205 loads on one net before, at most 655 on a copy after). The `rx_clk` path
of step B starts at the receive link's reset (`link.rx_reset`, 4.61 ns across the die into the event FIFO's
write side), and the `tx_clk` path is ten LUT levels of the composer inside the transmit region.

The summary of step B found every crossing of the clock and reset plan in the routed design. All are within
their bounds except the register access from `eng_clk` to `usb_clk`, 11.65 and 11.59 ns against 11.11 ns.
Hold was met on every clock (0 violations, shortest `eng_clk` path 0.41 ns).

## Step C, the tree of this record

`make pnr-full` and `make pnr-seeds` ran on seeds 1 to 4 with the floorplan regions (margin 20 tiles), and
the same command without `--pre-place` on seeds 1 and 2. Placement took about 14 minutes and routing 40 to
55 minutes a seed with six runs side by side; the seed targets ran 3,231 to 4,252 s. Every run routed.

| Clock | Target MHz | Regions, seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | No regions, seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| `eng_clk` | 90 | 73.24 (-2.54 ns) | 74.97 (-2.23) | 77.86 (-1.73) | 75.72 (-2.10) | 81.70 (-1.13) | 84.52 (-0.72) |
| `rx_clk` | 150 | 123.89 (-1.41) | 125.98 (-1.27) | 120.21 (-1.65) | 126.37 (-1.25) | 134.14 (-0.79) | 156.57 (+0.28) |
| `tx_clk` | 150 | 144.49 (-0.25) | 159.16 (+0.38) | 157.46 (+0.32) | 163.93 (+0.57) | 141.64 (-0.39) | 138.35 (-0.56) |
| `sdram_clk` | 120 | 145.31 (+1.45) | 144.59 (+1.42) | 145.79 (+1.47) | 146.20 (+1.49) | 138.03 (+1.09) | 137.99 (+1.09) |
| `usb_clk` | 60 | 91.36 (+5.72) | 91.95 (+5.79) | 89.03 (+5.43) | 84.46 (+4.83) | 94.96 (+6.14) | 89.64 (+5.51) |

Slack is the period less the worst routed path. Before this work (third run, 42e3994, no regions) the
placer's estimate was 49 to 52 MHz on `eng_clk` and routing did not finish; on step A the routed `eng_clk`
was 58.05 and 63.84 MHz.

```
Info: Max frequency for clock          '$glbnet$eng_clk': 73.24 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock           '$glbnet$rx_clk': 123.89 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock           '$glbnet$tx_clk': 144.49 MHz (FAIL at 150.01 MHz)
```

Hold was met on every clock of every seed with regions (0 violations). Every crossing of the clock and
reset plan was found in the routed design and met its bound on seeds 1, 2 and 3. On seed 4 the register
access from `eng_clk` to `usb_clk` took 11.84 ns against 11.11 ns, as on both seeds of step B. The trace
entries read by `usb_clk` through the block RAM are untimed in the plan and listed as such. The bitstream
of the committed seed packed (`ecppack`, not committed).

The routed lanes at both ends of the snoop path, seed 1:

| Stage | Worst ns |
|---|---|
| Receive pad to IOLOGIC | 0.050 |
| IOLOGIC to transmit pad | 0.100 |
| Input delay to IDDRX2F | 0.600 |
| IDDRX2F to the first fabric register | 3.016 |
| Last fabric register to ODDRX2F | 3.220 |

nextpnr gives the LVDS buffers and the IDDRX2F and ODDRX2F cells no delay, so these figures cannot yet
replace the pad terms of the snoop latency budget, which stays at its estimates.

## What limits each clock now

The thread round trip of steps A and B is gone. The worst paths of step C are spread over other loops:

| Clock | Run | Worst path |
|---|---|---|
| `eng_clk` | no regions, seed 2 | a bank's thread result (`w_result`, x76 y37) into a tracker (x59 y65) and on into the array's selection (`select_free`, x42 y48), 11.83 ns |
| `eng_clk` | regions, seed 3 | the array's `started` flag into a tracker's `pick_new` and on into the cache's per-bank thread room (`cache.bank[6].queue.thread_room`), 12.84 ns |
| `eng_clk` | no regions, seed 1 | a bank's snoop head through `snoop_freed` and the decoder's room back into the bank's response slot match, with the bank's cells spread from x53 to x123, 12.24 ns |
| `rx_clk` | no regions, seed 1 | the receive link's reset (`link.rx_reset`, one register at x107 y6) to the flit FIFO's write side at x49 y21 and y70, 7.45 ns |
| `tx_clk` | no regions, seeds 1 and 2 | the transmit link's reset (`link.tx_reset`, from x25 to x119) into the answer FIFO and the credit registers, 7.06 to 7.23 ns |
| `rx_clk` | regions, seed 3 | the receive window test (`window_full`, x4 y66 to x5 y13) into `stopped`, 8.32 ns |

The regions keep the transmit link together (`tx_clk` met on seeds 2 to 4) but let the banks and the
threads spread over overlapping regions 53 columns wide, so `eng_clk` is 3 to 10 MHz lower than without
them. The next changes are a registered copy of the link resets on each side, like the engine's reset
tree, a register on the thread results and the array's `started` before they fan out to the trackers
and the cache, and tighter bank and thread regions now that the card is at 71%.

## Not met

`eng_clk` and `rx_clk` miss their targets on every seed with regions, and `tx_clk` on the committed seed,
so the card does not close. Three different attempts have now missed it: the card at 92% with regions
(legalisation did not finish), at 92% without them (routing did not finish), and the reduced card of this
record. The best figures are 84.52 MHz on `eng_clk` and 156.57 MHz on `rx_clk` without regions, and
163.93 MHz on `tx_clk` with them.
