# Release 1.1

Release 1.1 is commit 44a4210. `make release RELEASE_JOBS=12` ran on a clean clone of that commit,
with `build/` an empty folder, from 22:23 to 23:59 UTC (97 minutes, four seeds side by side with other
work on the machine). The tables below are the record that `scripts/release_record.py` wrote from the
run's outputs (`build/release/record.md`), shortened, with figures of the suites added from
`build/tb/tb-short.md` and `build/tb/tb-full.md`. A first run of b7603fb, whose log allowance decided
in two carry chains, missed `eng_clk` on every seed and was stopped (run record "Release 1.1, first
run"). The two trees differ only in the allowance, which a proof shows to keep the same entries, and
their testbench runs gave the same figures.

The release target failed, because five runs failed their checks: `pnr-seed-4` (stopped by the
5,400 s limit while routing) and the out-of-context aims of the transmit link, the whole engine, the
threads and the cache. Every other run passed.

## Place and route

| Seed | eng_clk | rx_clk | tx_clk | sdram_clk | usb_clk | Hold | Crossings | Bitstream | Seconds |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 95.88 PASS | 183.32 PASS | 157.28 PASS | 130.94 PASS | 88.11 PASS | 0 violations | 53 of 53 pass | packed | 3,962 |
| 2 | 92.41 PASS | 185.12 PASS | 171.56 PASS | 140.85 PASS | 89.25 PASS | 0 violations | 53 of 53 pass | packed | 2,673 |
| 3 | 92.88 PASS | 193.12 PASS | 150.44 PASS | 133.46 PASS | 90.35 PASS | 0 violations | 53 of 53 pass | packed | 4,632 |
| 4 | stopped | stopped | stopped | stopped | stopped | not routed | none | none | 5,400 |

The committed seed and seeds 2 and 3 meet every clock (ninth full-size run record). After packing the
card takes 63,409 `TRELLIS_COMB` of 83,640 (75%) and 184 of 208 block RAMs.

## Out of context

| Unit | Clock | Fmax MHz | Aim MHz | Result |
|---|---|---|---|---|
| receive link | rx_clk | 210.84 | 200 | pass |
| transmit link | tx_clk | 194.70 | 200 | fail |
| state bank | clock | 123.85 | 120 | pass |
| whole engine | eng_clk | 107.33 | 120 | fail |
| SDRAM | sdram_clk | 162.23 | 160 | pass |
| threads | clock | 117.04 | 120 | fail |
| cache | clock | 116.50 | 120 | fail |
| trace | rx_clk, tx_clk, usb_clk | 313.77, 320.92, 188.15 | 200, 200, 80 | pass |
| chunk sender, line checker, write buffer | clock | 284.17, 182.82, 153.59 | 120 | pass |

## Testbench and models

| Run | Result |
|---|---|
| CI (`make ci`, inside the release) | every stage passed |
| Short suite | 31 pass, 1 not run (`scenarios`: no directed case runs through the pins) |
| Full suite | 37 pass, 1 not run (`scenarios`), no listed miss |
| Directed cases on the engine and the cache | 123 of 123 in full with both memories (CI), every case mutant caught |
| Netlist smoke test | 2 pass |
| Line coverage | 98.5% of RTL lines against 90% |
| Four-state runs, RTL as written and configured | 1 pass each, 20,000 samples after reset, 0 with an unknown signal |
| Murphi models | every model passed and every planted fault was caught |
| C++ model runs | five clean seeds, injection and snoop runs: every run passed |

| Test | Figures |
|---|---|
| short suite, every test | worst clean snoop 363.4 ns, marked worst 386.7 ns with the replay removed (`dr11_replay_window`) |
| `latency_log_burst` (full) | clean worst 340.0 ns after 12 reserved opcodes in six flits and 350.0 ns after 32, against 419.8 and 483.9 ns in release 1.0 |
| `log_burst_sustained` (full) | 1,200 flits with a reserved opcode beside each snoop: clean worst 341.6 ns during the burst, 256 entries kept, 950 counted lost |
| `dr1_answers_first` (full) | at most one composer turn waited by any snoop beside host, device and thread traffic; worst 363.4 ns against 350.0 ns alone |
| `reset_link_busy` (full) | 13 answers waiting after the retrain carried in 8 new flits, none with fewer than two answers while a backlog waited; marked worst 359.7 ns |
| `latency_faults` (full) | 171,507 snoops, clean worst 369.0 ns, 2,138 marked, marked worst 360.1 ns with the replay removed, at most one turn waited |
| `snoop_stream` (full) | 93,330 snoops, 74.7 million answered a second, worst 350.0 ns |
| `line_rate` (full), host writes and snoops mixed | 733.3 to 773.6 MB/s at the SDRAM ports, device efficiency 76.4% to 80.7%, 61.6 to 64.8 million snoops a second, worst 363.4 ns |
| `line_rate` (full), a snoop in every flit | 683.8 to 735.8 MB/s at the SDRAM ports, device efficiency 70.8% to 77.5%, 75.0 million snoops answered a second, host-request credits in use 32.5% to 33.1%, worst 363.4 ns, host reads but no host writes |
| `injection_pins` (full) | 110 of 110 flagged in every class 1 to 8, 1,065 entries read, 0 misses against the model |
| `clean_pins` (full) | no entry on five seeds |
| `lane_skew_limit` (full) | 8 and 9 bits reported as such, 24 bits refused and reported as 15 |

## What changed since release 1.0

| Fault of release 1.0 | Outcome in release 1.1 |
|---|---|
| A burst of host violations delays clean snoops (DR-69) | Every source keeps its entries by an allowance, the log takes an entry a cycle, and no violation rate holds a pass; met |
| The answer backlog after a retrain drains at one answer a flit (DR-70) | Two answers a flit while more than one waits, whatever else waits; met on six seeds of `reset_link_busy` and on `latency_faults` (run record "Answer drain") |
| Thread-read log latency over 512 flit times (DR-61) | The specification gives 960 flit times for thread reads, within which the frozen trace still holds the causing flit; `log-latency-order` (517 to 518) and `log-latency-shared` (646) pass in CI; `log-latency-flood` (1,176 to 1,213) fails outside CI and stays a known issue |
| Full snoop rate never shown beside 600 MB/s | 75.0 million snoops a second beside 683.8 to 735.8 MB/s; host writes cannot share the link with one snoop a flit, as the budgets derive; met for the traffic that fits |
| `dr1_answers_first` compared the worst snoops of two runs (DR-1) | The check counts the composer turns that each snoop waited, at most one; met |
| Lane skew budgeted at 8 UI, testbench up to 24 UI | One figure, 8 UI, in the specification, deskew, budget (395.6 ns) and testbench; the card refuses more; met |
| The receive flit FIFO's write port unregistered (DR-74) | Registered, with its cycle in the budget, after the cause of the earlier failure was fixed (DR-80); met |
| `eng_clk` passed by 0.04 ns on the committed seed and failed on seed 3 | 0.29 to 0.68 ns of slack on seeds 1 to 3, seed 4 unrouted; out of context the threads (117.04) and the whole engine (107.33) miss the 120 MHz aim |
| 59 of 123 directed cases ran in part | 123 of 123 run in full on the engine and the cache; none through the pins |

## Not met or not run

Seed 4 did not finish routing in 5,400 s. The out-of-context aims of the transmit link, the whole
engine, the threads and the cache are missed. `scenarios` is not run, because no directed case runs
through the pins. `log-latency-flood` fails and is outside CI. `tb-retrain-seeds` (six seeds of
`reset_link_busy`) was not part of the release run; its figures are in the run record "Answer drain".
