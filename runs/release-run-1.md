# First release run, 26bce74

This is the first run of the release target, on commit 26bce74, which release 1.0 replaced once the two
`eng_clk` paths that it named had been cut (run record "Release 1.0"). `make release RELEASE_JOBS=12` ran
once on a clean clone of that commit,
with `build/` an empty folder, from 12:42 to 13:40 UTC (58 minutes). It ran CI and every run outside CI
side by side. The tables below are the record that `scripts/release_record.py` wrote from the run's
outputs (`build/release/record.md`), shortened, with the figures of the full suite added from
`build/tb/tb-full.md`.

The release target failed, as it must while a target is missed: `engine-ooc-whole` and the four
full-size seeds failed their checks. Every other run passed, and the record found every result.

## Place and route

| Seed | eng_clk | rx_clk | tx_clk | sdram_clk | usb_clk | Hold | Crossings | Bitstream | Seconds |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 83.87 FAIL | 169.03 PASS | 184.37 PASS | 136.74 PASS | 92.40 PASS | 0 violations | 52 of 52 pass | packed | 3,159 |
| 2 | 79.21 FAIL | 186.88 PASS | 177.43 PASS | 134.34 PASS | 83.50 PASS | 0 violations | 52 of 52 pass | packed | 2,746 |
| 3 | 84.76 FAIL | 139.90 FAIL | 180.67 PASS | 135.67 PASS | 90.07 PASS | 0 violations | 52 of 52 pass | packed | 1,988 |
| 4 | 83.28 FAIL | 172.89 PASS | 180.73 PASS | 143.16 PASS | 83.65 PASS | 0 violations | 52 of 52 pass | packed | 2,147 |

The crossing column counts the plan's listed paths. Each summary also failed the acknowledge of the
SDRAM training snapshot as an unlisted crossing, which the plan now lists (sixth full-size run record).

## Out of context

| Unit | Clock | Fmax MHz | Aim MHz | Result |
|---|---|---|---|---|
| receive link | rx_clk | 217.30 | 200 | pass |
| transmit link | tx_clk | 192.64 | 200 | fail |
| state bank | clock | 126.28 | 120 | pass |
| whole engine | eng_clk | 109.39 | 120 | fail |
| SDRAM | sdram_clk | 166.09 | 160 | pass |
| threads | clock | 109.03 | 120 | fail |
| cache | clock | 126.89 | 120 | pass |
| trace | rx_clk, tx_clk, usb_clk | 313.77, 320.92, 188.15 | 200, 200, 80 | pass |
| chunk sender, line checker, write buffer | clock | 284.17, 182.82, 151.77 | 120 | pass |

Every unit passes its own clock (90 MHz for `eng_clk` units, 150 for the links, 120 for the SDRAM).
The aim is a third above it, and the transmit link, the whole engine and the threads miss that aim.

## Testbench

| Run | Result |
|---|---|
| CI (`make ci`, inside the release) | every stage passed |
| Short suite | 29 pass, 1 not run (`scenarios`: none of the 123 cases can run on the pins) |
| Full suite | 33 pass, 1 not run (`scenarios`), 1 listed miss (`latency_log_burst`) |
| Netlist smoke test | 2 pass |
| Line coverage | 98.7% of RTL lines against 90% |
| Four-state run, RTL as written | 1 pass, 20,000 samples after reset, 0 with an unknown signal |
| Four-state run, configured | 1 pass, 20,000 samples after reset, 0 with an unknown signal |
| Murphi models | every model passed and every planted fault was caught |
| C++ model runs | five clean seeds, injection and snoop runs: every run passed |

Figures of the full suite:

| Test | Figures |
|---|---|
| `snoop_stream` | 93,303 snoops, 74.6 million answered a second, worst 369.9 ns |
| `dr1_answers_first` | worst 383.2 ns beside host, device and thread traffic, 369.9 ns alone |
| `line_rate`, 16,384 host lines | 768.0 MB/s at the SDRAM ports, device efficiency 80.2% and 79.8%, 73.8 million thread operations and 61.7 million snoops a second, host-request credits in use 97.8%, worst snoop 383.2 ns |
| `line_rate`, the other two mixes | 726.7 and 769.1 MB/s, efficiency 75.6% to 80.7%, 54.7 and 62.2 million snoops a second, worst 389.4 ns |
| `injection_pins` | 110 of 110 flagged in every class 1 to 8, 1,065 entries read, 0 differing from the model |
| `clean_pins` | 0 entries on each of five seeds |
| `latency_faults` | 171,067 snoops, clean worst 386.3 ns, marked worst 381.2 ns with the replay removed |
| `latency_log_burst` (listed miss) | 12 reserved opcodes in six flits give 419.8 ns, 32 give 483.9 ns |
| `dr11_replay_window` | marked worst 386.7 ns with the replay removed |

## Not met and not run

The full-size card misses `eng_clk` on every seed and `rx_clk` on seed 3, so the image does not close
(sixth full-size run record). The out-of-context aims of the transmit link, the whole engine and the
threads are missed. The log burst of `latency_log_burst` is a listed miss (design review DR-69). No
directed case runs through the pins; they run on the engine in `make engine-cases`, part of CI. CI's own
length was not measured inside the release, because the release runs it beside everything else.
