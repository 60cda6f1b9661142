# Release 2.1, second run

Release 2.1 is the RTL of ee8ac12 with the floorplan of b37723f, which fixes every block RAM on a site
near its unit (floorplan document, Block RAM sites). Every run of `make release` but place and route
(`make -k ci model model-runs engine-cache-cases-mutants` with the out-of-context targets, `tb-full`,
`tb-coverage`, `tb-netlist` and `tb-xcheck`) was made on a clean clone of 730692c, whose RTL and
testbench equal those of ee8ac12, started at 14:32 UTC; its synthesis wrote the same netlist as the
fifteenth full-size run (SHA-256 `aae5bdf3...`). The place and route is the fifteenth full-size run
(`runs/pnr-full-15.md`), whose seed summaries were copied into the folder that the script reads. The
record below was written by `scripts/release_record.py` from these outputs. `.ci/run` passed on a
clean clone of 325cbcd in 1,057 s.

## Failed or not met

- `top-test` failed in the release clone on `test_pnr_summary`, 2 of 13 cases: at 730692c the run
  summary already required the USB input registers in the routed nets, and the test's synthetic nets
  did not yet hold them. The test was brought up to date in cd6c8fd, with two new cases that fail a
  USB input outside its I/O cell and a nets file without them, and `top-test` passed in `.ci/run` on
  325cbcd. The `ci` target of the release clone was therefore not completed; its other stages ran.
- `engine-ooc-bank` and `engine-ooc-whole` miss their 120 MHz aim (119.25 and 106.20 MHz), and the
  transmit link misses 200 MHz out of context (193.65), as in known issue 2.
- Place and route: seeds 1 and 4 go over the register access crossing's bound (11.87 and 12.64 ns
  against 11.11), as in known issue 1. The committed seed 3 and seed 2 meet every clock, hold and
  crossing.
- The engine and cache ran all 137 directed cases in full (`engine-cache-cases`); the full suite's
  scenario cases did not run, because none of them can run on the built units.

## Record written by the script


### Place and route

| Seed | eng_clk | rx_clk | tx_clk | sdram_clk | usb_clk | Hold | Crossings | Bitstream | Seconds |
|---|---|---|---|---|---|---|---|---|---|
| 3 | 92.12 PASS | 178.51 PASS | 166.20 PASS | 133.96 PASS | 93.01 PASS | 0 violations after routing. | 48 of 48 pass | packed | 2043.51 s |
| 1 | 94.69 PASS | 167.95 PASS | 161.79 PASS | 130.65 PASS | 90.33 PASS | 0 violations after routing. | 47 of 48 pass | packed | 2020.52 s |
| 2 | 91.82 PASS | 172.56 PASS | 160.75 PASS | 132.80 PASS | 92.23 PASS | 0 violations after routing. | 48 of 48 pass | packed | 2139.78 s |
| 4 | 93.90 PASS | 179.08 PASS | 157.93 PASS | 129.12 PASS | 80.51 PASS | 0 violations after routing. | 47 of 48 pass | packed | 2058.47 s |

### Out of context

| Unit | Clock | Fmax MHz | Aim MHz | Result |
|---|---|---|---|---|
| receive link | eng_clk | 221.88 | 120.00 | PASS |
| receive link | rx_clk | 218.67 | 200.00 | PASS |
| transmit link | eng_clk | 213.90 | 120.00 | PASS |
| transmit link | rx_clk | 324.46 | 200.00 | PASS |
| transmit link | tx_clk | 193.65 | 200.00 | FAIL |
| state bank | clock | 119.25 | 120.00 | FAIL |
| whole engine | eng_clk | 106.20 | 120.00 | FAIL |
| SDRAM | eng_clk | 231.75 | 120.00 | PASS |
| SDRAM | sdram_clk | 171.53 | 160.00 | PASS |
| threads | clock | 127.34 | 120.00 | PASS |
| cache | clock | 122.31 | 120.00 | PASS |
| trace | eng_clk | 592.07 | 120.00 | PASS |
| trace | rx_clk | 300.93 | 200.00 | PASS |
| trace | tx_clk | 277.93 | 200.00 | PASS |
| trace | usb_clk | 182.98 | 80.00 | PASS |
| chunk_sender | clock | 284.17 | 120.00 | PASS |
| line_checker | clock | 182.82 | 120.00 | PASS |
| write_buffer | clock | 153.59 | 120.00 | PASS |

### Testbench

Short suite: 1 not run, 53 pass (54 tests, `tb/tb-short.md`)
- scenarios: not run

Full suite: 1 not run, 61 pass (62 tests, `tb/tb-full.md`)
- scenarios: not run

Netlist smoke test: 2 pass (2 tests, `tb/tb-netlist.md`)

Line coverage: coverage: 98.7% of RTL lines against a target of 90%: passed
Four-state run, rtl: 1 passed, 0 failed; xcheck: 20000 samples after reset, 0 with an unknown signal
Four-state run, configured: 1 passed, 0 failed; xcheck: 20000 samples after reset, 0 with an unknown signal

### Models

Murphi models: model: every model passed and every planted fault was caught
- clean-1.log: model-loop: PASS
- clean-2.log: model-loop: PASS
- clean-3.log: model-loop: PASS
- clean-4.log: model-loop: PASS
- clean-5.log: model-loop: PASS
- current-clean-1.log: model-loop: PASS
- current-clean-2.log: model-loop: PASS
- current-clean-3.log: model-loop: PASS
- current-clean-4.log: model-loop: PASS
- current-clean-5.log: model-loop: PASS
- current-inject-faults.log: model-loop: PASS
- current-inject.log: model-loop: PASS
- current-snoop-6.log: model-loop: PASS
- current-snoop100-6.log: model-loop: PASS
- current-snoop50-6.log: model-loop: PASS
- inject-faults.log: model-loop: PASS
- inject.log: model-loop: PASS
- snoop-6.log: model-loop: PASS

### Targets that failed

`engine-ooc-bank`, `engine-ooc-whole`, `top-test`

