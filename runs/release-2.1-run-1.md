# Release 2.1, first run

Commit ee8ac12 is the candidate for release 2.1. Its release runs were made on clean clones of that commit: every run
of `make release` but place and route (`make -k ci model model-runs engine-cache-cases-mutants` with
the out-of-context targets, `tb-full`, `tb-coverage`, `tb-netlist` and `tb-xcheck`) in one clone,
and `make synth`, `make pnr-full` and `make pnr-seeds` in another, both started at 06:55 UTC. The
record below was written by `scripts/release_record.py` from their outputs. `.ci/run` passed on a
clean clone of 4bf18a5, whose code equals that of ee8ac12, in 1,054 s.

The release mends the seven faults that runs through the pins found in release 2.0 (run record
Faults at the pins of release 2.0). The same mends on ef17b99 missed `sdram_clk` on seed 1 and
`eng_clk` on seed 2 (thirteenth full-size run), so this release also registers the violation log's
popped word and each SDRAM assembly enable (fourteenth full-size run).

## Failed or not met

- `engine-ooc-bank` and `engine-ooc-whole` miss their 120 MHz aim (119.25 and 106.20 MHz), and the
  transmit link misses 200 MHz out of context (193.65), as in known issue 2.
- Place and route: only seed 3 finished, and it misses `eng_clk` (79.31 MHz). Seeds 1, 2 and 4 were
  still routing when the work landed (record of the fourteenth full-size run), so the release is not signed off.
- The same release runs on 079d0f5, the tree of the thirteenth run, passed as here except that the
  full suite's `current_sr4_go_i_held` counted 2 of 100 injections as missed, both entries dropped by
  the keep rules. The test was corrected in 02b8d1d (known issue 20).

## Record written by the script

Only the seed summaries were copied into the folder that the script reads, so its bitstream column
reads none. Seed 3's bitstream packed in its own folder.

## Place and route

| Seed | eng_clk | rx_clk | tx_clk | sdram_clk | usb_clk | Hold | Crossings | Bitstream | Seconds |
|---|---|---|---|---|---|---|---|---|---|
| 3 | 79.31 FAIL | 156.01 PASS | 157.70 PASS | 139.33 PASS | 94.11 PASS | 0 violations after routing. | 48 of 48 pass | none | 7291.00 s |

## Out of context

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

## Testbench

Short suite: 1 not run, 53 pass (54 tests, `tb/tb-short.md`)
- scenarios: not run

Full suite: 1 not run, 61 pass (62 tests, `tb/tb-full.md`)
- scenarios: not run

Netlist smoke test: 2 pass (2 tests, `tb/tb-netlist.md`)

Line coverage: coverage: 98.7% of RTL lines against a target of 90%: passed
Four-state run, rtl: 1 passed, 0 failed; xcheck: 20000 samples after reset, 0 with an unknown signal
Four-state run, configured: 1 passed, 0 failed; xcheck: 20000 samples after reset, 0 with an unknown signal

## Models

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

## Targets that failed

`engine-ooc-bank`, `engine-ooc-whole`

## Missing results

- seed 1: flow/seed-1/summary.md not found
- seed 2: flow/seed-2/summary.md not found
- seed 4: flow/seed-4/summary.md not found

