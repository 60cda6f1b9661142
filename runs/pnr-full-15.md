# Full-size place and route, fifteenth run

The netlist of commit ee8ac12 was placed and routed on seeds 1 to 4 side by side with the floorplan of
commit b37723f, which fixes every block RAM on a site near its unit's point (floorplan document, Block
RAM sites). The RTL, the constraint file and the nextpnr-ecp5 0.11.1 settings (`--placer static`,
router1, the limit of 14,400 s) are those of the fourteenth run. The netlist was the fourteenth run's
`mantelet.json`; `make synth` on a clean clone of 8bd066b wrote a file with the same SHA-256
(`aae5bdf3...`). The four runs were `make -o build/flow/mantelet.json pnr-seed-1 ... pnr-seed-4`,
started at 11:20 UTC with nothing else on the machine. After they finished, the post-route script and
the summary of commit 730692c, which add the USB input registers, were run again on each seed's
`routed.json` (`nextpnr-ecp5 --run scripts/routed_nets.py`, then `scripts/pnr_summary.py`). Its lane
and crossing figures came out the same as in the first summaries.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `eng_clk` | 90 | 94.69 | 91.82 | 92.12 | 93.90 |
| `rx_clk` | 150 | 167.95 | 172.56 | 178.51 | 179.08 |
| `tx_clk` | 150 | 161.79 | 160.75 | 166.20 | 157.93 |
| `sdram_clk` | 120 | 130.65 | 132.80 | 133.96 | 129.12 |
| `usb_clk` | 60 | 90.33 | 92.23 | 93.01 | 80.51 |
| `osc_clk` | 50 | 227.43 | 224.92 | 230.63 | 208.55 |
| Hold violations | 0 | 0 | 0 | 0 | 0 |
| Timed crossings within their bound | | 47 of 48 | 48 of 48 | 48 of 48 | 47 of 48 |
| USB inputs in their I/O cells | | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 |
| Bitstream | | packed | packed | packed | packed |
| Seconds | | 2,020.52 | 2,139.78 | 2,043.51 | 2,058.47 |

Every clock meets its target with hold on all four seeds. The five untimed rows (the asynchronous
card and gearing resets, and the trace reads) were found as listed on every seed. Seeds 1 and 4 go
over the bound of the register access crossing from `usb_clk` to `eng_clk` (11.11 ns):

```
- crossing usb -> eng (register access (address, write data, re) takes 11.87 ns against 11.11 ns, a delay shared with another clock's paths into the same register
```

On seed 1 nextpnr's own worst `usb_clk` to `eng_clk` path is that figure: from
`bus.access_address[0]` (15,31) through the read multiplexer, by way of a trace register at (7,68),
into `registers.access_read_data` (17,35), 11.87 ns with 9.86 ns of routing. Seed 4 reads 12.64 ns.
The same row gives 9.69 ns on seed 2 and 10.64 ns on seed 3. The committed seed is therefore 3, the
seed with the best figure on every clock but `usb_clk` and `eng_clk`, and seed 2 is the second seed
that meets every target.

The worst `eng_clk` path of seed 3 runs from bank 4's `w_table_write` to its `w_word` register,
10.85 ns with 2.19 ns of logic and 8.66 ns of routing; that of seed 2 from thread 3's `taken` to
its `offer_stored` enable, 10.89 ns with 9.78 ns of routing.

The placer's wire length after its tenth iteration was 575,314, 588,995, 577,681 and 586,797 on seeds
1 to 4, against 705,644, 694,636, 715,249 and 713,683 in the fourteenth run. Its estimates for
`eng_clk` after placement were 64.01 to 66.38 MHz (61.23 to 74.02 in the fourteenth run), and routing
raised every seed by over a third.

The routed pad figures of the snoop path on seed 3 are those of the eleventh run: 0.050 ns from a
receive pad to its IOLOGIC, 0.600 ns through the `DELAYF` and 0.100 ns from the IOLOGIC to a transmit
pad. The IDDRX2F reaches the first fabric register in 4.332 ns and the last fabric register the
ODDRX2F in 3.110 ns, each within one `rx_clk` or `tx_clk` cycle, which the clocks' figures above
cover.

![placement of seed 3](pnr-full-15-placement.png)

## Not run

No netlist of this layout was simulated. The bitstreams were packed but not loaded into a device.
