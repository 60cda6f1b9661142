# Engine paths of eng_clk out of context

The fifth full-size run (run record "Full-size place and route, fifth run") ended `eng_clk` in two engine
loops besides the threads and the cache. Without regions, bank 0's snoop head flag ran 2.65 ns to the room
flags, through the pick and 2.56 ns back into the response queue's slot match (12.24 ns). With regions,
seed 4 ended in the answer collector, whose round robin read the eight answer slices and returned a ready
to each in the same cycle while the slices sat in the regions of their banks (13.21 ns, three routes of
2.35 to 2.69 ns between x 44 and x 98). Both were changed without a new register stage on the snoop path,
so the snoop latency and rate budgets keep their figures.

The runs used yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 with `--out-of-context
--threads 1 --freq 120`, through `make engine-ooc-bank` and `make engine-ooc-whole` with `ENGINE_SEED` set
to 1 and 2. The tree of the changes is commit caec6ca, and the same runs were repeated on main (commit
7402c57) for the figures before.

## Changes

The bank's snoop pick is now a flip-flop. It is loaded from the head flag, the two room flags and the hold
that those registers will take at the same edge, so it equals the old pick in every cycle, and the route
from the head through the room flags is gone. A simulation check stops the run when the pick differs from
the one formed from the registered flags.

The answer slices moved out of the `collect[b]` blocks into `answer_slices[b]`. On the card the floorplan
places cells named under `engine.core.answer_` with the collectors, so the round robin and its readies now
stay inside the collectors' region. Only the bank's valid and data and the slice's ready cross the bank
band, and each of those paths has a single long route. The log and request slices stay with their banks.

## Results

| Unit | Seed | Fmax, main (MHz) | Fmax, changed (MHz) | Endpoints over 8.33 ns, main / changed |
|---|---|---|---|---|
| `state_bank` | 1 | 130.09 | 123.47 | |
| `state_bank` | 2 | 122.68 | 128.34 | |
| `mantelet_engine` | 1 | 114.86 | 113.75 | 38 / 53 |
| `mantelet_engine` | 2 | 115.22 | 112.98 | 18 / 23 |

| Unit | LUT4, main | LUT4, changed | TRELLIS_FF, main | TRELLIS_FF, changed |
|---|---|---|---|---|
| `state_bank` | 1,973 | 2,008 | 1,460 | 1,461 |
| `mantelet_engine` | 18,051 | 18,359 | 14,355 | 14,363 |

Out of context the changes gain nothing. The bank moves by the seed, and the whole engine is 1.1 and 2.2
MHz slower, with more endpoints over the period. Neither loop that the changes cut is present out of
context: the bank is kept in its column, and the answer slices are placed freely because only the banks
have regions. The registered pick costs 35 LUT4 a bank, because the head's next flag and the credit
compares are formed twice. The figures that the README and the engine size record give for the whole
engine (109.1 and 109.8 MHz) are older than main, which reaches about 115 MHz.

The bank alone ends in the join search of the response queue on seed 1, from `slot_before` through the
oldest-join carry chain and the slot pick into `slot_match`. The whole engine ends inside the banks' stage
M on both seeds, with 6.78 and 6.66 ns of the 8.79 and 8.85 ns in routing:

```
seed 1  core.bank[7].bank.m_pass -> m_tag_from_w -> violation -> detail -> w_log        8.79 ns
seed 2  core.bank[2].bank.m_tag_from_w -> next -> w_word                                8.85 ns
```

`make engine-ooc-slow` on seed 2 lists the rest:

```
  8.85 ns    2  core.bank[*].bank.w_word  from core.bank[2].bank.next_LUT4_Z_14
  8.68 ns    5  core.bank[*].bank.slot_match  from core.bank[5].bank.slot_match_next_LUT4_Z_10
  8.65 ns   10  core.bank[*].bank.w_log  from core.bank[1].bank.violation_LUT4_Z_2
  8.45 ns    1  core.bank[*].bank.w_cache  from core.bank[1].bank.cache_form_action_LUT4_Z_5
  8.35 ns    4  core.answer_collector.after_last  from core.answer_collector.merged_valid_TRELLIS_FF_Q_DI_LUT4_D
  8.34 ns    1  core.bank[*].bank.w_log_valid  from core.bank[7].bank.w_log_valid_TRELLIS_FF_Q_DI_LUT4_Z
```

The collector's round robin still shows out of context (8.73 ns on seed 1, 8.35 ns on seed 2, and 8.63 ns
on seed 1 of main). The decoder's room counters reach 8.61 ns on seed 1 (8.48 ns on main) and were not
changed, because counting the room a cycle later would need a larger margin in the flit port and change
when flits are refused.

`tests/unit/engine/route_paths.py` on seed 1 counts the answer slices as collector slices. Their worst
route from a bank is 3.25 ns (arrival 4.88 ns), and from the slices to the collectors 0.98 ns (arrival
4.64 ns).

## Checks

`make engine-lint`, `make engine-test` (25 passed, 0 failed in both builds, with the new test of snoops
that log while the log stream is held), `make engine-cases` (120 passed, 0 failed, 61 in full and 59 in
part) and `make lint` passed on the final sources. `make tb-short TB_JOBS=2` gave 27 passed, 1 failed and
1 skipped, the failure being the listed miss `reset_card_busy` and the skip the scenarios that the pins
cannot preload. Every agent model line reported 0, and the oldest engine log entry was at most 39 flits
after its flit and 9 `TIME` after its pass. The worst clean snoop was 365.5 ns in `snoop_stream`, and
`dr1_answers_first` gave 364.2 ns beside the other queues against 365.5 ns alone, the figures that the
README gives for commit 53dd547.

The pick check was seen to fail on a bad input. With the log room left out of the next pick (engine fault
47), the new test stopped with `registered snoop pick 1 differs from the head, rooms and hold` in bank 5.
The same fault passed all 24 tests before that test was added, because no earlier test brought a bank's
log credits below three. Fault 49, which takes the present head flag instead of the next one, is caught as
well. Fault 48, which takes the present hold instead of the next, passes every test and is kept in the
list as equivalent, by an argument from the RTL that was not proved. The hold is set only with the bank's
queues empty, and the decoder refuses flits until some cycles after the sweep ends, so no snoop waits in a
bank when the hold drops.

## Not run, and what failed

A run of the whole engine with a collectors region right of the bank columns (x 106 to 124, y 40 to 75)
was stopped after 17 minutes in the static placer's strict legalisation, and the region was left out. No
full-size place and route was run on this tree, so the effect of the answer slices' region at full size is
not measured. The two whole-engine runs meet neither 120 MHz nor the bank's own figure, and seeds 3 and 4
were not run. Hold was not checked out of context.
