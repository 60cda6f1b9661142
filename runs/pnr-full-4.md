# Full-size placement with the sized floorplan, fourth run

The floorplan of `scripts/floorplan.py` now puts every fabric cell of the card in a region sized
from the packed netlist (see the floorplan document). The tree of commit 8a62881 was synthesized
with `make synth` (yosys 0.69, `synth_ecp5 -nowidelut`: 57,250 LUT4, 2,732 CCU2C, 1,941
TRELLIS_DPR16X4, 41,887 TRELLIS_FF, 149 DP16KD) and placed with nextpnr-ecp5 0.11.1,
`--85k --package CABGA756 --speed 8 --placer static --no-route`, every clock constrained by the LPF,
with `make pnr-place-N` or the same command by hand for the margins other than the default.
After packing the card holds 76,652 `TRELLIS_COMB` (92% of 83,640), 41,652 `TRELLIS_FF` and
1,941 `TRELLIS_RAMW`, so its units ask for 80,536 LUT sites, 96% of the die.

```
floorplan: bank0      x   7 to  31, y 20 to 73:   3978 LUT sites,   1927 flip-flops in   9800 sites (41%), 9 DP16KD in 33 sites
floorplan: cache      x   3 to 123, y  4 to 31:  11933 LUT sites,   5245 flip-flops in  25168 sites (47%), 36 DP16KD in 52 sites
floorplan: 80536 of 83640 sites asked for, margin 6 tiles, 120394 fabric cells constrained, none left free
```

## Placement of the current card

At most three runs were kept going at once. Every run placed the block RAMs (439 cells) without
trouble. The logic is the problem.

| Seed | Margin (tiles) | Spreading | Strict legalisation of 79,454 cells |
|---|---|---|---|
| 1 | 3 | not settled after 1,229 iterations (19.5 min), `COMB` overlap still 20.6% | not reached, run stopped |
| 2 | 3 | not settled after 919 iterations (13.6 min), overlap 22.0% | not reached, run stopped |
| 1 | 6 | settled at iteration 547 after 8.5 min | stopped after 90 min unfinished |
| 2 | 6 | settled after 11.4 min | stopped after 24 min unfinished, to free a core for the run below |
| 3 | 10 | settled after 8.6 min | stopped after 69 min unfinished |
| 4 | 20 | settled after about 9 min | finished within 3 min, 10.7 min from the start at the latest |

```
Info: overlap: COMB=19.8%, FF=5.0%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 79454 cells...
```

With the margin of 20 tiles, `make pnr-place-4` by hand (`FLOORPLAN_MARGIN=20`, now the default)
placed the current card in 1,300 s, 848 s of it simulated annealing after the legalisation. The
placer's estimates, against the third run's placement without regions:

| Clock | Target MHz | Seed 4, regions, margin 20 | Third run, no regions, seeds 1 to 4 |
|---|---|---|---|
| `eng_clk` | 90 | 44.15 | 49.01 to 51.66 |
| `rx_clk` | 150 | 111.02 | 105.92 to 112.57 |
| `tx_clk` | 150 | 122.03 | 76.01 to 95.08 |
| `sdram_clk` | 120 | 135.85 | 96.01 to 124.70 |
| `usb_clk` | 60 | 73.82 | 72.56 to 82.93 |
| `osc_clk` | 50 | 241.14 | 158.73 to 217.11 |

```
Info: Strict legalising 79454 cells...
Info: HPWL after legalise: 884918.000000 (delta: 312636.875000)
Info: Max frequency for clock          '$glbnet$eng_clk': 44.15 MHz (FAIL at 90.00 MHz)
```

The regions bring the transmit link and the SDRAM controllers close to their pins, but
`eng_clk` is 10% lower than without regions, so the card is still far from closing. Only one seed
was placed with this margin, so the spread between seeds is not known, and nothing was routed.
The picture `pnr-full-4-placement.png` shows this placement, with the regions outlined without
their margins.

## Cause

The units ask for 96% of the LUT sites. With every cell confined to a region, the legaliser
places each cell only on a free and legal site inside its region, and near the end of the queue
such a site is rare, so it rips up other cells and searches ever wider. The unconstrained
placement of the third run legalised a card of the same size, because any free site was good enough
there. A margin of 3 tiles also kept the spreading from settling, and with 6 and 10 tiles the
legaliser did not finish within an hour. With 20 tiles,
where a bank may use 53 of the 123 columns and most of the height, it finished within minutes,
so the default margin is now 20 tiles. The regions then keep each unit on its side of the die and
in its band, but no longer in a column of its own. The lasting remedy is the reduction of the card
to 80% of the LUT sites that the other units are making now, after which a smaller margin should
be tried again. The floorplan takes the reduction up without edits, because every region is sized
from the netlist.

## The same floorplan on the second run's card

To show the whole seed target, floorplan, routing, routed checks and summary, the netlist of the
second full-size run (round 4, 35,486 `TRELLIS_COMB`, no threads, cache or traces) was placed and
routed with `make pnr-seed-1 FLOW=... -o .../mantelet.json` on this branch, with the margin of 6
tiles that was the default then. Its units ask for
37,316 LUT sites (45%). The strict legalisation of 35,714 cells finished within the first 12
minutes, simulated annealing took 514 s and the router 509 s, 1,217 s in all, and the bitstream
packed.

| Clock | Target MHz | Estimate after placement | Routed, sized floorplan, margin 6 | Routed, round 4 floorplan |
|---|---|---|---|---|
| `eng_clk` | 90 | 63.53 | 83.81 (miss) | 90.11 |
| `rx_clk` | 150 | 118.11 | 155.74 | 166.11 |
| `tx_clk` | 150 | 139.80 | 163.80 | 176.62 |
| `sdram_clk` | 120 | 118.95 | 143.06 | 162.81 |
| `usb_clk` | 60 | 152.51 | 149.77 | 133.05 |
| `osc_clk` | 50 | 282.49 | 245.16 | 254.13 |

The `eng_clk` path runs, as in round 4, from the receive flit FIFO's block RAM, read without an
output register, through the decoder's slot routing into a bank's `response_room` counter
(11.93 ns, 5.82 ns of it routing). The decoder region is a column of the bank band, 54 rows
high with its margin, so the counters of the upper banks end up 26 rows from the FIFO. The
current tree registers the flit at the decoder's input, so this path does not exist there. The
sized floorplan is laid out for the whole card, and on this card without threads and cache the
bank band takes most of the height, so its banks are tall and narrow. The figures say nothing yet
about the current card.

Hold was 0 on every clock. All 43 paths of the clock plan that this netlist has were found and
are below their bounds, the longest being the register access (8.39 ns against 11.11 ns) and the
answers-sent count from `tx_clk` to `rx_clk` (4.42 ns against 6.67 ns). The crossings of the
traces and the receive time base do not exist in this older netlist, so the check reports them
as not found and the summary fails on them, as it should. The lanes: receive pad wires 0.05 ns,
transmit pad wires 0.10 ns, the IOLOGIC's input delay 0.60 ns, `IDDRX2F` to the first register
2.07 ns and the last register to `ODDRX2F` 2.41 ns, all inside one cycle of their clock.

## The crossing check on a bad input

On the routed report of round 4 (seed 1), with the bound of the link events FIFO in a copy of
the clock plan made 3.00 ns instead of 6.67 ns:

```
| rx | tx | link events: ``ACK``, ``REPLAY`` and ``RESUME... | rx -> tx | 6 | 4.08 | 3.00 | FAIL |
check_crossings: FAIL crossing rx -> tx (link events: ``ACK``, ``REPLAY`` and ``R) takes 4.08 ns against 3.00 ns
```

The unit test `tests/unit/top/test_check_crossings.py` also renames a synchronizer, adds an
unlisted crossing, removes a plan row, drops the lock delays and the report, and each of these
fails the check.

## Not run

`make pnr-full` and `make pnr-seeds` were not run on the current card, because its placement did
not finish, so there is no routed figure, hold check, crossing delay or lane delay for this tree.
The sized floorplan has been routed only on the older netlist above.
