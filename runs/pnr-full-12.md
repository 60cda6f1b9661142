# Full-size place and route, twelfth run

Commit 89fa357, release 2.0 with the message allowance's lookahead and the violation log's
registered word, was placed and routed on seeds 1 to 4 side by side from a clean clone (`make synth`,
then `make pnr-full` and `make pnr-seeds`, with the nextpnr-ecp5 0.11.1 settings, floorplan and
constraint file of the eleventh run and a limit of 12,000 s). The runs started at 06:03 UTC while a
full suite and CI ran on the same machine. Synthesis gives 50,359 LUT4, 2,814 `CCU2C`, 860
`TRELLIS_DPR16X4`, 42,527 flip-flops and 192 `DP16KD`, and after packing the card takes 63,269
`TRELLIS_COMB` (75%), 64,989 LUT sites with the write slices counted twice (78%).

Seeds 1 and 4 finished (9,101 and 8,542 s). Seeds 2 and 3 were still routing after about 8,200 s of
routing, with about 48,000 and 58,000 wires overused, and were stopped without a result.

| Clock | Target MHz | Release 2.0, seeds 1 and 4 | This run, seed 1 | This run, seed 4 |
|---|---|---|---|---|
| `eng_clk` | 90 | 98.75, 90.07 | 99.41 | 94.86 (+0.56) |
| `rx_clk` | 150 | 183.62, 177.97 | 173.49 | 167.31 |
| `tx_clk` | 150 | 157.13, 148.88 | 151.31 | 159.41 (+0.39) |
| `sdram_clk` | 120 | 135.01, 143.64 | 119.36 (-0.04) | 119.18 (-0.06) |
| `usb_clk` | 60 | 83.92, 88.62 | 91.54 | 87.20 |

```
ERROR: Max frequency for clock        '$glbnet$sdram_clk': 119.18 MHz (FAIL at 120.00 MHz)
```

On both seeds hold is met on every clock (0 violations), all 53 listed crossings are within their
bounds, and the bitstream packed. The committed seed misses `sdram_clk` on device 0's capture word
into its assembly register (8.38 ns, 7.15 ns of it routing), a path that neither change touches. The worst `eng_clk` path no longer starts at the violation
log's block RAM: it runs from the cache's `clear_active` to its front-end entry (10.54 ns, 7.96 ns of
it routing). `tx_clk` now ends at the composer's `data_if_ready` (6.27 ns). `sdram_clk` misses on
device 1's capture word into its assembly register, 8.39 ns with 6.59 ns of routing, the path that
missed by 0.05 ns on seed 4 of the tenth run.

![placement of seed 1](pnr-full-12-placement.png)

Because the committed seed misses a clock, both changes were taken back, and the RTL of the tree is
again that of release 2.0.

## Not run

Seeds 2 and 3 did not finish. A seed of this run is not comparable with the same
seed of the eleventh run, because the netlist differs.
