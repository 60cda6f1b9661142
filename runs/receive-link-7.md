# Receive link 7: one lane skew figure and the registered flit FIFO port

This round settled the lane skew that the card accepts and took the registered write port of the
receive flit FIFO. Figures come from commit `849863d` and later, whose RTL differs from them only
in documents and the loopback bench, against `dda825d` before. The stage runs are `make
latency-stages` (seed 1), the out-of-context runs `make link-ooc` and the seed logs of `make
link-ooc-seeds` (yosys 0.69, nextpnr-ecp5 0.11.1, 200 MHz on `rx_clk`).

## Lane skew

The budget held at 8 UI (389.0 ns) and failed at the 24 UI that the deskew accepted, while the
testbench drew up to 24 UI. The card now accepts 8 UI, the board's figure. A delay of one flit on
each lane holds 8 bits of skew in every sampling phase, while 9 bits can put two lanes two flits
apart, so the delay lines shrink from three flits to one. The deskew's wait is the skew itself, so
this sheds depth but no latency. The receiver scans {skew, offset} over the lanes after each skew
load and refuses to train above 8 bits, or when the lanes lie more than a flit apart, with
`LINK_STATUS` bit 3 and the skew in bits 7:4. The testbench draws up to 8 bits, trims the fractions
of a bit so that they never carry the skew past 8, and fails any other draw unless the test asks
for one. `make latency-stages` stops on a skew past 8.

```
[225588 ns] pass: skew 9 bits: receiver of side 1 refuses to train, LINK_STATUS 00083298 reports 9 bits
[266606 ns] pass: skew 16 bits: receiver of side 1 refuses to train, LINK_STATUS 000832f8 reports 15 bits
[270624 ns] pass: skew 8 bits: link up again, LINK_STATUS 00173283 reports 8 bits
| lane_skew_limit | pass | 14.8 | lane skew reported at 8 bits 8.0 bits; lane skew reported at 9 bits 9.0 bits; lane skew reported at 24 bits 15.0 bits; |
```

With the limit planted at 9 bits in a copy of the tree, the loopback's 9-bit trial failed. The
first out-of-context run gave 207.73 MHz with the refusal read through the skew load. The judgement
now sits in registers beside the state machine.

## Flit FIFO write port

The trial of the earlier round failed the loopback's trace check after the link reset by register
(`receive tap index 5706, expected 5705`). The rebuilt trial failed in the same way. A probe showed
that flit 5705 was accepted in the act cycle in which the lane reset began. The counters and the
FIFO push follow the decision of that cycle, but the trace tap and the link event were gated by the
lane reset of the same cycle, so the tap never showed the flit and every later index ran one ahead.
The registered port only moved the drain before the reset by a few cycles: on the tree without it
the reset began at 179,261 ns instead of 178,361 ns and met no accepted flit.

```
[180437 ns] PROBE side 0: flit accepted in the first cycle of a lane reset, accepted_local 5705, push 1, trace_valid next 0
```

The tap and the acknowledge and credit of the event now follow the decision, and only a replay
request of that cycle waits for the retrain's `RESUME`. A device credit carried by such a flit was
lost to the transmitter before. The loopback now checks that every credit is back at the end, and
a transmitter planted one credit short fails it (15 and 15 of 16).

The crossing FIFO takes a parameter for the registered port, set by the flit FIFO alone. The word
is written a cycle after its take and the Gray pointer crosses from a register loaded a cycle
later, cleared with the hold, so the FIFO still resets as a unit. A new FIFO bench build with the
port runs a read clock three times faster, where the synchronizer alone no longer covers the late
write. With the pointer planted back onto the take, that case failed (`word 00000871 follows
00000880`) and every later one with it.

## Results

| Figure | dda825d | after |
|---|---|---|
| Stage run, no skew: worst and mean at one snoop a flit | 325.3, 318.9 ns | 336.5, 324.3 ns |
| Stage run, no skew: idle worst and mean | 328.8, 318.1 ns | 328.9, 326.1 ns |
| Stage run, 8 UI: worst and mean at one snoop a flit | 338.8, 332.5 ns | 350.0, 337.8 ns |
| Sum of the stage maxima, 0 and 8 UI | 329.8, 343.4 ns | 336.5, 350.0 ns |
| `eng_fifo_read` most, no skew | 40.00 ns | 46.67 ns |
| `rx_align`, 0 and 8 UI | 37.56, 51.14 ns | 37.56, 51.14 ns |
| `SNOOP_LATENCY_MAX`, 0 and 8 UI | 333.3, 346.7 ns | 340.0, 353.3 ns |
| Stage run at 24 UI | 365.3 ns worst, 369.9 ns sum | refused |
| Budget total, 0 and 8 UI | 375.3, 389.0 ns | 382.0, 395.6 ns |
| Receive out of context, `rx_clk`, seeds 1, 2, 3 | 217.30, 203.50, 206.95 MHz | 210.84, 204.25, 210.00 MHz |
| Receive out of context, LUT4 and flip-flops | 3,158 and 3,286 | 2,859 and 3,125 |

The skew term measures 13.58 ns at 8 UI against 13.33 ns derived, and the budget takes the
measured value. The 8 UI margin is 4.4 ns. Seed 1 of the receive side lost 6.5 MHz on the skew
load into the 16 skew registers, a path that the tree before also had, and seeds 2 and 3 gained.

## Checks and what failed or went unchecked

`make link-test` (FIFO benches 16, 16 and 16, loopback 61 passed), `make lint`, `make sdram-test`,
`make top-test`, `make check-constraints` and `make tb-netlist-align` (8 of 8, the last draw refused
by both) passed. `make top-test` first failed, because its crossing check plants a bound into the
flit FIFO row's method text, which had been reworded.

`make tb-short` fails `reset_sdram_busy` on seed 1 with a late `GO` (class 6) and a time-out
(class 7) on line 011b, logged by the agent model too. The RTL of `dda825d` fails in the same way
once the bench draws up to 8 bits, and passes with the 24-bit draw and on seeds 2 to 4 with either.
A trace of the host model shows its own write of line 011b waiting for a `CMP` across the SDRAM
reset (flit times 19,190 to 22,962) while the card's `RD_OWN` from flit time 18,311 waits behind
it, so the `GO` leaves 4,652 flit times after the request. Nothing in this round changes that
path. Every other short test and `lane_skew_limit` passed. The worst clean snoop of the short suite
is 363.4 ns (`reset_engine_busy`).

No full-size place and route, `tb-full` or `tb-xcheck` was run on the new tree. No test makes a flit
that carries a device credit meet a link reset.
