# Full-length top-level testbench run with every unit

`make tb-full` ran on the RTL of commit 8a62881, unchanged, with the testbench
of commit 2308c21 (the reset tests with every unit running and `line_rate`).
Verilator 5.046 built the card with both SDRAM device models, and the run used
`mantelet_tb --suite full --seed 1` on one core with every unit built. It took
11 min 30 s and ended `26 passed, 2 failed, 1 skipped`. Both failures are
listed in `tb/known-misses.txt`, so the target exited 0. The agent model made
no report in any test, and no test logged an entry on clean traffic.

## Line rate

The threads worked over lines 0 to 0x1FFF with the mix of the other thread
tests (reads below `MIX` 0x60, writes below 0xB0, flips above). The host model
started a transaction in 40% of flit times and offered a snoop in every flit
time. Each phase warmed the cache for 50 us and then measured for 1 ms.

| Figure | Host over lines 0 to 2,047 | 4,096 lines from 0x4000 | 16,384 lines from 0x4000 |
|---|---|---|---|
| Thread operations (reads, writes, flips) | 10,274, 8,290, 3,378 | 10,209, 8,464, 3,633 | 10,738, 9,137, 3,528 |
| Thread operations a second | 21.94 million | 22.31 million | 23.40 million |
| Victim passes, thread time-outs | 5,956, 0 | 6,447, 0 | 6,233, 0 |
| Host snoops, reads, writes | 57,068, 1,743, 1,209 | 66,537, 1,479, 1,355 | 65,924, 1,550, 1,505 |
| Device requests served by the host | 8,525 | 8,974 | 8,779 |
| Inbound flits accepted a second | 65.97 million | 74.74 million | 74.97 million |
| Outbound sequenced flits a second | 64.54 million | 66.59 million | 66.57 million |
| Snoops answered a second | 57.07 million | 66.54 million | 65.92 million |
| Device 0, line reads and writes | 2,703, 1,959 | 2,806, 2,230 | 2,724, 2,207 |
| Device 1, line reads and writes | 2,595, 2,011 | 2,657, 2,189 | 2,682, 2,270 |
| Efficiency, device 0 and 1 | 62.2%, 61.4% | 67.2%, 64.6% | 65.8%, 66.0% |
| Line rate at the SDRAM ports | 9.27 million lines, **593.2 MB/s** | 9.88 million lines, 632.5 MB/s | 9.88 million lines, 632.6 MB/s |
| Host-request credits in use, mean | 81.2% | 93.4% | 95.1% |
| Flit times with all eight in use | 49.5% | 78.3% | 82.8% |
| Clean snoops, worst | 383.2 ns | 383.2 ns | **593.0 ns** |
| Marked snoops, worst with the replay removed | **624.6 ns** (28 marked) | none marked | none marked |
| Snoops over 400 ns | 19 | 0 | 117 |
| Pins to the engine's flit port, mean and worst | 143.4, 425.7 ns | 143.2, 148.8 ns | 143.4, 380.8 ns |
| Answer port to pins, mean and worst | 85.3, 116.7 ns | 84.8, 110.0 ns | 84.8, 174.4 ns |
| `RX_REFUSED`, `TX_REPLAYS` | 1, 0 | 0, 0 | 0, 0 |

Efficiency is the share of each device's clock cycles that carried a burst
beat, counted at the pins, with 66 or 67 refreshes in each span.

With the host model over 4,096 lines of its own, the card carried 632.5 MB/s
at the SDRAM ports with every snoop answered within 383.2 ns. The two other
phases fail.

The host reads and writes came to 2.8 to 3.1 million a second (180 to
196 MB/s of host lines) while the host-request credits were in use 81% to
95% of the time. With the last phase's 7.6 credits in use on average and
3.06 million transactions a second, each credit takes about 2.5 us to return,
against the 0.95 us that the design review
(DR-62) assumes, so the host's share of the line traffic is smaller than that
estimate. Thread fills and write-backs carry the rest.

Over the threads' own lines the card carried 593.2 MB/s. The card refused
one inbound flit and asked for its replay, although no flit was damaged, and
the 19 snoops behind it took 624.6 ns with the replay time removed. The
receiver refuses when 56 accepted snoops are unanswered, so answers were held
back for about 56 flit times between the receiver and the composer (see
below).

With the host model over 16,384 lines, 117 clean snoops took more than 400 ns
(the first three at 449.9 ns, the worst 593.0 ns). No flit was refused or
repeated. The worst time from the pins to the engine's flit port was 380.8 ns
against a mean of 143.4 ns, so the engine held its flit port closed for up to
about 18 flit times. The worst time from the answer port to the pins was
174.4 ns against 84.8 ns.

A repeat of `line_rate` on the same tree, with the testbench of commit
671b8e1 that also counts the `eng_clk` cycles in which the engine's flit port
holds a flit without taking it, gave the same figures and these waits:

| Phase | Longest wait at the engine's flit port |
|---|---|
| Host over lines 0 to 2,047 | 25 cycles (278 ns), ending at 469.9 us |
| 4,096 lines from 0x4000 | none |
| 16,384 lines from 0x4000 | 21 cycles (233 ns), ending at 1,168.2 us |

The 21 cycles match the 237 ns by which the worst inbound time exceeds its
mean, and the answers that pile up behind such a wait leave at two a flit,
which explains the longer worst time from the answer port to the pins. In the
first phase a wait of 25 cycles, with the answers already in flight, brings
the unanswered snoops to the receiver's limit of 56, which explains the
refused flit. Which unit behind the decoder closes the port was not traced.

The host model snoops only lines in host bias on which it holds no
transaction, so it never offered one snoop in every flit. It answered 57.1 to
66.5 million snoops a second against the 75 million that one snoop a flit
means. The line rate and the latency were therefore measured below the full
snoop rate, and the test does not check the snoop rate.

## Resets with every unit running

Every reset ran 100 us after the threads started, with 1,124 thread
operations, 101 victim passes, 779 and 692 bursts on the two SDRAMs, 235 host
reads and writes and 6,380 answered snoops before it.

| Test | Seconds | Result | Figures |
|---|---|---|---|
| reset_card_busy | 19.5 | fail, listed | USB access 0 cycles after the release, `CONTROL` 0 after the reset, threads started again, 17,461 clean snoops, worst 383.1 ns. Both SDRAM device models report no refresh for 1,876 cycles 9.3 us after the reset |
| reset_link_busy | 13.4 | pass | `LINK_RESETS` 0x40000001, threads kept running, marked worst 379.6 ns |
| reset_engine_busy | 19.6 | pass | sweep started 66.4 us after the request, ended at 476.5 us, 65,536 sweep passes, `CONTROL` bit 0 clear, flit port ready in the first cycle, first flit 149 cycles later |
| reset_sdram_busy | 16.6 | pass | ready 34.1 us after the reset, one mode register load and four refreshes on each device, first activate 2.5 cycles after the ports reopened, threads kept running |
| reset_usb_busy | 13.9 | pass | USB access 1 cycle after the release, threads kept running |

A card reset stops refresh until the controllers initialise the devices
again, after the reset's own 53 us and the 100 us power-up wait, and the
device models count a refresh gap over 1,875 cycles as a violation. In the short run of the same
tree the reset also fell between the two bursts of a line, and device 0
reported the missing auto-precharge burst. The specification does not keep
memory contents across a card reset, so no line is checked wrongly, but the
card and the device models disagree, and the test stays a listed miss until
one of them changes.

## Short suite

`make tb-short` on the same tree took 312 s of test time and ended
`26 passed, 1 failed, 1 skipped`, the failure the listed `reset_card_busy`
with three device model reports. The new tests took 16.4, 9.1, 14.4, 10.3 and
9.2 s (card, link, engine, SDRAM, USB) with 40 us of traffic before and after
each reset, while the full run shared the machine. A second run on commit
4c32887, alone on its core, took 244 s and gave the same results, the new
tests taking 13.5, 8.3, 12.5, 9.6 and 8.3 s.

## Checks seen to fail

The rate check failed on the first phase (593.2 MB/s). The traffic check
failed on every reset test while the warm-up was 20 us, because the cache had
made no victim pass yet. Two copies of the tree with one planted fault each
ran `reset_engine_busy`. With the engine reset leaving `CONTROL` bit 0 set,
the `CONTROL` check failed, beside 57 class 6 entries on clean traffic and
200 agent model reports of a sweep with requests open. With the engine sweep
stopped after 4,096 lines a bank, the test failed on 32,768 sweep passes, and
no other check noticed.

## Not run

The netlist smoke test, line coverage and the four-state runs were not run
on this tree. The link reset test has no access in the first cycle after the
release, because the lanes train first. Whether the SDRAM's engine-side ports
accept in their first cycle is not visible at the pins, and the test times
the first activate instead.
