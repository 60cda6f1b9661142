# Short suite on seeds 2 to 5

CI runs the short suite on seed 1 only. `make tb-short TB_SEED=N` ran on the tree of 89fa357 (release
2.0 with the allowance lookahead and the registered log word) for seeds 2 to 5, one seed after
another, each as four shards. Every test that failed was then run alone on the release 2.0 tree
(b93c608) with the same seed and the same testbench command, and failed there in the same way, so
none of these failures comes from the commits after the release.

| Seed | Result | Failed tests | Same on b93c608 |
|---|---|---|---|
| 2 | 44 pass, 2 fail, 1 not run | `reset_sdram_busy` (LOG_COUNT 2 on clean traffic, classes 6 and 7), `current_reset_sdram` (class 6 and 7 on clean traffic) | yes, both |
| 3 | 45 pass, 1 fail, 1 not run | `current_injection` (69 of 72 `SNP_CUR`s with bit 2 clear flagged) | yes |
| 4 | 44 pass, 2 fail, 1 not run | `current_sr2_round_robin` (30 of the 32 lines of bank 0 modified, 32 needed), `current_reset_sdram` (class 6 on clean traffic, twice) | yes, both |
| 5 | 44 pass, 2 fail, 1 not run | `current_sr2_round_robin` (29 of 32 lines modified), `reset_sdram_busy` (LOG_COUNT 2 on clean traffic) | yes, both |

The not-run test is `scenarios` on every seed.

```
[reset_sdram_busy] FAIL in 10.0 s (3 problems, first: LOG_COUNT 2 on clean traffic)
[current_sr2_round_robin] FAIL in 5.6 s (1 problems, first: 30 of the 32 lines of bank 0 modified, 32 needed)
```

## Causes

The class 6 and 7 entries of the two SDRAM reset tests are the time-outs that known issue 8 of the
README describes: an SDRAM reset holds the host's `CMP` for about 70 us, and a device request queued
behind it can see its grant after its time-out. The `current_injection` miss on seed 3 is the
allowance drop of known issue 21. `current_sr2_round_robin` lets the threads write a window of 32
lines of bank 0 for 30 us and needs every line modified before its snoops start. On seeds 4 and 5
the threads' draws leave two and three lines unwritten, so the test stops at its precondition and
the round robin is not run. These causes were read from the test code and the logs, and no trace
was made.

## Not run

The full suite ran on seed 1 only. No test was changed, and none of these failures is in the
testbench's known-miss list, which applies to every seed and would fail seed 1, where they pass.
