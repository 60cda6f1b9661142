# Short top-level testbench run

The short suite ran in CI's own run of `make tb-short` on a clean checkout of commit 743c403
(`mantelet_tb --suite short --seed 1`, Verilator 5.046 with `--timing`), with every unit built:
top, link, engine, SDRAM, cache, threads and traces, and both SDRAM device models on the board.
The bridge clock ran at +150 ppm with 60 ppm of wander, the USB reference at 16,668 ps, and the
lane skew was drawn up to 24 bits a lane. The self-test ended `7 passed, 0 failed`, and the suite
took 163 s and ended `22 passed, 0 failed, 1 skipped`, with `tb/known-misses.txt` empty.

## Results

| Test | Result | Figures |
|---|---|---|
| training_skew | pass | 223 snoops a draw, worst 362.3 and 359.2 ns |
| training_fillers | pass | |
| snoop_stream | pass | 3,742 snoops, worst 362.3 ns, mean 359.5 ns |
| dr1_answers_first | pass | snoops alone worst 362.3 ns; beside host reads and writes, device requests and the eight threads 1,451 snoops, worst 361.0 ns, mean 360.3 ns, no model report |
| crc_errors | pass | 1,679 snoops, 486 marked, marked worst 362.3 ns with the replay time removed |
| dr11_replay_window | pass | window 57 and 63 flits, 1,122 marked, worst 386.7 ns with the replay time removed |
| dr12_sequence_wrap | pass | window 62 flits |
| refusal | pass | window 58 flits, nothing lost |
| clock_loss_retrain | pass | 1,210 snoops, 127 marked, worst 361.6 ns with the retrain time removed |
| lane_loss_retrain | pass | 521 snoops, 74 marked, worst 361.7 ns |
| registers | pass | map version 2 |
| trace | pass | the logged flit found 12 entries back in the frozen receive trace |
| usb_reference_wander | pass | |
| reference_loss | pass | 421 snoops, worst 362.3 ns |
| protocol_classes | pass | 808 snoops with violations, worst 375.6 ns |
| log_overflow_clear | pass | |
| reset_card, reset_link, reset_engine, reset_sdram, reset_usb | pass | worst 362.3, 362.3, 369.9, 362.3 ns |
| injection | pass | threads and host traffic with injected violations, 18 log entries, each as the model predicts, 0 reports |
| scenarios | not run | every one of the 120 directed cases preloads a state word or places a pass, which the pins cannot do |

## Before and after the fixes of this round

| Test | Before | After |
|---|---|---|
| crc_errors, marked worst | 548.8 ns | 362.3 ns |
| dr11_replay_window, marked worst | 1,242.2 ns | 386.7 ns |
| reset_link, marked worst | 535.2 ns | 359.6 ns |
| clock_loss_retrain, marked worst | 456.1 ns | 361.6 ns |
| window, bench estimate (dr11, dr12, refusal) | 64, 64, 64 | 57 and 63, 62, 58 |
| listed misses | 6 | 0 |

The window of 64 was the bench's fault: it took the acknowledge that could have reached the card
as the one sent twice the wire delay earlier, which fell back a lap of numbers. The card never
holds more than 63, which the bench now checks from the card's own choices. Two card faults
raised the marked latency. A good `IDLE` naming the expected number did not end an error episode,
so the card repeated `REPLAY` every 128 flits through bring-up and one crossed the first snoops,
and a full answer queue drained one and a half answers a flit instead of two. The bench also
booked damaged copies to the wrong number and measured replayed answers to their replay copy.

Not run here: the full-length suite, line coverage and the netlist run of this tree.
