# Device cache issue chain, fourth closure round

The whole-card run of tree 192ee72 (seed 2, regions for the links and pin sides) missed `eng_clk`
at 82.45 MHz against 90. Its worst path ran from the SDRAM port's close register into the device
cache and back to the port's request register. This round cuts that chain in the cache and gives
the cache registered room flags at the port. No whole-card place and route was made on the new tree,
so the routed figure of the chain at full size is not known yet. The out-of-context runs below are
`make cache-ooc-seeds` (yosys 0.69, `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--85k --package
CABGA756 --speed 8 --out-of-context`, 120 MHz).

## Cause

```
memory.core.device[1].port.open (FF, 61,11) -> port.open LUT (63,8) -> 1.65 ns route
  -> port.beats.write_full LUT (96,8) -> cache.advance_b (96,8) -> 2.01 ns -> cache.advance_a (75,24)
  -> 1.27 ns -> cache.issue (86,17) -> cache.job_cmp, three LUTs -> cache.f_request (87,11)
  -> 1.24 ns -> cache.load_device (76,8) -> memory.core.device[1].port.request_write (FF)   12.13 ns
```

The port formed its ready terms from the close register and the FIFOs' full flags in logic. In the
cache the stall of stream stage B decoded its tag, stage A's advance followed it, and the end of
the job, the front end's take and the load of a device's request register were formed after the
advance. The load then selected the request data through a shared `load_device` term that fanned
out to all 34 request registers. Out of context, the worst path on both seeds ran from the
round-robin pick through the encoder of the picked bank number into the latched queue entry.

## Fix

- The port registers a room flag for its command FIFO and one for its data FIFO, each set while at
  least three entries are free, and a flag for the four beats that a write request needs. The free
  count lags by a cycle and can be one too high, and a transfer can be taken in the cycle in which
  the flag is formed, hence the margin of two entries. The simulation stops if a transfer finds
  its FIFO full.
- Stage B keeps its consumer as one-hot registers loaded with the beat, so the stall is a small
  function of registers and the port's flags.
- The end of a job, the front end's take and each device's request load are each split into a part
  formed from registers and a part gated only by stage A's advance, kept apart in synthesis. The
  request data is loaded into every free request register through a select formed from registers,
  and only the valid bit waits for the load. Assertions stop the simulation if the split loads
  differ from the sequencer's or the data came from the other source.
- The picked offer is selected with the one-hot pick itself.

## Results

| Tree | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| 192ee72, before | 110.24 MHz | 104.18 MHz | `offer` / `clear_active` -> pick carry chain -> bank encoder -> `f_set` (seed 1), `f_entry` (seed 2) |
| port flags, stage B flags and request data select | 100.38 MHz | 95.27 MHz | `stage_o` spare -> `b_stall` -> `advance_a` -> `last_issue` -> `front_take` -> `seq_state`, eleven LUTs (seed 2); write buffer's take match (seed 1) |
| split around the advance | 103.33 MHz | 110.12 MHz | job set -> write buffer's take match -> LUT RAM address (seed 1); `clear_active` -> pick carry chain -> bank encoder -> `f_entry` (seed 2) |
| one-hot select of the pick | 126.89 MHz | 123.67 MHz | `clear_active` -> pick -> `f_entry`, 7.88 ns (seed 1); job set -> write buffer's take match, 8.09 ns (seed 2) |

```
seed 2, one-hot select of the pick:
  clk-to-q  0.40  Source job_set_TRELLIS_FF_Q.Q
  setup     0.17  7.86 -> 8.09  Sink buffer.storage.0.3.ADB9
  1.83 ns logic, 6.26 ns routing
```

The issue chain no longer shows among the worst paths on either seed. The rates did not fall:

| Test | 192ee72 | This tree |
|---|---|---|
| `make cache-smoke`, SDRAM model without a port | 673.0 MB/s | 673.0 MB/s |
| `make cache-test`, mixed traffic through both SDRAM controllers | 956 MB/s (SDRAM 696) | 952 MB/s (SDRAM 701) |
| `make sdram-test`, lowest device efficiency of the three return delays | 84.6% (specification's table) | 85.1% |

`make cache-test`, `make cache-plants` (all eight planted faults caught), `make cache-smoke`, `make
lint`, `make sdram-test` and `make tb-short` (seed 1, 36 tests passed, the scenario suite not run
because none of its cases can run through the pins) pass on the final tree.

## Checks seen to fail

Each new assertion was seen to stop the simulation once on a copy of the tree with a planted fault:

| Assertion | Planted fault | Run | Result |
|---|---|---|---|
| data FIFO full at a taken beat | flag set at one free entry, then at two | `make cache-test` | stopped both times |
| command FIFO full at a taken request | flag set at one free entry | `make sdram-unit` | stopped |
| request from the unselected source | select without the wait for a free device | `make cache-test` | stopped |
| split load differs from the sequencer | load without advance ignores the device | `make cache-test` | stopped |
| stage B flags differ from the tag | device bit of stage B's SDRAM flag inverted | `make cache-test` | stopped |
| stage B beat without a consumer | check beats issued with no destination | `make cache-test` | stopped |

A command flag with a margin of one entry was not tried.

## Not run

A whole-card place and route of the new tree, so the routed `eng_clk` figure of this chain is not
known. The full suite and the bit-exact log match were run only as far as `make tb-short`.
