# Line rate 2

`line_rate` of the full suite ran alone on the tree of commit ffca96e (RTL of release 1.0), seeds 1 and 2,
with `build/tb/rtl/mantelet_tb --suite full --only line_rate --seed N --known tb/known-misses.txt`. Both
runs passed. The same command on the tree of dda825d, seed 1, gave the release 1.0 figures exactly and is
the before column.

## Cause

In release 1.0 the host model offered 54.7 to 62.3 million snoops a second beside the line traffic. It
tried one random line a flit time for its extra snoop and let it go when that line was busy or in device
bias, and its host writes took six inbound data flits each, which carry no snoop. The budgets show that
no host write fits beside one snoop a flit (Line traffic beside one snoop a flit): a data flit has no
message slot, so each million writes a second costs six million snoops a second.

## Fix

The host model now searches its window for a line to snoop until one waits for every message flit, and
keeps a third snoop waiting in case a device request takes one back. The test keeps its three phases
with host writes and adds three in which the host stops writing after the warm-up. The measurement then
starts once the last write has left (11.0 to 15.5 µs), and from there every inbound flit carries a snoop
beside host reads and grants. The test fails below 600 MB/s, with a snoop over 400 ns, with a message
flit that carries no snoop, and, in the last three phases, on any inbound data flit or below 74.95
million answered snoops a second. The bridge clock of the testbench runs 150 ppm slow, so the link carries
74.989 million flits a second, and 74.95 is the specification's 75.0 to its last digit.

```
    host writes stopped, the last left after 11.0 us
    figure: snoops answered, 2048 host lines from 0, a snoop every flit = 74.99 million/s
    inbound: 74990 flit times, 74990 with a snoop, 0 data flits, 0 message flits without a snoop, 0 others (idle, replayed or control)
    figure: line traffic at the SDRAM ports, 2048 host lines from 0, a snoop every flit = 696.10 MB/s
    2048 host lines from 0, a snoop every flit: 80955 clean snoops, worst 383.2 ns, mean 365.2 ns; 0 marked, worst 0.0 ns with replay time removed (0.0 ns raw)
    agent model: 81281 inbound flits, 95975 outbound slots, 0 log arrivals, 0 reports
```

## Results, seed 1

| Phase (host lines) | Snoops answered, before | after | SDRAM ports, before | after | Efficiency, device 0 and 1 (after) | Host-request credits in use (after) | Worst snoop, before | after |
|---|---|---|---|---|---|---|---|---|
| 1, threads' lower 2,048, host writes | 54.72 million/s | 64.79 million/s | 736.5 MB/s | 737.7 MB/s | 76.4%, 77.3% | 87.0% | 387.3 ns | 383.2 ns |
| 2, 4,096 of its own, host writes | 62.28 million/s | 62.63 million/s | 774.9 MB/s | 771.8 MB/s | 81.6%, 79.3% | 98.0% | 383.2 ns | 383.2 ns |
| 3, 16,384 of its own, host writes | 61.62 million/s | 61.93 million/s | 756.3 MB/s | 774.9 MB/s | 82.1%, 79.4% | 98.5% | 383.2 ns | 383.2 ns |
| 4, threads' lower 2,048, a snoop every flit | not run | 74.99 million/s | not run | 696.1 MB/s | 72.9%, 72.1% | 33.9% | not run | 383.2 ns |
| 5, 4,096 of its own, a snoop every flit | not run | 74.99 million/s | not run | 732.9 MB/s | 77.1%, 75.6% | 33.7% | not run | 383.2 ns |
| 6, 16,384 of its own, a snoop every flit | not run | 74.99 million/s | not run | 736.3 MB/s | 77.8%, 75.6% | 33.5% | not run | 383.2 ns |

In phases 1 to 3 every message flit carried a snoop, and the flit times without one were exactly the data
flits of the host writes (10,211, 12,378 and 13,062 of 74,990). In phases 4 to 6 none of the 74,989 or
74,990 flit times lacked a snoop. The host read 2.80 to 2.95 million lines a second there, and the host
received 3.50 million lines a second in phase 4 with the forwarded ones. The agent model made no report
in any phase, and the card logged nothing.

Seed 2 gave 74.99 million snoops answered a second in phases 4 to 6 beside 692.5, 738.4 and 745.2 MB/s
(efficiency 71.5% to 78.3%), host-request credits 33.8% to 34.6% in use, worst snoop 383.4 ns, and 61.8 to
64.7 million snoops a second with host writes.

## Checks seen to fail

With `TB_SNOOP_GAP=64` (one new inbound flit in 64 without a snoop) the test failed in each of phases 4
to 6 on seed 1:

```
    FAIL: 2048 host lines from 0, a snoop every flit: 73.817 million snoops answered a second, 75.0 million needed
```

The closed-loop run of `make model-test` with a snoop in every flit failed with host writes left on
(95.08% of the flit times carried a snoop). The host model's obligation test failed its snoop check when
`set_writes(false)` was planted to leave writes on, and over 1,024 lines, where the threads' flips keep
most lines in device bias and only about half of the flit times could carry a snoop.

## Not checked

The bound of eight snoops open on lines that the device may hold modified never engaged on the card.
Phase 4 gave the same figures without it, because the threads spread over 8,192 lines and only about 0.7
million lines a second were forwarded. The backlog that it prevents was seen in the closed-loop model
alone (design review DR-75). The worst snoop is measured without the 10 ns of pad terms of the
latency budget. The host reads stay below what the outbound chunks allow, so the 600 MB/s rests on
thread fills and write-backs, and the test does not push host reads to the link's limit.
