# Full-size place and route with regions for the links and the pin sides only

The fifth full-size run (`runs/pnr-full-5.md`) placed one netlist with a region for every unit and with
no regions at all. This run places the same netlist with regions only where the evidence of that run
asks for them: the two link strips, cut to the rows of their lane pads, and the SDRAM and USB side at
the top. The engine, threads and cache are left to the placer. `make synth` on tree 7402c57 gave a
netlist byte for byte equal to the fifth run's (tree 53dd547, the RTL is the same), so every difference
below comes from the placement. Each seed ran as `make pnr-seed-N` with nextpnr-ecp5 0.11.1
(`--85k --package CABGA756 --speed 8 --placer static`, every clock constrained, no allow-fail or
allow-unconstrained option), three runs side by side on a shared machine.

| Run | Netlist | Regions (`FLOORPLAN_UNITS`) | Outcome |
|---|---|---|---|
| A1 | main | `receive,transmit,memory,control` (the committed default) | router stalled, stopped after 19 minutes of routing |
| A2 | main | as A1 | routed, 2,423 s |
| A3 | main with the register bus change (3bfc44d) | as A1 | routed, 2,082 s |
| A4 | main | as A1 | stopped in placement to free a core for B2 |
| B2 | main | `receive,transmit,memory` | still routing when this record was written |

The netlist of A3 has the 32 flip-flops of `bus.read_sample`, and ABC's mapping moved by 124 LUT4 and
6 CCU2C across the card (0.3%), so A3 is a different netlist, not only a different seed.

## Routed results

| Clock | Target MHz | Every unit in a region (fifth run), seeds 2 and 3 | No regions (fifth run), seed 2 | A2 | A3 | B2 |
|---|---|---|---|---|---|---|
| `eng_clk` | 90 | 74.97, 77.86 | 84.52 | 78.85 | 71.26 | routing |
| `rx_clk` | 150 | 125.98, 120.21 | 156.57 | 125.83 | 139.55 | routing |
| `tx_clk` | 150 | 159.16, 157.46 | 138.35 | 166.83 | 159.69 | routing |
| `sdram_clk` | 120 | 144.59, 145.79 | 137.99 | 143.78 | 132.78 | routing |
| `usb_clk` | 60 | 91.95, 89.03 | 89.64 | 92.40 | 94.43 | routing |

Hold was met on A2 and A3 (0 violations, shortest `eng_clk` path 0.63 ns). The placer's estimates
before routing were:

| Clock | Every unit in a region, seeds 1 to 4 | No regions, seeds 1 and 2 | A1 | A2 | A3 |
|---|---|---|---|---|---|
| `eng_clk` | 52.08 to 56.06 | 58.12, 63.15 | 58.64 | 58.25 | 51.71 |
| `rx_clk` | 82.90 to 108.57 | 98.09, 115.59 | 112.46 | 116.52 | 111.61 |
| `tx_clk` | 116.81 to 128.95 | 91.55, 89.61 | 143.78 | 147.86 | 140.83 |
| `sdram_clk` | 132.52 to 140.65 | 115.01, 119.89 | 138.75 | 128.01 | 119.89 |

The worst paths of the routed runs:

```
A2 eng_clk 12.68 ns: engine.core.bank[2].bank.log_room (105,19) -> answer_room (97,83) 3.61 ns
   -> response_head_valid (94,45) 2.16 ns -> request_room -> pick_thread (64,50) 1.78 ns
   -> threads.taken_now -> threads.thread[0].tracker.taken (62,63)
A3 eng_clk 14.03 ns: threads.started (18,19) -> thread[7].tracker.line_conflict (18,86) 3.18 ns
   -> next_free (40,45) 2.95 ns -> (49,27) 1.79 ns -> cache.bank[2].queue.reserved_next -> thread_room
A2 rx_clk 7.95 ns: link.receive.window_position (8,71) -> window_full (8,69) -> 3.39 ns -> stopped (19,24)
A3 rx_clk 7.17 ns: link.receive.window_position (3,67) -> window_full (3,68) -> 3.09 ns -> stopped (23,23)
```

## What the placement shows

The link regions do what they were made for. The transmit link stays against its pads and its reset
register stays with it, so `tx_clk` passes on A2 and A3 (166.83 and 159.69 MHz), as on three of four
seeds with every unit in a region, against 138.35 and 141.64 MHz without regions. The placer's `tx_clk`
estimate rose from 117 to 129 MHz with every unit in a region to 141 to 148 MHz, because the transmit strip no longer shares its columns with
bank and thread regions 53 columns wide. Cutting the receive strip to the lane rows (y 20 to 71) did not
shorten the receive link's worst path. Its window test at the bottom of the lanes still drives `stopped`
near the top of the strip across about 50 rows (3.1 to 3.4 ns of route), which is the height of the
lanes themselves and needs the RTL change of the receive link to go.

The engine's worst paths are loops between units (a bank's log room through its answer and request
room into a thread pick, and the array's `started` flag through a tracker into the cache's thread room),
and free placement spreads each loop over the die as much as the regions did: bank 2 of A2 from y 19
to y 83, thread 7 of A3 at y 86 with the cache queue at y 27. B2 leaves the `control` units free as well, to see whether the region at the top
left pulls the log and register logic of the banks away from them. Its placement estimate for
`eng_clk` was 63.40 MHz (58.25 MHz for A2 on the same seed, 63.15 MHz without regions), with `tx_clk` at
133.99 MHz and `rx_clk` at 116.40 MHz.

## Seed 1 stalled in the router

A1 placed normally (legalisation finished, estimates above), but from 50,000 routed arcs on, batches of
1,000 arcs took 160 to 345 s instead of 1 to 2 s:

```
Info:      50000 |    10748      39251 |  154   846 |    236238|       1.29     106.75|
Info:      60000 |    12955      47044 |  151   849 |    230639|       1.13     444.78|
Info:      70000 |    15267      54732 |  526   474 |    225384|     345.72     960.90|
Info:      81000 |    17430      63569 |  289   711 |    218799|     160.07    1150.63|
```

A2 and A3 routed the same number of arcs in about 100 s. The run was stopped after 2,069 s with
218,799 arcs left, so its placement was not written and the arcs that stall are not known. Seed 1 is
the committed seed of `make pnr-full`, so this floorplan cannot be committed for release until seed 1
either routes or is shown to stall for a reason that the floorplan can remove.

## Register access crossing

With the read data sampled by `bus.read_sample`, A3 finds the register access from `eng_clk` to
`usb_clk` at 2.13 ns (33 endpoints: the 32 sample registers and the acknowledge synchronizer), against
11.84 ns read from seed 4 of the fifth run. That figure was never the crossing. nextpnr's report names
the launching clock of a net only once, for its first entry, and the answer register's data input is
reached from both clocks. The check took the `usb_clk` side's own path into it, 11.84 ns and exactly the
period at seed 4's `usb_clk` Fmax (84.46 MHz), for the crossing. The crossing check now takes the
launching clocks of such an input from the routed netlist. On A2, whose netlist still captures the read
data through the answer multiplexer, it reports the 32 answer registers as unlisted `eng_clk` to
`usb_clk` crossings, so the old capture cannot pass unnoticed.

The same rule found two groups of paths that the report had hidden behind an own-clock entry and the
check had skipped: the `usb_clk` register address into the violation log's read logic (now part of
the register access from `usb_clk`, 1,422 endpoints against 1,305, worst 8.90 ns on A3) and the clear
mask into the reference monitor's sticky causes (`usb_clk` to `osc_clk`, 4.03 ns on A3, mapped to its
row of the plan). On every routed run the 16 bits of `training_sync` (SDRAM training taps from
`sdram_clk` into `usb_clk`, 0.9 to 1.2 ns) are an unlisted crossing, because the clock and reset plan
has no row for them.

## Not met and not run

`eng_clk` and `rx_clk` miss on every run, as on the fifth run. Seed 1 did not route and seed 4 was not
placed to the end, so the floorplan has two routed seeds. The bitstream of A2 and A3 packed
(`ecppack`, not committed). With the register bus change, the register bus unit test passed (44 passed,
0 failed), `make tb-short` ended `27 passed, 1 failed, 1 skipped`, the failure being the listed miss
`reset_card_busy` and the skip the `scenarios` suite as on main, with 0 agent model reports on every
test, and `make engine-cases` passed 120 of
120 cases.
