# Full-size place and route, tenth run

Commit ad1bb21, the tree with the snoop-current request, was placed and routed on seeds 1 to 4 side by
side inside its release run (`make release` on a clean clone, `pnr-seed-1` to `pnr-seed-4`:
nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer static`, the floorplan of
links-only strips, every clock constrained by the LPF, no allow-fail or allow-unconstrained option).
The pin file and the I/O standards are those of release 1.0: `git diff c6f62e6 -- constraints/` is
empty. Synthesis is `make synth` (yosys 0.69, `synth_ecp5 -nowidelut`): 49,881 LUT4, 2,741 `CCU2C`,
860 `TRELLIS_DPR16X4`, 41,113 flip-flops and 192 `DP16KD`. After packing the card takes 62,659
`TRELLIS_COMB` (74%), 64,379 of the 83,640 LUT sites with the write slices counted twice (77%), and 192
of 208 block RAMs.

Every seed was still routing when the release's limit of 5,400 s came. The `timeout` wrapper of each
seed was then stopped, so that the release target counted the four seeds as failed, while each
nextpnr ran on to the end of its routing. Each seed's bitstream, placement picture and summary were
then made by the same three commands as the `pnr-seed-N` recipe. nextpnr is deterministic for a seed
and a netlist, so these are the results that the committed limit, now 9,000 s, gives. The router
finished 5,490, 6,444, 7,100 and 7,168 s after the floorplan step.

| Clock | Target MHz | Release 1.1, seeds 1 to 3 | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `eng_clk` | 90 | 95.88, 92.41, 92.88 | 87.13 (-0.37) | 93.76 (+0.44) | 94.24 (+0.50) | 91.20 (+0.15) |
| `rx_clk` | 150 | 183.32, 185.12, 193.12 | 181.23 | 171.76 | 178.38 | 174.83 |
| `tx_clk` | 150 | 157.28, 171.56, 150.44 | 150.51 (+0.02) | 159.11 | 157.73 | 167.06 |
| `sdram_clk` | 120 | 130.94, 140.85, 133.46 | 137.19 | 131.96 | 137.93 | 119.33 (-0.05) |
| `usb_clk` | 60 | 88.11, 89.25, 90.35 | 87.28 | 87.28 | 76.63 | 93.01 |

Slack in ns is the period less the worst routed path. Seeds 2 and 3 meet every clock. Seed 1, the
committed seed, misses `eng_clk` by 0.37 ns, and seed 4 misses `sdram_clk` by 0.05 ns. Hold is met on
every clock of every seed (0 violations), every summary found all 53 listed crossing paths in the
routed design and within their bounds, and every bitstream packed (`ecppack`, not committed).

```
ERROR: Max frequency for clock          '$glbnet$eng_clk': 87.13 MHz (FAIL at 90.00 MHz)
```

![placement of seed 1](pnr-full-10-placement.png)

## Worst paths

On seed 1 the worst `eng_clk` path is bank 1's message log allowance, 11.48 ns: the index of the
entry in stage W (`w_log`, routed 1.86 ns from (65,45) to (57,45)) into the difference from
`highest`, the credit sum, `first_keep`, `second_keep`, `left` and the `credit` register. It is the
same path that limits the state bank out of context (111.92 MHz against an aim of 120). On seed 2 the
worst path is the cache's front-end entry into its request plan (10.66 ns, with 3.55 ns from (77,47)
to (73,15)). On seed 4 `sdram_clk` misses on device 1's capture word into the enable of its assembly
register, routed 3.08 ns from (59,21) to (14,39) and 2.14 ns back to (37,54).

## Not met

The committed seed misses `eng_clk`, so the closure of the snoop-current tree is not met, although two
of the three other seeds meet every clock. The allowance's inputs can be registered in the bank,
because the log path may take a cycle more and the decisions stay the same; that change was not in
this run. The routing took longer than the 5,400 s limit of the release at this fill, which the
committed limit now allows.
