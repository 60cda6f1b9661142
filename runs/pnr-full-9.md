# Full-size place and route, ninth run

Commit 44a4210, release 1.1, was placed and routed on seeds 1 to 4 side by side inside its release
run (`make release` on a clean clone, `pnr-seed-1` to `pnr-seed-4`: nextpnr-ecp5 0.11.1, `--85k
--package CABGA756 --speed 8 --placer static`, the floorplan of links-only strips, every clock
constrained by the LPF, no allow-fail or allow-unconstrained option, 5,400 s limit a seed). Synthesis
is `make synth` (yosys 0.69, `synth_ecp5 -nowidelut`): 50,023 LUT4, 2,830 `CCU2C`, 932
`TRELLIS_DPR16X4`, 40,536 flip-flops and 184 `DP16KD`. After packing the card takes 63,409
`TRELLIS_COMB` (75%), 65,273 of the 83,640 LUT sites asked for by the floorplan, and 184 of 208 block
RAMs.

The tree differs from the eighth run's in the log path (every bank and the decoder keep entries by
an allowance, DR-69), the answer drain and the composer turns (DR-70, DR-76), the one-flit deskew and
the registered write port of the receive flit FIFO (DR-74, DR-79, DR-80), the registered write of the
transmit link's replay RAM, and the log allowance rewritten as bit tests on a credit.

| Clock | Target MHz | Eighth run, seeds 1 to 4 | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `eng_clk` | 90 | 97.88, 99.11, 95.74, 98.75 | 95.88 (+0.68) | 92.41 (+0.29) | 92.88 (+0.35) | stopped |
| `rx_clk` | 150 | 165.18, 169.84, 201.29, 178.06 | 183.32 (+1.21) | 185.12 (+1.27) | 193.12 (+1.49) | stopped |
| `tx_clk` | 150 | 149.12, 166.09, 149.25, 168.89 | 157.28 (+0.31) | 171.56 (+0.84) | 150.44 (+0.02) | stopped |
| `sdram_clk` | 120 | 144.78, 136.86, 134.14, 145.16 | 130.94 (+0.70) | 140.85 (+1.23) | 133.46 (+0.84) | stopped |
| `usb_clk` | 60 | 96.02, 91.07, 95.49, 94.56 | 88.11 (+5.32) | 89.25 (+5.46) | 90.35 (+5.58) | stopped |

Slack in ns is the period less the worst routed path. Seeds 1, 2 and 3 meet every clock, hold is met
on each of them (0 violations), every summary found all 53 listed crossing paths in the routed design
and within their bounds, and their bitstreams packed (`ecppack`, not committed). Seed 4 was stopped by the 5,400 s limit while routing, with 29,449
wires still overused, so it has no routed figures (its placer estimate gave 76.55 MHz for `eng_clk`). The seeds
took 3,962, 2,673 and 4,632 s, against 2,882 to 3,992 s in the eighth run, because the router met far
more congestion: 63,409 `TRELLIS_COMB` against 61,048.

```
Info: Max frequency for clock          '$glbnet$eng_clk': 95.88 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock           '$glbnet$tx_clk': 157.28 MHz (PASS at 150.01 MHz)
```

![placement of seed 1](pnr-full-9-placement.png)

## Worst paths

The `eng_clk` paths no longer run through the thread arbiters or the log allowance. On seed 1 the
worst is the SDRAM port's `request_write` flag through its command room into the cache's sequencer
(10.43 ns, 1.64 ns from (43,11) to (69,12)). On seed 2 it is the violation log's block RAM output into
the register read data (10.82 ns, 2.50 ns of it from (37,70) to (37,36)), and on seed 3 a bank's stage M
line into its log entry detail (10.77 ns). `tx_clk` passes on seed 3 by 0.02 ns, on the composer's drain
decision: the answer pop through the backlog count into `data_if_ready` (6.65 ns).

## Not met

Seed 4 did not finish routing within the limit. The margins are thinner than in the eighth run (`eng_clk` 0.29 ns on seed 2, `tx_clk` 0.02 ns on seed
3), and the first release 1.1 run, whose allowance decided in two carry chains, missed `eng_clk` on
every seed (run record "Release 1.1, first run").
