# Thread results registered at the trackers

A full-size place and route of the card with commit 15d8781 in it (`nextpnr-ecp5 --placer static`)
missed `eng_clk` on all four seeds (83.87, 79.21, 84.76 and 83.28 MHz against 90 MHz). On seeds 1,
3 and 4 the worst path ran from a state bank's stage W result register across the die into a
tracker's `done_offered` register, for example on seed 1:

```
Info:   clk-to-q  0.40  0.40 Source engine.core.bank[3].bank.w_result_TRELLIS_FF_Q_6.Q
Info:    routing  4.16  5.40 Net threads.thread[0].tracker.own_retry_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_B[2] (85,41) -> (39,76)
Info:    routing  1.64  9.22 Net threads.thread[0].tracker.done_arriving[31] (36,79) -> (11,81)
Info:      setup  0.00  11.92 Source threads.thread[0].tracker.done_offered_TRELLIS_FF_Q.DI
Info: 2.02 ns logic, 9.91 ns routing
```

## Cause and fix

Each tracker took all eight banks' results and decoded them in the cycle in which they arrived, so
the thread match, the DONE decode by slot and the reduction into `done_offered` were spread along a
path from eight banks across the die. Each tracker now registers every bank's result in a copy of its
own: the thread match with the valid flag, the outcome, the slot and the array's shared slot decode.
Nothing but the thread match, or that shared decode, lies between a bank and the register. The
tracker decodes its copy in the next cycle, so its whole view of the results moves one cycle later.

The specification (Stimulus threads) now gives the consequences. A time-out is withdrawn two
cycles after its `DONE` leaves the bank instead of one. The array keeps each bank's `DONE` of the
last two cycles and loads no time-out answered in the cycle of the load or the two before, so a bank
still never takes a time-out that its tracker withdraws. The slot of a taken time-out is held for six
cycles instead of five, because the slot flags take a `DONE` two cycles after the bank sends it. A due
flag is cleared a cycle later, and a time-out picked in between is withdrawn through `done_offered`.

The simulation checks follow. A new check stops the simulation when a bank takes a time-out whose
`DONE` left any bank in that cycle or the one before. It catches the planted `handoff` fault, and it
replaces the check of a take reported as its tracker withdraws, which can only follow such a take.
The check of a load against the tracker's cancel now compares the `DONE` of two cycles before, and
the new planted `cancel` fault (a wrong-bank `DONE` for a time-out waiting behind another operation,
with its bank freed a cycle later) is caught by it:

```
threads-plants: handoff caught: [54043212] %Fatal: thread_array.sv:387: ... thread_array: bank 7 took slot 5 after its DONE, which tracker 6 withdraws
threads-plants: cancel caught: [110614404] %Fatal: thread_array.sv:364: ... thread_array: bank 7 loads slot 12 against its tracker's cancel
```

## Results

`make threads-ooc` (yosys `synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context --placer static`
at 120 MHz). Before is commit 26bce74, after is the netlist of commit 9a7acab, which the later commits
leave unchanged.

| Tree | LUT4 | Flip-flops | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) |
|---|---|---|---|---|
| 26bce74, before | 16,332 | 7,362 | 109.03 | 100.58 |
| 9a7acab, after | 15,992 | 9,954 | 111.89 | 121.42 |

The out-of-context run does not time the bank-to-tracker path, because the banks lie outside the
array and its result inputs are ports. Its worst path on both seeds, before and after, is the bank
arbiters' grant from a tracker's `offer_first` into the round-robin `after` register:

```
Source thread[2].tracker.offer_first_TRELLIS_FF_Q.Q ... Sink after_TRELLIS_FF_Q_31.CE
1.84 ns logic, 6.40 ns routing        (after, seed 2, 121.42 MHz)
```

The paths from the new registers into `done_offered` and the slot flags are inside the array and are
not the worst on either seed. The new registers add 2,592 flip-flops to the array, and the LUT4
count fell by 340.

The thread unit test, its planted faults, the time-out boundary test and its mutants, the engine
cases, the log latency test, the short top-level testbench and both lints passed on the final tree.
The thread unit test still shows a shortest issue gap of 4 cycles a thread and 2 a bank, but it
completes fewer operations in its fixed sections, 1,777 against 1,824 on 26bce74 (2.6% fewer), with
246 time-outs against 270. A slot, a retry and a same-line wait now end a cycle later after their
result, which is the likely cause. The card's thread rate was not measured again.

The six-cycle hold of a taken time-out's slot is derived, not tested. A copy with the old five-cycle
hold also passes the thread unit test, whose bank stand-ins answer in four cycles, so no test yet
tells the two apart.

Not run: the full-size place and route of the card on its four seeds, which alone shows whether
`eng_clk` now closes, the hierarchical cell count (`make threads-cells`), the full-length testbench,
the four-state run and the netlist smoke test.

The seventh full-size run record, release 1.0 with this change and the cache's registered array
write port, no longer shows the bank result decode as the worst path on any seed, and meets every
clock on seeds 1, 2 and 4.
