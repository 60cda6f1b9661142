# SDRAM controllers through a card reset

`reset_card_busy` of the short suite was a listed miss. A card reset reset both SDRAM controllers
and the command arbiter in the cycle it arrived, pulled the clock enable low and then waited the
12,000 cycles of the power-up wait again. A line between its two columns lost its second column,
so its row stayed open until the precharge of the next initialisation, some 153 µs later against
the 120 µs of tRAS in the MT48LC4M32B2 data sheet. A burst whose data was still moving had its
clock enable dropped under it, and refresh stopped for about 19,500 cycles. The device models
counted the refresh gap, and their new checks (longest activate to precharge, clock enable low
during a burst) count the rest.

The controllers are now held rather than reset by a card reset that comes after the power-up wait.
They start no new line and no initialisation step, finish the line in flight with the second
column that the arbiter reserved, mask the rest of a write whose beats were lost with the FIFO,
keep the clock enable high and refresh every 1,800 cycles. When the reset ends and both are idle,
they are reset for four cycles and initialise and train again without the power-up wait. The
refresh timer and the flag of a loaded mode register have no reset. The idle flag also waits for a
refresh that is due, and it is registered, because with the new terms it put the sequencer's
counter load behind the bank timers (155.13 MHz on seed 1 before it was registered).

## Before and after

"Before" is the same tree with the power-up flag held clear, which restores the old sequence at
the pins (the card reset resets the controllers, drops the clock enable and repeats the power-up
wait). "After" is commit ec726f3. Unit figures are at the typical return delay of 4,200 ps, and
top-level figures on seed 1.

| Run | Before | After |
|---|---|---|
| Unit bench, card reset between the two columns of a write, held 6,400 cycles | 19 passed, 4 failed | 23 passed, 0 failed |
| Unit bench, device model violations | clock suspend, the auto-precharge pair and tRAS max on device 0, refresh interval on both | none |
| Unit bench, longest refresh gap | 19,729 and 19,731 cycles | 1,825 and 1,823 cycles |
| Unit bench, clock enable low after initialisation | 6,400 cycles | 0 |
| `reset_card_busy`, device model violations | 11 (9 clock suspend on device 1, refresh interval on both) | 0 |
| `reset_card_busy`, longest refresh gap | 19,506 and 19,524 cycles | 1,821 and 1,803 cycles |
| `reset_card_busy`, refreshes from the reset to the end of the initialisation | 4 in 186.5 µs a device | 12 in 146.1 µs a device |
| `reset_card_busy`, threads started again | 465.5 µs | 425.2 µs |
| `make tb-short` | 27 passed, 1 failed (the listed miss), 1 not run | 28 passed, 0 failed, 1 not run |

```
before  [262359 ns] device 1: clock suspend violated: clock enable low during a burst
before  [268276 ns] device 1: refresh interval violated: no refresh for 1876 cycles
before      FAIL: device 0 went 19506 cycles without a refresh
after         column pair open when the card reset took hold: device 0 no, device 1 yes
after         device 0 across the card reset: 1 mode register loads, 12 refreshes in 146.1 us, longest refresh gap 1821 cycles
after   [reset_card_busy] PASS in 17.5 s
```

`make sdram-test lint` passed on the same tree (model bench 19 of 19, unit bench 23 of 23 at each
return delay, 88 I/O cells packed). The cache unit test, whose bench carries both controllers,
passed 30 of 30 with no device timing check violated, and `make log-latency-test` still fails as
before, worst entry 531 flit times after its pass.

The test found a column pair open on device 1 when the reset took hold, so the top-level run
crossed a line in flight as well as the unit bench. The one test not run is `scenarios`, whose
cases need units that the short suite does not build, as before.

## Timing and size

`make sdram-ooc` (seed 1) and the same nextpnr run on seed 2, `sdram_core` with `sdram_clk` at
160 MHz and `eng_clk` at 120 MHz:

| Netlist | Seed 1 `sdram_clk` | Seed 2 `sdram_clk` | Seed 1 `eng_clk` | Seed 2 `eng_clk` |
|---|---|---|---|---|
| Before (out-of-context record of the link work) | 175.32 MHz | 165.45 MHz | | |
| Hold, idle flag unregistered | 155.13 MHz | 168.38 MHz | 181.36 MHz | 186.88 MHz |
| Hold, idle flag registered (final) | 175.28 MHz | 164.02 MHz | 166.28 MHz | 194.86 MHz |

The worst `sdram_clk` path of seed 2 now runs from the read-beat count through the credit compare
into the activate request, a path that the change did not touch. `sdram_core` after synthesis has
1,434 LUT4, 147 CCU2C, 74 TRELLIS_DPR16X4, 1,390 flip-flops and 8 DP16KD, against 1,400, 141, 74,
1,384 and 8 on the tree before the change.

## Checks seen to fail

| Check | Bad input or planted fault | Outcome |
|---|---|---|
| model, tRAS max | a row left open for 14,500 cycles in the model bench | fires, 19 passed in the bench |
| model, clock suspend | clock enable low for two cycles inside a write burst | fires |
| unit bench, card reset case | power-up flag held clear (the old sequence) | 4 checks fail, every model check above fires |
| unit bench, refresh through the reset | no refresh asked for while held | refresh interval fires, 3 checks fail |
| unit bench, cut pair | controllers reset at once by the card reset | auto-precharge, refresh interval and refresh with a bank open fire, 3 checks fail |
| `reset_card_busy`, refresh gap | power-up flag held clear, whole card | both gap checks and the model count fail |
| `reset_card_busy`, one mode register load | the sequencer reopens the ports after the hold without initialising | both mode register checks fail |

The planted faults were made in copies of the tree and are not committed.

## Not checked

No test checks the masking of the cut write, because nothing is kept across a card reset, and
removing the mask changes no check. The loss of the reference in the short suite
(`reference_loss`) stops `sdram_clk` during its card reset and passes with the device models, but
the models count cycles of their own clock, so a stopped clock shows them no refresh gap. No test
disturbs the clock without stopping it. The full suite, the netlist and four-state runs and the
whole-card synthesis were not run on this tree. The model's refresh check requires a refresh every
1,875 cycles, which is stricter than the 4,096 refreshes in 64 ms that the data sheet asks, and it
was kept.
