# Full suite on the smaller card

`make tb-full` ran on the tree of commit 53dd547 (every unit brought down, the decoder fix of design review
DR-63, the thread handshake DR-64 and the reset tree DR-65), seed 1, Verilator 5.046. It ended with 28
passed, 1 failed and 1 not run. The failure is the listed `reset_card_busy`. `line_rate`, listed as a miss
before this tree, passed, so it has left `tb/known-misses.txt`.

## Line rate

Each phase runs the eight threads over 8,192 lines, the host model's snoops, reads, writes and flips and
its service of device requests for 1 ms after a 50 µs warm-up. The line rate is counted at the SDRAM pins.

| Figure | Host on the threads' 2,048 lines | 4,096 lines of its own | 16,384 lines of its own |
|---|---|---|---|
| Line traffic at the SDRAM ports | 726.6 MB/s | 755.5 MB/s | 756.7 MB/s |
| SDRAM efficiency, device 0 and 1 | 76.5%, 74.9% | 80.2%, 77.3% | 80.2%, 77.4% |
| Inbound flits accepted | 65.4 million/s | 74.9 million/s | 75.0 million/s |
| Snoops answered | 55.1 million/s | 64.6 million/s | 64.8 million/s |
| Host-request credits in use (DR-62) | 78.7% | 93.2% | 94.7% |
| Thread operations | 25.8 million/s | 26.1 million/s | 26.3 million/s |
| Worst clean snoop | 386.0 ns | 381.0 ns | 381.0 ns |
| Longest wait at the engine's flit port | 1 cycle | none | none |
| Agent model reports | 0 | 0 | 0 |

On the tree of 8a62881 the same test gave 593.2, 632.5 and 632.6 MB/s and clean snoops up to 593.0 ns,
because the decoder closed the flit port for 21 to 25 cycles whenever one bank's host queue held a fifth
request (`runs/tb-full-2.md`, DR-63). With the port held only for the snoop and response queues, the
longest wait is one cycle, for a split flit.

The host model offers 55 to 65 million snoops a second in these phases, not one a flit, so the snoop rate
beside the line traffic is that figure. At one snoop a flit alone, `snoop_stream` answered 74.6 million a
second.

## Resets with every unit running

Each busy reset test runs the threads, host traffic, the cache and both SDRAMs before and after the reset.
The link, engine, SDRAM and USB resets pass; the worst clean snoop across them in the short suite of the same tree is 384.6 ns. The card reset
in mid-traffic is the listed miss: the SDRAM device models count two protocol violations (refresh stopped
for more than 1,875 cycles, a line cut between its bursts).

## Not run

Line coverage, the netlist smoke test and the four-state run were not run on this tree.
