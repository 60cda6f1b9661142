# Register read path

This change was taken back after the twelfth full-size run, in which the committed seed missed
`sdram_clk` on another path. It was taken again for release 2.1 (2688c08 and b9bd575), after seed 2
of the thirteenth full-size run missed `eng_clk` by 0.28 ns on this path, together with a register
for the SDRAM capture enables (ee8ac12).

In the release 2.0 run (full-size place and route, seed 4) the worst `eng_clk` path (90 MHz,
11.11 ns) passed by 0.01 ns. It started at the violation log's block RAM (`log.memory`, 4.1 ns from clock
to output, because the RAM's output register is not used) and ran through the log's word select
(`pop_word`) and the register read decode (`read_value`) into `access_read_data`, 11.1 ns with 4.9 ns of
routing. A register read crosses the USB FIFO bridge, so a cycle more inside the log is not seen by the
host.

## Change

The log now registers the selected word (`read_word`, 32 flip-flops) behind the RAM's read register, so
the read decode starts at flip-flops. Only the zero of an empty log (`entry_count != 0`) is still decoded
in front of `read_value`. The word settles two cycles after a pop, when the pop moved to the next entry.
An entry is therefore counted in `LOG_COUNT` two cycles after its write instead of one, and a pop never
finds a counted entry whose word is not yet in the register. The access handshake is unchanged, and no
read waits for the log.

The full flag came from `entry_count` plus the entries still on their way to the count. With two such
entries the sum put a second adder chain in front of the write enable, which became the worst path of the
out-of-context run (7.78 ns, `log.stored` to `log.read_entry`). The log now keeps a count of the entries
held from their write (`held`) and takes the full flag from its bit 8, since the log never holds more than
256.

A simulation check in the log stops a run when a pop comes within two cycles of the last one. In the
register bus testbench the closest two accesses that were served lay 25 `eng_clk` cycles apart.

The specification (Log and trace) and the interface document give no cycle count for `LOG_COUNT` or
`LOG_POP`, and the trace freeze takes the entry at the log's write port, which did not move. No document
was changed.

## Results

The full-size place and route was not run. The figures below come from an out-of-context run of
`violation_log` and `engine_registers` alone, with every input registered (yosys 0.69 `synth_ecp5
-nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context --threads 1 --freq 90`, seeds 1 to 3). The harness lives
only in the build folder and is not committed. Before is commit b93c608, after is commit 5eb6e31.

| Figure | Before | After |
|---|---|---|
| `eng_clk` Fmax, seeds 1, 2, 3 | 109.11, 113.97, 109.52 MHz | 139.12, 126.87, 134.37 MHz |
| Worst arrival at `access_read_data`, seed 1 | 9.16 ns | 7.11 ns |
| Worst arrival at `read_word` (RAM to register), seed 1 | | 7.10 ns |
| LUT4 | 1,740 | 1,775 |
| Flip-flops | 2,002 | 2,044 |
| `DP16KD` | 3 | 3 |

```
before  seed 1  log.memory.0.0 -> registers.access_read_data  9.17 ns, routing 4.00 ns, clk-to-q 4.26 ns
before  seed 2  log.memory.0.0 -> registers.access_read_data  8.77 ns, routing 3.61 ns
before  seed 3  log.memory.0.1 -> registers.access_read_data  9.13 ns, routing 3.97 ns
after   seed 1  address_q -> log.read_entry                    7.19 ns, routing 5.15 ns
after   seed 2  address_q -> registers.access_read_data        7.88 ns, routing 6.12 ns
after   seed 3  log.memory.0.1 -> log.read_word                7.44 ns, routing 2.82 ns
```

Every worst path before the change started at the RAM. After it, the RAM still starts the worst path
of seed 3, now into `read_word` with one word select in between. With the full flag still taken from the sum
(commit ed9671b), seed 1 gave 128.50 MHz, with `log.stored` to `log.read_entry` at 7.78 ns.

The whole card, from `make synth` (before from the same flow with the log of commit b93c608):

| Cells | Before | After |
|---|---|---|
| LUT4 | 50,671 | 50,658 |
| `CCU2C` | 2,873 | 2,859 |
| Flip-flops | 42,189 | 42,231 |
| `DP16KD` | 192 | 192 |

With the hierarchy kept (`make cells`, before from the same flow), the violation log grew from 270 to 286
LUT4, from 745 to 787 flip-flops and from 650 to 666 LUT sites of its plan line's 2,500, and the whole card
from 63,967 to 63,984 LUT sites.

## Checks

The register bus testbench now also drives a second log alone, cycle by cycle, against a queue. It pops
at the closest spacing that the simulation check allows (three cycles), pops each first entry after a card
reset at 0 to 6 cycles from its write, clears beside entries in flight and fills the log until entries
are lost. It compares `LOG_COUNT`, `LOG_LOST` and every popped word.

```
tb_register_bus: log alone, 8428 words popped, 45 in the first cycle counted, 1864 empty reads, 12394 lost, 8 clears with an entry
51 passed, 0 failed
```

Each of these bad inputs was seen to fail once. The first and the third were tried on the log of commit
ed9671b, the second on that of commit 5eb6e31:

| Bad input | Result |
|---|---|
| `entry_count` takes `stored` instead of `stored_late` (counted a cycle early) | 46 passed, 5 failed, for example "word 0 reads 0x5f20144c, 0x96240eca expected" |
| full flag at 255 entries held | 48 passed, 3 failed, "LOG_LOST 1, 0 expected" |
| pops two cycles apart in the testbench | `%Fatal: ... pop within two cycles of the last` |

These passed on commit 5eb6e31 (the harness build is `make tb-build` with its default two jobs):

| Run | Result |
|---|---|
| `make lint` | passed |
| `make top-test` | register bus 51 passed, 0 failed (48 before the log-alone checks), reference monitor 14 passed, 0 failed, `test_pnr_summary` and `test_check_crossings` 13 passed each |
| `make tb-short` | 46 passed, 0 failed, 1 skipped in 373.4 s (`registers`, `protocol_classes`, `log_overflow_clear`, `injection` among them) |
| `make tb-injection` | 2 passed, 0 failed in 416.3 s |
| `make synth`, `make pack` | passed, 136 pins and 12 clocks match, 192 of 208 `DP16KD` |

The skipped short test is `scenarios`, none of whose 135 cases can run through the pins. The
injection run read 1,065 entries through `LOG_POP`, the same 1,065 that the model logged, with 0 log
misses, and flagged 110 of 110 injected violations in each of the eight classes. Its clean run gave 0
reports on each of five seeds. `make tb-short` had also passed with the same figures on commit ed9671b,
before the full flag moved to `held`.

## Not run

The full-size place and route was not run on any seed, so the 11.1 ns path has no routed figure after the
change and the gain on the card is not known. On the card, the path from the RAM into `read_word` keeps
the 4.1 ns clock-to-output and must be placed near the RAM. The netlist testbench, the four-state Icarus
run, `make trace-test`, `make tb-full` and `make faults` were not run. The trace freeze takes the log's
write handshake, which did not change, and `make trace-test` does not contain the log. The two fault
rows on the log's lines (the write enable and the read pointer at a clear) keep their lines unchanged.
