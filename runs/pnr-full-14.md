# Full-size place and route, fourteenth run

Commit ee8ac12 was placed and routed on seeds 1 to 4 side by side from a clean clone (`make synth`,
then `make pnr-full` and `make pnr-seeds`, with the nextpnr-ecp5 0.11.1 settings, floorplan and
constraint file of the eleventh run and the limit of 14,400 s). It is the tree of the thirteenth run
with the violation log's registered word (run record Register read path) and a one-hot capture slot
register in each SDRAM controller, whose bits enable the three assembly quarters and the read push.
A run of the registered word alone was started and stopped during placement, once the thirteenth
run's seed 1 had shown the capture route. The runs started at 06:55 UTC while the other release runs
used the same machine. Synthesis gives 50,995 LUT4, 2,980 `CCU2C`, 892 `TRELLIS_DPR16X4`, 42,288
flip-flops and 192 `DP16KD`, and after packing the card takes 64,589 `TRELLIS_COMB` (77%), 66,373
LUT sites with the write slices counted twice (79%).

Only seed 3 finished (7,291 s). Seeds 1, 2 and 4 were still routing at 09:11 UTC, after about 6,900
s of routing, with 28,127, 23,276 and 23,110 wires overused, and were ended by the stop of the
session without a result.

| Clock | Target MHz | Thirteenth run, seeds 1 and 2 | This run, seed 3 |
|---|---|---|---|
| `eng_clk` | 90 | 90.16, 87.78 | 79.31 (-1.50 ns) |
| `rx_clk` | 150 | 183.89, 175.25 | 156.01 |
| `tx_clk` | 150 | 154.23, 157.18 | 157.70 |
| `sdram_clk` | 120 | 112.97, 124.88 | 139.33 |
| `usb_clk` | 60 | 96.59, 92.24 | 94.11 |

```
ERROR: Max frequency for clock          '$glbnet$eng_clk': 79.31 MHz (FAIL at 90.00 MHz)
```

Seed 3 meets hold on every clock (0 violations), every listed crossing is found and within its bound
(48 timed rows, and the 5 untimed rows of the asynchronous card reset and trace reads found as
listed), and the bitstream packed. `sdram_clk` now passes with margin. `eng_clk` misses on a path
that starts at bank 4's `m_line_parts`, 12.6 ns with 10.41 ns of routing. Its full report was not
read before the session landed.

![placement of seed 3](pnr-full-14-placement.png)

## Not run

Seeds 1, 2 and 4 gave no figure, so the committed seed was not signed off. No netlist was simulated
from this run.
