# Full-size place and route, seventh run

The release run of commit c6f62e6 placed and routed the whole card on seeds 1 to 4 side by side with
nextpnr-ecp5 0.11.1 (`make pnr-seed-N`, `--85k --package CABGA756 --speed 8 --placer static`, the
floorplan of links-only strips, every clock constrained by the LPF, no allow-fail or allow-unconstrained
option). Synthesis is `make synth` (yosys 0.69, `synth_ecp5 -nowidelut`): 48,682 LUT4, 2,251 `CCU2C`,
932 `TRELLIS_DPR16X4`, 38,437 flip-flops and 182 `DP16KD`. After packing the card takes 60,608
`TRELLIS_COMB` and 932 `TRELLIS_RAMW`, 62,472 of the 83,640 LUT sites with the write slices counted
twice (75%), and 38,394 `TRELLIS_FF`. The seeds ran 2,133 to 2,806 s.

The tree differs from that of the sixth run (26bce74) in the two `eng_clk` paths that the sixth run
named (design review DR-72 and DR-73). Each tracker registers the banks' results in a copy of its own
and decodes them a cycle later (run record "Thread results registered at the trackers"), and the
cache's data array has a registered write port, with the write buffer's slot found when the job is
decided (run record "Routed paths 6").

| Clock | Target MHz | Sixth run, seed 1 | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `eng_clk` | 90 | 83.87 (-0.81 ns) | 90.29 (+0.04) | 96.97 (+0.80) | 82.37 (-1.03) | 93.79 (+0.45) |
| `rx_clk` | 150 | 169.03 (+0.75) | 189.29 (+1.38) | 194.82 (+1.53) | 187.69 (+1.34) | 181.29 (+1.15) |
| `tx_clk` | 150 | 184.37 (+1.24) | 160.85 (+0.45) | 170.79 (+0.81) | 164.12 (+0.57) | 169.55 (+0.77) |
| `sdram_clk` | 120 | 136.74 (+1.02) | 143.68 (+1.37) | 141.32 (+1.26) | 139.49 (+1.16) | 137.46 (+1.06) |
| `usb_clk` | 60 | 92.40 (+5.84) | 86.72 (+5.14) | 94.99 (+6.14) | 88.87 (+5.41) | 86.87 (+5.16) |

Slack is the period less the worst routed path. Every clock meets timing on seeds 1, 2 and 4, and
hold is met on every clock of every seed (0 violations, shortest path 0.41 ns). Every summary found
all 53 listed crossing paths in the routed design and within their bounds, and no unlisted crossing.
The bitstream of every seed packed (`ecppack`, not committed).

```
Info: Max frequency for clock          '$glbnet$eng_clk': 90.29 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock           '$glbnet$rx_clk': 189.29 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock           '$glbnet$tx_clk': 160.85 MHz (PASS at 150.01 MHz)
```

![placement of seed 1](pnr-full-7-placement.png)

## Worst paths

The committed seed meets `eng_clk` by 0.04 ns. Its worst path is the grant of the thread arbiters,
from a tracker's offer register through the round robin, which is also the worst path of the threads
out of context:

```
threads.thread[1].tracker.offer_first FF (90,86) -> 3.20 ns -> (56,68) -> round robin
  -> threads.after CE    11.08 ns, 2.19 ns logic, 8.88 ns routing   (seed 1)
```

Seed 3 misses by 1.03 ns on a path from the array's `started` flag at (16,56) through a tracker's
`done_offered` decode into `offer_granted` (12.14 ns, 9.94 ns of it routing). The bank result decode
of DR-72 and the cache path of DR-73 are no longer the worst on any seed.

On `rx_clk` the receive flit FIFO's write decision still reaches its block RAM across the die (5.28
ns on seed 1, 5.33 ns on seed 3), now within the period. On `tx_clk` the replay pointer reaches the
replay RAM at (64,70) from (111,19), 6.22 ns on seed 1, because the links' block RAMs are free
(DR-71).

## Lanes of the snoop path

| Stage | Worst ns, seed 1 |
|---|---|
| Receive pad to IOLOGIC, 16 lanes | 0.050 |
| IOLOGIC to transmit pad, 16 lanes | 0.100 |
| Input delay to IDDRX2F, IOLOGIC model | 0.600 |
| IDDRX2F to the first fabric register | 3.269 |
| Last fabric register to ODDRX2F | 4.003 |

The LVDS buffers and the IDDRX2F and ODDRX2F cells have no delay in nextpnr's timing model, so the
budget keeps its pad estimates for them.

## Not met

Seed 3 misses `eng_clk`. The committed seed meets it with 0.04 ns of slack, so a small change in
the netlist can move it either way. The thread arbiters' grant and the array's `started` flag are
the paths to shorten next.
