# Answer turns

Composer rule 1 made every flit after one that carried an answer a turn while a chunk or a ready
message waited. The engine can hand over two answers within one flit time, and when a message turn
then found two answers it carried the older one in slot 0 and a message in slot 1. That flit had
carried an answer, so the next flit was a turn again and went to the chunk, and the younger answer
waited two turns against the one that the specification allows (DR-76). The answer
drain did not change this, because a drain needs three waiting answers.

## Fix

Rule 1 now makes no turn while an answer that has waited a turn still waits (commits 6619fed and
de149c1). Answers leave in order, so the answers that a turn leaves are the oldest, and the next
flit takes them under rule 2 or as a drain flit. The composer registers at each choice whether the
flit will arm the next turn (`decided_arms`, read back as `turn_armed`), and whether a turn leaves
three or four answers (`turned_high`), which only the turn after 32 drain flits can do and which
keeps one more flit from arming. A waiting chunk or ready message is now sent within four new flits
instead of three without a drain, and within 66 while answers drain, as before. The rates of the
table "Outbound flits at one snoop a flit" stand, because in those patterns a message turn finds one
answer.

The first version combined the flag from the choice registers at the boundary. It cost a LUT level
on the precomputed data choice and, through a different mapping, the window compares as well:
`tx_clk` reached 178.06 MHz on seed 1 and 181.46 to 189.93 on seeds 2 to 4 out of context. With the
flag taken at the choice the transmit link meets 200 MHz on all four seeds.

## Composer bench and loopback

The composer bench (`make link-test`) has a new case in which two answers arrive every second flit
time beside waiting chunks and messages. The loopback's rule check now follows the answers that
waited a turn on its own and fails unless every turn is exactly where the rules put it.

| Check | Old composer (99edfcd) | Held turns |
|---|---|---|
| pairs: 300 answers in 300 new flits | 30 answers wait two turns, check fails | none over one turn |
| pairs: chunks and messages sent | 90 and 120 | 90 and 120 |
| composer bench, all 11 checks | 10 pass, 1 fails | 11 pass |
| loopback rule check | fails (a turn at 43,683 ns where the rules give none) | passes, 601 turns checked |

## Top-level runs

Before is the integration tree 99edfcd (drain merged), after is this branch. Every run uses
`build/tb/rtl/mantelet_tb --only TEST --seed N` with the suite named. The counts are answers by the
composer turns that each waited, from the turn count of `composer_watch.h`.

| Run | Before: 0 / 1 / 2 turns | After: 0 / 1 / 2 turns | Worst clean before / after (ns) | Worst marked before / after (ns) |
|---|---|---|---|---|
| `dr1_answers_first` full, seed 1 | 8,722 / 3,043 / 18 | 8,624 / 3,085 / 0 | 383.20 / 383.18 | |
| `dr1_answers_first` full, seed 2 | 8,638 / 3,213 / 21 | 8,611 / 3,250 / 0 | 383.47 / 383.36 | |
| `dr1_answers_first` full, seed 3 | 8,565 / 3,129 / 28 | 8,468 / 3,210 / 0 | 383.13 / 383.21 | |
| `latency_faults` full, seed 1 | 132,644 / 37,393 / 187 | 132,885 / 38,181 / 0 | 391.8 / 390.5 | 381.2 / 383.3 |
| `latency_faults` full, seed 2 | 132,264 / 38,653 / 193 | 132,432 / 38,245 / 0 | 388.8 / 385.7 | 383.1 / 383.1 |
| `latency_faults` full, seed 3 | 131,641 / 37,944 / 184 | 132,688 / 37,346 / 0 | 387.5 / 388.5 | 380.5 / 383.9 |
| `reset_link_busy` full, seed 1 | 9,461 / 3,703 / 26 | 9,565 / 3,585 / 0 | 383.22 / 383.20 | 372.90 / 372.90 |
| `retrain_drain` short, seed 1 | 5,239 / 1,505 / 21 | 5,261 / 1,503 / 0 | 378.99 / 378.99 | 377.11 / 377.11 |
| `retrain_drain` short, seed 2 | 5,109 / 1,696 / 6 | 5,031 / 1,733 / 0 | 386.25 / 385.13 | 372.96 / 372.96 |
| `retrain_drain` short, seed 3 | 5,200 / 1,560 / 4 | 5,166 / 1,616 / 0 | 383.21 / 383.20 | 373.41 / 373.40 |
| `retrain_drain` short, seed 4 | 5,028 / 1,634 / 39 | 5,166 / 1,574 / 0 | 379.14 / 379.14 | 377.28 / 377.28 |
| `retrain_drain` short, seed 5 | 5,164 / 1,533 / 34 | 5,230 / 1,570 / 0 | 377.88 / 377.88 | 376.58 / 376.58 |
| `retrain_drain` short, seed 6 | 5,007 / 1,669 / 4 | 5,003 / 1,664 / 0 | 380.82 / 380.82 | 369.38 / 369.38 |

```
before: answers by composer turns waited beside the other queues: 8722 with 0, 3043 with 1, 18 with 2, 11783 in all
after:  answers by composer turns waited beside the other queues: 8624 with 0, 3085 with 1, 11709 in all
after:  worst clean snoop: line 06a5 clean 383.18 ns (raw 383.18), ... 1 turns, 0 flits behind two earlier answers
```

Every worst snoop after the fix waited one turn. In `dr1_answers_first` the composer sent 4,692 to
4,830 chunks and 2,324 to 2,454 message flits in about 14,250 new flits, against 4,620 to 4,812 and
2,345 to 2,425 before. The worst clean snoop of `latency_faults` seed 3 rose by 1.0 ns and its
marked worst by 3.4 ns. Those snoops waited one turn each, and their own split was not traced.

`retrain_drain` passed on every seed before the fix as well, because the drain of the integration
tree carried each retrain's backlog (8 to 16 answers) in 4 to 9 new flits, so it was a listed miss
that passed. It now also fails on an answer over one turn, and the watch allows the turn after 32
drain flits in a row. `latency_faults` also fails on an answer over one turn. `retrain_drain` and
`dr1_answers_first@full` leave the known misses. To see the new judgement fail, the testbench of this
branch was built on the composer of 99edfcd: `retrain_drain` failed on seed 4 with 39 answers over
one turn, and `latency_faults` (full, seed 1) with 187.

## Other checks

| Run | Result |
|---|---|
| `make link-ooc`, transmit, seed 1 | `tx_clk` 203.00 MHz (205.13 on 99edfcd) |
| `make link-ooc-seeds`, transmit, seeds 2 to 4 | 204.88, 209.38 and 208.42 MHz (206.87 and 208.03 on seeds 2 and 3 of 99edfcd) |
| `make tb-retrain-seeds` | seeds 1 to 6 pass |
| `make tb-short` | 30 passed, 0 failed, 1 skipped; self-test 8 passed |
| `make lint` | passed |
| `tb/harness` self-test | the scripted composer under the current rule 1 counts one turn at most, the old rule two |

## What failed or went unchecked

`make link-test` failed one loopback check on the tree of this change alone: the receive trace
skipped one accepted flit (`receive tap index 6050, expected 6049`) after the register link reset. A
probe showed the accept of flit 6049 in the cycle in which the lane reset began. This is the fault
of design review DR-80, which the receive link change fixes, and the loopback passes (65
checks) once both changes are merged.

The turn after 32 drain flits, which the watch now allows, occurred in no top-level run, so that
exemption was not seen on the card. The agent model's composer (`model/agent/agent_device.cpp`)
follows neither the drain nor the held turns. `make ci` was not run.
