# Reset tree on eng_clk

A routed run of the whole card without placement regions (nextpnr-ecp5, seed 1, on a tree before
the smaller units, with no record of its own here) gave `eng_clk` 58.05 MHz. Its worst path
started at the synchronized card reset (`card_to_eng.stable`, placed at x30 y9), which crossed
5.47 ns of routing to bank 0 at x97 y66 and then ran through the bank's room terms into the thread
array's pick. That
one register drove every unit on `eng_clk`, both as a synchronous reset and as a term of ready and
valid cones.

The card reset on `eng_clk` now passes two more registers before any consumer. The top level
makes one copy per large unit, and each unit takes a second copy beside its logic: inside the
engine one per bank and one each for the decoder, the crossbar and the collectors, inside the
thread array its own copies, and at the top level for the others. Every copy is its own kept
register (`(* keep *)` on its `always_ff`), because a test design showed that yosys merges
registers with one input even when their wires carry `keep`. Every `eng_clk` consumer is four
stages after `card_reset`, so the units leave reset in the same cycle as each other.

## Fan-out of the reset nets

Both netlists come from `make synth` (yosys 0.69, `synth_ecp5 -nowidelut`), before on commit
ebace6e and after on commit c9888b6. The table is from
`python3 scripts/reset_fanout.py build/flow/mantelet.json`, which counts the cell inputs of each
reset bit.

| Net | Before | After |
|---|---|---|
| `card_reset_eng` (synchronizer output before, the register copy after) | 11,205 | 655 |
| thread array copy (`eng_unit_reset[1]`) | | 6,082 |
| engine decoder copy | | 546 |
| device cache copy | | 463 |
| link copy | | 375 |
| each bank copy (eight) | | 343 |
| log copy | | 314 |
| engine collector copy | | 130 |
| engine crossbar copy | | 95 |
| synchronizer output (`card_reset_eng_root`) | | 9 |
| `link.tx_reset` (`tx_clk`) | 402 | 404 |
| `link.receive.lane_reset` (`rx_clk`) | 375 | 317 |
| `link.rx_reset` (`rx_clk`) | 332 | 332 |
| `memory.core.controller_reset` (`sdram_clk`) | 253 | 250 |
| `usb_reset` (`usb_clk`) | 60 | 65 |

No reset net of another clock reaches 500 inputs, so those domains keep their synchronizer
outputs. The thread array copy still drives 6,082 inputs, because the array's own copies (one per
tracker and one for its arbiters) are not on this branch. Until they are, the array leaves reset
one cycle before the other units, and `--limit 3000` fails on this netlist for that net alone. It
failed on the netlist before for `card_reset_eng`.

Whole card after synthesis:

| Cell | Before | After |
|---|---|---|
| LUT4 | 47,941 | 48,028 |
| CCU2C | 2,192 | 2,196 |
| TRELLIS_DPR16X4 | 932 | 932 |
| TRELLIS_FF | 35,026 | 35,264 |
| DP16KD | 180 | 180 |

The copies account for 27 registers. The other 211 registers and the 87 LUT4 are registers that
synthesis had shared between units with equal inputs and one reset, which now have different
resets.

## Tests

| Target | Result |
|---|---|
| `make lint` | passed |
| `make engine-lint` | passed |
| `make engine-test` | 24 passed, 0 failed on each build, after the testbench change below |
| `make top-test` | 8 passed, 0 failed |
| `make pack` | passed, 136 pins and 12 clocks match |
| engine planted faults 36, 41 and 42 (the rows in `engine_core.sv`) | each caught |
| `make cache-test` | 30 passed, 0 failed |
| `make engine-cases` | 119 passed, 1 failed (the listed miss `spec_obligation3_writer`), each case one cycle later than before; the target itself fails on both trees, see below |
| `make tb-short` | 23 passed, 5 failed, 1 skipped, the same list as the tree before |

The engine unit testbench failed 2 of 24 tests with the engine change alone. The sweep test
counted 8,193 reset-sweep cycles against 8,192, and the card reset in mid-traffic lost the answers
of the flit that the engine took in the cycle in which its reset input rose. Both came from the
testbench, which treated the engine as in reset in the same cycle as its input. It now follows a
one-cycle copy of the reset, as the engine does, and both tests pass with the flit port ready in
the first cycle after the sweep.

The top-level testbench did not build on the tree before, because its probes still named the
engine FIFO count, the cache bank queue's old FIFO and the decoder's host-queue room, which the
smaller units removed. With the probes repaired, the tree before and the tree with the reset tree
gave the same results (seed 1, the same harness on both). The reset tests without traffic pass on
both:

| Test | Before | After |
|---|---|---|
| `reset_card`, USB access after the release | 1 cycle | 1 cycle |
| `reset_engine`, flit port ready in the first cycle after the release | yes, first flit 79 cycles later | yes, first flit 78 cycles later |
| `reset_sdram`, memory ready after the reset | 69.6 µs, 12 refreshes | 68.0 µs, 12 refreshes |
| `reset_usb`, USB access after the release | 0 cycles | 0 cycles |
| engine ready after power-up (most tests) | 199.1 µs | 200.9 µs |

The engine-ready time is polled every 2 µs, so the later figure is one poll step, not the 22 ns
that the tree adds. The five busy reset tests (`reset_card_busy`, a listed miss, and
`reset_link_busy`, `reset_engine_busy`, `reset_sdram_busy`, `reset_usb_busy`) fail on both trees
with the same problems. Each sees no thread operation and no victim pass in the pass records
before its reset, and `reset_engine_busy` also sees no sweep pass and 200 answer reports from the
agent model after the sweep. These come from the pass records that the testbench reads, or from
the threads, and not from the reset tree, because the tree before fails them in the same way.
`make engine-cases` reports "no results for 120 cases" on the tree before and on this one,
because its summary line is now the sixth line from the end of the log and the target reads only
the last five. The case results themselves match the tree before line for line, apart from each
case starting one cycle later, and no forwarding report goes beyond the preloaded words.

## Not run

No placement or routing of the card ran with the tree, so the effect on the `eng_clk` path is not
measured. The out-of-context runs were not repeated, because a unit's reset input is a port there
and its copies do not change its internal paths.
