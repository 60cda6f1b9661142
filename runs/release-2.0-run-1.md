# Release 2.0, first run

`make release RELEASE_JOBS=12` ran on a clean clone of ad1bb21, the tree with the snoop-current request,
with `build/` an empty folder, from 23:49 UTC. Every run except the place and route and the whole
engine out of context had ended by 00:40. The four seeds outran the release's 5,400 s limit and were
run to the end of their routing as the tenth full-size run record describes, and the whole engine's
out-of-context run was stopped after 6,435 s in the placer's strict legalisation of 28,416 cells.
The tables below come from the record that `scripts/release_record.py` wrote from the run's outputs,
made again once the seeds had their summaries.

The release target failed. The committed seed misses `eng_clk`, the full suite failed four of the new
tests, and the out-of-context aims of the state bank and the transmit link were missed. The four tests
failed on faults of the testbench and the agent model, which were fixed after the run (commit
6b4cbb2, RTL unchanged); the full suite of that commit then passed, 53 tests with `scenarios` not run,
in a run of its own.

## Place and route

| Seed | eng_clk | rx_clk | tx_clk | sdram_clk | usb_clk | Hold | Crossings | Bitstream | Router seconds |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 87.13 FAIL | 181.23 PASS | 150.51 PASS | 137.19 PASS | 87.28 PASS | 0 violations | 53 of 53 pass | packed | 5,490 |
| 2 | 93.76 PASS | 171.76 PASS | 159.11 PASS | 131.96 PASS | 87.28 PASS | 0 violations | 53 of 53 pass | packed | 6,444 |
| 3 | 94.24 PASS | 178.38 PASS | 157.73 PASS | 137.93 PASS | 76.63 PASS | 0 violations | 53 of 53 pass | packed | 7,100 |
| 4 | 91.20 PASS | 174.83 PASS | 167.06 PASS | 119.33 FAIL | 93.01 PASS | 0 violations | 53 of 53 pass | packed | 7,168 |

## Out of context

| Unit | Clock | Fmax MHz | Aim MHz | Result |
|---|---|---|---|---|
| receive link | rx_clk | 210.84 | 200 | pass |
| transmit link | tx_clk | 194.70 | 200 | fail |
| state bank | clock | 111.92 | 120 | fail |
| whole engine | eng_clk | stopped in legalisation | 120 | no result |
| SDRAM | sdram_clk | 162.23 | 160 | pass |
| threads | clock | 127.34 | 120 | pass |
| cache | clock | 120.00 | 120 | pass |
| trace | rx_clk, tx_clk, usb_clk | 313.77, 320.92, 188.15 | 200, 200, 80 | pass |
| chunk sender, line checker, write buffer | clock | 284.17, 182.82, 153.59 | 120 | pass |

## Testbench and models

| Run | Result |
|---|---|
| CI (`make ci`, inside the release) | every stage passed, with the four planted faults drawn in the new logic caught |
| Short suite | 46 pass, 1 not run (`scenarios`) |
| Full suite of ad1bb21 | 49 pass, 4 fail (`current_switch_traffic`, `current_injection`, `current_clean_seeds`, `current_sr3_switch_across_banks`), 1 not run |
| Full suite of 6b4cbb2 | 53 pass, 1 not run (`scenarios`), no listed miss |
| Directed cases on the engine and the cache | 135 of 135 in full with both memories, the snoop-current cases included, every case mutant caught |
| Netlist smoke test | 2 pass |
| Line coverage | 98.6% of RTL lines against 90% |
| Four-state runs, RTL as written and configured | 1 pass each, 20,000 samples after reset, 0 with an unknown signal |
| Murphi models | every model passed and every planted fault was caught |
| C++ model runs | release 1.0 runs and five snoop-current clean seeds, injection and snoop runs: every run passed |

| Test (full suite of 6b4cbb2) | Figures |
|---|---|
| `current_rate` | a snoop in every inbound flit, 75.0 million answered a second, 7.5 million of them `SNP_CUR`, 1.6 million current reads a second, 693.1 MB/s at the SDRAM ports, worst 363.4 ns |
| `current_states` | `SNP_CUR` at one a flit in every `DEV` state, 256 forwarded, worst 357.1 ns |
| `current_injection` | 100 to 110 of each snoop-current injection flagged, every one; 661 of 667 `SNP_CUR`s sent while bit 2 was clear flagged (99.1%) |
| `current_clean_seeds` | five seeds with 17,704 or more `SNP_CUR`s and 4,944 or more current reads each, no entry |
| `injection_pins`, `clean_pins` | 110 of 110 in every class 1 to 8, 1,065 entries equal to the model's; no entry on five seeds |
| every test | worst clean snoop 369.0 ns (`latency_faults`), marked worst 386.7 ns with the replay removed |

## The four failures of the full suite

`current_switch_traffic` and `current_clean_seeds` expected a current read after a forwarding
`SNP_INV` and the host's write-back to read the cache, but in the failing cases a victim pass had moved
the set's tag to another line before the write-back, so the write went to the SDRAM and the read
rightly followed it. The watch now ends the case at such a victim pass.
`current_sr3_switch_across_banks` read the log only at its end, so 792 of the model's 1,048 entries
had been lost from the card's 256-entry log; it now reads the log while it runs. `current_injection`
met a stale current read that the specification requires (class 4 after an injected `GO` I on a line
that the host held in A, with the SDRAM a version behind), which the agent model could not predict
because it kept one copy of each line. The model now keeps the SDRAM's copy for current reads, the
host model's score counts that entry as a consequence of its injection, and the testbench feeds the
model `TIME` from every pass record.
