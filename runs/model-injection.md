# Model-level runs: waiting and kept sets

These runs connect the host model to the self-scheduling agent model in a
closed loop at the flit level, through the flit-level link on both sides, and
a second agent model checks the device through the calls that the top-level
testbench makes. The figures come from `make model-runs`, `make model-test`
and `make modeltest` on the working tree over commit 09712bb, with the C++
model sources and `mk/cmodel.mk` at SHA-256 prefix `6afa7d7bcf77407f`. That
prefix is the digest of `cat model/common/*.?pp model/agent/*.?pp
model/host/*.?pp model/tools/*.cpp mk/cmodel.mk`. The whole of
`make model-runs` took 36 s.

## Cause and fix

The agent model turned back a read or write of the held line on a waiting set
only when the pass would send `RD_SHARED` or `RD_OWN`. The specification now
has a waiting set turn back every thread read and write, whatever line the
set holds, and the model does the same. The narrower rule is kept behind
`--waiting-rule requests`. With it the model gives exactly the figures of the
build before the change: the operations, victim passes and checker events of
all eight runs of `make model-runs` match a copy of that build run beside it.
The "before" column below was therefore taken with the switch, which also
gives the two counts that the earlier build did not keep.

The kept bit was checked against the specification and needed no change of
behaviour. The victim pass sets it with the tag switch, a read or write of the
kept line that takes effect clears it, one that finds `BUSY` leaves it, and a
read or write of another line on a kept set is turned back with nothing
scheduled. The bit is now called kept in the model, and `--no-claim` became
`--no-kept-bit`.

A grant joined to its snoop already forwarded the line that its waiting write
made. Both case runners can now compare a forwarded line (`expect answer
RSP_I_FWD_M line=... version=... writer=...`), and two directed cases hold
the rule for `SNP_INV` and `SNP_DATA` in the slot after the `GO` E.

Class 7 counts `TIME`, which the device model takes from the link's count of
flits with a good CRC after training, accepted or not. The model now records
the worst `TIME` from a request pass to its grant pass, and a run fails when
it reaches 2,048, half the time-out. Every run stayed below 450 except the
snoop-heavy run, whose host answers grants behind one snoop every two flit
times.

```
model-loop: held-line passes turned back by a waiting set 610, other-line passes turned back by a kept set 2804
model-loop: grants 249377, worst TIME from request pass to grant pass 417
model-loop: grants 16817, worst TIME from request pass to grant pass 1672
```

## Before and after

"Before" is the requests-only rule, "after" the rule of the specification.
Turned back counts the held-line passes that a waiting set turned back.

| Run | Operations before | after | Victim passes before | after | Turned back before | after | Worst grant `TIME` before | after |
|---|---|---|---|---|---|---|---|---|
| seed 11, 110 injections per class | 1,035,264 | 1,011,928 | 353,107 | 347,362 | 48 | 726 | 331 | 364 |
| seed 12, the same with 40 link faults | 1,030,272 | 1,024,880 | 352,787 | 351,455 | 55 | 767 | 441 | 441 |
| seed 1, clean | 727,018 | 725,774 | 248,437 | 248,374 | 31 | 610 | 417 | 417 |
| seed 2, clean | 723,820 | 722,329 | 247,767 | 248,139 | 36 | 567 | 409 | 409 |
| seed 3, clean | 723,420 | 724,103 | 247,620 | 248,040 | 29 | 563 | 380 | 380 |
| seed 4, clean | 725,292 | 725,596 | 248,464 | 248,344 | 32 | 646 | 435 | 435 |
| seed 5, clean | 724,851 | 724,621 | 247,791 | 248,474 | 33 | 569 | 431 | 435 |
| seed 6, `--snoop 100 --thread-ops 5000` | 40,000 | 40,000 | 13,160 | 13,301 | 2 | 17 | 1,620 | 1,672 |

The wider rule turns back about one operation in 1,200. On the clean seeds
the change in operations (between -0.2% and +0.1%) is smaller than the spread
between seeds. The injection runs made 2.3% (seed 11) and 0.5% (seed 12)
fewer operations, and the cause of the larger drop was not looked into. Every
run, before and after, passed with no false report and no checker report.

The closed-loop faults of the two set rules, seed 1, 60,000 flit times:

| Run | Operations | Victim passes | Result |
|---|---|---|---|
| rule of the specification | 105,661 | 35,855 | drained after 342 flit times |
| `--waiting-rule requests` | 105,898 | 35,769 | drained after 334 flit times |
| `--waiting-rule other-lines` | 105,815 | 35,744 | FAIL: 6 victim passes on a pinned set, each followed by a `GO` that found another line |
| `--no-kept-bit` | 12,749 | 274,511 | FAIL: not drained within 400,000 flit times |

## Injections

Each class was armed 110 times, spread evenly over the first nine tenths of
the traffic. An injection is flagged when the log holds an entry of its class
on its line at its flit index (class 7: for its thread).

| Class | Seed 11 injected | flagged | missed | Seed 12, 40 link faults, injected | flagged | missed |
|---|---|---|---|---|---|---|
| 1 `SNOOP_STATE` | 110 | 110 | 0 | 110 | 110 | 0 |
| 2 `BOTH_MODIFIED` | 110 | 110 | 0 | 110 | 110 | 0 |
| 3 `BIAS_CACHED` | 110 | 110 | 0 | 110 | 110 | 0 |
| 4 `STALE_DATA` | 110 | 110 | 0 | 110 | 110 | 0 |
| 5 `CORRUPT_DATA` | 110 | 110 | 0 | 110 | 110 | 0 |
| 6 `STRAY_RESPONSE` | 110 | 110 | 0 | 110 | 110 | 0 |
| 7 `TIMEOUT` | 110 | 110 | 0 | 110 | 110 | 0 |
| 8 `HOST_PROTOCOL` | 110 | 110 | 0 | 110 | 110 | 0 |

Both runs logged 1,065 entries and no entry that matches no injection. The
185 entries beyond the 880 injections are the decoder's entries for chunks 1
to 5 of the stray lines, which name line 0. The checker took 4.44 and 4.47
million events and made no report. The host picks every injection from its
own knowledge, so a flagged rate of 100% shows that the host's view and the
agent's classification agree. It does not measure the RTL.

## Clean traffic

| Seed | Flit times | Link faults | Snoops per 100 flit times | Device CRC errors | Link resets each side | Log entries | Checker reports |
|---|---|---|---|---|---|---|---|
| 1 | 400,336 | 20 | 2.9 | 91 | 10 | 0 | 0 |
| 2 | 400,299 | 20 | 2.9 | 91 | 10 | 0 | 0 |
| 3 | 400,349 | 20 | 2.9 | 91 | 10 | 0 | 0 |
| 4 | 400,320 | 20 | 2.9 | 91 | 10 | 0 | 0 |
| 5 | 400,323 | 20 | 2.9 | 91 | 10 | 0 | 0 |
| 6 (`--snoop 100 --thread-ops 5000`) | 400,305 | 20 | 50.4 | 91 | 10 | 0 | 0 |

The link faults cycle through a CRC error inbound, a CRC error outbound, a
lost lane for 64 flits and a lost forwarded clock for 40 flits. Both sides
retrained after each lost lane and lost clock, and the checker saw a
continuous flit index and matched every answer, message and line.

## Directed cases and model tests

`make model-test` passed 120 directed cases (116 before) and its two loop
runs. `make modeltest` ended with 321 passed, 0 failed (309 before). One case changed
its expectations. In `spec_tag_miss_waiting.scn` a write of the held line
`DEV` M on the waiting set took effect before (version 5 on the spot). It is
now turned back, turned back again by the kept set after the victim pass, and
takes effect only after the set has moved on to a third line, through
`RD_OWN` and `GO` E, so the case ends with line 0x0025 `DEV` M at version 5
and line 0x0825 `DEV` I. The other new cases are `spec_tag_waiting_held_line`,
`spec_tag_kept_through_busy`, `spec_combined_go_e_write_snp_inv` and
`spec_combined_go_e_write_snp_data`. `spec_tag_claimed_set` is now
`spec_tag_kept_set`, with the same events.

## Checks that were made to fail

Each was run once on a bad input, on this build.

| Check | Bad input | Result |
|---|---|---|
| waiting-set cases | `spec_tag_miss_waiting.scn` and a copy of `spec_tag_waiting_held_line.scn` without the version keys, on the build before the change | FAIL at line 25 (`RD_OWN tag=97`) and line 27 (`RD_SHARED tag=65`) |
| forwarded line | copies of the combined-pass cases naming version 9 for 10, and writer 3 for 0 | `run-cases` and `case-check` FAIL at line 8, `forwarded line has header 0x00a10263` |
| forwarded line, check mode | `agent-orders`: the joined pass shown forwarding version 2 where the write made 3 | reported |
| grant limit | `--grant-limit 300`, seed 2, 40,000 flits | `FAIL a grant took 409 TIME, the limit is 300` |
| checker answers, order, log, scorer | `--mutate answer`, `order`, `log`, `miss`, seed 1, 60,000 flits | each run FAIL with the checker's report or `class 1 ... 80.0%` |
| opportunities | `--inject 3:30` in 20,000 flits (seed 3) | `only 1 of 30 requested injections found an opportunity`, FAIL |

## Not run or not checked

The runs do not exercise an engine reset, a card reset in mid-traffic, a
restart of the threads while operations are open, the log filling up or
`SNP_CUR`, because the host never sends it. The directed cases cover
`SNP_CUR` in both settings. The model has no cache queue, so the owed mark of
a joined pass and the lazy fill are not modelled, and the victim pass is not
held back by cache room. The link is modelled at the flit level only, so bit
alignment, lane skew and deskew are left to the testbench. The snoop
turnaround counts flit times inside the model and says nothing about the
400 ns bound.
