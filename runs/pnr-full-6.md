# Full-size place and route, sixth run

The release run of commit 26bce74 placed and routed the whole card on seeds 1 to 4 side by side with
nextpnr-ecp5 0.11.1 (`make pnr-seed-N`, `--85k --package CABGA756 --speed 8 --placer static`, the
floorplan of links-only strips, every clock constrained by the LPF, no allow-fail or allow-unconstrained
option). Synthesis is `make synth` (yosys 0.69, `synth_ecp5 -nowidelut`): 48,681 LUT4, 2,255 `CCU2C`,
932 `TRELLIS_DPR16X4`, 35,698 flip-flops and 182 `DP16KD`. After packing the card takes 60,605
`TRELLIS_COMB` (72% of 83,640), 932 `TRELLIS_RAMW` and 35,655 `TRELLIS_FF`. The seeds ran 1,988 to 3,159 s.

Against the fifth run (53dd547) this tree has the thread results registered before the trackers'
withdrawal (the time-out is withdrawn a cycle after its `DONE`), the registered room flags of the cache
and the threads, the split cache issue logic, the link reset copies (four in `rx_clk`, six in `tx_clk`),
the registered register-read sample, the free block RAMs of the links (design review DR-71) and the
arrival time carried with each flit (DR-60).

| Clock | Target MHz | Fifth run, seed 1 | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `eng_clk` | 90 | 73.24 (-2.54 ns) | 83.87 (-0.81) | 79.21 (-1.51) | 84.76 (-0.69) | 83.28 (-0.90) |
| `rx_clk` | 150 | 123.89 (-1.41) | 169.03 (+0.75) | 186.88 (+1.32) | 139.90 (-0.48) | 172.89 (+0.88) |
| `tx_clk` | 150 | 144.49 (-0.25) | 184.37 (+1.24) | 177.43 (+1.03) | 180.67 (+1.13) | 180.73 (+1.13) |
| `sdram_clk` | 120 | 145.31 (+1.45) | 136.74 (+1.02) | 134.34 (+0.89) | 135.67 (+0.96) | 143.16 (+1.35) |
| `usb_clk` | 60 | 91.36 (+5.72) | 92.40 (+5.84) | 83.50 (+4.69) | 90.07 (+5.56) | 83.65 (+4.71) |

Slack is the period less the worst routed path. Hold was met on every clock of every seed (0 violations,
shortest `eng_clk` path 0.41 ns). The bitstream of every seed packed (`ecppack`, not committed).

```
Info: Max frequency for clock          '$glbnet$eng_clk': 83.87 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock           '$glbnet$tx_clk': 184.37 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock           '$glbnet$rx_clk': 169.03 MHz (PASS at 150.01 MHz)
```

![placement of seed 1](pnr-full-6-placement.png)

## What limits `eng_clk`

On seeds 1, 3 and 4 the worst path runs from a bank's stage W result register into a tracker's
`done_offered` register. The result's tag is decoded next to the bank, crosses the die to the tracker
and is decoded again against the slot that the offer holds:

```
engine.core.bank[3].bank.w_result FF (85,41) -> own_retry decode (85,41) -> 4.16 ns -> (39,76)
  -> done_arriving, 3 LUTs -> 1.64 ns -> (11,81) -> 4 LUTs -> thread[0].tracker.done_offered
  11.92 ns, 2.02 ns logic, 9.91 ns routing   (seed 1)
```

The tracker takes results from all eight banks, and the placer spreads it from x 85 to x 9. The fix is
to register each result on the tracker side before its decode, which moves the withdrawal of a
time-out a further cycle after its `DONE`.

On seed 2 the worst path starts at an engine reset copy placed at (12,38) and runs through the chunk
sender's advance and stage O of the cache into the data array's write enable at (31,22), 12.62 ns with
11.20 ns of routing. The reset should not reach a block RAM write enable through logic, and the write
port of the data array needs a register beside it.

## Other clocks

`rx_clk` missed on seed 3 only (7.15 ns). The receive flit FIFO's write decision (`write_take`, at (36,32))
reaches the address port of its block RAM, which the placer put at (69,70) near the FIFO's read side now
that the links' block RAMs have no region. A registered write port removes that path. On seed 1 the
worst `rx_clk` path stays inside the aligner (5.92 ns). `tx_clk` passes on every seed; its worst path is
the window test of the transmit link (`next_sequence` into `advance_fits`, 5.42 ns).

## Crossings and lanes

The summary of every seed failed one crossing as unlisted: the acknowledge of the SDRAM training
snapshot, from `usb_clk` back into `sdram_clk` (0.91 to 1.11 ns). The snapshot handshake (DR-68) added
that path and the plan's row named only the forward path. The plan and the check now list it (a7cd71c),
and `scripts/pnr_summary.py` of that commit, run again on the four routed designs of this release,
finds all 53 listed paths within their bounds on every seed. The register access read data from
`eng_clk` to `usb_clk`, 11.59 to 11.84 ns against 11.11 ns in the fifth run, now takes 1.76 to 1.97 ns
with the registered read sample, and the access paths from `usb_clk` take 8.38 to 9.18 ns against 11.11.

The routed lanes of the snoop path on seed 1, which `doc/budgets.rst` takes into the snoop latency:

| Stage | Worst ns |
|---|---|
| Receive pad to IOLOGIC, 16 lanes | 0.050 |
| IOLOGIC to transmit pad, 16 lanes | 0.100 |
| Input delay to IDDRX2F, IOLOGIC model | 0.600 |
| IDDRX2F to the first fabric register | 3.504 |
| Last fabric register to ODDRX2F | 3.888 |

The LVDS buffers and the IDDRX2F and ODDRX2F cells have no delay in nextpnr's timing model, so the
budget keeps its pad estimates for them.

## Not met

`eng_clk` misses 90 MHz on every seed, by 0.69 to 1.51 ns, and `rx_clk` misses on seed 3. The card
therefore does not close on the committed seed or on any other. The two changes named above were not
in this tree. The seventh full-size run record places the tree that has them.
