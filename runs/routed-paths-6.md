# Routed paths 6: cache write ports and the receive flit FIFO

The full-size place and route on seeds 1 to 4 (nextpnr-ecp5 0.11.1, `--placer static`, floorplan
regions) missed `eng_clk` on every seed and `rx_clk` on seed 3. This record covers the two paths
that it named. The device cache was synthesized alone (`make cache-synth`, yosys 0.69,
`synth_ecp5 -nowidelut`) and placed and routed alone (`make cache-ooc-seeds`, `--out-of-context
--freq 120`) on commit 26bce74 (before), 03fb3e0 (array write port) and d4d8aab (write buffer
slot), seeds 1 and 2 on all three and seeds 3 and 4 on the first and the last. No full-size run was
made on the new tree.

## Cause and fix: device cache

Seed 2 reached 79.21 MHz in `eng_clk`. Its worst path left the cache's copy of the card reset at
(12,38), entered the chunk sender's advance at (88,13), ran through the take of stage O and ended
at the write enable of a data array block RAM at (31,22), 11.20 ns of its 12.62 ns in routing.

```
Info:    routing  4.44  4.84 Net eng_near_reset[3] (12,38) -> (88,13)
Info:    routing  3.17  12.49 Net cache.stage_o.out_valid_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z[1] (71,45) -> (31,22)
Info:                          Sink cache.data_array.memory.0.15.WEA
ERROR: Max frequency for clock          '$glbnet$eng_clk': 79.21 MHz (FAIL at 90.00 MHz)
```

The data array's write enable, address and data are now registered beside stages B and O, so
the take of stage O and the reset copy end at fabric registers and the block RAMs see only a
register in front of their write port. The enable has no reset, because stages B and O are empty
in reset and a word written then belongs to no loaded set. A beat is written one edge later than
before, so a read of it on that edge would return the old word. The cache stops the simulation if
a read meets the registered write or the write of its own cycle. With a counter added to a copy of
the tree, the closest read of a written beat in `make cache-test` came nine cycles after the write.
A planted nine-stage write pipeline in a copy of the tree made that read meet its write, and the
check stopped the test:

```
%Fatal: device_cache.sv:1028: Assertion failed in cache_tb.dut: device_cache: array read of beat ac8 meets its own write
```

Out of context the array change took 147 flip-flops, and both seeds then ended in the write
buffer, from its slot registers through the slot match of the take to the storage's read address
(116.47 and 116.63 MHz). The buffer now finds the slot when the front end decides a host write and
the job carries it, so that read address comes from registers. The slot stays held and
unshadowed until the job releases it. The buffer stops the simulation on a take from a slot that
does not hold the job's line, and a planted fault that kept the slot of the job before whenever
the new slot was 1 was caught:

```
%Fatal: write_buffer.sv:338: Assertion failed in cache_tb.dut.buffer: write_buffer: take of line 0001 from slot 0, which does not hold it
```

| Figure | 26bce74 | 03fb3e0 | d4d8aab |
|---|---|---|---|
| LUT4, flip-flops, DP16KD | 5,118, 4,236, 51 | not kept | 5,100, 4,383, 51 |
| Fmax at 120 MHz, seed 1 | 126.89 MHz | 116.47 MHz | 116.50 MHz |
| Fmax at 120 MHz, seed 2 | 123.67 MHz | 116.63 MHz | 123.05 MHz |
| Worst path, seed 1 | `clear_active` through the pick to `f_entry`, 7.88 ns | write buffer `held` through the slot match to `storage` ADB7, 8.59 ns | `clear_active` through the pick to `f_set`, 8.58 ns |
| Worst path, seed 2 | `job_set` to write buffer `storage` ADB9, 8.09 ns | write buffer `shadowed` through the slot match to `storage` ADB8, 8.58 ns | data array DOB to stage B's `b_data`, 8.13 ns |
| Fmax at 120 MHz, seed 3 | 114.96 MHz | not run | 117.97 MHz |
| Fmax at 120 MHz, seed 4 | 117.43 MHz | not run | 122.14 MHz |
| Worst path, seed 3 | bank 1 queue RAM DOA to `check_extra`, 8.70 ns | not run | `clear_active` through the pick to `f_owed`, 8.48 ns |
| Worst path, seed 4 | write buffer `held` through the slot match to `storage` ADB8, 8.52 ns | not run | `offer` through the pick to `f_entry`, 8.19 ns |
| `make cache-test`, mixed traffic | 952 MB/s, SDRAM 701 MB/s | 952 MB/s | 952 MB/s, SDRAM 701 MB/s |

Over the four seeds the cache gave 114.96 to 126.89 MHz before and 116.50 to 123.05 MHz after, so
the spread of the placer is larger than the change. Seeds 1 and 3 still miss 120 MHz out of
context, by up to 0.25 ns, on the pick of the front end, which these changes did not touch. Every
seed meets the 90 MHz of `eng_clk`. The reset path itself does not show out of context, because
the unit's reset is a port there.

## Receive flit FIFO: not changed

Seed 3 reached 139.90 MHz in `rx_clk`. The write side of the flit FIFO decided its take from the
registered full flag and drove the block RAM's write enable across the die, because the placer put
the RAM beside the read side.

```
Info:    routing  3.56  6.95 Net link.receive.flit_fifo.write_take (36,32) -> (69,70)
Info:                          Sink link.receive.flit_fifo.direct.block.storage.0.3.ADA1
ERROR: Max frequency for clock           '$glbnet$rx_clk': 139.90 MHz (FAIL at 150.01 MHz)
```

The take and the RAM are inside the shared crossing FIFO (`cdc_async_fifo`), which the SDRAM port's
return FIFO also uses with a block RAM, and that module is outside this change. The link's receive
side was therefore left as it is. The fix remains to register the write address, data and enable
inside the FIFO and to publish the write pointer's Gray code a cycle later, so that a word is
still written before its pointer can reach the read side. That adds one `rx_clk` cycle (6.67 ns) to
the crossing and to every snoop.

A trial of that change, on a copy of a4f29f9 with a parameter of the FIFO set for the flit FIFO
alone, is not committed. `make latency-stages` gave 40.97 ns for the mean of `eng_fifo_read` at
idle against 34.25 ns, and worst snoops of 328.9 ns idle and 336.5 ns at rate. `make link-ooc`
(seed 1) gave 215.52 MHz in `rx_clk`. The loopback of `make link-test` failed its trace-tap check
after the link reset by register, where side 0's receive tap index ran one ahead of the accepted
count (`receive tap index 5706, expected 5705`). Its cause was not found, and the change cannot
land until it is.

Out of context the receive side on the unchanged tree (`make link-ooc`, seed 1) gave 217.30 MHz in
`rx_clk` and 238.38 MHz in `eng_clk`, and its worst `rx_clk` path was the error window's write
enable, not the FIFO.

## Snoop latency

`make latency-stages` (lane skew 0, seed 1) on both trees:

| Run | 26bce74 | d4d8aab |
|---|---|---|
| idle, 200 snoops, worst and mean | 328.8 ns, 318.1 ns | 328.8 ns, 318.1 ns |
| rate, 2,000 snoops, worst and mean | 325.3 ns, 318.9 ns | 325.3 ns, 318.9 ns |

The cache is not on the snoop path, and every stage gave the same figures on both trees.

## Checks and what was not run

On d4d8aab every check below passed.

| Target | Result |
|---|---|
| `make link-test` | primitive models 10 and 10, FIFO 14 and 14, loopback 55 passed, 0 failed |
| `make cache-lint` | clean |
| `make cache-test` | 30 passed, 0 failed |
| `make cache-plants` | all 8 planted faults caught |
| `make sdram-test` | 23 passed, 0 failed, pack 88 of 88 I/O cells |
| `make tb-short` | selftest 7 passed; short suite 29 passed, 0 failed, 1 skipped |
| `make lint` | passed |
| `make pattern-lint pattern-test` | clean; seeds 1 and 2 passed, 7 planted faults caught |
| `make latency-stages` | 1 passed, 0 failed |

The skipped entry of the short suite is `scenarios`, which reports that none of its 123 cases can
run on the built units. The short suite was not run on the tree before.

No full-size place and route was run on the new tree, so the routed `eng_clk` and `rx_clk` figures
are still those above. `make link-ooc-seeds` was not run, because the link did not change. On
03fb3e0 only `make cache-lint`, `make cache-test` and the out-of-context runs were made, and on
26bce74 only `make cache-test`, `make latency-stages` and the out-of-context runs.

The seventh full-size run record, release 1.0 with these changes and the thread result registers,
no longer shows the cache path as the worst on any seed. The receive flit FIFO's write path was
within the period on every seed of that run (5.28 and 5.33 ns on seeds 1 and 3).
