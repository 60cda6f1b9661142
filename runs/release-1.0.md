# Release 1.0

Release 1.0 is commit c6f62e6. `make release RELEASE_JOBS=12` ran once on a clean clone of that commit,
with `build/` an empty folder, from 14:38 to 15:29 UTC (51 minutes). It ran CI and every run outside CI
side by side. The tables below are the record that `scripts/release_record.py` wrote from the run's
outputs (`build/release/record.md`), shortened, with the figures of the suites added from
`build/tb/tb-short.md` and `build/tb/tb-full.md`.

The release target failed, because three targets failed their checks: `engine-ooc-whole` (the whole
engine out of context below its aim), `pnr-seed-3` (`eng_clk` at 82.37 MHz) and `tb-full`
(`dr1_answers_first`, see below). Every other run passed, and the record found every result.

## Place and route

| Seed | eng_clk | rx_clk | tx_clk | sdram_clk | usb_clk | Hold | Crossings | Bitstream | Seconds |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 90.29 PASS | 189.29 PASS | 160.85 PASS | 143.68 PASS | 86.72 PASS | 0 violations | 53 of 53 pass | packed | 2,250 |
| 2 | 96.97 PASS | 194.82 PASS | 170.79 PASS | 141.32 PASS | 94.99 PASS | 0 violations | 53 of 53 pass | packed | 2,133 |
| 3 | 82.37 FAIL | 187.69 PASS | 164.12 PASS | 139.49 PASS | 88.87 PASS | 0 violations | 53 of 53 pass | packed | 2,806 |
| 4 | 93.79 PASS | 181.29 PASS | 169.55 PASS | 137.46 PASS | 86.87 PASS | 0 violations | 53 of 53 pass | packed | 2,304 |

The committed seed and seeds 2 and 4 meet every clock (seventh full-size run record).

## Out of context

| Unit | Clock | Fmax MHz | Aim MHz | Result |
|---|---|---|---|---|
| receive link | rx_clk | 217.30 | 200 | pass |
| transmit link | tx_clk | 192.64 | 200 | fail |
| state bank | clock | 126.28 | 120 | pass |
| whole engine | eng_clk | 109.39 | 120 | fail |
| SDRAM | sdram_clk | 166.09 | 160 | pass |
| threads | clock | 111.89 | 120 | fail |
| cache | clock | 116.50 | 120 | fail |
| trace | rx_clk, tx_clk, usb_clk | 313.77, 320.92, 188.15 | 200, 200, 80 | pass |
| chunk sender, line checker, write buffer | clock | 284.17, 182.82, 153.59 | 120 | pass |

Every unit meets its own clock (90 MHz for `eng_clk` units, 150 for the links, 120 for the SDRAM).
The aim is a third above it, and the transmit link, the whole engine, the threads and the cache miss
that aim on the seed of this run.

## Testbench and models

| Run | Result |
|---|---|
| CI (`make ci`, inside the release) | every stage passed |
| Short suite | 29 pass, 1 not run (`scenarios`: none of the 123 cases can run on the pins) |
| Full suite | 32 pass, 1 fail (`dr1_answers_first`), 1 not run (`scenarios`), 1 listed miss (`latency_log_burst`) |
| Netlist smoke test | 2 pass |
| Line coverage | 98.7% of RTL lines against 90% |
| Four-state run, RTL as written | 1 pass, 20,000 samples after reset, 0 with an unknown signal |
| Four-state run, configured | 1 pass, 20,000 samples after reset, 0 with an unknown signal |
| Murphi models | every model passed and every planted fault was caught |
| C++ model runs | five clean seeds, injection and snoop runs: every run passed |

| Test | Figures |
|---|---|
| short suite, every test | worst clean snoop 381.3 ns (`reset_engine_busy`), marked worst 386.7 ns with the replay removed (`dr11_replay_window`) |
| `snoop_stream` (full) | 93,303 snoops, 74.6 million answered a second, worst 369.9 ns |
| `dr1_answers_first` (full) | worst 383.22 ns beside host, device and thread traffic against 369.88 ns alone, over the check's one flit (13.33 ns) by 0.01 ns |
| `line_rate`, 16,384 host lines | 756.3 MB/s at the SDRAM ports, device efficiency 78.0% and 79.6%, 71.1 million thread operations and 61.6 million snoops a second, host-request credits in use 97.5%, worst snoop 383.2 ns |
| `line_rate`, the other two mixes | 736.5 and 774.9 MB/s, efficiency 76.3% to 81.3%, 54.7 and 62.3 million snoops a second, credits in use 86.2% and 97.1%, worst 387.3 ns |
| `injection_pins` | 110 of 110 flagged in every class 1 to 8, 1,065 entries read, 0 differing from the model |
| `clean_pins` | 0 entries on each of five seeds |
| `latency_faults` | 171,934 snoops, clean worst 385.7 ns, marked worst 383.3 ns with the replay removed |
| `latency_log_burst` (listed miss) | 12 reserved opcodes in six flits give 419.8 ns, 32 give 483.9 ns |

## The failed test

`dr1_answers_first` passed in the short suite and in the first release run (383.17 ns against 369.88
ns alone). Here the worst snoop beside the traffic took 383.22 ns, and the check allows the worst
alone plus one flit, 383.21 ns. The snoops' own latencies differ by tens of picoseconds with the
phase of their lanes (368.94 to 369.88 ns over the tests of this run without traffic), and the check
compares the worst of two different runs. The worst snoop less one flit is 369.89 ns, within 0.01 ns
of the worst alone, which fits a wait of exactly one composer turn at a slightly later lane phase,
but the snoop itself was not traced. The test stays in the full suite as a failure, and it cannot go into the list of known
misses, because it passes in the short suite.

## Not met and not run

Seed 3 misses `eng_clk`. The out-of-context aims of the transmit link, the whole engine, the threads
and the cache are missed. The log burst of `latency_log_burst` is a listed miss (design review DR-69).
No directed case runs through the pins; they run on the engine in `make engine-cases`, part of CI.
