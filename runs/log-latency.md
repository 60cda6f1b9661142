# Log latency of thread reads

`make log-latency-test` runs the device cache with both SDRAM controllers and device models, and
passes sixteen missing thread reads of bank 5 back to back, each logged by the pattern checker. It
ran on the tree of 7402c57 and failed, then on 65de6b2, where it passes. The other three targets,
`make log-latency-order`, `make log-latency-shared` and `make log-latency-old-depth`, ran on c8196bc,
whose RTL is that of 65de6b2.

## Cause and fix

The cache carries out a bank's actions one at a time, and a fill costs 27 to 28 flit times because
the bank's next action starts only once the line has been checked. A dirty victim's write-back and
the fill behind it cost 44 to 46. Each bank could queue sixteen host requests and victim passes, so
the last reads of a burst waited behind about eleven write-backs and their fills:

```
[126043 ns] dirty sets, round 1: 16 entries, worst 527 flit times after the pass (line 1075)
[295923 ns] dirty sets, round 4: 16 entries, worst 531 flit times after the pass (line 287d)
```

The cache now queues at most `HOST_POOL` = 8 host requests and victim passes of a bank, those
still in the bank pipeline included, and shows room only while one or none is queued. A read that
follows its own victim then waits behind at most eight pairs and the read under way, 392 flit times
by the budgets' arithmetic:

```
[127376 ns] dirty sets, round 1: 16 entries, worst 137 flit times after the pass (line 1035)
[301190 ns] dirty sets, round 4: 16 entries, worst 141 flit times after the pass (line 283d)
10 passed, 0 failed
```

| Case | Before (16 entries) | After (8 entries) |
|---|---|---|
| Empty sets, no victims | 445 | 445 |
| Dirty sets, each victim just ahead of its read, rounds 1 to 4 | 527, 526, 530, 531 | 137, 136, 137, 141 |
| Dirty sets, every victim first (`make log-latency-order`) | 620 to 621, by hand on a copy with 16 | 522 to 523 |
| Banks 1, 3, 5 and 7 at once on empty sets (`make log-latency-shared`) | not run | 646 |
| The same, dirty sets, each victim just ahead of its read | not run | 318 to 319 |
| The same, every victim first (`+shared_device +victims_first`, by hand) | not run | 744 to 754 |
| Cache smoke test, thread traffic on every bank (`make cache-smoke`) | 656.1 MB/s | 673.0 MB/s |
| Cache unit test, mixed traffic (`make cache-test`) | 937 MB/s (earlier record) | 956 MB/s |

`make log-latency-old-depth` plants the old limit in a copy of the RTL and passes only if the
latency test fails on it. It reported `caught, 4 bursts over 512 flit times with the old limit`.

## Out of context

`make cache-ooc-seeds` on 65de6b2 (flat `synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context` at
120 MHz, seeds 1 and 2 side by side) gave 110.24 and 104.18 MHz, against 109.48 and 110.94 on
5160ec3 in the run record of the cache queues. Both worst paths run from the dispatcher's offer and
active registers through the pick's carry chain into the front end's latched entry (9.07 ns, 6.40
of it routing, and 9.60 ns, 7.07 of it routing), which this change did not touch. The netlist has
5,033 LUT4, 125 `CCU2C`, 64 `TRELLIS_DPR16X4`, 51 `DP16KD` and 4,232 flip-flops. The cache still
misses the 120 MHz aim and meets the 90 MHz clock.

## Still missed, and not run

With every victim passed ahead of its read, the sixteen fills wait behind write-backs already at
the SDRAM, and the last entry takes 522 to 523 flit times. `make log-latency-order` fails and stays
out of CI. The four banks of one device, sixteen reads each, fail even on empty sets (646), and
`make log-latency-shared` fails and stays out of CI too. Host writes were not run beside the
bursts. By the budgets' arithmetic they can add 130 flit times to each fill, and with every wait
counted only three SDRAM actions of a bank fit in 512 flit times, while the threads may reserve
sixteen.

On 65de6b2 `make cache-test` passed (30 passed, 0 failed), `make cache-plants` caught all eight
faults (`overdraw` now at a ninth host and victim entry), `make cache-lint`, `make lint` and `make
engine-cases` (120 of 120) passed, and `make tb-short TB_JOBS=2` ended 27 passed, 1 failed, 1
skipped, the failure being the listed miss `reset_card_busy`, with 0 agent model reports in every
test. The full suite, coverage and the whole card's place and route were not run.
