# Log latency of thread reads, second record

The four log latency targets ran on dda825d before the change and on the tree of this record after
it. The RTL is unchanged apart from a comment, so `make cache-ooc` gives the figure of release 1.0.

## Cause

Two targets failed against the specification's 512 flit times. `make log-latency-order` passes
every victim of bank 5 ahead of its sixteen reads, so the fills wait behind the write-backs at the
SDRAM (517 to 518). `make log-latency-shared` runs sixteen reads in each of banks 1, 3, 5 and 7,
all on device 1, and the last entry took 646. That case cannot meet 512 by any order of the work,
because its 64 lines need at least 64 x 16 cycles of one SDRAM, 640 flit times. The cache carries
out one action of a bank at a time, so sixteen fills alone take 445, and the threads' pool of 16
entries a bank cannot shrink below the eight picks that its room flag does not see.

## Fix

A thread read's entry now has its own bound of 960 flit times from its pass (specification, Log
and trace). The budgets derive it from the trace window: the crossing of `TIME` into `eng_clk`
(5), the log's write port (7), the freeze into the link clock (4) and the flit's own entry (1)
leave 47 of the 1,024 flit times spare. Entries of bank passes and of the decoder keep 512.

The log latency bench now drives `TIME` through the card's Gray crossing with every 32nd flit bad,
and freezes one copy of the real receive trace at each entry of a burst. Each run checks that the
copy frozen by an entry still holds the flit whose arrival time is the entry's `TIME`. The
own-victim rounds are also checked against the 392 flit times that the host and victim limit
derives, which keeps `make log-latency-old-depth` failing on the old limit of sixteen:

```
[302124 ns] pass: dirty sets, round 4: every entry reaches the log within 960 flit times of its pass (worst 137, 0 over)
[302329 ns] dirty sets, round 4: fewest flits between the oldest traced flit and an entry's flit: 848
[302368 ns] pass: dirty sets, round 4: every entry within the 392 flit times of the host and victim limit (0 over)
log-latency-old-depth: caught, 4 bursts over the host and victim limit's 392 flit times with the old limit
```

`make log-latency-order`, `make log-latency-shared` (now also with every victim first) and `make
log-latency-old-depth` joined CI. The four took 32 s together at -j3 from an empty build folder.

The trace check was seen to fail. With every pass planted 600 counts of `TIME` early in a copy of
the bench, the shared case gave 29 entries over 960 and 26 whose flit the frozen copy no longer
held. The last entry still held was 1,006 flit times after its pass and the first lost 1,016,
against 1,014 from the derivation without the log port.

| Target | Before (dda825d, bound 512) | After (bound 960) |
|---|---|---|
| `log-latency-test`, empty sets | 445, pass | 445, pass |
| `log-latency-test`, own victims, four rounds | 137, 136, 137, 141, pass | 137, 136, 137, 137, pass, within 392 |
| `log-latency-order`, four rounds | 517, 517, 518, 518, fail | 518, 517, 518, 517, pass |
| `log-latency-shared`, empty sets | 646, fail | 646, pass |
| `log-latency-shared`, own victims | 318 to 319, pass | 318 to 319, pass |
| `log-latency-shared`, every victim first | 744 to 754 (earlier record, by hand) | 740 to 749, pass |
| `log-latency-old-depth` | 526 to 531 over 512, caught | 526 to 527 over 392, caught |
| `log-latency-flood`, empty sets | not run | 821, pass |
| `log-latency-flood`, every victim first | not run | 1,176 to 1,213, fail |

## Still missed

`make log-latency-flood` passes bank 5's victims first while banks 1, 3 and 7 write lines back to
device 1 without pause, as host writes to uncached lines can. Each fill then waits behind a full
SDRAM port, four entries of each round pass 960 and three lose their flit from the frozen trace:

```
[285978 ns] FAIL: dirty sets, round 3: every entry reaches the log within 960 flit times of its pass (worst 1213, 4 over)
[286013 ns] FAIL: dirty sets, round 3: the receive trace frozen by each entry holds the flit of its TIME (3 missing)
```

It stays out of CI. By the budgets' arithmetic the worst mix reaches 2,893 flit times without owed
reads, and owed reads are bounded by no queue rule. Overlapped fills within a bank, pass order per
device and a limit on write requests at the port would be needed, and none is built. Host reads
and owed reads were not run in the bench, which cannot send chunks.

## Other runs

On the tree of this record `make cache-test` passed (30 passed, 952 MB/s of mixed traffic),
`make cache-lint`, `make lint`, `make engine-test` (25 passed on each of its two benches) and `make engine-cases` (123 of 123) passed,
and `make tb-short` passed (29 passed, 0 failed, 1 skipped). `make cache-ooc` gave 116.50 MHz
against the 120 MHz aim, as in release 1.0. The full suite and the card's place and route were not
run.
