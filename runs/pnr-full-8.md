# Full-size place and route, eighth run

Commit 35ebe94 was placed and routed on seeds 1 to 4 side by side with nextpnr-ecp5 0.11.1 (`make
pnr-full pnr-seeds`, `--85k --package CABGA756 --speed 8 --placer static`, the floorplan of links-only
strips, every clock constrained by the LPF, no allow-fail or allow-unconstrained option). Synthesis is
`make synth` (yosys 0.69, `synth_ecp5 -nowidelut`): 48,848 LUT4, 2,375 `CCU2C`, 932
`TRELLIS_DPR16X4`, 38,749 flip-flops and 182 `DP16KD`. After packing the card takes 61,048
`TRELLIS_COMB`, 62,912 of the 83,640 LUT sites asked for by the floorplan. The seeds ran 2,882 to 3,992 s.

The tree differs from release 1.0 in the `eng_clk` paths of the thread arbiters and the state banks
(record "Thread paths of eng_clk, second record", design review DR-81 to -4). The
arbiters keep a register of each thread's offer for their bank, each tracker has its own start and run
flags and registers the room flags, a bank refuses a time-out that its own `DONE` answers, and a bank
matches its open-request entry partly in stage F.

| Clock | Target MHz | Release 1.0, seeds 1 to 4 | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `eng_clk` | 90 | 90.29, 96.97, 82.37, 93.79 | 97.88 (+0.89) | 99.11 (+1.02) | 95.74 (+0.67) | 98.75 (+0.98) |
| `rx_clk` | 150 | 189.29, 194.82, 187.69, 181.29 | 165.18 (+0.61) | 169.84 (+0.78) | 201.29 (+1.70) | 178.06 (+1.05) |
| `tx_clk` | 150 | 160.85, 170.79, 164.12, 169.55 | 149.12 (-0.04) | 166.09 (+0.65) | 149.25 (-0.03) | 168.89 (+0.75) |
| `sdram_clk` | 120 | 137.46 to 143.68 | 144.78 (+1.43) | 136.86 (+1.03) | 134.14 (+0.88) | 145.16 (+1.44) |
| `usb_clk` | 60 | 86.72 to 94.99 | 96.02 (+6.25) | 91.07 (+5.69) | 95.49 (+6.19) | 94.56 (+6.09) |

Slack in ns is the period less the worst routed path. `eng_clk` now meets timing on every seed, with
0.67 ns or more of slack where release 1.0 had 0.04 ns on the committed seed and missed by 1.03 ns on
seed 3. `tx_clk` misses on seeds 1 and 3 by 0.04 and 0.03 ns. Hold is met on every clock of every seed
(0 violations, shortest path 0.58 ns). Every summary found all 53 listed crossing paths in the routed
design and within their bounds. The bitstream of every seed packed (`ecppack`, not committed).

```
Info: Max frequency for clock          '$glbnet$eng_clk': 97.88 MHz (PASS at 90.00 MHz)
ERROR: Max frequency for clock           '$glbnet$tx_clk': 149.12 MHz (FAIL at 150.01 MHz)
```

![placement of seed 1](pnr-full-8-placement.png)

## Worst paths

No register of the thread arbiters ends a path above 9.5 ns on any seed, where `after` took 11.08 ns
on seed 1 of release 1.0 and `offer_granted` 12.14 ns on its seed 3. The worst
`eng_clk` paths are now the two crossings that remain between a bank and the threads, and a bank's
own arbiter. On seed 3 the array's held operation reaches bank 5's pick and comes back as
`thread_ready` into the take and a tracker's `taken` register:

```
Info:    routing  2.66  3.06 Net thread_op[160] (69,57) -> (85,29)
Info:    routing  1.24  8.42 Net thread_ready[5] (77,49) -> (76,60)
Info:      setup  0.00  10.44 Source threads.thread[0].tracker.taken_TRELLIS_FF_Q.DI
```

On seed 1 the cache's `cache_free` flag for bank 7 runs through the bank's pick to the read address of
its state RAM, 10.22 ns with 8.39 ns of routing, and on seed 2 tracker 7's `taken` register, placed at
(68,79) beside the arbiters, reaches the tracker's pick at x 14 to 19 and the load of its offer
register, 10.09 ns with 8.98 ns of routing.

On `tx_clk` seeds 1 and 3 fail on the path that the seventh run named (DR-71). The transmit link's
write enable of its replay RAM runs from (103,13) and (111,14) to the block RAM at (64,70), 6.71 and
6.70 ns against 6.67 ns, where release 1.0 gave 6.22 ns on seed 1. The link's RTL is the same as in
release 1.0, and the placer took the same block RAM for it.

## Not met

`tx_clk` misses on seeds 1 and 3, so the committed seed no longer meets every clock. The replay RAM's
write port needs either a register in front of it or a block RAM beside the transmit strip. A block RAM
area for the links made the annealer loop (DR-71), and neither change was tried here, so the miss
stays listed with this run's figures. The first run of b642c2b was stopped on seeds 1, 3 and 4 while
routing, to place this tree, and only its seed 2 (`eng_clk` 90.07 MHz) was read.
