# Netlist smoke test and four-state runs

## Netlist smoke test

`make tb-netlist` synthesizes the whole card with `synth_ecp5` (yosys 0.69) and runs the smoke
tests on the netlist with the project's cell models.

Before the fix, the netlist's receive link never trained. Comparing `link_align` alone
against its `prep` and `synth_ecp5` netlists cycle by cycle (`make tb-netlist-align`) found the
first difference at cycle 138 in `fits`, while `occupancy` was equal. The deskew window was built
with `window[3'(candidate - back)]`. A size cast of an `int` stays signed, so yosys read a signed
3-bit index and dropped the writes to bits 4 to 7 as out of range, where Verilator used the bit
pattern. The index is now cast to unsigned first (DR-53), and the netlist of `link_align`
matches its RTL on every output in every cycle.

| Run | Tree | Result |
|---|---|---|
| `tb-netlist-align`, 8 draws | before the fix | 0 passed, 8 failed |
| `tb-netlist-align`, 8 draws | after the fix | 8 passed, 0 failed |
| `tb-netlist`, seed 1, link and engine only | 3aac202 with the fix | 2 passed, 0 failed: link up at 110.0 us, 372 snoops, worst 362.3 ns, no model report |
| `tb-netlist`, seed 1, whole card | 42e3994 | 0 passed, 2 failed: link up at 110.0 us, then the first answer leaves for a line with no snoop outstanding (0x004c, 0x0720) and one snoop is never answered |
| `tb-netlist`, seed 1, whole card, cell model fixed | 7873eba | 2 passed, 0 failed |

The whole-card netlist failed, while the same tests pass on the RTL. The engine's netlist,
synthesized alone and run as a shadow of the RTL in the engine unit test, matched it in every one
of 224,282 cycles, so the engine was not the cause. Probes in the card's netlist showed every
flit taken from the receive flit FIFO one entry early: the first snoop was never decoded, and the
last take read a slot 32 entries old, whose snoop was answered twice. The fault is in the
testbench's `DP16KD` cell model (`tb/netlist/ecp5_cells.v`), which copied its read word back
through a task's `inout` argument, a blocking assignment inside the clock's `always` block.
Verilator then let the flip-flops on the same edge capture the word read at that edge. Icarus
orders the race the other way, which is why the cell check passed. A small reproduction (a 36-bit
block RAM whose read address moves every cycle, read by 36 flip-flops) gave 62 errors with the
old model in Verilator and none in Icarus, and none in either with the outputs updated without
blocking.

With the cell model fixed, `make tb-netlist` on the whole card's netlist of commit 7873eba
(seed 1) gave `2 passed, 0 failed`: the link up at 110.0 us, 372 snoops answered with the worst
at 362.3 ns and no model report in `training_skew`, and the `ID` and register reads in
`registers`. The cell check gave `1 passed, 0 failed` in Icarus.

## Four-state runs

`make tb-xcheck` runs the card in Icarus after reset, once on the RTL as written and once with
every register at its configuration value, and samples every output, the resets and the
handshakes once per `usb_clkout` cycle for 330 us. The watched set now includes the gearing
resets and the link status.

| Tree | RTL as written | Configuration values |
|---|---|---|
| before (commit 85a8cba) | `rx_gear_reset`, `tx_gear_reset`, `link_status`, `engine_reset`, `hold_off`, `sdram_reset` and both DQM pins unknown, 19,819 of 20,000 samples | clean |
| 42e3994 | clean, 20,000 samples | clean, 20,000 samples |

The fixes give initial values to the bit synchronizers, to the reset handovers (which start
asserted), to the register bus's reset requests and to the receiver's lane reset and error and
training pulses. A tracer over all registers still finds 17 data registers that are unknown after
reset, none of which reaches a watched output.
