# Message allowance lookahead

This change was taken back after the twelfth full-size run, in which the committed seed missed
`sdram_clk` on another path, and the RTL of the tree is that of release 2.0 again.

On commit b93c608 the whole engine out of context reached 110.85 MHz against its aim of 120 MHz, and its
worst path ran inside a bank's message allowance. It started at the `highest` register and went through
the 12-bit subtraction whose sign gives `first_advances`, then `first_full`, `first_credit`, `first_keep`
and the choice between `left_for[0]` and `left_for[1]`, into `credit` (9.02 ns, 2.63 ns logic and 6.39 ns
routing). Registering more inputs cannot shorten this path, because `highest` and `credit` feed
themselves. Every cycle subtracted the highest index from both entries and from the floor, and only then
could the sums and choices start.

The runs used yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 with `--out-of-context
--threads 1`. The figures before come from commit b93c608, the figures after from commit 1748ac6.

## Changes

The next highest index does not depend on the credit. It is zero in reset, the floor of an idle source,
the second or the first index, or the old value, picked by the decisions to advance, which depend only on
the requests and the signs of the distances. The allowance has a lookahead form (`LOOKAHEAD`) that picks
the next highest index in the current cycle and subtracts it from the next cycle's indexes and reference
(`next_index`, `next_reference`). It registers the distances, the upper bits of the floor and, from
`next_request`, the decisions to advance and the idle test. The highest index is then picked by
flip-flops, and no carry chain precedes its subtraction. The credit loop starts at the credit and a
registered distance, so only one carry chain and the choices follow the state. The first entry's decision
is now formed straight from the top bits of its sum, which takes LUT levels off the loop.

The bank gives its message allowance stage W's pair, the flit reference copy `flit_near` and stage W's
two message requests (`w_message_request`, the term that stage K registers). Stage K holds exactly these
values in the next cycle outside reset. No bank cycle moved: stage K, stage L and the log queue are as
before, so a log entry still leaves two cycles after stage W and the specification is unchanged. The
time-out allowance and the pattern checker's allowance keep the direct form, which the module still
builds when `LOOKAHEAD` is 0.

## Results

| Figure | Before (b93c608) | After (1748ac6) | Run |
|---|---|---|---|
| `mantelet_engine` Fmax, seed 1 | 110.85 MHz | 116.96 MHz | `make engine-ooc-whole` |
| Worst endpoint of the engine, seed 1 | `message_allowance.credit` 9.02 ns | `answer_collector.after_last` 8.55 ns | same, `make engine-ooc-slow` |
| Worst message allowance endpoint, seed 1 | 9.02 ns (`credit`) | 8.15 ns (`credit`), eleventh group | same |
| Engine endpoints over 8.33 ns, seed 1 | 85 | 9, none in an allowance | same |
| `mantelet_engine` Fmax, seed 2 | 110.07 MHz | 114.43 MHz | `make engine-ooc-whole ENGINE_SEED=2` |
| Worst endpoint of the engine, seed 2 | `w_log_valid` 9.09 ns | `message_allowance.credit` 8.74 ns | same |
| Worst message allowance endpoint, seed 2 | 8.65 ns (`credit`), fifth group | 8.74 ns (`credit`) | same |
| Engine endpoints over 8.33 ns, seed 2 | 85 | 12, 2 of them in an allowance | same |
| `state_bank` Fmax, seed 1 | 119.25 MHz | 129.77 MHz | `make engine-ooc-bank` |
| Worst endpoint of the bank | `w_word` 8.39 ns | `slot_match` 7.71 ns | same |
| Worst message allowance endpoint in the bank | | 6.89 ns (`credit`) | same design, `--detailed-timing-report` |
| LUT sites, eight banks (`make cells`, limit 23,162) | 22,652 | 22,164 | |
| LUT sites, one bank (`make cells`) | 2,832 | 2,770 | |
| Flip-flops, eight banks (`make cells`) | 13,664 | 13,992 | |
| Block RAMs, eight banks (`make cells`, limit 88) | 88 | 88 | |
| Violation log with the checker's allowance (`make cells`) | 650 | 652 | |
| Whole card LUT sites (`make cells`) | 63,967 | 63,481 | |

The engine and bank figures before were made with the same targets on commit b93c608 (seed 2 of the
engine with the same nextpnr command on a checkout of that commit). The cell counts before are those of
the `make cells` run of the bank log path record (commit 924644d, whose RTL differs from b93c608's in one
comment). The whole engine ends in the answer collector now:

```
before  9.02 ns   42  core.bank[*].bank.message_allowance.credit  from message_allowance.left_LUT4_Z_10
after   8.55 ns   14  core.answer_collector.after_last  from merged_valid_TRELLIS_FF_Q_DI_LUT4_Z_D_...
        8.49 ns   40  core.decoder.response_room[*]
        8.34 ns  124  core.bank[*].bank.w_word  from core.bank[0].bank.next_LUT4_Z_5
        8.15 ns   65  core.bank[*].bank.message_allowance.credit  from message_allowance.left_LUT4_Z_5
        7.20 ns    3  core.bank[*].bank.message_allowance.stale
```

Each step was run on its own. With only the distances registered (commit ec02094) the whole engine
reached 114.39 MHz, and the allowance's registered distances became near-critical (`lagging` 8.70 ns,
`second_ahead` 8.46 ns, `credit` 8.26 ns, worst `decoder.snoop_room` 8.74 ns). The report gives only
their end points, but in that form the floor's subtraction and the decisions to advance came before the
pick of the next highest index. The first entry's direct decision (commit aee9a98) took the bank's
`credit` from 7.17 to 7.01 ns on seed 1. Registering the floor and the decisions to advance (commit
1748ac6) removed the chain in front of the pick.

On seed 2 the message allowance is the engine's worst path again, by 0.13 ns over the next (`slot_match`
8.61 ns). The highest index and the idle test are off it (`stale` 6.76 ns against `highest` 8.28 ns
before), but the credit loop is left, with the first sum's carry chain and seven LUT levels, 6.21 ns of
the 8.74 ns in routing:

```
credit[0] -> first sum chain -> 1 LUT -> first_keep (2 LUTs) -> 4 LUTs -> credit[4]    8.74 ns
```

The loop decides both entries and the credit left in one cycle, as the bank's timing requires, so it can
only be made shallower. Three forms of its last LUT levels were tried and dropped, each against the same
bank and allowance runs: the credit worked out per case with the second's own sum picked last (145.58 to
154.94 MHz alone, against 152.51 to 166.06 for commit 8e38e11), `keep` on `first_keep` and `left_for`
(146.99 to 155.67 MHz alone, against 145.37 to 160.77 for commit 1748ac6, with 25 LUT4 more), and a carry
chain of its own for the first entry's RATE test (`credit` 7.35 ns in the bank on seed 1, against 6.89
ns). In each the mapper still left five or more LUT levels after the chain.

The message allowance alone (`make allowance-ooc`, registered inputs, `--freq 133`) is faster than before
on every seed, but slower than the form of commit aee9a98 (162.92, 167.00, 164.77 and 161.16 MHz). The
map of the loop's last LUT levels changed with the registered decisions, and in the bank and the engine
the later form is the faster one.

| Instance | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| message, before (MHz) | 135.23 | 128.44 | 130.19 | 133.99 |
| message, lookahead (MHz) | 155.93 | 145.45 | 145.37 | 160.77 |
| time-out, before (MHz) | 176.43 | 182.45 | 161.81 | 172.74 |
| time-out, after (MHz) | 171.26 | 173.79 | 160.95 | 171.17 |
| checker, before (MHz) | 162.71 | 173.37 | 155.74 | 174.03 |
| checker, after (MHz) | 167.06 | 170.01 | 178.92 | 171.73 |

`make allowance-cells` counts the message allowance at 200 LUT sites (128 LUT4, 36 `CCU2C`) against 224
before, since the carry-save sums and the low subtraction are gone. The direct form grew by a few sites
where it is used (time-out with the second request tied low 99 to 102, checker 110 to 116). The bank
gains 41 flip-flops for the registered distances, floor and decisions.

## Checks

These passed on commit 1748ac6: `make engine-lint lint engine-test engine-cases engine-cache-cases
allowance-test allowance-proof allowance-plants log-latency-test`. `engine-test` ended `26 passed, 0
failed` for both builds, `engine-cases` ran 135 cases (`135 passed, 0 failed`), `engine-cache-cases` ran
them with both memories, and the log latency bench ended `19 passed, 0 failed`. Commit 74f669e changes a
comment only, and `make engine-lint allowance-proof allowance-plants` passed on it again.

The proof's miter now holds the reference, requests and indexes a cycle, as stage K does, and clears the
requests in reset. It compares the direct and the lookahead form with the reference, and its invariants
tie the lookahead form's registers to the held inputs and the reference's highest index. All five
parameter sets were proved by k-induction. The testbench draws every input a cycle ahead and compares
both forms on the three parameter sets. Four plants were added, each on the lookahead logic: a distance
taken from the current highest index, a wrong bound of the idle test, the reset left out of the next
highest index, and the first request left out of the registered decision. All six plants were caught. The
idle test's fault shows only once the credit is spent, and on the message set the bounded check did not
finish in 300 s at step 6, so the plants of the idle clamp and the reset run on the time-out parameters
with two requests a cycle. By hand, on a copy of commit 8e38e11 with the second distance taken from the
current highest index, the proof failed in its base case at step 1 and the testbench ended `0 passed, 1
failed` (3,959 mismatches of the lookahead form in 1,000,000 cycles).

The proof takes the bank to give the lookahead form exactly what stage K holds a cycle later. Commit
db2397e adds a simulation check for this, which stops the run when the held next inputs differ from the
inputs (the requests only outside reset). `make engine-lint lint engine-test engine-cases
engine-cache-cases allowance-test allowance-proof log-latency-test` passed on it without a report, and a
copy of the testbench that added 1 to the next reference once every 1,000 cycles stopped at 5,035 ns with
that error.

## Not run

The full-size place and route was not run, so the failing path of seed 1 (87.13 MHz on an earlier form)
has no figure on the card. `make tb-short`, `make tb-full`, the netlist testbench, the four-state run,
`make engine-cells` and the other log latency runs were not run. The whole engine was run out of context
on seeds 1 and 2 and the bank on seed 1 only, so the allowance's place among the engine's paths on other
seeds is not known. The check of commit db2397e is left out of synthesis, so the place and route runs
were not made again on it.
