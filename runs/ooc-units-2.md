# Out-of-context timing of the engine, threads, cache and traces

Each unit was synthesized alone (yosys 0.69, `synth_ecp5 -nowidelut`, `read_slang`) and placed
and routed alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--placer static`, against a third above its running clock. The targets are `make engine-ooc`,
`threads-ooc`, `cache-ooc`, `pattern-ooc` and `trace-ooc`. The engine runs keep each bank in its
floorplan column, as before. The figures were taken on the unit sources of commits ccf6b57
(engine), 24b107e (threads), b7a63a9 (cache) and 24ebac1 (pattern helpers and traces).

## Results

| Unit | Seed | Target MHz | Fmax MHz | LUT4 or COMB | FF | DP16KD | Met |
|---|---|---|---|---|---|---|---|
| `state_bank`, before (E9) | 1 | 120 | 144.34 | 2,858 COMB | 1,484 | 9 | yes |
| `state_bank`, with tags | 1 | 120 | 136.84 | 3,507 COMB | 1,689 | 9 | yes |
| `mantelet_engine`, before (E9) | 1 | 120 | 121.57 | 25,016 COMB | 15,238 | 72 | yes |
| `mantelet_engine`, with tags and ports | 1 | 120 | 121.85 | 31,465 COMB | 17,092 | 72 | yes |
| `thread_array` | 1 | 120 | 106.08 | 18,853 LUT4 | 9,596 | 8 | no |
| `device_cache` with its helpers | 1 | 120 | 93.62 | 7,415 LUT4 | 5,530 | 36 | no |
| `line_checker` | 1 | 120 | 182.8 | 354 LUT4 | 115 | 0 | yes |
| `chunk_sender` | 1 | 120 | 284.2 | 528 LUT4 | 191 | 0 | yes |
| `write_buffer` | 1 | 120 | 133.7 | 2,074 LUT4 | 1,614 | 4 | yes |
| `flit_trace`, `rx_clk` / `tx_clk` / `usb_clk` | 1 | 200 / 200 / 80 | 313.8 / 320.9 / 188.2 | 214 LUT4, 30 CCU2C | 473 | 16 | yes |

Only seed 1 ran for each unit. Seed 2 of the last engine run was stopped unfinished, and two
whole-engine runs between the first and the last reached only 104.01 and 103.28 MHz, so the
engine's margin is not steady from netlist to netlist.

## Causes and fixes

Engine. The receive flit FIFO's block RAM fed the decoder's room counters without a register.
The decoder now registers the flit first, and the answer bypasses the bank's answer queue when
that queue is empty, so the flit-to-answer count stays at 12 cycles (checked by
`test_answer_cycles`, which reports 13 with the bypass removed). An intermediate run ended at
the tag RAM's write enable, which every pass now drives, and another at the answer collector's
round robin into the far slice's spare register, which now loads whenever it is empty. The
default placer could not legalise a carry chain inside the bank regions, so the whole-engine
run uses the static placer.

Threads. The first version reached 39.0 MHz at 31,804 LUT4. A compact decode of the eight
banks' results, comparisons registered a cycle ahead, withdrawals taken out of the arbiter
request, a selection stage in front of each bank register and slot tables written a cycle after
issue brought it to 106.08 MHz. The worst path runs from a thread's result flags through its
time-out withdrawal into a bank register's valid bit, 7.6 of 9.4 ns in routing, because the
placer spreads the eight threads over the die.

Cache. The worst path is in the owed store, from its merge choice to its `merge_want`
register. An earlier revision that overlapped the front end's choice with the running job
reached 570 to 630 MB/s in the smoke test but closed at 86 MHz. The revision kept chooses only
when the front end is idle, which closes at 93.62 MHz and costs throughput (490 to 508 MB/s in
the smoke test at about 75% misses).

## Not met, and not run

`thread_array` and `device_cache` meet 90 MHz but not the third above it. Both are over their
LUT budgets (threads 18,853 against 17,600, cache 7,415 against 4,000 and 36 block RAMs against
34). No other seed was run for the threads, the cache or the final engine netlist.
