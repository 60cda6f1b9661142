# Full-size place and route, twelfth run

Commit 89fa357, release 2.0 with the message allowance's lookahead and the violation log's
registered word, was placed and routed on seeds 1 to 4 side by side from a clean clone (`make synth`,
then `make pnr-full` and `make pnr-seeds`, with the nextpnr-ecp5 0.11.1 settings, floorplan and
constraint file of the eleventh run and a limit of 12,000 s). The runs started at 06:03 UTC while a
full suite and CI ran on the same machine. Synthesis gives 50,359 LUT4, 2,814 `CCU2C`, 860
`TRELLIS_DPR16X4`, 42,527 flip-flops and 192 `DP16KD`, and after packing the card takes 63,269
`TRELLIS_COMB` (75%), 64,989 LUT sites with the write slices counted twice (78%).

Only seed 4 finished before the runs had to be stopped at 08:30. Seeds 1, 2 and 3 were still routing
after about 7,700 s of routing, with about 7,000, 48,000 and 58,000 wires overused, and have no
result.

| Clock | Target MHz | Release 2.0, seed 4 | This run, seed 4 |
|---|---|---|---|
| `eng_clk` | 90 | 90.07 (+0.01) | 94.86 (+0.56) |
| `rx_clk` | 150 | 177.97 | 167.31 |
| `tx_clk` | 150 | 148.88 (-0.05) | 159.41 (+0.39) |
| `sdram_clk` | 120 | 143.64 | 119.18 (-0.06) |
| `usb_clk` | 60 | 88.62 | 87.20 |

```
ERROR: Max frequency for clock        '$glbnet$sdram_clk': 119.18 MHz (FAIL at 120.00 MHz)
```

Seed 4 took 8,542 s. Hold is met on every clock (0 violations), all 53 listed crossings are within
their bounds, and the bitstream packed. The worst `eng_clk` path no longer starts at the violation
log's block RAM: it runs from the cache's `clear_active` to its front-end entry (10.54 ns, 7.96 ns of
it routing). `tx_clk` now ends at the composer's `data_if_ready` (6.27 ns). `sdram_clk` misses on
device 1's capture word into its assembly register, 8.39 ns with 6.59 ns of routing, the path that
missed by 0.05 ns on seed 4 of the tenth run. The placement of seed 4 is shown, since the committed
seed did not finish.

![placement of seed 4](pnr-full-12-placement.png)

## Not run

Seeds 1 to 3 did not finish, so the committed seed of the tree after release 2.0 has no full-size
result, and the closure of that tree is not shown. A seed of this run is not comparable with the same
seed of the eleventh run, because the netlist differs.
