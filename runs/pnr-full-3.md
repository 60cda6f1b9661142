# Full-size place and route, third run

This is the first full-size run of the whole card: the link, the engine with its cache tags,
the eight threads, the device cache, the SDRAM controllers, the traces and the register bus. The
tree of commit 42e3994 was synthesized with `make synth` (yosys 0.69, `synth_ecp5`, about 8
minutes) and placed with nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer
static`, every clock constrained by the LPF, no allow-fail or allow-unconstrained option, on seeds
1 to 4 side by side.

## Utilization

| Resource | Used | Of | Share |
|---|---|---|---|
| `TRELLIS_COMB` | 76,993 | 83,640 | 92% |
| `TRELLIS_FF` | 41,642 | 83,640 | 49% |
| `TRELLIS_RAMW` | 1,941 | 10,455 | 18% |
| `DP16KD` | 149 | 208 | 71% |
| I/O, `SIOLOGIC`, `IOLOGIC` | 136, 101, 33 | 365, 141, 224 | |
| PLLs | 2 | 4 | |

Synthesis gives 57,519 LUT4, 2,732 `CCU2C` and 1,941 `TRELLIS_DPR16X4`, against the plan's
52,000 LUTs. The units that exceed their share are the state banks (about 3,500 cells each
against 1,700), the threads (18,853 LUT4 against 17,600) and the cache (7,415 LUT4 against 4,000).

## With the placement regions

The first attempt ran the floorplan of `scripts/floorplan.py` (now `make pnr-regions`). The
static placer's strict legalisation of 76,126 cells did not finish on any of the four seeds
within 40 minutes, and the runs were stopped. The regions leave the threads and the crossbar free
while the banks, the links and the top band hold most of the rest, and at 92% of the logic cells
the legaliser found no way to fit the free cells round them.

## Without the placement regions

The runs were repeated without regions (`make pnr-full`, `make pnr-seeds` as now written).
Placement took about 25 minutes a seed. The placer's estimate after placement:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 49.01 | 51.66 | 50.40 | 51.64 |
| `rx_clk` | 150 | 105.92 | 105.92 | 112.57 | 111.23 |
| `tx_clk` | 150 | 92.35 | 91.31 | 76.01 | 95.08 |
| `sdram_clk` | 120 | 115.53 | 124.70 | 96.01 | 112.52 |
| `usb_clk` | 60 | 72.56 | 78.19 | 73.22 | 82.93 |
| `osc_clk` | 50 | 158.73 | 167.50 | 162.89 | 217.11 |

```
Info: Max frequency for clock          '$glbnet$eng_clk': 49.01 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock           '$glbnet$tx_clk': 92.35 MHz (FAIL at 150.01 MHz)
```

Routing started on every seed, but after 75 minutes the router was still resolving 86,000 to
116,000 overused wires (from about 298,000 at its start), and the runs were stopped unfinished.
No routed figure, hold check or routed crossing delay exists for this tree.

## Cause

Without regions the placer spreads a design that fills 92% of the logic cells over the whole
die. The link units, whose pins sit on the two sides, and the eight banks, which the crossbar
joins, end up far apart, and every clock but the slow ones misses by a third to a half. Each
unit meets its clock out of context (`runs/ooc-units-2.md`, `runs/ooc-link-3.md`), so the loss
is placement and distance, not logic depth. The second run, at 35,486 cells with regions, met
every clock on seed 1. The card must come down towards the plan's 52,000 LUTs, mainly in the
state banks and the threads, before regions can be placed again.

## Not run

No bitstream was packed from a routed design of this tree, no hold check ran, and no crossing
was measured. The picture (`runs/pnr-full-3-placement.png`) is the placement of seed 1 from
a run with the same settings and `--no-route`.
