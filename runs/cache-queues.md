# Device cache queues in block RAM

The device cache and its helpers were measured alone, step by step from commit 8a62881 to commit
5160ec3, with four targets: `make cache-cells` (yosys 0.69, `read_slang --keep-hierarchy`,
`synth_ecp5 -nowidelut -noflatten`, LUT sites counted as LUT4 + 2 x `CCU2C` + 6 x `TRELLIS_DPR16X4`),
`make cache-ooc-seeds` (flat `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --out-of-context` at 120 MHz
on seeds 1 and 2 side by side), `make cache-smoke` and `make cache-test`. The hierarchical count of
the starting tree, 10,914 LUT sites, is within 1% of the 10,833 that the whole card's cell table gives
for the same parts.

## Causes and fixes

The front end chose the next action only when idle, so every action cost five cycles of choice and
the sequencer waited 12,131 of 29,187 cycles in the smoke test's throughput section. Actions of
different banks never share a set copy, so the front end now picks and decides the next action
while the last one waits in a ready register or runs. The sequencer's idle cycles fell to 4,275.

The eight bank queues and the owed store took 4,617 LUT sites in distributed RAM, skid FIFOs and
stamp counters. Each bank's actions, owed reads included, now wait in one 256-entry queue in two
block RAMs in pass order, which makes the stamps unnecessary. A write with an owed mark stays at the
head as its owed read. A thread read keeps `VER` once, because the bank's version of a thread read is
always the `VER` of its word, so an entry fits 71 bits. The first netlist of this queue closed at
74.3 MHz, because the queue head left the block RAM at 4.26 ns and went on to the read pointer and the
room counters. The dispatcher now names the kind that finishes, the pick reads registered copies of
the heads, and the log fields are copied a cycle after the check starts.

The write buffer held 16 lines. A `MEM_WR` returns its credit with its `CMP`, after the buffer has
released the line, so eight lines are enough, and the pattern unit test now fills and overflows
eight. yosys had also added read-write collision logic to every cache RAM, which no reader needs.
The `no_rw_check` attribute removes it, and the data array alone went from 272 LUT4 and 271
flip-flops to 130 LUT4 and one flip-flop.

The remaining paths ran from a block RAM output through the stage B source mux into the data array's
write port, and from the return path and the consumers through the issue chain into the sequencer.
The RAM outputs are now registered in a stage of their own, and stage B goes into stage O and onto
the array port ahead of return and fill beats, so its take no longer depends on the return path.
The set copy is written a cycle after its decision.

## Results

| Commit | Change | LUT sites | Block RAMs | Fmax seed 1 / 2 (MHz) | Smoke MB/s | Unit test MB/s |
|---|---|---|---|---|---|---|
| 8a62881 | start | 10,914 | 36 | 93.62 / not run (earlier record) | 490.6 | not run |
| 768e1b6 | overlapped front end | not counted | 36 | 87.40 / not run | 648.9 | 915 |
| 5ff5bcd | one block RAM queue a bank, no owed store | not counted | 51 | 74.32 / 80.33 | 647.3 | 916 |
| 0b538f4 | block RAM outputs kept off the pointers | 7,115 | 51 | 94.53 / 91.33 | 647.3 | 916 |
| 750e370 | write buffer of eight lines | not counted | 51 | not run | 647.3 | 916 |
| 7983d7d | registered RAM outputs in the stream pipe | 6,045 | 51 | 100.49 / 99.64 | 642.4 | 910 |
| 99fb706 | narrower queue pointers and room counts | 5,957 | 51 | 98.58 / 94.63 | 642.4 | 910 |
| 05ead52 | stage B first into stage O and the array | 5,956 | 51 | 109.55 / 114.47 | 656.1 | 937 |
| b8f6ebc | set copy written a cycle later | 5,949 | 51 | 103.16 / 98.82 | 656.1 | 937 |
| 5160ec3 | room flags from constant compares | 5,877 | 51 | 109.48 / 110.94 | 656.1 | 937 |

The out-of-context figure of 8a62881 is the one of the earlier out-of-context record, made on the
cache sources of b7a63a9. The flat synthesis of 5160ec3 has 5,072 LUT4, 125 `CCU2C`, 64
`TRELLIS_DPR16X4`, 51 `DP16KD` and 4,264 flip-flops, against 7,415 LUT4 and 36 `DP16KD` at the start.
Between b8f6ebc and 5160ec3 only the room flags changed, and seed 1 moved from 103.16 to 109.48 MHz,
so the placement alone moves the figure by several percent from netlist to netlist.

The parts of the last tree (`make cache-cells`):

| Part | LUT sites before | LUT sites after | Block RAMs after |
|---|---|---|---|
| Bank queues | 3,032 | 760 | 16 |
| Owed store | 1,585 | none | none |
| Write buffer | 2,346 | 1,423 | 4 |
| Line checkers | 684 | 684 | 0 |
| Chunk sender | 529 | 529 | 0 |
| Front end and arrays | 2,738 | 2,481 | 31 |
| Cache and helpers | 10,914 | 5,877 | 51 |

The whole card's cell table (`make cells` on the tree of 075e4f0, whose RTL is that of 5160ec3)
gives the device cache and pattern checker 5,890 LUT sites and 51 block RAMs, against 10,833 and 36
on 8a62881. The whole card goes from 77,640 to 72,876 LUT sites and from 149 to 164 of the 208
block RAMs.

The smoke test's throughput section of the last tree reported:

```
- sequencer cycles idle 5107 (no candidate 1552), decide 0, lock 2021, stream 12824, request 633, end 1011; O busy 10451, B stalled 0
- 2494 SDRAM lines in 21895 cycles, 656.1 MB/s at 90 MHz
```

against this at the start:

```
- sequencer cycles idle 12131 (no candidate 263), decide 0, lock 1259, stream 14477, request 78, end 971; O busy 6348, B stalled 1481
- 2486 SDRAM lines in 29187 cycles, 490.6 MB/s at 90 MHz
```

## Tests

Every commit above passed `make cache-lint` and `make cache-test` (30 passed, 0 failed) and the smoke
test. `make cache-plants` caught all eight planted faults on 05ead52 and 5160ec3, the last one
(`overdraw`) by the bank queue's own room assertion. `make pattern-lint pattern-test` passed on
750e370 with all seven of its planted faults caught, the overflow one now at the ninth line. `make
lint` passed on 99fb706. `make tb-short` ended `22 passed, 0 failed, 1 skipped` on 750e370,
b8f6ebc and 1cd6541 (the RTL of 5160ec3), with 0 agent model reports in every run and 16 log entries matched in the `injection`
test, and the skipped section is the directed scenarios that cannot run through the pins, as
before.

## Not met, and not run

The cache does not reach 120 MHz out of context. The worst path of 5160ec3 on seed 1 runs from
stage B's tag through the SDRAM port's `write_ready` into the issue chain, the job's end, the ready
register's take and the sequencer state (9.13 ns, 6.76 ns of it routing). On seed 2 it runs from
stage O through the read checker's compare into its `stale` register (9.01 ns). On b8f6ebc the worst
path went from the write buffer's line match into its storage address. Cutting the issue chain
needs a skid register behind stage B, about 150 LUT sites, and the write buffer's match can be
taken from the decided job a cycle ahead. Neither was built.

The log latency bound of the design review's DR-61 is not addressed. A thread read still waits behind
every earlier action of its bank, and no depth of the cache queue was derived that keeps an entry
within 512 flit times. The whole card was not placed or routed with this cache, so the packed
logic-cell count is not known. The SDRAM model of the smoke test never stalls in the throughput
section, and no rate was measured on the whole card.
