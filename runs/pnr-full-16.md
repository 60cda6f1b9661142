# Full-size place and route, sixteenth run

The netlist of commit 9d09769, whose RTL is that of c4c0ab7 (host read grants to the oldest asking
bank with room, run record Host read grants), was synthesized by `make release` on a clean clone and
placed and routed on seeds 1 to 4 side by side with the floorplan and settings of the fifteenth run.
The runs started at 01:38 UTC beside the other release runs. The release itself was stopped before its
end, because the RTL was not kept, so no record of it was written.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 83.57 | 89.48 | 92.14 | 91.71 |
| `rx_clk` | 150 | 179.53 | 180.12 | 185.63 | 165.37 |
| `tx_clk` | 150 | 162.52 | 155.28 | 161.37 | 149.48 |
| `sdram_clk` | 120 | 127.40 | 130.40 | 132.56 | 138.89 |
| `usb_clk` | 60 | 89.81 | 89.94 | 89.85 | 88.52 |
| `osc_clk` | 50 | 221.88 | 217.53 | 210.00 | 251.19 |
| Hold violations | 0 | 0 | 0 | 0 | 0 |
| Register access, usb to eng, ns | 11.11 | 11.70 | 13.12 | 12.01 | 13.21 |
| Seconds | | 2,787.15 | 3,094.66 | 2,869.34 | 2,764.57 |

Every other crossing was within its bound on every seed, and 64,686 `TRELLIS_COMB` took 77% of the
LUT sites. No seed met every target: seeds 1 and 2 miss `eng_clk`, seed 4 misses `tx_clk`, and all
four go over the register access crossing's bound (known issue 1), which seeds 2 and 3 of the
fifteenth run met.

The worst `eng_clk` path of seed 1 runs from thread 6's `taken` across the die and back through its
tracker's pick, 11.97 ns with 10.85 ns of routing, and those of seeds 2 and 3 from the thread array's
held operation through bank 3's room and pick and bank 1's pick into a tracker's `taken`, 11.18 and
10.85 ns with 9.52 and 9.20 ns of routing. None of them passes through the grant logic that the
netlist added. A thread path of this kind was the worst of seed 2 in the fifteenth run as well.

![placement of seed 3](pnr-full-16-placement.png)

## Not run

No bitstream of this run is kept or loaded, and the crossing of the register access was not mended
here.
