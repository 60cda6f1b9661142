# Thread paths of eng_clk: reservation count, bank register drop and grant flag

The thread array was synthesized alone (`make threads-synth`, yosys 0.69, `synth_ecp5 -nowidelut`)
and placed and routed alone (`make threads-ooc THREADS_SEED=1` and `THREADS_SEED=2`, nextpnr-ecp5
0.11.1, `--out-of-context --placer static --freq 120`) on the tree of commit 7402c57 (before) and
on commit b9b39e9 (after). Nothing was placed inside the whole card.

## Results

| Figure | Before (7402c57) | After (b9b39e9) |
|---|---|---|
| Flat synthesis: LUT4, CCU2C, DPR16X4 | 15,860, 544, 80 | 15,806, 544, 80 |
| Flip-flops | 7,077 | 7,109 |
| DP16KD | 16 | 16 |
| `TRELLIS_COMB` after packing | 17,750 | 17,696 |
| Fmax at 120 MHz, seed 1 | 116.13 MHz | 114.94 MHz |
| Fmax at 120 MHz, seed 2 | 108.99 MHz | 113.64 MHz |
| Worst path, seed 1 | tracker 5 `offer_first` through the round robin and back into its own `offer_granted`, 8.61 ns | tracker 4 `offer_first` (x84 y49) through its bank's round robin (x40) to `after`, 8.70 ns, 79% routing |
| Worst path, seed 2 | tracker 6 `offer_first` through the round robin into tracker 4's `offer_granted`, 9.17 ns | tracker 6 `offer_first` (x74 y73) through its bank's round robin (x55 y32) to the array's `offer_granted`, 8.80 ns, 81% routing |

```
ERROR: Max frequency for clock 'clock': 114.94 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clock': 113.64 MHz (FAIL at 120.00 MHz)
Info: 	        TRELLIS_COMB:   17696/  83640    21%
```

## Causes and fixes

The routed card's worst `eng_clk` paths ran from a tracker's pick (`primed`, `next_free`, the
array's `started`) through `pick_new` into the cache bank queue's `reserved_next` adder and its
`thread_room` flag, 12.84 to 13.65 ns across the die. The array now counts each bank's new
operations from the trackers' issue registers into a register of its own, so the count reaches the
cache two cycles after the pick and no path runs from the room flag through a pick back into the
cache. The flag keeps eight free entries, and a pick sees a flag that misses the picks of three
cycles. A thread picks a new operation at most once in four cycles, so those are at most eight.
The array stops the simulation if the picks of one bank in three cycles exceed eight, and the cache
bank queue still stops it if a bank holds more than 16 reservations.

A bank's own result reached the array's selection in the same cycle (`w_result` through the
tracker and the array's drop into `select_free` and the round robin, 11.83 ns). A drop now empties
the bank register without a load, as a take does, so the selection sees only registers. The cost
is one idle cycle of the bank register after a dropped time-out or a new operation dropped at a
stop.

Out of context, the worst path was the grant loop from a tracker's offer register through the
round robin back into the tracker's `offer_granted`. The flag now sits in the array beside the
arbiters, so the remaining path runs one way, from a tracker's offer register to the round robin's
registers.

## Trees that were dropped

| Tree | Seed 1 | Seed 2 | Why it was dropped |
|---|---|---|---|
| Count taken from `pick_new` in the array, room flag registered in the array, start and run flag registered for each tracker | 95.74 MHz | not kept | the count pulled `pick_new` and `next_bank` 45 columns from their tracker |
| fc9fce5: count from the issue registers, start and run flag registered for each tracker | 108.30 MHz | 112.98 MHz | `make tb-short` failed `reset_link_busy` |

With the start and the run flag registered for each tracker, the threads start a cycle later. In
the short suite's busy link reset (seed 1) 23 snoops marked across the retrain were then answered
in 400.0 to 400.2 ns with the replay time removed, against 373.5 ns on the tree before. The same
test passed on seeds 2 to 5 with that tree, and on seed 1 once the registers were taken out again.
A shift of the thread traffic by one cycle thus moves marked snoops over the 400 ns bound, and the
cause inside the link or the marking was not found.

## Not met, and not run

The array misses 120 MHz on both seeds. Routing takes 79% and 81% of the two worst paths, because
the static placer spreads the trackers away from the arbiters, and the offer passes eight and seven
LUT levels on its way through the round robin. A register on the offer path was not added, because
it would lengthen the issue loop from 4 to 5 cycles. The array's `started` flag still fans out to
every tracker's pick. No full-size place and route was made on this tree, so the routed `eng_clk`
of the card is not known.
