# Answer drain in the composer

After a replay or a retrain, answers wait in the transmit link's answer queue. Composer rule 1 made
every flit after an answer a turn while a chunk or a ready message waited, so a backlog left at one
answer a flit on average, the rate at which the bridge replays snoops, and the marked snoops behind
it carried the backlog (DR-70). The budget's drain of 56 answers in 28 flits held only while nothing
else waited.

## Fix

The composer now drains a backlog (commit 6cccd7a). A drain starts at a choice at which three or more
answers have crossed into `tx_clk`, and it lasts while two or more wait, because in a steady drain
the heads show only two answers at each choice while the rest are still crossing. A drain flit
carries two answers and skips the turn. After 32 drain flits in a row the next flit is a turn if a
chunk or message waits, so either waits at most 66 new flits (880 ns) while answers drain. The rule
of each new flit is kept in `decided_rule` (`RULE_DRAIN` added) and its answers in
`decided_answers`, both valid in the boundary cycle of a new flit. The choice of data is still
precomputed from the next values of its inputs, the drain flag among them.

## Unit benches

`make link-test` has a new composer bench (`tests/unit/link/link_composer_tb.sv`) that runs the
transmit link alone, holds its acknowledges until the window is full and queues answers behind it
while chunks, completions and device requests wait. The loopback bench has a new case that builds the
same backlog through refused flits, and its rule check follows the drain.

| Case | Old composer (dda825d) | Drain (6cccd7a) |
|---|---|---|
| 56 answers behind the window, none arriving | 55 flits, 36 turns (18 chunks, 18 messages) | 28 flits, 56 answers, no turn, a chunk or message waiting at every flit |
| 60 answers, one more arriving each flit | backlog never drained in 219 flits, 145 turns | 63 flits, 124 answers, one turn after the 32nd (a chunk) |
| chunks and messages in the rest of the run, outside the backlog | 45 and 90; none in the second case, whose backlog never ended | 58 and 118; 47 and 63 |
| loopback, 56 answers behind refused flits | not built (the check reads `RULE_DRAIN`) | 28 flits, 56 answers; then 30 chunks and 24 completions in 2 us |

```
[9539 ns] 56 answers behind the window: backlog from 7609 to 7969 ns, 28 flits (28 with a chunk or message waiting), 56 answers, 0 turns
[12248 ns] turn after 32 two-answer flits with 3 answers at the heads: 1 chunk, 0 messages
```

The old composer fails three of the six checks of the composer bench. A drain that starts at two
answers was planted and caught by the loopback's rule check, and a run limit of 31 by the composer
bench.

## Top-level runs

`make link-drain-runs` builds the top-level testbench with `tests/unit/link/composer_watch.sv` bound
into the transmit link and runs `reset_link_busy` (short suite) and `latency_faults` (full suite).
The watch prints every backlog of 8 flits or more and what the next 64 flits carried. The before
column is the same watch on the tree of dda825d.

| Test, seed | Clean worst before (ns) | Marked worst before (ns) | Longest backlog before (flits) | Clean worst after | Marked worst after | Longest backlog after |
|---|---|---|---|---|---|---|
| `reset_link_busy`, 1 | 379.0 | 377.1 | 13 | 379.0 | 377.1 | 7 |
| `reset_link_busy`, 2 | 384.5 | 373.0 | 15 | 386.2 | 373.0 | 8 |
| `reset_link_busy`, 3 | 383.2 | 373.4 | 15 | 383.2 | 373.4 | 6 |
| `reset_link_busy`, 4 | 379.1 | 377.3 | 14 | 379.1 | 377.3 | 5 |
| `reset_link_busy`, 5 | 377.9 | 376.6 | 22 | 377.9 | 376.6 | 9 |
| `reset_link_busy`, 6 | 380.8 | 373.0 | 12 | 380.8 | 369.4 | 7 |
| `reset_link_busy`, 7 | 385.8 | 385.8 | 85 | 383.4 | 372.5 | 8 |
| `reset_link_busy`, 8 | 387.5 | 387.5 | 99 | 386.2 | 374.2 | 8 |
| `latency_faults`, 1 | 385.7 | 383.3 | 10 | 391.8 | 381.2 | 6 |
| `latency_faults`, 2 | 386.4 | 383.1 | 11 | 388.8 | 383.1 | 5 |
| `latency_faults`, 3 | 387.4 | 380.5 | 10 | 387.5 | 380.5 | 5 |

On seed 8 the retrain's backlog went out before at one answer a flit, with chunks and messages
between the answers, and now at two:

```
before: composer: backlog 264476.5 to 265956.7 ns: 99 flits (99 with a chunk or message waiting), 99 answers, 60 turns, 39 chunks, 21 messages, 60 short of two answers; next 64 flits: 24 chunks, 25 messages
after:  composer: backlog 264476.5 to 264569.9 ns: 8 flits (8 with a chunk or message waiting), 16 answers, 0 turns, 0 chunks, 0 messages, 0 short of two answers; next 64 flits: 30 chunks, 11 messages
```

On seed 7 the 8 drain flits (262.65 to 262.91 us) were followed by 24 chunks and 24 messages in 64
flits. No backlog of these runs reached 32 flits, so chunks and messages moved after each drain but
never inside one. Only the composer bench shows a turn inside a drain.

The clean worst of `latency_faults` seed 1 rose by 6.1 ns, one snoop in the 390 to 400 ns bin. The
most that a clean snoop spent from stage M to the end of its answer fell from 155.6 to 153.3 ns on
all three seeds, and the most from the pins to the flit port rose from 156.7 to 158.9 ns to 159.6 to
161.7 ns. That snoop's own split was not traced.

With the threads' start and run registers put back (commit b9b39e9 reversed) the old composer gave an
84-flit backlog and 386.7 ns marked on seed 3, and the drain 373.4 ns, but no seed of 1 to 8 reproduced
the 390.4 or 400.2 ns of the earlier trees.

## Other checks

| Run | Result |
|---|---|
| `make link-test` | 6 composer and 59 loopback checks pass |
| `make lint` | passed |
| `make tb-short` | 29 passed, 0 failed, 1 skipped |
| `make link-ooc`, transmit, seed 1 | `tx_clk` 205.13 MHz against 192.64 on dda825d |
| `make link-ooc-seeds`, transmit, seeds 2 and 3 | 206.87 and 208.03 MHz against 214.13 and 214.22 on dda825d |
| full suite, `dr1_answers_first` alone, seed 1 | passes with 383.20 ns against 369.88 alone (dda825d: 383.22, fails) |

Every transmit seed meets 200 MHz. The worst `tx_clk` paths of all three seeds are the acknowledge
and replay pointer window tests, not the composer. Seeds 2 and 3 lost 6 to 7 MHz of margin.

The `dr1_answers_first` pass is 0.01 ns inside the one flit that the check allows and is no fix of
that check's failure. `make tb-full` and `make ci` were not run.
