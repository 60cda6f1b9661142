# Model-level runs: the snoop-current request

These runs check the C++ models against the snoop-current request of the
second release. The agent model now answers an enabled `SNP_CUR`, takes the
switch flit of CONTROL bit 2 as an input, runs the current read with `RD_CUR`
and `GO` I, and keeps the new counters. The host model sends `SNP_CUR`,
serves `RD_CUR` and injects the seven new violations. The figures come from
`make model-runs`, `make model-test` and `make modeltest` on branch commit
b0da03c (`make model-runs` took 66 s), with the model sources and `mk/cmodel.mk` at SHA-256 prefix
`f38d584e72e76946` (the digest of `cat model/common/*.?pp model/agent/*.?pp
model/host/*.?pp model/tools/*.cpp mk/cmodel.mk`, as in the earlier model
injection record).

## Release 1.0 behaviour kept

With CONTROL bit 2 clear and `CURRENT_LIMIT` zero the agent model must act
exactly as before, because the engine of release 1.0 is still compared with
it. You can see this in three ways. Three closed-loop runs (seeds 1 to 3,
60,000 flit times, classes 1, 6 and 8) wrote event files that are byte for
byte the same as those of the build before the change. The directed cases
gave the same output, and the release 1.0 runs of `make model-runs` gave the
same operations, victim passes and worst grant times as the earlier record
(725,774 operations on clean seed 1, 1,003,655 on injection seed 11). The
new agent-check read the old seed 1 event file with no report.

| Check | Result |
|---|---|
| `make model-test` | 135 cases passed, three closed-loop runs passed, 1.8 s |
| `make modeltest` | 345 passed, 0 failed, with two snoop-current runs of the host obligation checker and three new checker self-tests |
| `make engine-cases` | 123 cases run and passed, 12 not run (listed), no forwarding report |
| `make tb-short` | 29 passed, 0 failed, 1 not run (the scenarios, as before) |

## Snoop-current runs

The new runs set `--current 30 --current-limit 0xD8`, so the host sends a
`SNP_CUR` in about one flit in seven and each thread draws a current read for
draws 0xB0 to 0xD7. The injection runs arm 110 of each method. Every run
passed with no false report and no checker report.

```
model-loop: SNP_CUR sent 175422, forwarded 50338 (agent 50338), worst 81 forwarded lines in 1,200 flit times; RD_CUR 117434, current reads 462568, 228522 from the cache and 234046 from the SDRAM
current method class 3: 8 more voided by a BIAS_HOST that crossed the snoop
model-loop: SNP_CUR sent 146829, forwarded 7017 (agent 7017), worst 104 forwarded lines in 1,200 flit times; RD_CUR 1964, current reads 6266, 2962 from the cache and 3304 from the SDRAM
```

| Run | Flit times | `SNP_CUR` | Forwarded | Worst in 1,200 | Current reads | Log entries | Result |
|---|---|---|---|---|---|---|---|
| seed 21, 110 of each new method | 1,200,000 | 175,422 | 50,338 | 81 | 462,568 | 777 | PASS |
| seed 22, the same with every class and 40 link faults | 1,200,000 | 175,226 | 51,304 | 76 | 414,904 | 1,838 | PASS |
| seeds 1 to 5, clean, 20 link faults | 400,000 each | 58,303 to 59,155 | 16,874 to 16,937 | 75 to 83 | 152,039 to 152,571 | 0 | PASS |
| seed 6, `--current 100 --thread-ops 5000` | 400,000 | 146,829 | 7,017 | 104 | 6,266 | 0 | PASS |

| Method | Class | Seed 21 flagged | Seed 22 flagged |
|---|---|---|---|
| `GO` S or E to `RD_CUR` | 6 | 110 of 110 | 110 of 110 |
| `GO` I to `RD_SHARED` or `RD_OWN` | 6 | 110 of 110 | 110 of 110 |
| `GO` I to `RD_CUR` on a line held in A | 8 | 110 of 110 | 110 of 110 |
| `SNP_CUR` of a device-bias line | 3 | 110 of 110 (8 voided) | 110 of 110 (3 voided) |
| `SNP_CUR` with CONTROL bit 2 clear | 8 | 110 of 110 | 110 of 110 |
| write-back before `GO` I two versions ahead | 4 | 110 of 110 | 110 of 110 |
| write-back before `GO` I with a flipped payload bit | 5 | 110 of 110 | 110 of 110 |

No miss was printed in any run. In seed 22 the classes, counting the release
1.0 methods, flagged 110 (1, 2, 7), 220 (3, 4, 5) and 330 (6, 8) of as many.

## What failed on the way

The first host allowance gave back a line for every `RSP_CUR` and allowed a
burst of four. The ceiling check failed on it at one `SNP_CUR` chance a flit
(seed 6, 106 lines in 1,200 flit times against 104), because lines given
back to snoops that were still open let more than one line in 12 flits
forward. Each open `SNP_CUR` now holds its line until the answer, which
bounds the forwards at 8 + T / 12, and the same run gives 104 against a limit
of 108.

The first 600,000-flit injection run found too few chances for the three
methods that need an `RD_CUR` of a line held in A (110, 90 and none, as each
took what the one before left), and missed 3 of 110 device-bias snoops. The
three held-line methods now take such requests in turn (65 each at 600,000
flit times), and the run is 1,200,000 flit times long. The three misses were
`SNP_CUR`s that crossed a thread flip back to host bias, which the host
cannot see. They are now voided and replaced, and every voided one is
printed.

The wire-level obligation checker of `make modeltest` now closes the
transaction of a `SNP_CUR` answered `RSP_CUR_FWD_M` only at the last chunk of
its line. With the host planted to snoop a line again while its forwarded
copy was still arriving, both snoop-current runs failed with 181 and 182
breaches of host obligation 1, and the host itself reported data of a line
with nothing waiting for it.

The planted faults of the case runner were seen to fail:
`--current-from-memory` fails `murphi_current_from_dev`, and
`--current-device-hit` fails `murphi_current_device_hit` and
`review_snpcur_1_victim_then_current`. Wrong state, detail and register
values planted in copies of two cases were each caught.

## Not run or not met

`SNP_CUR` at one a flit beside `--snoop 50` or `--snoop 100` fails the
closed loop's grant limit of 2,048 (worst grants 2,480 and 2,659, no
time-out). A probe of the `--snoop 50` run printed every grant above 2,000:
the first ten came between flit times 7,542 and 13,113, while the host was
still establishing its lines, on `RD_OWN`, `FLIP_REQ` and `RD_SHARED` alike.
The cause was not found, so that mix is not in `make model-runs`. The engine-cases runner cannot run the 12
new cases until the engine has the request. The model keeps one copy of
each line, so it shows a wrong line source only as the reported source of a
current read, not as stale data.
