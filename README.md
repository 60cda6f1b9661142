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
in copies of the tree from the start, and only their confirmation waits for the
clean checks that caught them.

## Make targets

| Target | What it does | In CI |
|---|---|---|
| `ci` | every stage below that is marked yes | |
| `model-test`, `modeltest` | directed cases, format, order and host-obligation tests of the C++ models, short closed-loop runs | yes |
| `link-test`, `engine-test`, `engine-lint`, `sdram-test`, `top-test` | unit tests | yes |
| `threads-lint`, `threads-test`, `cache-lint`, `cache-test`, `pattern-lint`, `pattern-test`, `trace-lint`, `trace-test` | lint and unit tests of the threads, the cache and its helpers, and the traces | yes |
| `lint` | Verilator lint of the whole design | yes |
| `tb-short` | short top-level testbench | yes |
| `check-constraints` | constraint file against the interface document's pin and clock tables | yes |
| `synth`, `pack` | `synth_ecp5` of the whole design and packing for the device with the real constraint file | yes |
| `timeout-test`, `freeze-test`, `timeout-mutants`, `freeze-mutants` | the thread time-out at 4,095 and 4,096 flits after its request left, a request held for its credit, and the trace freeze, and the operator mutants that they kill | yes |
| `engine-cases` | every directed case of `tests/cases/` on the engine, the state RAM preloaded | yes |
| `faults` | the planted faults, each of which a check must catch | yes |
| `log-latency-test` | sixteen missing thread reads in one bank and the age of their log entries (fails, see the known issues) | no |
| `cells` | LUT sites, distributed and block RAM of every unit, from a synthesis that keeps the hierarchy | no |
| `model` | Murphi models (needs Debian's `rumur`) | no |
| `model-runs` | full injection and clean-traffic runs of the C++ models | no |
| `pnr-full`, `pnr-seeds` | full-size place and route with the floorplan, committed seed and three more, each with its summary | no |
| `link-ooc`, `link-ooc-seeds`, `engine-ooc`, `sdram-ooc`, `threads-ooc`, `cache-ooc`, `pattern-ooc`, `trace-ooc` | out-of-context timing of each unit | no |
| `tb-full`, `tb-coverage`, `tb-netlist`, `tb-xcheck` | release runs of the testbench | no |
| `release` | every run above that is not in CI, side by side, after CI | no |

## Building the image

You need the tools that the machine provides: yosys with `read_slang`, nextpnr-ecp5, ecppack,
Verilator and Icarus Verilog. Make `build/` a link to a scratch folder if you want the results
outside the checkout, then run:

```
make synth pack     # synthesis and packing with the real constraint file, about 10 minutes
make pnr-full       # place and route on the committed seed, with the floorplan, then the bitstream
make pnr-seeds      # the same on seeds 2 to 4, side by side
```

`make pnr-full` writes `build/flow/seed-1/mantelet.bit`, the routed netlist, nextpnr's report and
`summary.md`, which gives the Fmax of every clock, the hold check, every crossing of the clock
and reset plan against its bound, the routed lane delays and a placement picture. The target fails
when a clock, a hold check or a crossing misses, but it still writes the summary.

## Loading the card

The bitstream goes into the FPGA's configuration SRAM over JTAG. ecppack can also write the same
image as an SVF file for any JTAG player:

```
ecppack --compress --svf build/flow/seed-1/mantelet.svf build/flow/seed-1/mantelet.config
```

After configuration the card waits for the 60 MHz clock of the USB bridge, locks both PLLs,
initialises the SDRAMs, sweeps the state banks and trains the link. `STATUS` bit 0 shows the link up.

## Running the threads

Every register access is a byte sequence on the USB FIFO: `52 AH AL` reads a register and is
answered by a status byte and the 32-bit value, `57 AH AL D3 D2 D1 D0` writes one and is answered by
the status byte (`doc/interface.rst`, Register access). A typical run:

1. Read `ID` (0x0000), which gives 0x4D4E544C.
2. Write `SEED[t]`, `MIX[t]` and `LINES[t]` of each thread (0x0008, 0x0010 and 0x0018 plus the
   thread number). `MIX` bits 7:0 set the share of reads and bits 15:8 the share of reads and writes,
   out of 256. `LINES` gives the base line and the mask of the thread's window.
3. Write `CONTROL` (0x0002) bit 0 to start the threads. Bit 2 enables `SNP_CUR`.
4. Read `OPERATIONS[t]` (0x0060 plus the thread) to see the threads progress, and `SNOOPS` and
   `SNOOP_LATENCY_MAX` for the host's snoops.
5. Clear bit 0 of `CONTROL` to stop. A new start waits until every open operation has ended.

## Reading the violation log and the trace

`VIOLATIONS[c]` (0x0030 plus the class) counts each class. `LOG_COUNT` gives the entries waiting
and `LOG_LOST` those discarded while the log was full. Read `LOG_POP` three times for each entry;
the three words give the class, the thread, the opcode, the state word before the pass, the line,
the data header or tag, and the flit index or `TIME` (specification, Log and trace).

The first entry after a log clear freezes both traces, and `CONTROL` bit 1 freezes them on command.
`TRACE_STATUS` (0x0050) bit 0 shows them frozen, with the write position of each. To read an entry,
write its direction and number to `TRACE_SELECT` (0x0051), then read `TRACE_DATA` (0x0052 to 0x0056):
four words of the flit and its 16-bit status. `LOG_CLEAR` empties the log and unfreezes the traces.

## Status

Every unit of the card is built and runs in the short top-level testbench. The
figures below come from the runs recorded in `runs/`, each of which names the
commit of its tree. The figures of the whole card (short and full suites,
coverage, netlist and four-state runs, placement and routing, CI) come from the
tree of commit 53dd547. Its later commits change only documents, run records,
the release target and the list of known testbench misses. The unit records
name their own commits.

| Target | Figure | Run | Met |
|---|---|---|---|
| Every clock meets timing, hold too, on the committed seed | seed 1 with the floorplan: `eng_clk` 73.24, `rx_clk` 123.89, `tx_clk` 144.49, `sdram_clk` 145.31, `usb_clk` 91.36 MHz; hold met, 0 violations | `runs/pnr-full-5.md` | no |
| ... and on at least one of three other seeds | seeds 2 to 4: `eng_clk` 74.97 to 77.86, `rx_clk` 120.21 to 126.37, `tx_clk` 157.46 to 163.93 MHz, hold met; without regions `eng_clk` 81.70 and 84.52 MHz | `runs/pnr-full-5.md` | no |
| Every crossing of the clock and reset plan bounded in the routed delays | every listed crossing found in the routed design and within its bound on seeds 1 to 3; on seed 4 the register access from `eng_clk` to `usb_clk` takes 11.84 ns against 11.11 | `runs/pnr-full-5.md` | on three of four seeds |
| Bitstream packs | packed by `ecppack` from the routed committed seed (not committed) | `runs/pnr-full-5.md` | yes |
| At most 80% of the LUT sites after packing | 59,648 `TRELLIS_COMB` of 83,640 (71%), 932 `TRELLIS_RAMW`; 92% before this work | `runs/cells-2.md` | yes |
| About 52,000 LUTs and 150 block RAMs | 59,629 LUT sites with the hierarchy kept (LUT4, carry and distributed RAM counted as sites), 180 `DP16KD` | `runs/cells-2.md` | no, both over |
| Snoop answered within 400 ns, pin to pin, clean traffic | worst 365.7 ns over the clean snoops of every short test with lane skew drawn up to 24 UI; 384.6 ns beside the threads, host traffic and a link reset | `tb/` short suite on 53dd547 | yes, as measured |
| Answers never queue behind data or other messages (DR-1) | 1,445 snoops at one a flit beside host reads and writes, device requests and the eight threads: worst 364.2 ns, against 365.5 ns alone | short suite on 53dd547 | yes |
| Snoops across a replay or retrain, replay time removed | worst 386.7 ns (`dr11_replay_window`), 365.5 ns with CRC errors both ways, 363.9 ns across a lost forwarded clock | short suite on 53dd547 | yes |
| Snoop latency budget with every wait | 389.0 ns at the 8 UI of lane skew that the board assumption allows, 415.5 ns at 24 UI; the routed pad wires (0.05 and 0.10 ns) are inside the budget's pad terms | `doc/budgets.rst` | at 8 UI only |
| Line rate with snoops | 726.6 to 756.7 MB/s at the SDRAM ports (efficiency 74.9% to 80.2%) beside 55 to 65 million snoops a second from the host model, worst clean snoop 386.0 ns, no model report; 74.6 million snoops a second answered alone | `runs/tb-full-3.md` | yes for 600 MB/s; the host model does not offer one snoop a flit beside it |
| Model-level injections flagged, per class | 110 of 110 in every class 1 to 8, no report on five clean seeds | `runs/model-injection.md` | yes |
| RTL logs exactly what the model logs | 0 agent model reports on every short test, the `injection` test and the busy reset tests included; 120 of 120 directed cases pass on the engine | short suite, `make engine-cases` on 53dd547 | yes, on the short runs |
| Resets of every domain, alone, in mid-traffic with every unit running, and the first access after | every reset passes alone and busy except a card reset in mid-traffic, which the SDRAM device models flag | short suite on 53dd547 | no for the busy card reset |
| Testbench line coverage at least 90% | not run on this tree (92.7% before the threads and the cache) | | not measured |
| Netlist smoke test | not run on this tree (2 passed, 0 failed on 7873eba) | `runs/netlist-xcheck.md` | not run |
| Four-state run, no unknown control output after reset | not run on the whole card of this tree (clean on 42e3994) | `runs/netlist-xcheck.md` | not run |
| Out of context, a third faster than the clock | transmit link 201.9 to 207.8 MHz and receive link 201.3 to 210.1 on three seeds, SDRAM 165.5 and 175.3 against 160, bank 119.5 to 123.6 on four seeds against 120; whole engine 109.1 and 109.8, threads 102.7 to 116.1, cache 109.5 and 110.9 against 120 | `runs/ooc-link-4.md`, `runs/engine-size.md`, `runs/threads-area-1.md`, `runs/cache-queues.md` | links and SDRAM yes; engine, threads and cache no |
| SDRAM read capture margin | at least 1.10 ns against 0.5 ns of assumed drift, with the pin clock 3.472 ns after `sdram_clk` and the routed 0.600 ns from input buffer to register | `doc/budgets.rst` | yes, on assumed device and board figures |
| Protocol models | three models pass, every planted fault caught | `doc/protocol_models.rst` | yes |
| CI in about twenty minutes | CI passed in 891 s on a clean checkout of f211fbd, with nothing else running, and in 1,069 s on 53dd547 while five full-size runs shared the machine | `.ci/run` | yes |

## Known issues

1. The card does not meet `eng_clk` or the link clocks at full size. On the committed seed the routed
   `eng_clk` is 73.24 MHz against 90, `rx_clk` 123.89 and `tx_clk` 144.49
   against 150; the best seeds reach 84.52, 156.57 and 163.93 MHz. Three
   different attempts have missed closure (the card at 92% with regions and
   without, and the reduced card at 71%). What limits it now is recorded in
   the fifth full-size run record: the thread results and the array's
   `started` flag fanning out to the trackers and the cache across the die,
   the snoop-room loop between a bank and the decoder, and the single reset
   registers of the two link domains. The regions hold the transmit link
   together but let the banks and threads spread, so they cost `eng_clk`
   3 to 10 MHz against a run without them.
2. The card is over the plan's size: 59,629 LUT sites against about 52,000
   and 180 block RAMs against 150. The banks take 2,601 LUT sites each
   against 1,700 (the response queue's join logic alone about 690), the two
   links 7,254 against 6,000 (the deskew about 2,700) and the cache 5,846
   against 4,000. Nothing was cut to fit, and the fill after packing is 71%.
3. The whole engine (109.1 and 109.8 MHz), the threads (102.7 to 116.1 MHz on
   four seeds) and the cache (109.5 and 110.9 MHz) meet 90 MHz out of
   context but not the third above it. The threads' worst path is now their
   grant loop, the cache's the issue chain behind stage B, the engine's the
   banks' stage M and W logic.
4. The host model offers 55 to 65 million snoops a second beside the line
   traffic, not one a flit, so 600 MB/s and snoops at the full rate were not
   shown together. The routed lane figures of the snoop path leave out the
   LVDS buffers and the IDDRX2F and ODDRX2F cells, which nextpnr does not
   time, so the latency budget keeps its pad estimates.
5. A thread read's log entry can reach the log later than 512 flit times
   after its pass (531 with sixteen reads in one bank that each evict a dirty
   line, `make log-latency-test`, DR-61). It stays inside the 1,024-flit trace
   window in that test, but no queue depth bounds the wait.
6. The deadline of a device request starts at `TIME` as the engine sees it
   when the request takes its credit, and the request then crosses the
   composer and the transmit link before the host sees it, so a host must
   keep that outbound delay as its margin (specification, Time-outs,
   DR-60). No test sends a timed `GO` across a replay, and the event files
   of `agent-check` carry no request departures, so that tool still counts
   each request from its pass (`runs/dr60-deadline.md`).
7. Eight host-request credits carry at most about 540 MB/s of host lines
   (DR-62); each credit was out about 2.5 µs in the line-rate run.
8. A card reset in mid-traffic stops SDRAM refresh for more than 1,875
   cycles and can cut a line between its two bursts, which the SDRAM device
   models count as violations (`reset_card_busy`, a listed miss). The
   specification keeps no memory across a card reset, so no line is checked
   wrongly, but the card and the device models disagree.
9. The snoop latency budget holds at the 8 UI of lane skew that the board
   assumption allows, with 11 ns of margin, and fails at 24 UI.
10. The SDRAM read capture margin is derived from assumed board and device
    figures and checked in the unit test, whose device model does not drift.
11. The register access crossing from `eng_clk` to `usb_clk` exceeds its
    bound of 11.11 ns by about 0.5 ns in the routed runs (the read data of the
    engine's registers).
12. The directed cases run on the engine in a unit testbench, 61 of 120 in
    full and 59 in part: the engine has no line data, so data, `CMP` and
    forwarded lines are checked as the cache actions that carry them, and the
    preloads of line contents have nowhere to go.
13. The rebuild of 12-bit flit indexes is exact while an entry is less than
    4,096 flits old. With every bank's log queue full, a time-out entry could
    wait about 1,900 `TIME` counts, past the 544 that the testbench checks.
14. The one-outcome-per-cycle rule of the thread results and the 192-entry
    bound of a cache bank queue are checked only by simulation assertions,
    and the write buffer's eight lines suffice only because a `MEM_WR`'s
    credit returns with its `CMP`.
15. The netlist cell check runs in Icarus only, which orders a race between a
    block RAM's output and the flip-flops on its clock edge the other way from
    Verilator.
16. The agent model has no cache queue, so the owed mark of a joined pass,
    the lazy fill and the victim pass's need for cache room are checked only
    by the cache and engine unit tests.
17. Line coverage, the netlist smoke test and the four-state run were not
    run on this tree.
18. Violations are injected through the pins into the RTL only in the short
    suite's `injection` and `protocol_classes` tests. The run of at least 100
    injections of every class through the pins, with the RTL's log compared
    with the model's, is not built; the 110 of 110 per class are model
    against model.
19. `make model` needs Debian's `rumur`, which CI does not install, so the
    Murphi models run outside CI only. The message model runs at one line,
    because a two-line run was stopped undecided after 600 s.
