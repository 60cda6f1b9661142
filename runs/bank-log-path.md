# Bank log path

On the full-size run of seed 1, `eng_clk` (90 MHz, 11.11 ns) failed by 0.37 ns on a path of 11.48 ns that
started at a bank's stage W log register `w_log` (the entry's index bits) and ran through the message
allowance: the subtraction of the index from `highest`, the credit sum, `first_keep`, `second_keep`, `left`
and into `credit`. Out of context the bank ends in the same logic, from `highest[1]` instead of `w_log`
(8.94 ns, 111.92 MHz against the aim of 120 MHz).

The runs used yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 with `--out-of-context
--threads 1`. The figures before come from the same targets on commit 4e534fd, the figures after from
commit 924644d.

## Changes

The bank registers the allowances' inputs in a new stage K between W and L: both request flags of the
message allowance, the time-out request, the log pair (which carries both indexes), the flit reference,
the low bits of `TIME` and the reset. Each allowance therefore sees exactly its old input sequence one
cycle late, and its sums start at flip-flops beside it. The pair waits in K and L for its decision, so a
kept entry reaches the bank's log queue, and a dropped one reaches `log_dropped`, one cycle later than
before. Nothing on the answer, request or outcome paths moved, so no snoop answer takes a cycle more. The
log queue holds no room ahead of a pass and its free count (`log_credit`) follows its pushes and pops,
so the later push needs no change there. The log sections of the budgets give no cycle count for the
bank's stages, so none was changed.

The reset copy of stage K starts at 1, as the bank's own reset copy does. The first `make engine-test` of
the bank change failed without it: under `--x-initial unique` the copy came up low, the allowance left
reset a cycle early and its age check stopped the test at 5 ns.

In `log_allowance` the first entry's credit sum now adds the credit, the index and the inverted highest
index in carry-save form, so one carry chain follows the state instead of two. Where the index's low
bits are at or above the highest's, the total is STEP too large, and the sum's top bit is then taken one
place higher. The second entry's sum is formed the same way. The second entry's decision and
the credit left are worked out for both decisions on the first entry and picked by `first_keep` at the
end. The module's ports, state (`highest`, `credit`) and decisions are unchanged.

## Results

| Figure | Before | After | Run |
|---|---|---|---|
| `state_bank` Fmax, seed 1, 120 MHz aim | 111.92 MHz | 119.25 MHz | `make engine-ooc-bank` |
| Worst `message_allowance.credit` arrival, seed 1 | 8.94 ns | 7.55 ns | same, with `--detailed-timing-report`, `slow_endpoints.py` |
| `state_bank` Fmax, seed 1, bank change alone | 111.92 MHz | 118.20 MHz | `make engine-ooc-bank` on commit c3eed03 |
| LUT sites, one bank (`make engine-cells`) | 2,733 | 2,835 | |
| LUT sites, eight banks (`make engine-cells`) | 21,863 | 22,679 | |
| LUT sites, eight banks (`make cells`, limit 23,162) | 21,659 | 22,652 | |
| Block RAMs, eight banks (`make cells`, limit 88) | 88 | 88 | |
| Violation log with the checker's allowance (`make cells`) | 616 | 650 | |
| Whole card LUT sites (`make cells`) | 62,940 | 63,967 | |

The bank change alone took one bank from 2,733 to 2,724 LUT sites and added 121 flip-flops. The rest of
the growth is the module change: the message allowance alone went from 80 LUT4 and 36 `CCU2C` to 149 and
42.

The message allowance alone, with registered inputs (`allowance_harness`, WIDTH 12, BURST 8, RATE 128,
`--freq 133`), before and after the module change:

| Seed | Before (MHz) | After (MHz) |
|---|---|---|
| 1 | 125.23 | 135.23 |
| 2 | 124.41 | 128.44 |
| 3 | 118.64 | 130.19 |
| 4 | 118.23 | 133.99 |
| 5 | 122.91 | 136.63 |

After the change the bank's worst path is in stage M, from the line parts through the tag forward and
the cache action into `w_word`, and the allowance is no longer among the endpoints over 7.69 ns:

```
before  8.94 ns  10  message_allowance.credit  from message_allowance.left_LUT4_Z_3
after   8.39 ns  13  w_word  from next_LUT4_Z_15
        7.87 ns   1  m_entry_fits  from m_entry_fits_TRELLIS_FF_Q_DI_LUT4_Z
        7.84 ns   1  w_log_valid  from w_log_valid_TRELLIS_FF_Q_DI_LUT4_Z
        7.55 ns  22  message_allowance.credit  from message_allowance.left_LUT4_Z_6
```

The bank alone misses the 120 MHz aim by 0.06 ns on seed 1, in stage M, which this change does not
touch.

## Checks

These passed on commit 924644d: `make engine-lint engine-test engine-cache-cases engine-cases
allowance-test allowance-proof allowance-plants lint log-latency-test`, `make tb-build TB_JOBS=4` and
`make tb-short TB_JOBS=4`. The short suite ended `46 passed, 0 failed, 1 skipped` (the scenarios, none of
which can run through the pins), and the log latency bench `19 passed, 0 failed`. Commit 49e7b32 changes
a comment only, and `make engine-lint allowance-proof` passed on it again.

The proof still holds every parameter set by k-induction. Each of three faults planted by hand in the new
module code (the carry-in of either carry-save sum set to 0, and the credit picked by `second_keep`
instead of `first_keep`) failed the message proof at step 2 or 3. A copy of the bank whose stage L still
took the pair from stage W, so that the pair and its decision were a cycle apart, failed `make
engine-test` with `5 passed, 21 failed` (for example "missing log entry: class 6 thread 8").

## Not run

The full-size place and route was not run, so the 11.48 ns path has no figure after the change and the
gain at full size is not known. `make engine-ooc-whole`, `make allowance-ooc`, `make tb-full`, the other
log latency runs (`log-latency-order`, `log-latency-shared`, `log-latency-flood`) and the netlist
testbench were not run either. The measured figures of the log latency record are one `eng_clk` cycle
short for bank entries now and were not remeasured.
