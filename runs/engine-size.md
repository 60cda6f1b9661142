# Engine size and out-of-context timing after narrowing

The engine was cut from 30,621 to 23,880 LUT sites (LUT4 + 2 x CCU2C + 6 x
TRELLIS_DPR16X4) with every function and every queue depth kept, for eight
more DP16KD. The cell counts come from `make engine-cells` (yosys 0.69,
`synth_ecp5 -nowidelut -noflatten`, hierarchy kept) on commit 8a62881 before
and 0c06586 after. The out-of-context runs used `make engine-ooc-bank` and
`make engine-ooc-whole` (nextpnr-ecp5 0.11.1, `--out-of-context --freq 120`,
the whole engine with `--placer static` and the bank regions), both now
synthesized with `-nowidelut`.

## Cells

| Unit | LUT sites before | LUT sites after | Aim | DP16KD before | DP16KD after |
|---|---|---|---|---|---|
| One state bank | 3,289 | 2,594 | 2,300 | 9 | 10 |
| Decoder | 945 | 800 | | 0 | 0 |
| Crossbar, collectors, encoder | 3,367 | 2,331 | | 0 | 0 |
| Decoder, crossbar, collectors, encoder | 4,312 | 3,131 | 3,500 | 0 | 0 |
| Whole engine | 30,621 | 23,880 | | 72 | 80 |

One bank synthesized flat (`state_bank`, `-nowidelut`) went from 2,222 LUT4,
91 CCU2C and 133 DPR16X4 (3,202 sites) to 1,992 LUT4, 76 CCU2C and 76
DPR16X4 (2,600 sites). The steps, in the order in which they were made and
measured on the flat bank:

| Change | Bank LUT sites |
|---|---|
| before | 3,202 |
| 12-bit indexes, queue entries cut to the fields that their readers use, cache tags in a DP16KD written from stage M | 2,670 |
| FIFO not-empty flag from the pointers | 2,632 |
| snoop index and stamp kept beside the queue, out of the head registers | 2,566 |
| tag written from stage W, with forwards from W and H1 | 2,593 |
| TIME at the pass in the pass record | 2,600 |

Commit 3470715, which has every change but the tag block RAM, gives 2,858,
so the block RAM saves 265 sites a bank.

The crossbar and collectors lost most of their LUTs because the bank pick
no longer zeroes the fields of a channel without a message (eight banks of
112 AND gates on the index and stamp alone) and because the log stream
carries 12-bit indexes up to the single rebuild after the log collector.

The bank misses its aim of 2,300 by 300 sites. The response queue's join
logic is the largest part left. Tying `joinable` to zero in a copy of the
bank removes 642 LUT4 and 23 CCU2C (about 690 sites): 16 line compares of
13 bits against the next head snoop, the arrival-round compares and the
oldest-join search. The second log entry of a joined pass costs 90 LUT4 and
9 DPR16X4 more. Neither was changed.

## Timing

| Unit | Seed | Fmax (MHz) | Met at 120 MHz |
|---|---|---|---|
| `state_bank` | 1 | 123.56 | yes |
| `state_bank` | 2 | 119.53 | no |
| `state_bank` | 3 | 121.61 | yes |
| `state_bank` | 4 | 123.03 | yes |
| `mantelet_engine`, before (commit 8a62881) | 1 | 106.69 | no |
| `mantelet_engine`, commit 5949c74 | 1 | 112.35 | no |
| `mantelet_engine`, commit 5949c74 | 2 | 109.76 | no |
| `mantelet_engine`, commit 0c06586 | 1 | 109.75 | no |
| `mantelet_engine`, commit 0c06586 | 2 | 109.12 | no |

Before the change the bank reached 118.6 and 124.4 MHz on seeds 1 and 2.
The first tag build wrote the block RAM from stage M and reached 119.75 MHz
on seed 2, ending on the write data's 1.46 ns route to the DP16KD:

```
routing   1.46  8.17 Net tags.0.0_DIA9[8] (19,6) -> (19,22)
setup     0.18  8.35 Source tags.0.0.DIA8
```

The tag is now written from the stage W register and forwarded from M, W
and H1. Seed 2 still ends 0.03 ns short, in stage M (the open-request line
compare, the grant, the snoop and the cache action's clear), 2.2 ns of logic
and 6.2 ns of routing.

The whole engine misses 120 MHz on every seed, as it did before the change
(106.69 MHz on seed 1 of commit 8a62881 with `-nowidelut`, 91 endpoints over
the period). On commit 0c06586, 65 and 87 endpoints are over the period
(`make engine-ooc-slow`). Nearly all are inside banks: the stage W word, log
entry and cache action, the response match and one tag forward. The rest are
the answer collector's round robin on seed 2 and, on commit 5949c74, the
decoder's room counters. The worst path of seed 2 of commit 5949c74 is the
stage M loop of bank 6, 9.11 ns of which 6.9 ns is routing, the same logic
that takes 8.2 ns in a bank placed alone. The first whole-engine run with ten DP16KD a bank stopped in the
static placer's strict legalisation, because an upper bank's column holds
nine or ten block RAM sites in row 46. The region script now lets the block
RAMs of banks 0 to 3 use row 22 above their columns as well.

## Crossbar and collectors

`tests/unit/engine/route_paths.py` lists the worst routed net and arrival
between the engine's units in the whole-engine report.

The table gives commit 0c06586.

| From | To | Worst route, seed 1 / 2 (ns) | Worst arrival, seed 1 / 2 (ns) |
|---|---|---|---|
| decoder | crossbar stage | 2.10 / 1.97 | 2.17 / 2.04 |
| crossbar stage | bank input stage | 1.62 / 1.36 | 1.69 / 1.43 |
| decoder | bank input stage (sweep mark) | 2.03 / 2.58 | 2.09 / 2.65 |
| bank input stage | bank | 4.04 / 3.62 | 4.11 / 3.68 |
| bank | collector slices | 3.08 / 3.05 | 5.06 / 5.37 |
| collector slices | collectors and encoder | 1.33 / 1.32 | 4.43 / 4.76 |
| bank | credit registers in the core | 3.87 / 3.29 | 6.68 / 6.13 |

Every crossbar and collector path leaves at least 2.9 ns of the 8.33 ns
period, and commit 5949c74 gave the same picture, so no stage was added, and the snoop latency and rate budgets are
unchanged. The ports are unplaced out of context, so the decoder and the
collectors sit where the placer puts them and not at the left and right
edges. These figures therefore do not show the routes across the die of the
full card, which only a full-size run can give.

## Checks

`make engine-lint`, `make engine-test` (24 passed, 0 failed in both builds),
`make lint` and `make tb-short` (22 passed, 0 failed, 1 skipped, as before)
passed on commit 0c06586. The oldest engine log entry in the short suite was
39 flits after its flit and 9 `TIME` after its pass, against the checked
bound of 544. Of the engine's planted faults, 5, 6, 10, 12, 30, 33, 45 and
46 were run on the final sources and each was caught (45 and 46 remove the
new tag forwards, 33 follows its line to the pass record's time). The other
38 were not run again, and their texts were checked to occur exactly once in
the sources.

The log age check was seen to fail on a bad input. In a copy of the unit
testbench whose flits carry indexes 200 apart, the first test that logs
stopped with `engine log: entry class 6 line 0000 is 600 past its flit, over
the bound of 544`.

Not run: seeds 3 and 4 of the whole engine, and any full-size run with the
tag block RAMs, whose placement regions must give the upper banks a tenth
block RAM site.
