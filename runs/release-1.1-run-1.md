# Release 1.1, first run

`make release` ran on a clean clone of b7603fb, with `build/` an empty folder, from 21:20 UTC. The
testbench, the models and CI passed, and the place and route failed `eng_clk` on every seed, so the
run was stopped once seed 4 had routed and the three other seeds showed the same estimate.

| Seed | eng_clk | rx_clk | tx_clk | sdram_clk | usb_clk | State |
|---|---|---|---|---|---|---|
| 1 | 57.56 FAIL | 129.48 | 138.41 | 111.12 | 70.39 | placer estimate, stopped while routing |
| 2 | 53.25 FAIL | 124.49 | 104.00 | 115.09 | 73.27 | placer estimate, stopped while routing |
| 3 | 58.19 FAIL | 132.68 | 153.23 | 107.28 | 66.61 | placer estimate, stopped while routing |
| 4 | 57.21 FAIL | 183.89 PASS | 144.89 FAIL | 129.47 PASS | 90.85 PASS | routed in 2,991 s, hold met, 52 of 53 crossings, packed |

Out of context the state bank reached 65.21 MHz against its aim of 120 (whole engine: no result,
stopped). The worst path of seed 4 runs from stage W of bank 4 through `w_log_valid` into the message
log allowance and down two 12-bit carry chains of `left_allowance`, 17.5 ns in all:

```
clk-to-q  0.40  0.40 Source engine.core.bank[4].bank.w_valid_TRELLIS_FF_Q.Q
routing   2.61  4.03 Net engine.core.bank[4].bank.w_log_valid_LUT4_C_Z[0] (90,47) -> (50,36)
logic     0.18  4.90 Source engine.core.bank[4].bank.message_allowance.left_allowance_CCU2C_S1_...
```

The allowance decides the first entry of a pair, then grows and clamps the second entry's allowance
from what the first left, so the second decision waits for two subtractions, two clamps and two sign
tests. The allowance was added to the banks after the last out-of-context bank run, and its module
alone reaches 71.06 MHz out of context. The fix keeps the allowance as a credit from zero to
`BURST x RATE`, whose clamps and keep test are bit tests because `RATE` and `BURST x RATE` are powers of
two, and grows the second entry's credit from the stored credit beside the first. A k-induction proof
shows that it keeps exactly the entries that the old module keeps for the bank's and the checker's
parameter sets (`make allowance-proof`), and the message instance reaches 124.22 to 128.68 MHz out of
context on four seeds.

Seed 4 also missed `tx_clk` on the replay RAM's read address (`replay_next` routed 5.41 ns from
(110,17) to a block RAM at (64,82)) and the register access crossing from `usb_clk` to `eng_clk` by
0.14 ns (11.25 against 11.11 ns). Both lie beside an engine that the placer could not close, and were
not changed before the second run.

The testbench runs of this tree passed: the short suite 31 of 32 and the full suite 37 of 38, with
`scenarios` not run, `log_burst_sustained` and `latency_log_burst` passing, line coverage 98.7%, the
netlist smoke test and both four-state runs. Their figures are those of the second run, whose RTL
differs only in the allowance.
