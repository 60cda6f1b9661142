# Injection through the pins

`make tb-injection` ran on the tree of commit c2f69c4, seed 1, Verilator 5.046, and both tests passed.
The target took 691 s of one core on a shared machine: 235 s for `injection_pins` (5 ms of traffic)
and 456 s for `clean_pins` (five seeds of 2 ms). The same run on 35a0459, whose test differs only in
where the class names come from, gave the same figures in 552 s. The host model
injected 110 violations of every class through the lanes into the whole card, with the eight threads,
the device cache and both SDRAMs running. The bench read the log only through `LOG_POP` over the USB
bridge, every 20 us.

## Injections

Every class found 110 opportunities and every injection was flagged. The 1,065 entries read are
exactly the agent model's entries, source by source, with no log miss, no agent model report and
`LOG_LOST` at 0. The 185 class 8 entries beyond the 110 injections are the decoder's entries for
chunks 1 to 5 of the 37 stray lines, which name line 0 and are the host's listed consequences.

| Class | Injected | Flagged | Missed | `VIOLATIONS[c]` |
|---|---|---|---|---|
| 1 `SNOOP_STATE` | 110 | 110 | 0 | 110 |
| 2 `BOTH_MODIFIED` | 110 | 110 | 0 | 110 |
| 3 `BIAS_CACHED` | 110 | 110 | 0 | 110 |
| 4 `STALE_DATA` | 110 | 110 | 0 | 110 |
| 5 `CORRUPT_DATA` | 110 | 110 | 0 | 110 |
| 6 `STRAY_RESPONSE` | 110 | 110 | 0 | 110 |
| 7 `TIMEOUT` | 110 | 110 | 0 | 110 |
| 8 `HOST_PROTOCOL` | 110 | 110 | 0 | 295 |

```
    1065 entries read through LOG_POP, 1065 logged by the model, 0 log misses
    whole run: 99814 thread operations, 110 time-outs, 23456 victim passes; host 171535 snoops, 10474 reads, 3345 writes, 29580 device requests served, 21598 lines received
    snoops: 171535 clean, worst 384.8 ns; 0 marked, worst 0.0 ns with replay time removed
    agent model: 217878 inbound flits, 225339 outbound slots, 1065 log arrivals, 0 reports
engine log: oldest entry 119 flits after its flit, 7 TIME after its pass
```

## Clean traffic

| Seed | Thread operations | Victim passes | Host snoops | Device requests served | Worst snoop | Entries read | Model entries | Reports |
|---|---|---|---|---|---|---|---|---|
| 1 | 38,436 | 9,209 | 75,119 | 12,795 | 388.9 ns | 0 | 0 | 0 |
| 2 | 37,344 | 9,029 | 75,152 | 12,773 | 392.0 ns | 0 | 0 | 0 |
| 3 | 37,969 | 9,123 | 74,789 | 12,889 | 381.0 ns | 0 | 0 | 0 |
| 4 | 38,052 | 9,118 | 74,163 | 12,769 | 386.5 ns | 0 | 0 | 0 |
| 5 | 37,735 | 8,989 | 72,464 | 12,612 | 383.9 ns | 0 | 0 | 0 |

Every `VIOLATIONS` counter read 0 on every seed. The worst clean snoop, 392.0 ns on seed 2, is higher
than the 386.0 ns of the full suite's line-rate run on 53dd547 and leaves 8 ns to the bound. Its cause
was not looked into.

## Second seed

`TB_SEED=2 make tb-injection` on 35a0459 passed in 607 s. `injection_pins` flagged 110 of 110 in every
class, read 1,065 entries, each equal to the model's, with no agent model report and a worst clean
snoop of 390.6 ns. `clean_pins` ran seeds 2 to 6 and read no entry. Seed 6, the only new one, made
38,364 thread operations and 9,109 victim passes, and its worst snoop was 384.2 ns.

## Cause and fix

The first run used the host's default hold of 600 flit times. Classes 2 and 3 and the `GO` S of class
8 need a device request on a line that the host holds in A, and in 3 ms class 3 found 10 of them and
class 2 found 29. Class 8 found none for its `GO` S, because class 2 takes every `RD_SHARED` on a held
line while it is armed. The tests now hold lines for up to 10,000 flit times and run 5 ms of traffic.

With the longer hold the card logged `STALE_DATA` entries for thread reads that the model never
logged. A trace of the five lines concerned showed the same history on each. A thread write made the
line `DEV` M, the host took it with `SNP_INV`, which the card answered `RSP_I_FWD_M`, so the set was no
longer dirty and the SDRAM stayed a version behind. A class 2, class 3 or class 8 `GO` S injection then
dropped the host's copy without the write-back. Once the line left the cache, the next thread read
filled it from the SDRAM and returned the older version, and the card logged class 4 as the
specification requires. On line 0x06f9, for example, `GO` E made version 6, `SNP_INV` forwarded it,
the `GO` S at flit 125,483 dropped it, a victim pass evicted the set, and four later reads returned
version 5 written by the host. The agent model has no cache and keeps the forwarded line as the
memory contents, so it predicted version 6 and logged nothing. The RTL is right. The host model now
never picks a line that it took with forwarded data for these three injections.

| Run | Hold | Traffic | Classes 2, 3, 8 injected | Entries that the model never logged | Agent model reports | Result |
|---|---|---|---|---|---|---|
| default hold | 600 | 3 ms | 29, 10, 74 | 0 | 0 | FAIL, too few opportunities |
| longer hold | 6,000 | 3 ms | 110, 69, 102 | 4 | 200 | FAIL |
| longer hold, longer run | 10,000 | 5 ms | 110, 110, 110 | 14 | 200 | FAIL |
| host fix (35a0459) | 10,000 | 5 ms | 110, 110, 110 | 0 | 0 | pass |

The first three runs were made on the working tree over 29cb179, with the test at the hold and
length shown. The agent model stops matching its log after the first entry that it did not predict,
so every later pop was reported as well and its reports reached their limit of 200.

## Checks that were made to fail

Each bad input was made in a copy of the tree of 35a0459 and run once.

| Check | Bad input | Result |
|---|---|---|
| class score, log comparison | RTL: a `GO_FLIP` on a line held in A logged as class 8 instead of 3 (the bank's grant check) | FAIL: `class 3: 0 of 110 flagged (0.0%)`, 110 misses printed, 110 entries that match no injection, 220 log misses, in 192.5 s |
| class score | host model: the stale `MEM_WR` written one version ahead instead of two, so it breaks nothing | FAIL: `class 4: 0 of 110 flagged (0.0%)`, 110 misses printed |
| unmatched entries, log comparison | the host model before the fix above | FAIL: 14 entries match no injection, 14 log misses |
| too few opportunities | the host's default hold, first run above | FAIL: `class 3: only 10 injections found an opportunity, 100 needed` |
| clean runs, counters against entries read, `LOG_LOST` | RTL: `SNOOP_STATE` logged for every tracked host-bias line that the host holds in S as well as in A (the bank's snoop check) | FAIL on seed 1: `1104 log entries on clean traffic`, `VIOLATIONS[1] is 49846, 1104 entries of the class read`, `LOG_LOST 48742`, every entry read printed. The run was stopped during seed 3. |

Three checks were not seen to fail: `LOG_COUNT` after the last read, the check that every unit
carried traffic, and the check of entries that the model logs on clean traffic (the planted faults
were in the RTL, so the model logged nothing).

## Not run or not checked

The committed tests injected on seeds 1 and 2 only, and without any link fault (CRC error, lost lane,
lost clock). The host model never sends `SNP_CUR` or reserved opcodes 8 to 11, so those class 8
violations are covered only by the short suite's `protocol_classes` test, and classes 4 and 5 are
injected only through `MEM_WR`, never on a thread read. The injections stay away from lines whose
only current copy the host holds, because the agent model does not follow the device memory there.
`make tb-full` was not run as a whole, and the netlist was not run.

One run with link faults was made in a copy of the tree of c2f69c4 and not committed: seed 3, a CRC
error inbound and one outbound every 50 us and two losses of the forwarded clock of 1.5 us beside the
injections. It flagged 110 of 110 in every class, and the 1,065 entries read were each equal to the
model's, with no agent model report. It failed on snoop latency, which was not looked into further:

```
    snoops: 167403 clean, worst 448.3 ns; 1916 marked, worst 440.0 ns with replay time removed
    FAIL: 19 snoops over the 400 ns bound
```

The other runs that the host model change touches passed: `make tb-short` on the tree of 35a0459
(27 passed, the listed `reset_card_busy` failed, `scenarios` not run as before, 254 s), and with the
model sources of 35a0459 `make model-test` (120 directed cases and both loop runs) and `make model-runs` (110 of 110 in every class
on both injection seeds, no report on the clean seeds, 35 s). `make engine-cases` was not run, because
it reads no file that this work changed.
