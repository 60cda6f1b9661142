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
make -j4 --output-sync=target ci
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

The figures below come from the runs recorded in `runs/`, on the tree of
commit `ac3472d` unless a record names another. The link, the engine with
its eight state banks, the SDRAM controllers, the register bus and the
violation log are built. The stimulus threads, the device cache with its
pattern checker, and the traces are not built yet, so the SDRAM controllers
run with their engine-side streams idle.

| Target | Figure | Run | Met |
|---|---|---|---|
| Every clock meets timing, hold too, on the committed seed | seed 1: `eng_clk` 90.11, `rx_clk` 166.11, `tx_clk` 176.62, `sdram_clk` 162.81, `usb_clk` 133.05 MHz; 0 hold violations | `runs/pnr-full-2.md` | yes |
| ... and on at least one of three other seeds | seeds 2 to 4: `eng_clk` 89.28, 88.09, 88.79 MHz against 90 | `runs/pnr-full-2.md` | no |
| Bitstream packs | all four seeds | `runs/pnr-full-2.md` | yes |
| Snoop answered within 400 ns, pin to pin, clean traffic | worst 362.3 ns with lane skew drawn up to 24 UI, 329.8 ns with none | `runs/tb-short.md`, `runs/latency.md` | yes, as measured |
| Snoop latency budget with every wait | 389.0 ns at the 8 UI the board assumption allows, 415.5 ns at 24 UI | `doc/budgets.rst` | at 8 UI only |
| Snoops across a replay or retrain, replay time removed | up to 548.8 ns | `runs/tb-short.md` | no |
| Snoops at one a flit | 74.6 million answered a second, each checked by the agent model | `runs/tb-full.md` | yes |
| Model-level injections flagged, per class | 110 of 110 in every class 1 to 8, no report on six clean seeds | `runs/model-injection.md` | yes |
| RTL logs exactly what the model logs | 0 reports on every testbench run of the built units | `runs/tb-short.md` | yes, built units |
| Testbench line coverage | 92.7% | `runs/tb-short.md` | yes |
| Netlist smoke test | the netlist's receive link never trains | `runs/tb-short.md` | no |
| Four-state run, no unknown control output after reset | unknown `pll_reset` from the reference monitor's synchronizers | `runs/tb-short.md` | no |
| Out of context, a third faster than the clock | bank 144.3, engine 121.6, SDRAM 185.2, receive link 190.2, transmit link 187.6 MHz | `runs/ooc-*.md`, `runs/sdram-ooc.md`, `runs/latency.md` | no for both link directions |
| SDRAM efficiency at least 62.5% on mixed traffic | 84.6% to 86.3% in the unit test | `runs/sdram-test.md` | yes, unit level |
| Protocol models | three models pass, fifteen planted faults caught | `doc/protocol_models.rst` | yes |
| CI in about twenty minutes | 21 minutes from a clean build | `make ci` | near |

## Known issues

1. The stimulus threads with their trackers, the device cache with its pattern
   checker, and the two traces are not built. Their ports are tied idle, and
   a `MEM_WR` never takes its pass, because its pattern check never arrives.
   An engine reset requested behind a queued `MEM_WR` therefore never ends.
2. `eng_clk` misses 90 MHz on seeds 2, 3 and 4 (88.09 to 89.28 MHz). The
   critical path runs from the receive flit FIFO's block RAM, read without
   its output register, through the decoder into the per-bank credit
   counters. Registering it costs one `eng_clk` cycle on the snoop path.
3. Snoops whose flit or answer crosses a replay or a retrain exceed 400 ns
   after the replay time is removed (`crc_errors`, `dr11_replay_window`,
   `reset_link`, `clock_loss_retrain` in `tb/known-misses.txt`). The excess
   is not yet placed in the card or in the testbench's accounting.
4. The testbench sees the card keep 64 flits unacknowledged
   (`dr11_replay_window`, `dr12_sequence_wrap`, `refusal`). The link's own
   loopback test, which checks that no new flit leaves with 63 outstanding,
   passes, so the cause is not yet placed in the card or the testbench.
5. The snoop latency budget holds at the 8 UI of lane skew that the board
   assumption allows, with 11 ns of margin, and fails at 24 UI. Two engine
   registers on the answer path (`answer_fifo` in `state_bank.sv`, the output
   slice in `engine_core.sv`) cost 22 ns beyond the plan.
6. Neither link direction reaches 200 MHz out of context (receive 190.2,
   transmit 187.6 MHz), although both meet 150 MHz in the whole design.
7. The netlist smoke test fails: the synthesized netlist never trains its
   receive link. The cause is not traced.
8. The four-state run of the RTL as written finds `pll_reset` unknown, because
   the reference monitor's synchronizers have no initial value, which the
   specification now requires. The run with configuration values is clean.
9. The SDRAM read capture at the slow corner has 0.2 to 0.4 ns of margin
   against an assumed 0.5 ns of drift. A later capture clock phase is
   proposed in the budgets document but not built.
10. A state bank takes 2,758 LUT cells and 9 block RAMs against the plan's
    1,700 and 8, mostly for the grant-joins-snoop match and the open-request
    table. Nothing was cut to fit.
11. The directed cases in `tests/cases/` run on the C++ models only. None can
    run on the RTL yet, because each needs a preloaded state word, a thread
    or the cache.
12. The DR-1 test (answers never queue behind data or other messages) is not
    run on the RTL, because nothing yet produces data chunks or device
    requests.
13. Only the worst routed crossing of each clock pair is compared with its
    bound, not every crossing listed in the clock and reset plan.
14. The register port answers 0x01 during an engine sweep, while the clock and
    reset plan says it stays open. One of the two must change.
15. The SDRAM unit's `training_failed` and `delay_tap` outputs are not in the
    register map.
16. `make model` needs Debian's `rumur`, which CI does not install, so the
    Murphi models run outside CI only.
17. The model-level injection figures compare the agent model with the host
    model. The RTL's own flagged rate per class needs the threads and the
    cache, and has not been measured.
18. The message model runs at one line. A two-line run was stopped undecided
    after 600 s and 40.5 million states. The models leave out the untracked
    state, time-outs, `SNP_CUR`, training, link credits and data chunks as
    separate flits, as the protocol models document says.
