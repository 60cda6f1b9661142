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
checkout. The stages run side by side, and the planted faults start once the
checks that they reuse have passed.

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
| `faults` | the planted faults, each of which a check must catch | yes |
| `model` | Murphi models (needs Debian's `rumur`) | no |
| `model-runs` | full injection and clean-traffic runs of the C++ models | no |
| `pnr-full`, `pnr-seeds` | full-size place and route, committed seed and three more | no |
| `link-ooc`, `link-ooc-seeds`, `engine-ooc`, `sdram-ooc`, `threads-ooc`, `cache-ooc`, `pattern-ooc`, `trace-ooc` | out-of-context timing of each unit | no |
| `tb-full`, `tb-coverage`, `tb-netlist`, `tb-xcheck` | release runs of the testbench | no |
| `release` | every run above from a clean checkout | no |

## Status

Every unit of the card is built: the link, the engine with its eight state
banks and their cache tags, the eight stimulus threads, the device cache with
its pattern checker and write buffer, the SDRAM controllers, the traces, the
register bus and the violation log. The figures below come from the runs
recorded in `runs/`, and each run record names the commit of its tree: the
testbench and CI figures come from commit 743c403 (CI passed again on
7873eba), the netlist smoke test from 7873eba, the full-size place and route
and the four-state runs from 42e3994, and the unit records from the commits
that they name.

| Target | Figure | Run | Met |
|---|---|---|---|
| Every clock meets timing, hold too, on the committed seed | placement estimate on seed 1: `eng_clk` 49.01, `rx_clk` 105.92, `tx_clk` 92.35, `sdram_clk` 115.53, `usb_clk` 72.56 MHz | `runs/pnr-full-3.md` | no |
| ... and on at least one of three other seeds | placement estimates of seeds 2 to 4: `eng_clk` 50.40 to 51.66 MHz, `tx_clk` 76.01 to 95.08 MHz | `runs/pnr-full-3.md` | no |
| Bitstream packs | packing of the synthesized card passes in CI; no routed bitstream of this tree | `runs/pnr-full-3.md` | packing only |
| About 52,000 LUTs and 150 block RAMs | 57,519 LUT4, 2,732 `CCU2C`, 1,941 `TRELLIS_DPR16X4`, 149 `DP16KD` after synthesis; 76,993 `TRELLIS_COMB` (92%) after packing | `runs/pnr-full-3.md` | no, LUTs over |
| Snoop answered within 400 ns, pin to pin, clean traffic | worst 362.3 ns over the clean snoops of every short test with lane skew drawn up to 24 UI, 375.6 ns with injected violations | `runs/tb-short.md` | yes, as measured |
| Answers never queue behind data or other messages (DR-1) | 1,451 snoops at one a flit beside host reads and writes, device requests and the eight threads: worst 361.0 ns, against 362.3 ns alone | `runs/tb-short.md` | yes |
| Snoops across a replay or retrain, replay time removed | worst 386.7 ns (`dr11_replay_window`), 362.3 ns with CRC errors both ways, 361.6 ns across a lost forwarded clock | `runs/tb-short.md` | yes |
| Snoop latency budget with every wait | 389.0 ns at the 8 UI of lane skew that the board assumption allows, 415.5 ns at 24 UI | `doc/budgets.rst` | at 8 UI only |
| Snoops at one a flit | 74.6 million answered a second, each checked by the agent model (before the threads and cache were built) | `runs/tb-full.md` | yes |
| Model-level injections flagged, per class | 110 of 110 in every class 1 to 8, no report on five clean seeds | `runs/model-injection.md` | yes |
| RTL logs exactly what the model logs | 0 agent model reports on every short test, the `injection` test with threads and host traffic included | `runs/tb-short.md` | yes, on the short runs |
| 600 MB/s of mixed line traffic | on the whole card 632.5 MB/s at the SDRAM ports with the host on 4,096 lines of its own, 593.2 MB/s with the host on the threads' lines, at 57 to 67 million snoops a second | `runs/tb-full-2.md` | no, not in every phase and not at one snoop a flit |
| Testbench line coverage at least 90% | not run on this tree (92.7% before the threads and the cache) | | not measured |
| Netlist smoke test | 2 passed, 0 failed on the whole card's netlist (commit 7873eba): 372 snoops, worst 362.3 ns, no model report, `ID` and registers read | `runs/netlist-xcheck.md` | yes |
| Four-state run, no unknown control output after reset | both runs clean, 20,000 samples each | `runs/netlist-xcheck.md` | yes |
| Out of context, a third faster than the clock | link, bank, engine, SDRAM, traces and pattern helpers met; threads 106.1 and cache 93.6 MHz against 120; transmit link 197.2 to 202.7 MHz against 200 | `runs/ooc-units-2.md`, `runs/ooc-link-3.md`, `runs/sdram-ooc.md` | no for the threads, the cache and the transmit link |
| SDRAM efficiency at least 62.5% on mixed traffic | 84.6% to 86.3% in the unit test | `runs/sdram-test.md` | yes, unit level |
| Protocol models | three models pass, every planted fault caught | `doc/protocol_models.rst` | yes |
| CI in about twenty minutes | 24 minutes (1,439 s) from a clean build of commit 743c403, stages side by side; 31 minutes (1,857 s) for commit 7873eba while the netlist run shared the machine | `.ci/run` | no |

## Known issues

1. The design is larger than the plan. Synthesis gives 57,519 LUT4 against
   about 52,000, and packing fills 92% of the logic cells. The state banks
   take about 3,500 cells each against 1,700, the threads 18,853 LUT4 against
   17,600, and the device cache with its helpers 7,415 LUT4 and 36 block RAMs
   against 4,000 and 34. Nothing was cut to fit.
2. The full-size place and route of the whole card misses every fast
   clock. With the placement regions, the static placer's strict
   legalisation did not finish in 40 minutes on any seed, and without them
   the placer's estimate is 49 to 52 MHz on `eng_clk` and 76 to 113 MHz on
   the link clocks. The placer spreads a design at 92% of the logic cells
   over the die, so the loss is distance, while every unit meets its clock
   out of context. The card must come down towards the plan's size before
   the regions can be placed again (issue 1).
3. The threads (106.1 MHz) and the device cache (93.6 MHz) meet 90 MHz out
   of context but not the third above it. The link directions meet 200 MHz
   on three seeds with 1% to 5% to spare (201.3 to 210.1 MHz), and both
   together take 7,254 LUT sites against the 6,000 of the plan.
4. The whole card carries 632.5 MB/s at the SDRAM ports with the host model
   on 4,096 lines of its own, but 593.2 MB/s with the host on the threads'
   lines, where the card also refused one undamaged flit and 19 snoops took
   624.6 ns with the replay removed. With the host on 16,384 lines, 117 clean
   snoops took more than 400 ns (worst 593.0 ns). The host model offers 57 to
   67 million snoops a second in these runs, not one a flit.
5. The netlist cell check runs in Icarus only, which orders a race between
   a block RAM's output and the flip-flops on its clock edge the other way
   from Verilator. A cell model fault of that kind (the block RAM model's
   blocking update, now fixed) therefore passed the check and showed only
   in the netlist smoke test.
6. A ``GO`` that arrives close to the 4,096-flit deadline can lose the race
   to its time-out, and a request that waits for a device-request credit
   starts its count before it leaves (DR-60). Clean traffic answers within
   441 `TIME` in the model runs, far from the limit.
7. The log latency bound of 512 flit times, which keeps the first entry's
   flit inside the frozen trace, is not enforced for thread-read entries
   when many misses queue at one SDRAM (DR-61).
8. Eight host-request credits carry at most about 540 MB/s of host lines
   (DR-62), so the 600 MB/s target relies on thread fills and write-backs.
9. The snoop latency budget holds at the 8 UI of lane skew that the board
   assumption allows, with 11 ns of margin, and fails at 24 UI.
10. The SDRAM read capture margin of at least 1.10 ns at every corner
    (against an assumed 0.5 ns of drift) is derived from assumed board and
    device figures and checked in the unit test, whose device model does
    not drift. No routed run of the card has used the new pin clock phase.
11. No routed run of this tree exists, so no hold check ran and no crossing
    was compared with its bound. The script that does it compares only the
    worst routed crossing of each clock pair, not every crossing listed in
    the clock and reset plan.
12. The directed cases in `tests/cases/` run on the C++ models only. None
    can run on the RTL through the pins, because each preloads a state word
    or places a pass.
13. The unit tests of the threads and the trace let two operator mutants
    through that change port behaviour (a `>=` made `>` in
    `thread_tracker.sv` and an `&&` made `||` in `flit_trace.sv`, found by a
    mutation run outside CI). They are not yet
    classified as equivalent or as gaps.
14. A card reset in mid-traffic stops SDRAM refresh for more than 1,875
    cycles and can cut a line between its two bursts, which the SDRAM device
    models count as violations (`reset_card_busy`, a listed miss).
15. The agent model has no cache queue, so the owed mark of a joined pass,
    the lazy fill and the victim pass's need for cache room are checked only
    by the cache and engine unit tests.
16. Line coverage was not measured on this tree.
17. CI takes 24 to 31 minutes against the aim of twenty. Synthesis of the
    whole card takes about 8 minutes and the planted faults about 13 after
    it, because each fault waits for the checks that it reuses.
18. `make model` needs Debian's `rumur`, which CI does not install, so the
    Murphi models run outside CI only. The message model runs at one line,
    because a two-line run was stopped undecided after 600 s.
