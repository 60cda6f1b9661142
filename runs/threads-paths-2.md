# Thread paths of eng_clk, second record: registered offers at the arbiters

Release 1.0 met `eng_clk` on its committed seed by 0.04 ns and missed it on seed 3 (seventh full-size
run record). This record follows the paths that replaced one another as each was cut, out of context
(`make threads-ooc`, `make engine-ooc`, yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1
`--out-of-context --placer static --freq 120`) and in a first full-size run of commit b642c2b. The tree
before is dda825d, whose RTL is that of c6f62e6. The final tree is 35ebe94, which the eighth full-size
run record places: `eng_clk` reaches 97.88, 99.11, 95.74 and 98.75 MHz on seeds 1 to 4, against
90.29, 96.97, 82.37 and 93.79 MHz for release 1.0.

## Causes and fixes

The thread arbiters took each request straight from the trackers' offer registers, so every grant
crossed the die and passed seven or eight LUT levels into `after`, `selected` and `offer_granted`
(11.08 ns on seed 1 of the release run). Each arbiter now keeps a register of each thread's offer for
its own bank, loaded while the tracker will still offer the same operation in the next cycle. The round
robin starts from those registers, the grant flag sits beside them for each bank, and the bank register
loads from copies of the offers, which equal the live offer whenever a kept offer is loaded. A new offer
reaches the arbiter a cycle after its pick, so a thread has at most one operation taken in 5 cycles
instead of 4. The array stops the simulation when a kept offer is not the one that its tracker makes.
A copy of the tree whose kept offer ignored the take was caught:

```
[194460] %Fatal: thread_array.sv:420: ... thread_array: bank 1 keeps an offer of tracker 0 that it no longer offers
```

The array's `started` flag at (16,56) reached tracker 4 at (75,71) in 3.30 ns and went on through its
`offer_valid` into the grant (12.14 ns on seed 3). It also fed every tracker's pick, beside the cache's
room flags. Each tracker now has its own copies of the start and run registers, which follow the
arbiters' own in every cycle, and registers the room flags before its pick. The flag that a pick sees
then leaves out the picks of four cycles instead of three. With one pick in at most five cycles a
thread, those are still at most eight, and the array's margin check now adds four cycles. A copy whose
run flag followed `run` a cycle late was caught by the check of the copies:

```
[116676] %Fatal: thread_array.sv:117: ... thread_array: tracker start 00000000 and run 00000000 against the arbiters' 0 and 1
```

The first full-size run (b642c2b, seed 2, 90.07 MHz) showed the next two paths. A bank's own `DONE`
went to the array, was compared there with the held time-out to drop it from `thread_valid`, came
back to the bank's pick and `thread_ready`, and went on to the array's take and the tracker's `taken`
register (11.03 ns). The bank now refuses a time-out that its own `DONE` of that cycle answers, and the
array offers it in that cycle and drops it as before, so the result no longer makes the round trip.
With the thread testbench's bank stand-ins not refusing, the array's check of a take after its `DONE`
stopped the test (`bank 7 took slot 4 after its DONE, which tracker 3 withdraws`), and the stand-ins
now refuse as a bank does.

```
Info:   clk-to-q  4.26  4.26 Source engine.core.bank[3].bank.open_table.0.0.DOB2
Info:    routing  2.81  7.07 Net engine.core.bank[3].bank.table_read[2] (37,70) -> (39,26)
Info:      setup  0.00  11.10 Source engine.core.bank[3].bank.m_entry_line_TRELLIS_FF_Q.DI
```

That path came from the first bank change. Stage M compared the open-request entry's line and matched
its kind before applying the grant, 11 LUT levels to `w_word` (9.14 ns out of context). Moving the
whole compare to stage F put it behind the table's block RAM output, shown above. Stage F now compares
the line from the block RAM in pairs of bits, one LUT each, and the line and kind of a forwarded entry
in full, and stage M joins them. The entry that stage W writes is still matched in stage M.

Inside the trackers, out of context, the candidate slot ran from the passing count through the choice
of due or retry flags and the lowest-bit carry chain into the encoder (8.43 ns). The lowest due and
retry slots are now found side by side and the slot number is encoded from the candidate register a
cycle later. The reservation counts were a chain of eight adders and are now trees.

## Results

| Figure | Before (dda825d) | After (35ebe94) |
|---|---|---|
| Threads, flat synthesis: LUT4, CCU2C, flip-flops | 15,992, 544, 9,954 | 16,786, 672, 10,290 |
| Threads out of context, seed 1 | 111.89 MHz | 117.04 MHz |
| Threads out of context, seed 2 | 121.42 MHz | 119.65 MHz |
| Threads, worst path, seed 1 | tracker 1 `offer_first` through the round robin to `after`, 8.94 ns | tracker 3 `due` through the time-out pick to the `offer` load, 8.54 ns |
| Whole engine: LUT4, flip-flops | 18,452, 14,592 | 18,376, 14,568 |
| Whole engine out of context, seed 1 | 109.39 MHz | 106.46 MHz |
| Whole engine out of context, seed 2 | 110.25 MHz | 114.31 MHz |
| Whole engine, worst path, seed 1 | bank 1 `m_pass` through the entry match to `w_word`, 9.14 ns | answer slice 3 through the answer collector's pick to `after_last`, 9.39 ns |
| One bank out of context, seed 1 | 126.28 MHz | 124.52 MHz |
| `make threads-test`, completed operations | 1,777 | 1,798 |
| `make threads-test`, shortest gap of one thread's takes | 4 cycles | 5 cycles |
| Short suite, `reset_link_busy`, marked worst with replay removed | 377.1 ns | 377.1 ns |

Intermediate trees of the threads on seed 1 gave 118.57 MHz (offers kept for all banks together,
start copies, room registers), 120.02 MHz (lowest slots side by side), 119.45 MHz (offers kept for each
bank), 115.35 MHz (slot encoded from the candidate register, reservation chain worst at 8.67 ns) and
120.77 MHz (offer copies and reservation trees). The whole engine gave 104.26 MHz with the whole line
compare in stage F and 113.40 MHz with the pairs and the kind match, with the decoder's `response_room`
worst at 8.82 ns. The spread between seeds and between trees with the same paths is several MHz.

The extra grant cycle did not cost thread operations in the unit test. It completed 1,798 operations
in its fixed sections against 1,777, 1.2% more, with 245 time-outs against 246, and the port
signature changed only where `thread_valid` now stays up for a refused time-out. The issue rate falls
from 180 to 144 million operations a second for the eight threads, and 600 MB/s needs 6.5% of it
(Mantelet budgets, threads).

## Checks

`make threads-test threads-plants threads-lint timeout-test engine-test engine-cases lint tb-short`
passed on 35ebe94: the thread test 20 of 20, all 15 planted faults caught, the time-out test 18 of
18, the engine test 25 and 25, 123 engine cases, and the short suite 29 passed with `scenarios`
skipped as before. The RTL log equals the model log in every short-suite test.

## Not met, and not run

Neither the threads nor the whole engine reach 120 MHz out of context on the final tree. The threads'
worst paths are now inside one tracker, from the due and retry flags through the pick into the load of
the offer register, which the placer pulled 16 columns toward the arbiters (2.05 ns of routing). The
engine's worst is the answer collector's round robin, two carry chains behind the answer slices, and
on other trees the decoder's room counts, which were not changed here.

Finding the lowest due and retry slots side by side costs 128 `CCU2C` and about 470 LUT4 over one
choice ahead of a single chain. With the slot encoded from the candidate register that chain alone may
suffice, but the full-size run was made with both, and no run without them was placed.

The first full-size run was stopped on seeds 1, 3 and 4 while routing, to place the final tree, so only
its seed 2 was read. The card's thread rate was not measured in the full-length testbench.
