# Full-size place and route, thirteenth run

Commit ef17b99, release 2.0 with the mends of the faults at the pins (design review, DR-89 to
DR-95), was placed and routed on seeds 1 to 4 side by side from a clean clone (`make synth`, then
`make pnr-full` and `make pnr-seeds`, with the nextpnr-ecp5 0.11.1 settings, floorplan and
constraint file of the eleventh run and the limit of 14,400 s). Its RTL, constraints and flow
scripts equal those of 079d0f5. The runs started at 04:56 UTC while CI and the other release runs
used the same machine. Synthesis gives 51,190 LUT4, 2,999 `CCU2C`, 892 `TRELLIS_DPR16X4`, 42,238
flip-flops and 192 `DP16KD`, and after packing the card takes 64,844 `TRELLIS_COMB` (77%).

Seeds 1 and 2 finished (6,876 and 6,008 s). Seeds 3 and 4 still had about 45,000 wires overused
after 7,470 s of routing and were stopped without a result, because the tree had by then been
replaced by the one of the fourteenth run.

| Clock | Target MHz | Release 2.0, seeds 1 and 2 | This run, seed 1 | This run, seed 2 |
|---|---|---|---|---|
| `eng_clk` | 90 | 98.75, 93.37 | 90.16 | 87.78 (-0.28 ns) |
| `rx_clk` | 150 | 183.62 | 183.89 | 175.25 |
| `tx_clk` | 150 | 157.13, 173.73 | 154.23 | 157.18 |
| `sdram_clk` | 120 | 135.01 | 112.97 (-0.52 ns) | 124.88 |
| `usb_clk` | 60 | 83.92 | 96.59 | 92.24 |

```
ERROR: Max frequency for clock        '$glbnet$sdram_clk': 112.97 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock          '$glbnet$eng_clk': 87.78 MHz (FAIL at 90.00 MHz)
```

Hold is met on every clock of both seeds (0 violations), and both bitstreams packed. The new
asynchronous set paths of the card reset show as the untimed rows "card reset" (`osc` into `usb`,
`eng` and `sdram`) and "card reset and gearing reset, asserted" (`eng` into `rx` and `tx`, nine
endpoints each), and every other listed crossing of seed 1 is within its bound.

- Seed 1 misses `sdram_clk` on device 0's capture: `capture_active` through two decode LUTs into the
  enable of an assembly quarter, 8.85 ns with 8.10 ns of routing, because the second LUT was placed
  at (41,67) between the controller at (49,8) and the assembly at (74,17). The twelfth run missed on
  the same assembly.
- Seed 2 misses `eng_clk` on the violation log's block RAM output through the register read decode
  into `access_read_data`, 11.39 ns, which also puts the register access crossing from `usb_clk`
  0.28 ns over its 11.11 ns bound. This path passed by 0.01 ns on seed 4 of release 2.0.

![placement of seed 1](pnr-full-13-placement.png)

The fourteenth run therefore takes the violation log's registered word again (run record Register
read path) and gives each assembly quarter and the read push an enable register of its own.

## Not run

Seeds 3 and 4 gave no figure. No netlist was simulated from this run.
