# Size and out-of-context timing of the thread array

The thread array was synthesized alone with its hierarchy kept (`make threads-cells`, yosys 0.69,
`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`) and flat (`make threads-synth`),
and placed and routed alone with `make threads-ooc` (`nextpnr-ecp5 --out-of-context --placer static
--freq 120`) on seeds 1 and 2. A LUT site is a LUT4, two per CCU2C and six per DPR16X4. The first
column is the tree of commit 8a62881, the second commit bb2f98a (the timing runs were made one
commit earlier, on a netlist with the same cell counts).

## Results

| Figure | Before | After |
|---|---|---|
| Array with trackers, hierarchy kept, LUT sites | 21,881 | 17,321 |
| one tracker, LUT sites | 2,473 | 1,856 to 1,884 |
| arbiters and shared decode, LUT sites | 2,012 | 2,381 |
| flip-flops, hierarchy kept | 9,604 | 7,300 |
| DP16KD | 8 | 16 |
| Flat synthesis: LUT4, CCU2C, DPR16X4 | 18,853, 624, 160 | 15,771, 544, 80 |
| Flat synthesis, LUT sites | 21,061 | 17,339 |
| Fmax at 120 MHz, seed 1 | 106.08 MHz | 102.15 MHz |
| Fmax at 120 MHz, seed 2 | not run | 101.17 MHz |

In the whole card's cell table (`make cells`, hierarchy kept) the threads with their trackers
take 14,867 LUT sites and the arbiters 2,377, together 17,244 against 21,969 before, and the
whole card 72,995 LUT sites and 157 block RAMs against 77,640 and 149.

The plan gives the threads 17,600 LUTs and 8 block RAMs. The LUT sites are now under it, and
the array takes 8 block RAMs more than the plan.

## Causes and fixes

Each tracker compared the next operation's line fold with all 32 slots every cycle. The fold now
addresses a table in block RAM whose entry names the last operation issued with that fold, as
`{lap, slot}`. Busy slots never share a fold, so one read and one test of that slot replace the
32 compares. The upper half of the same block RAM holds the kind and line of every slot, which
were in distributed RAM, so the fold narrows from 10 to 9 bits.

Every tracker decoded the slot of all eight banks' results for two flags a slot. The array now
decodes each bank's slot once. A tracker takes only DONE from all eight banks, and the other
outcomes, which answer its own passes and arrive at most one a cycle, as one slot number. A
simulation check stops the run if two arrive together. The one-hot decodes had been written as
shifts, which yosys built as barrel shifters, and are now compares.

Reservations are returned as the slot scan passes a slot instead of by a priority pick over 32
slots, and a request's time stamp is written when its WAITING arrives instead of when the scan
passes, which removes a flag a slot.

An intermediate run with the slot entries in block RAM reached only 91.97 and 92.60 MHz, because
the retry and time-out pick drove the block RAM address through its priority encoder. The choice
is now made two cycles ahead of the pick and the address comes from a register.

```
ERROR: Max frequency for clock 'clock': 102.15 MHz (FAIL at 120.00 MHz)
Info:                TRELLIS_COMB:   17723/  83640    21%
Info: 2.02 ns logic, 7.78 ns routing
```

## Not met, and not run

The array misses the 120 MHz aim on both seeds. On seed 1 the worst path runs from a bank
register's valid bit through the take into a tracker's slot flags, and on seed 2 from a tracker's
offer register through its bank's round robin to the arbiter's turn register. Routing takes 78%
of either path, because the static placer spreads the eight trackers over the die. No register
stage was added on the offer, grant or result ports. The unit tests, the plants, `make lint` and
`make tb-short` pass, and `make tb-xcheck` finds no unknown signal in 20,000 samples after
reset in either of its runs. The netlist smoke test was not made on the new array, whose block
RAMs now write on both ports, and nothing was placed inside the whole card.
