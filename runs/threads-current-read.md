# Threads with the current read: size and out-of-context timing

The trackers now draw current reads below `CURRENT_LIMIT` and count those that take effect for
`CURRENT_READS`. The cells record of the release 1.1 candidate left the threads and their arbiters
506 LUT sites under their limit of 19,412 (release 1.0 plus a tenth). Figures come from `make
threads-cells`, `make cells` and `make threads-ooc` (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5
0.11.1 `--out-of-context --placer static --freq 120`). The tree before is 80b0c34.

## Causes and fixes

The first version kept an open flag in every slot of a current read, cleared at its end, a
time-out or a withdrawal, and looked the flag up over all 32 slots for a retry. It added 1,383 LUT
sites, most of them in the next-state logic of the flags, which took 14 inputs a slot. The tracker
now keeps a current read as kind 3 in its slot entry, the code of a time-out, which no stored
operation can be, and turns it into a read with its flag on the way to the arbiters' copies, off
the block RAM's path into the offer. A slot is marked for counting by its `DONE` alone, one LUT a
slot, and the scan counts it. This saved 633 sites.

The lowest due and retry slots were found side by side since the thread path work (run record of
the thread paths, second record). With the slot encoded from the candidate register a cycle later,
one chain over the due or the retry flags suffices. This saved 780 sites, and the out-of-context
clock rose.

The count holds the slot until the scan has passed it, at most 32 cycles after the `DONE`. The
thread test has a case in which each slot is issued again just after a current read took effect in
it. A copy of the tree without the hold miscounted there (1,311 against 1,333) and broke the
40-cycle bound of the count (39 cycles late).

## Results

| Figure | Before (80b0c34) | First version (badbf50) | Final (20858c8) |
|---|---|---|---|
| `make threads-cells`, LUT sites | 18,869 | 20,252 | 18,839 |
| `make cells`, threads and arbiters, LUT sites | 18,906 (cells record 4) | not run | 18,839 |
| Block RAMs | 16 | 16 | 16 |
| Flat synthesis: LUT4, CCU2C, flip-flops | 16,791, 672, 10,290 | not run | 16,985, 592, 10,934 |
| Out of context, seed 1 | 120.18 MHz | not run | 127.34 MHz |
| Out of context, seed 2 | 116.81 MHz | not run | 127.24 MHz |
| Worst path, seed 1 | tracker 3 `taken` to `in_flight`, 8.32 ns | | tracker 4 `arrived_mine` to `done_offered`, 7.85 ns |
| Worst path, seed 2 | tracker 7 `arrived_outcome` to `own_group`, 8.56 ns | | tracker 7 `taken` to the array's `offer_kept`, 7.86 ns |

The same targets on 80b0c34 gave 117.04 and 119.65 MHz in the thread path record, so the spread
between runs of one tree is about 3 MHz.

## Checks

`make threads-test` (28 of 28, 1,461 current reads drawn, 79 presented again, 17 abandoned at
their time-out), `make threads-plants` (18 of 18 caught), `make timeout-test` (22 of 22, with a
current read timed out at 4,096), `make timeout-mutants`, `make top-test` and `make tb-short
TB_JOBS=2` (31 passed, `scenarios` skipped as before) passed on 862650c. Planted fault 14 of the
fault table was planted by hand in a copy and failed `make threads-test` in 4 checks.

## Not run

No full-size place and route was run. The card-level rate of current reads and the cost of the
slot hold on the thread rate were not measured. The thread unit test uses bank stand-ins, so the
banks' handling of a current read and its `RD_CUR` was not exercised here.
