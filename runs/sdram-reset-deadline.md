# Deadline time base across an SDRAM reset

An SDRAM reset in the middle of host reads and writes made clean traffic log classes 6 and 7. While
the SDRAM ports were closed, the cache could not write the host's `MEM_WR`s, so their `CMP`s and
with them the host-request credits stayed in the card. A host that held a requested line in A had
to write it back and wait for the `CMP` before its `GO` (host obligation 4), and that `GO` then
arrived past the request's deadline, which had kept counting in `TIME` all the while.

Time-outs now count in a deadline time base that follows `TIME` but stops while the SDRAM ports are
closed (specification, Time-outs). The base stops eight flits past `TIME` as the engine sees the
ports close and runs again eight flits past the value at which it sees them open. Request starts
are stamped from it, and the decoder's arrival of each response and the trackers' reference are
converted into it through the latest stop, which the engine keeps until every flit that arrived
before its restart has been converted. The ports give the engine their own `eng_clk` open level,
so no crossing is added. The agent model converts `TIME` the same way from the stops that the
testbench reads from the card. After a card reset the link trains before the ports open, so the
base trails `TIME` (9,763 flits on seed 1 of `deadline`), and `deadline` now waits for the SDRAM
and times its `GO`s by that lag.

## Before and after

"Before" is 6b2c0e0. "After" is 55bd4e2 for the testbench and 80fb564, whose RTL is the same, for
the out-of-context runs. Every testbench run uses the short suite's settings.

| Run | Before | After |
|---|---|---|
| `reset_sdram_busy`, seeds 1 to 5 | fails on seeds 2 and 5, class 6 and class 7 once each | passes on every seed |
| `current_reset_sdram`, seeds 1 to 5 | fails on seed 2 (class 6 and 7 once each) and seed 4 (twice each) | passes on every seed |
| `reset_sdram`, `deadline`, `protocol_classes`, `injection`, seeds 1 to 3 | not run | pass, 6 of 6 tests a seed |
| Short suite, seeds 1 and 2 | seed 2 fails the two SDRAM reset tests (`runs/tb-short-seeds.md`, on b93c608) | 46 passed, 0 failed, 1 not run (`scenarios`) on each seed |
| `deadline`, seed 1 | | base stopped from `TIME` 8 to 9,771, starts at deadline time 1,360 and 1,362, class 6 and 7 for the `GO` at the deadline only |
| `engine-deadline-test` | | 10,282,522 passed, 0 failed |
| `engine-ooc-whole`, seed 1 | 110.85 MHz | 106.20 MHz |
| `engine-ooc-whole`, seed 2 | 110.07 MHz | 108.72 MHz |
| `engine-ooc-bank`, seed 1 (the bank is unchanged) | 119.25 MHz in the release run | 119.25 MHz |
| `sdram-ooc`, seed 1, `eng_clk` and `sdram_clk` | 234.36 and 162.23 MHz | 229.57 and 176.96 MHz |
| Engine cells after placement | 26,729 `TRELLIS_COMB`, 16,902 `TRELLIS_FF` | 27,251 `TRELLIS_COMB`, 17,001 `TRELLIS_FF` |

Seed 2 of `reset_sdram_busy` before:

```
      log entry class 7 line 02c7 opcode 0 index 14959
      log entry class 6 line 02c7 opcode 4 index 6720
    FAIL: VIOLATIONS[6] = 1 on clean traffic
    FAIL: VIOLATIONS[7] = 1 on clean traffic
```

and after:

```
      SDRAM ready 33.9 us after the reset, 4 refreshes during it
[reset_sdram_busy] PASS in 7.8 s
```

Every out-of-context path over 8.33 ns lies in the banks' log and cache words, the log allowance,
the log output and the answer collector, as in known issue 2, and none starts or ends in the
deadline logic. The runs place the banks differently. On seed 1 the worst path moved from the
message allowance (9.02 ns) to the bank log word (9.42 ns), and on seed 2 from a bank's log valid
flag (9.09 ns) to the answer collector (9.20 ns).

Two faults of the agent model's side showed in the short suite on seed 2 and were mended before
the runs above. The model took the stop after a card reset for a second stop (`reset_card`,
`reference_loss`), and it converted the 16-bit arrival of a flit past 65,536 flits as a full
`TIME` value, so 189 `GO`s looked late to it (`current_switch_traffic`).

`engine-deadline-test` was seen to fail on three faults planted in copies of the unit: without the
move of a long stop's start (a wrong conversion 49,312 cycles in), with a stop retired at once
(306 cycles in), and with the lag of a retired stop dropped (366 cycles in). The unit tests
`engine-test` (26 and 26), `engine-cases` (137 of 137), `timeout-test` (22), `threads-test` (28),
`timeout-mutants` (3 of 3 caught), `sdram-test`, `model-test` (137 cases), `modeltest` (360) and
`tb-selftest` (9) pass, the model runs on 55bd4e2 and the rest on 80fb564. The short suite on
seeds 3 to 5, the full suite, the full-size layout and `threads-ooc` were not run. The threads are
unchanged.
