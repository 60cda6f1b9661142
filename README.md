# Mantelet

Mantelet is the production FPGA image of a coherence-link exerciser card. The
card sits behind a bridge that terminates CXL toward the host and forwards cache
and memory messages over 16 LVDS lanes each way (600 Mb/s, 128-bit flits, 75
million a second). The FPGA, an LFE5U-85F in speed grade 8 and the CABGA756
package, is the device-side agent. Eight seeded threads issue reads, writes and
bias flips while the agent answers every host snoop within 400 ns from pin to
pin and checks each snoop and each returned line against MESI, bias and
write-version state for a 64K-line window.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | flit and message formats, link layer, coherence engine, violation classes, clocks and resets, model results |
| `doc/interface.rst` | ports, pins, clocks, register access and map, outcomes where requests meet |
| `doc/budgets.rst` | snoop latency, rates and the timing of each external interface |
| `doc/clock_reset_plan.rst` | clock plan, every crossing, reset of each domain |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the messages, the link replay and the bank pass |
| `doc/floorplan.rst` | placement regions of the full-size runs |
| `model/README.md` | the bit-exact agent model, the host model and their API |
| `tb/README.md` | the top-level testbench |

## Source tree

| Folder | Content |
|---|---|
| `rtl/pkg` | shared formats |
| `rtl/link` | receive and transmit link, composer, link clocking |
| `rtl/engine` | decoder, crossbar, state banks with cache tags, collectors, encoder |
| `rtl/threads` | the eight stimulus threads with their request trackers |
| `rtl/cache` | device cache, data pattern, write buffer, chunk sender, line checker |
| `rtl/trace` | receive and transmit flit traces |
| `rtl/sdram` | SDRAM controllers and command-bus arbiter |
| `rtl/top` | top level, PLLs, reset control, USB FIFO, register bus, violation log |
| `rtl/common` | clock-domain crossings |
| `sim/ecp5`, `sim/sdram` | behavioural models of the ECP5 primitives and of the SDRAM, for simulation only |
| `constraints` | the constraint file, generated from the interface document |
| `model` | C++ agent and host models, Murphi models |
| `tb` | top-level Verilator testbench |
| `tests/cases` | directed cases written by the project |
| `tests/unit` | unit tests of each unit and of the models |
| `tests/faults` | the planted-fault table |
| `runs` | records of the runs that decided something |

## Test command

```
make -j6 --output-sync=target ci
```

`.ci/run` installs what the stages use and runs this command on a clean
checkout. The stages run side by side. The planted faults are planted and tried
in copies of the tree from the start, those whose checks can take longest
first, and only their confirmation waits for the clean checks that caught
them. The confirmation then runs those checks again on the clean tree, side by
side. The short testbench suite runs as four processes over disjoint lists
(testbench guide, Running).

The copies of the planted faults run their checks through sub-makes that share
the six job slots of this command, and each sub-make runs one job of its own
besides. Verilator's builds also take their compile jobs from those slots,
except the testbench build, which compiles with four jobs of its own
(`TB_JOBS`) because it lies on the longest path.

`.ci/run` on a fresh clone of 21602c0 finished in 863 s and used 6,432 s of
processor time, so it kept 7.5 cores busy on average. Other work kept about
seven of the machine's 15 cores busy at the same time (load average 8.3 to
18.6 over the run, median 15.1). In that run the planted fault that only the
testbench catches took 521 s in its copy (lint 10 s, engine unit tests 300 s,
testbench build and short suite 211 s), and the confirmation ran the short
suite again on the clean tree in 99 s.

## Make targets

| Target | What it does | In CI |
|---|---|---|
| `ci` | every stage below that is marked yes | |
| `model-test`, `modeltest` | directed cases, format, order and host-obligation tests of the C++ models, short closed-loop runs | yes |
| `link-test`, `engine-test`, `engine-lint`, `sdram-test`, `top-test` | unit tests | yes |
| `threads-lint`, `threads-test`, `cache-lint`, `cache-test`, `pattern-lint`, `pattern-test`, `trace-lint`, `trace-test` | lint and unit tests of the threads, the cache and its helpers, and the traces | yes |
| `lint` | Verilator lint of the whole design | yes |
| `tb-short` | short top-level testbench | yes |
| `check-constraints` | constraint file against the interface document's pin and clock tables, and the bank table against the pins and the device | yes |
| `synth`, `pack` | `synth_ecp5` of the whole design and packing for the device with the real constraint file | yes |
| `timeout-test`, `freeze-test`, `timeout-mutants`, `freeze-mutants` | the thread time-out at 4,095 and 4,096 flits after its request left, a request held for its credit, and the trace freeze, and the operator mutants that they kill | yes |
| `engine-cases` | every directed case of `tests/cases/` on the engine, the state RAM preloaded | yes |
| `engine-cache-cases` | every directed case on the engine with the device cache and a memory, compared with the agent model and with each case's own expectations, once with a slow memory and once with a fast one and stalls | yes |
| `engine-cache-cases-mutants` | a wrong expectation and three RTL mutants, each of which the case run must catch | no |
| `faults` | the planted faults, each of which a check must catch | yes |
| `log-latency-test` | sixteen missing thread reads in one bank and the age of their log entries against the trace window | yes |
| `log-latency-order`, `log-latency-shared`, `log-latency-old-depth` | the same reads with every victim ahead of them, and in the four banks of one device at once, and the latency test against the earlier host and victim limit, which it must fail | yes |
| `log-latency-flood` | the reads of one bank while three banks of the same device write back without pause (fails, see the known issues) | no |
| `cells` | LUT sites, distributed and block RAM of every unit, from a synthesis that keeps the hierarchy | no |
| `model` | Murphi models (needs Debian's `rumur`) | no |
| `model-runs` | full injection and clean-traffic runs of the C++ models | no |
| `pnr-full`, `pnr-seeds` | full-size place and route with the floorplan, committed seed and three more, each with its summary | no |
| `pnr-place-N` | placement alone on seed N with the floorplan, with the placer's timing estimate | no |
| `link-ooc`, `link-ooc-seeds`, `engine-ooc`, `sdram-ooc`, `threads-ooc`, `cache-ooc`, `pattern-ooc`, `trace-ooc` | out-of-context timing of each unit | no |
| `tb-full`, `tb-coverage`, `tb-netlist`, `tb-xcheck` | release runs of the testbench | no |
| `tb-injection` | the injection and clean runs through the pins of the full suite, alone | no |
| `tb-host-reads-seeds` | `line_rate_host_reads` on seeds 1 to 8 side by side, each seed's lowest 40 µs window and most host reads held in one device's cache queues (fails, see the known issues) | no |
| `tb-retrain-seeds` | `retrain_drain` on seeds 1 to 6: the answer backlog after a retrain and the data and messages around it | no |
| `link-drain-runs` | `reset_link_busy` on eight seeds and `latency_faults` on three, with the backlog watch | no |
| `latency-stages` | the snoop latency of each stage on the whole top level. `LATENCY_SKEW=N` skews the lanes by up to N bits, at most the 8 that the card accepts | no |
| `release` | CI, the Murphi and C++ model runs, the case mutants, every out-of-context run, the four full-size seeds and the release runs of the testbench with `tb-host-reads-seeds`, side by side | no |

## Building the image

You need the tools that the machine provides: yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1,
ecppack, Verilator 5.046, Icarus Verilog 13 and Python 3. Every result goes into `build/`, which you
can make a link to a scratch folder. Then run:

```
make synth pack     # synthesis and packing with the real constraint file, about 10 minutes
make pnr-full       # place and route on the committed seed 3, then the bitstream, about 35 minutes
make pnr-seeds      # the same on seeds 1, 2 and 4, three nextpnr runs side by side
```

`make synth` writes the netlist, and `make pack` packs it for the device with
`constraints/mantelet.lpf` and fails unless every port of the netlist has exactly one pin and every
constrained clock exists. The constraint file is generated from the pin and clock tables of
`doc/interface_pins.rst`. To move a pin, you edit the table and run `python3 scripts/make_lpf.py`,
which checks every pin against the device database before it writes the file. `make
check-constraints` fails when the committed file differs from a fresh one.

`make pnr-full` places with the regions and block RAM sites of `scripts/floorplan.py`, which the
floorplan document describes, and writes its results into `build/flow/seed-3/` (see Run outputs). The target
fails when a clock, a hold check or a crossing misses, but it still writes the summary and the
bitstream. Load a bitstream only from a run whose summary passes. A seed is stopped after 14,400 s
(`PNR_TIME_LIMIT`): the seeds of the fifteenth run took 2,021 to 2,140 s each, but before the block
RAMs had fixed sites the router alone needed up to 11,768 s at this fill.

## Loading the card

The bitstream goes into the FPGA's configuration SRAM over JTAG. ecppack can also write the same
image as an SVF file for any JTAG player:

```
ecppack --compress --svf build/flow/seed-3/mantelet.svf build/flow/seed-3/mantelet.config
```

The USB bridge must run in synchronous FIFO mode, because its 60 MHz CLKOUT is the card's only
reference clock, and the card stays in reset without it. After configuration the card holds its
reset until both PLLs have locked and 106 µs more. It then sweeps the state banks (91 µs),
initialises and trains both SDRAMs, and trains the link with the bridge. The short top-level
testbench measured the link and the engine ready about 200 µs after the start. Read `STATUS`
(0x0004) until bit 0 (link up) is set and bits 2 (sweeping) and 3 (SDRAM initialising) are clear.
The receiver trains only while its lanes lie within 8 bits of each other, the board's figure, and
otherwise keeps trying with `LINK_STATUS` (0x0020) bit 3 set and the skew that it measured in
bits 7:4. Engine registers answer status 0x01 until the sweep has ended. `SDRAM_TRAINING` (0x0068) then gives
the trained input delay tap of each device, and bits 17:16 flag a device whose training failed.

## Reading and writing registers

Every register access is a byte sequence on the USB FIFO:

| Access | You send | The card answers |
|---|---|---|
| read | `52 AH AL` | a status byte and the value, `ST D3 D2 D1 D0` |
| write | `57 AH AL D3 D2 D1 D0` | a status byte, `ST` |

Status 0x00 means done, 0x01 that the domain behind the register was in reset and the access had no
effect (answered after 256 `usb_clk` cycles, 4.3 µs), 0x02 that no register has that address, and
0x03 an unknown command byte. A read always brings five bytes. You can send requests back to back,
and the card takes each one after it has answered the one before. The interface document gives the
register map (Register map) and the byte format (Register access).

The `RESET` register (0x0003) starts a reset of one domain. The write is answered in every case,
before a card or USB reset takes effect. A card reset takes effect within 1 µs of its answer and
loses a request that the card has read by then, so wait 1 µs before you send the next request. Each
bit that is set starts its reset, as if written alone.

| Bit | Reset | When it has ended |
|---|---|---|
| 0 | card: every register, the log, the traces and all tracked state are lost | as after configuration |
| 1 | link: the lanes retrain, and tracked state and traffic are kept | `LINK_STATUS` (0x0020) bit 1 set again, `LINK_RESETS` one higher with cause 4 |
| 2 | engine: the threads stop, the engine drains, and the banks are swept to untracked | `STATUS` bits 1 and 2 clear. `CONTROL` bit 0 reads 0, and the settings are kept |
| 3 | SDRAM: both devices are initialised and trained again, and their contents are kept | `STATUS` bit 3 clear, about 70 µs |
| 4 | USB: the register bus and the FIFO interface | 15 `usb_clk` cycles after the answer |

## Running the threads

1. Read `ID` (0x0000), which gives 0x4D4E544C, and `BUILD` (0x0001), which gives 3.
2. Write `SEED[t]`, `MIX[t]` and `LINES[t]` of each thread `t` (0x0008, 0x0010 and 0x0018 plus
   `t`). A thread draws its operations from its seed alone (seed 0 stands for 0x2545F491), so the
   same seeds give the same operations whatever the host does. `MIX` bits 7:0 (`READ_LIMIT`), 15:8
   (`WRITE_LIMIT`) and 23:16 (`CURRENT_LIMIT`) divide the 256 values of a byte: below `READ_LIMIT` a
   read, below `WRITE_LIMIT` a write, below `CURRENT_LIMIT` a current read, and otherwise a bias
   flip, so 0xE0C080 gives half reads, a quarter writes, an eighth current reads and an eighth
   flips. A `CURRENT_LIMIT` at or below `WRITE_LIMIT` gives no current reads, so a `MIX` written
   for release 1.0, with bits 23:16 zero, keeps its meaning. `LINES` bits 15:0 (`LINE_BASE`) and
   31:16 (`LINE_MASK`) place the thread: its line is a random 16-bit value masked by `LINE_MASK`
   and added to `LINE_BASE`, so 0x00FF1000 keeps it on lines 0x1000 to 0x10FF. The settings take
   effect at the next start.
3. Write `CONTROL` (0x0002) to 1 to start. `CONTROL` is written whole (bit 0 runs the threads, bit 1
   freezes the traces, bit 2 enables `SNP_CUR`), so you write 5 to run with `SNP_CUR` enabled. A
   start waits until every operation of the last run has ended. A change of bit 2 takes effect at
   one accepted flit for every bank, and `SNOOP_CURRENT_SWITCH` (0x0028) gives that flit's index
   in bits 30:0 and the value taken in bit 31.
4. Read `OPERATIONS[t]` (0x0060 plus `t`, operations completed since the start) and
   `CURRENT_READS` (0x002A, current reads of every thread that took effect since the start) to
   follow the threads, `SNOOPS` (0x0026), `SNOOP_LATENCY_MAX` (0x0027, in `tx_clk` cycles of
   6.67 ns, pin to pin) and `CURRENT_FORWARDS` (0x0029, `SNP_CUR` answered with forwarded data)
   for the host's snoops, and the link counters at 0x0020 to 0x0025. `CURRENT_READS` takes in a
   current read up to 40 `eng_clk` cycles after the pass in which it took effect, so read it after
   the threads have stopped and their operations have ended when you compare it with a model.
5. Write `CONTROL` with bit 0 clear to stop. The threads issue nothing new, and their open
   operations still complete or time out.

## Reading the violation log

`VIOLATIONS[c]` (0x0030 plus the class, 1 to 8) counts every violation of its class, even one that
the log did not keep. `LOG_COUNT` (0x0040) gives the whole entries waiting, up to 256, and
`LOG_LOST` (0x0041) those not kept. A burst of violations never slows the card, so each source
keeps its entries by a rule on the indexes that they carry: the decoder keeps the first entry of
each flit, each bank keeps a burst of eight host-message entries and then one for every 128 flit
indexes, and the time-outs and the pattern checker keep fewer still (specification, Log and trace).
Entries that arrive while the log holds 256 are lost too. Read `LOG_POP` (0x0042) three times for
each entry, word 0 first. The words give the class, the thread, the opcode, the state word before
the pass, the line, the data header or tag, and the flit index or `TIME` (specification, Log and
trace). An entry counts in `LOG_COUNT` until its third word has been read, and a read of an empty
log returns zero. Write 1 to `LOG_CLEAR` (0x0043) to empty the log.

## Reading the frozen trace

Each link direction keeps a trace of its last 1,024 flits. The first log entry after a card reset or
a log clear freezes both traces, and so does `CONTROL` bit 1 while it is set. Wait until
`TRACE_STATUS` (0x0050) bit 0 shows them frozen, because a read of a running trace can return a
half-written entry. Bits 25:16 and 13:4 of `TRACE_STATUS` give the receive and transmit write
positions, each the entry that would have been written next, so once a trace has wrapped its oldest
entry sits at the position and its newest just below it.

To read an entry, write its direction (bit 12, 0 receive and 1 transmit) and number (bits 9:0) to
`TRACE_SELECT` (0x0051), then read `TRACE_DATA` (0x0052 to 0x0056): flit bits 127:96, 95:64, 63:32
and 31:0, and the 16-bit status (bit 15 accepted, or sequenced in the transmit trace, bit 14 CRC
good, bits 13:0 the low bits of the flit index). An entry not written since the card reset reads as
zero. `LOG_CLEAR` releases a freeze that an entry caused, and the traces run again unless `CONTROL`
bit 1 is set.

## Run outputs

Each target writes into `build/`, and none of these files is committed.

| Target | Writes |
|---|---|
| `synth` | `flow/mantelet.json` (netlist), `flow/synth.log`, `flow/synth_stat.txt` (cell counts) |
| `pack` | `flow/pack.log`, with the device utilisation |
| `cells` | `flow/cells.md`, LUT sites and RAM of every unit |
| `pnr-seed-N` (`pnr-full` is seed 3, `pnr-seeds` seeds 1, 2 and 4) | in `flow/seed-N/`: `summary.md` (Fmax and hold of every clock, every crossing of the clock and reset plan against its bound, the routed lane delays, the resources and the failures), `report.json` (worst path of every clock pair), `nextpnr.log`, `routed.json`, `mantelet.config`, `mantelet.bit`, `regions.json`, `nets.json`, `placement.png` and `time.txt` |
| `pnr-place-N` | the same for placement alone, in `flow/place-N/` |
| `tb-short`, `tb-full`, `tb-injection` | `tb/tb-short.md` (the results of every test) with `tb-short.log` and `tb-short.status`, and the same for the other two |
| `tb-host-reads-seeds` | `tb/tb-host-reads-N.md`, `.log` and `.status` for each seed N |
| `tb-coverage` | `tb/coverage/merged.dat` and the annotated sources in `tb/coverage/annotated/`, and prints the line coverage against 90% |
| `tb-netlist` | `tb/tb-netlist.md` and `tb/netlist/cells.log` |
| `tb-xcheck` | `tb/xcheck/rtl.log` and `tb/xcheck/configured.log` |
| `latency-stages` | `latency/skew0/stages.md` (the snoop latency of each stage) and `run.log`. `LATENCY_SKEW=N` skews the lanes by up to N bits |
| `release` | `release/release.log` (the output of every run) and `release/record.md` (the figures of every run) |

## Status

Release 2.1 is the card of release 2.0 with the seven faults at the pins mended (design review,
DR-89 to DR-95, run record "Faults at the pins of release 2.0"), the violation log's registered word,
a register for each SDRAM capture enable, and a floorplan that fixes every block RAM on a site near
its unit. Its RTL is that of commit ee8ac12, and its layout is the fifteenth full-size run on the
committed seed 3, which meets every clock, hold and crossing, as seed 2 does. The place and route
figures below come from that run (`runs/pnr-full-15.md`); the other figures of the whole card come
from the release runs of 730692c, whose RTL and testbench equal those of ee8ac12, on a clean clone
(`runs/release-2.1-run-2.md`), unless the row names another run. Release 2.0 is commit b93c608
(`runs/release-2.0.md`), release 1.1 is commit 44a4210 (`runs/release-1.1.md`) and release 1.0 is
commit c6f62e6 (`runs/release-1.0.md`).

| Target | Figure | Run | Met |
|---|---|---|---|
| Every clock meets timing, hold too, on the committed seed, on the pins of release 1.0 | seed 3: `eng_clk` 92.12 MHz against 90, `rx_clk` 178.51 and `tx_clk` 166.20 against 150, `sdram_clk` 133.96 against 120, `usb_clk` 93.01 against 60, 0 hold violations | `runs/pnr-full-15.md` | yes |
| ... and on at least one of three other seeds | every clock and hold met on seeds 1, 2 and 4 as well: `eng_clk` 94.69, 91.82 and 93.90 MHz, the lowest other figure `usb_clk` 80.51 on seed 4 | `runs/pnr-full-15.md` | yes |
| Every crossing of the clock and reset plan bounded in the routed delays | seeds 2 and 3: all 53 listed rows found, the 48 timed ones within their bounds, no unlisted crossing; seeds 1 and 4 go over the register access bound from `usb_clk` to `eng_clk` (11.87 and 12.64 ns against 11.11) | `runs/pnr-full-15.md` | yes on seeds 2 and 3; no on seeds 1 and 4 (known issue 1) |
| Every USB pin registered in its I/O cell | all 8 data inputs, `RXF#` and `TXE#` feed the input register of their own I/O cell on all four seeds, beside the strobes and data outputs | `runs/pnr-full-15.md` | yes |
| Bitstream packs | packed by `ecppack` from each of the four seeds (not committed) | `runs/pnr-full-15.md` | yes |
| At most 80% of the LUT sites after packing | 64,589 `TRELLIS_COMB` and 892 `TRELLIS_RAMW`, 66,373 of 83,640 LUT sites with the write slices counted twice (79%) | `runs/pnr-full-15.md` | yes |
| About 52,000 LUTs and 150 block RAMs | 50,995 LUT4, 2,980 `CCU2C` and 892 `DPR16X4` after synthesis, and 192 `DP16KD` | `runs/pnr-full-14.md` | no, both over |
| Banks within a tenth of release 1.0 (23,162 LUT sites, 88 block RAMs) | 22,652 LUT sites and 88 block RAMs; the banks are unchanged since | `runs/bank-log-path.md` | yes |
| Threads and arbiters within a tenth (19,412 LUT sites, 17 block RAMs) | 18,839 LUT sites and 16 block RAMs; the threads are unchanged since | `runs/cells-5.md` | yes |
| Snoop answered within 400 ns, pin to pin, clean traffic, forwarding current answers included | worst 363.4 ns over the short suite and 368.9 ns over the full suite, `SNP_CUR` at one a flit in every `DEV` state 360.0 ns, with the lanes skewed by up to 8 UI | `runs/release-2.1-run-2.md` | yes, as measured |
| Snoop latency budget with every wait | 395.6 ns at the 8 UI of lane skew that the card accepts | `doc/budgets.rst` | yes |
| No violation rate delays a clean snoop (DR-69) | 350.0 ns after 32 reserved opcodes in six flits | `runs/release-2.1-run-2.md` | yes |
| Answers never wait more than one composer turn (DR-1, DR-76) | at most one turn for every snoop beside the other queues, across the link reset and across the link faults | `runs/release-2.1-run-2.md` | yes |
| The answer backlog after a retrain drains at two answers a flit (DR-70) | 12 answers after the retrain carried in 6 new flits, none with fewer than two | `runs/release-2.1-run-2.md` | yes |
| Snoops across a replay or retrain, replay time removed | worst 386.7 ns (`dr11_replay_window`), 360.0 ns over the link faults of `latency_faults` | `runs/release-2.1-run-2.md` | yes |
| Flits at 75 million a second each way with a snoop each flit, `SNP_CUR` among them | 75.0 million snoops answered a second, 7.6 million of them `SNP_CUR`, 75.0 million inbound and 72.9 million outbound flits accepted a second (`current_rate`) | `runs/release-2.1-run-2.md` | yes |
| 600 MB/s at the SDRAM ports with snoops running and current reads in the mix | 682.4 MB/s with 1.6 million current reads a second beside 75.0 million snoops a second (`current_rate`); 705.3 to 750.3 MB/s beside 63.3 to 65.3 million snoops a second and host writes, and 663.3 to 714.5 MB/s with a snoop every flit (`line_rate`, efficiency 67.8% to 78.6%) | `runs/release-2.1-run-2.md` | yes; host writes do not fit beside one snoop a flit (known issue 4) |
| ... with host reads at the rate of their credits, over every 40 µs window | lowest 40 µs window 412.0 MB/s (seed 2) to 682.4 MB/s (seed 7) over seeds 1 to 8, under 600 on seven of them, beside 4.0 to 4.5 million host reads and 75.0 million snoops a second, with up to 9 host reads in one device's cache queues against 2 (`make tb-host-reads-seeds`, RTL of ee8ac12, testbench of 772681a) | `runs/host-read-grants.md` | no (known issue 25) |
| Thread-read log entries within their bound (DR-61) | 960 flit times in the specification; 517 to 518 with every victim first and 646 with four banks on one device, in CI | `runs/log-latency-2.md` | yes for those runs; a flood of owed reads reaches 1,213 (known issue 5) |
| Injections through the pins flagged, per class, and the log read over USB equal to the model's | 110 of 110 in every class 1 to 8, 1,065 entries equal to the model's; no entry on five clean seeds | `runs/release-2.1-run-2.md` | yes |
| Snoop-current injections through the pins, 99% of each class | every injection of each method flagged, 100 to 110 a method, and 659 of 659 `SNP_CUR`s sent with bit 2 clear, leaving out 15 whose entries the keep rules dropped (known issue 20) | `runs/release-2.1-run-2.md` | yes |
| Clean traffic with the snoop-current request on five seeds | 17,219 or more `SNP_CUR`s and 4,984 or more current reads a seed, no entry | `runs/release-2.1-run-2.md` | yes |
| RTL logs exactly what the model logs | 0 agent model reports on every short and full test; 137 of 137 directed cases in full on the engine and the cache | `runs/release-2.1-run-2.md` | yes, on the runs made |
| Resets of every domain, alone, in mid-traffic, with `SNP_CUR` and current reads in flight, with the reference or the forwarded clock stopped, and the first access after | every reset test passes in the short and full suites on seed 1, among them `reference_loss_silence`, `card_reset_without_clock` and `reset_sdram_host_writes` | `runs/release-2.1-run-2.md`, `runs/pin-faults.md` | yes on seed 1 |
| Register requests queued in the bridge, across a USB reset | `usb_queued_requests` passes in the short and full suites | `runs/release-2.1-run-2.md` | yes |
| Testbench line coverage at least 90% | 98.7% of RTL lines | `runs/release-2.1-run-2.md` | yes |
| Netlist smoke test | 2 passed, 0 failed | `runs/release-2.1-run-2.md` | yes |
| Four-state run, no unknown control output after reset | RTL as written and configured: 20,000 samples after reset each, 0 with an unknown signal | `runs/release-2.1-run-2.md` | yes |
| Out of context, a third faster than the clock | receive link 218.67, SDRAM 171.53, threads 127.34, cache 122.31 MHz; transmit link 193.65 against 200, state bank 119.25 and whole engine 106.20 against 120 | `runs/release-2.1-run-2.md` | receive link, SDRAM, threads, cache, trace yes; transmit link, bank and engine no |
| Protocol models, each within five minutes | every model passes and every planted fault is caught, the longest run 149 s against 300 | `runs/release-2.1-run-2.md` | yes |
| Model-level injections flagged, per class | 110 of 110 in every class 1 to 8 and every snoop-current method, no report on five clean seeds | `runs/release-2.1-run-2.md` | yes |
| Planted faults in the new logic | four rows drawn in lines that the snoop-current request added, each caught in CI | `tests/faults/table.csv` | yes |
| CI under twenty minutes with every check and planted fault | `.ci/run` passed on a clean clone of eca7f56 in 1,168 s, with all 19 planted faults caught, beside no other run | `.ci/run` | yes |

## Known issues

1. On seeds 1 and 4 of the fifteenth full-size run the register access
   crossing from `usb_clk` to `eng_clk` goes over its bound of one
   `eng_clk` period (11.87 and 12.64 ns against 11.11). The path runs from
   the register bus's held address through the register read multiplexer,
   across the die to a trace register and back, into the engine's read data
   register. Seeds 2 and 3 give 9.69 and 10.64 ns, and the committed seed is
   3. The handshake holds the address for at least two `eng_clk` edges
   before the engine takes the read data, but the clock and reset plan bounds
   every crossing by the faster period, and no proof of a longer bound has
   been made. Registering the address on the engine side would take the
   crossing to a single register-to-register route; it was not tried.
2. Out of context the state bank (119.25 MHz) misses the 120 MHz aim on the
   message log allowance, the whole engine (106.20 MHz) on a bank's log word,
   and the transmit link (193.65 MHz) misses 200.
3. The card is over the plan's size: 50,995 LUT4, 2,980 `CCU2C` and 892
   `DPR16X4` after synthesis against about 52,000 LUTs, and 192 block RAMs
   against 150. The per-unit counts are in the fifth cells record and the
   bank log path record. Nothing was cut to fit.
4. Host writes cannot share the inbound link with one snoop in every flit,
   because a `MEM_WR` takes six data flits, which carry no message slots
   (budgets, rates). The full-rate run therefore stops host writes. A grant to
   a device request can wait up to 2,287 flit times behind forwarded lines when
   the host sends no forward limit (DR-75).
5. A thread read's log entry reaches the log within the 960 flit times of the
   specification in every run of the order and shared cases, but a flood of
   owed reads ahead of it reaches 1,176 to 1,213 flit times
   (`make log-latency-flood`, outside CI), and the owed reads ahead of a fill
   are not bounded by any rule (DR-61).
6. The deadline of a device request starts at the deadline time base as the
   engine sees it when the request takes its credit, and the request then crosses the
   composer and the transmit link before the host sees it, so a host must keep
   that outbound delay as its margin (specification, Time-outs, DR-60). No
   test sends a timed `GO` across a replay.
7. Eight host-request credits carry at most about 540 MB/s of host lines
   (DR-62).
8. The SDRAM read capture margin is derived from assumed board and device
   figures and checked in the unit test, whose device model does not drift.
   The routed lane figures of the snoop path leave out the LVDS buffers and the
   IDDRX2F and ODDRX2F cells, which nextpnr does not time, so the latency
   budget keeps its pad estimates.
9. The directed cases run in full on the engine and the cache (137 of 137
    in the release 2.1 run), but none runs through the pins, so `scenarios`
    is not run.
10. The rebuild of 12-bit flit indexes is exact while an entry is less than
    4,096 flits old. The log queue bounds that keep entries younger are derived
    and not tested at their limits, and no test shows a kept snoop entry after
    the entry of its joined grant was dropped in the same pass.
11. Several rules are checked only by simulation assertions: the
    one-outcome-per-cycle rule of the thread results, the 176-entry bound of a
    cache bank queue, a bank's take of a time-out whose `DONE` left in that
    cycle or the one before, a bank's result flag only with a valid stage W, a
    read of the cache's data array meeting its registered write, and a write
    buffer take from the wrong slot. The six-cycle slot hold of a taken
    time-out is derived and not told apart from five by any test. The write
    buffer's eight lines suffice only because a `MEM_WR`'s credit returns with
    its `CMP`.
12. The netlist cell check runs in Icarus only, which orders a race between a
    block RAM's output and the flip-flops on its clock edge the other way from
    Verilator.
13. The agent model has no cache queue, so the owed mark of a joined pass, the
    lazy fill and the victim pass's need for cache room are checked only by the
    cache and engine testbenches, and its composer follows neither the drain
    rule nor the turn rule, so answer order in the outbound flits is checked
    only by the link testbenches.
14. The runs through the pins inject on one seed and without link faults. The
    host model's injection runs never send reserved opcodes 8 to 11, so those
    class 8 violations come from `protocol_classes` and the log burst tests,
    and they never damage a line that a thread reads. `SNP_CUR` with bit 2
    clear is injected by `current_injection` only.
15. The Murphi models run outside CI only: `make model` needs Debian's
    `rumur`, and its 30 runs one after another took 12 min 39 s on a loaded
    machine, which CI cannot take beside its other stages. The message model
    runs at one line, because a two-line run was stopped undecided after
    600 s.
16. With a block RAM region for each link, nextpnr's annealer looped for over
    half an hour on some seeds (DR-71). The links' block RAMs are left free,
    and the placer put the transmit link's replay RAM far from the link on
    some seeds (5.41 ns of routing to its read address on seed 4 of the first
    release 1.1 run).
17. A host that breaks host obligation 1 by snooping a modified line again
    before the last chunk of its forwarded copy is not detected. Each early
    forwarding `SNP_CUR` queues another owed read in the bank's cache queue,
    and at one a flit the queue fills within about 12 us; its pointers then
    wrap, and every queued action of that bank is lost without an entry
    (DR-86). A class 8 entry for a forwarding snoop of a line whose owed read
    is still queued, answered without a second owed read, was not built.
18. After a forwarding `SNP_INV` and a clean victim pass, the SDRAM holds an
    older version of the line until the host writes it back, and the agent
    model reads that version there as the card does. The host model grants such a line
    only after its write-back and never reads a line that it holds in A, so
    in the closed-loop runs and the testbench only the `GO` I of a current
    read on a held line can reach that order. A `MEM_RD` and a thread fill in
    that order are held by the directed case
    `spec_obligation4_grant_after_forward_and_victim` alone. The card checks
    no `MEM_DATA` line, so the older version that such a `MEM_RD` returns is
    logged nowhere. If the line was never written to the SDRAM since the card
    reset, that `GO` I reads whatever the SDRAM held, and the model reports
    the read as one of unknown contents, which fails the run.
19. In the closed loop of the models, `SNP_CUR` at one a flit beside the
    snoop mixes of `--snoop 50` and `--snoop 100` without a forward limit takes
    grants up to 2,480 and 2,659 flit times on seed 6 (2,481 to 3,064 on seeds
    7 to 10), over the loop's limit of 2,048, with no time-out. The host's
    `SNP_CUR` ceiling fills the outbound chunks by itself, the lines that
    `SNP_DATA` forwards queue behind, and a request on a forwarded line is
    granted only after its last chunk (budgets, Line traffic beside one snoop a
    flit, DR-75). `make model-runs` runs both mixes with the host's forward
    limit of eight (worst grants 674 and 774), which the specification does not
    require of a host.
20. `current_injection` and `current_sr4_go_i_held` do not count as a miss an
    injection whose class 8 entry the bank's log allowance drops, since the
    card counts it in `VIOLATIONS[8]` and the model drops the same entry. In
    the full suite of release 2.1, `current_injection` left out 15 of the 681
    `SNP_CUR`s sent with bit 2 clear, and `current_sr4_go_i_held` 2 of its 100
    grants. Before release 2.1 both tests counted such an entry as a miss.
    `CURRENT_READS` counts a read up to 40 `eng_clk` cycles after its pass.
21. The allowance's lookahead, made after release 2.0, took the state bank to
    129.77 MHz out of context, but it was taken back with the twelfth full-size
    run (`runs/pnr-full-12.md`) and has not been tried again. A lookahead of the
    answer queue's fill flags shortened the composer's drain decision without
    changing a flit, but the transmit link then ran slower out of context on
    three of four seeds, so it was not taken (run record "Composer drain
    path"). The log latency bench runs the cache without a bank, so its
    figures, made again on b93c608, equal those of the second log latency
    record, and the two cycles that a bank's entry waits for its allowance are
    in none of them.
22. CI runs the short suite on seed 1, where it passes. It was last run on
    seeds 3 to 5 on b93c608 (`runs/tb-short-seeds.md`), where
    `current_sr2_round_robin` found only 29 or 30 of its 32 lines modified on
    seeds 4 and 5. The tests of the faults at the pins were run on seeds 1 and
    2 (`runs/pin-faults.md`).
23. After a stopped clock returns, the reset copies inside the engine, the
    thread array and the transmit link load the card reset one edge later than
    the copies that are set at once. That logic runs one cycle from its old
    state, behind an output gearing that is already held, and then takes the
    reset. No test can tell the two apart.
24. The decode hazard of a two-bit state sent across clocks (DR-91) cannot
    show in a Verilator run, which has no glitches. It is mended by a register
    on every such level that was found (the receiver's trained level, the
    SDRAM ready level and the link status bits) and checked only by reading
    the RTL.
25. The cache holds more than two host reads in the queues of one SDRAM
    device, against the specification (Victim pass and owed data), because it
    counts a read only when the read reaches its queue, seven cycles after the
    banks last saw the count. With host reads at the rate of their credits,
    `line_rate_host_reads` reaches 9 host reads in one device's queues, and the
    SDRAM ports fall to 412.0 MB/s over the worst 40 µs window of seed 2
    (design review DR-96). Counting each read with a grant before its pass holds
    two a device and keeps every window above 600 MB/s, but the reads then wait
    ahead of their passes with no bound, holding their host-request credits,
    and device requests timed out on clean traffic, log entries came later than
    their bound and passes went past the reach of the 12-bit flit indexes. Four
    such designs were tried and none was kept (run record Host read grants).
    The limit needs a decision against the log and time-out bounds first.
    `line_rate_host_reads` is a listed miss of the full suite. The testbench
    counts the host reads held in every test and prints the largest count, and
    only `line_rate_host_reads` fails on it, because 23 of the short tests go
    over two on ordinary host traffic. The SDRAMs are not preloaded in that
    test, because the harness cannot write the device models, so lines that
    no thread has written stay unchecked.
26. In the testbench one SDRAM reset in mid-traffic holds the memory for about
    34 µs (`reset_sdram_busy`), against the 70 µs that `reset_sdram` measures
    when its reset meets the SDRAMs' initialisation. `reset_sdram_host_writes`
    therefore writes `RESET` bit 3 again as soon as `STATUS` bit 3 clears, to
    hold the host's write-backs for about 70 µs. The deadline time base also
    trails `TIME` after a card reset by the flits received before the SDRAM
    ports open (9,763 on seed 1 of `deadline`).
