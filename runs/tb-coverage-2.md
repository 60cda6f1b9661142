# Line coverage of the short suite

`make tb-coverage` ran the short suite (seed 1) on the tree of commit 53dd547 with Verilator's line
coverage (`--coverage-line`) and summed the points of every file under `rtl/` with
`tb/coverage_summary.py`. The suite ended 27 passed, 1 failed (the listed `reset_card_busy`) and 1 not run,
as without coverage. Verilator counts a line point for each block of statements, so 1,526 points cover the
RTL's lines.

```
File                                                           Lines     Hit       %
rtl/cache/cache_bank_queue.sv                                     19      18    94.7
rtl/cache/cache_fifo.sv                                            6       6   100.0
rtl/cache/cache_ram.sv                                             3       3   100.0
rtl/cache/chunk_sender.sv                                         22      22   100.0
rtl/cache/device_cache.sv                                        189     188    99.5
rtl/cache/line_checker.sv                                         13      13   100.0
rtl/cache/write_buffer.sv                                         49      49   100.0
rtl/common/cdc_async_fifo.sv                                      41      41   100.0
rtl/common/cdc_bit_sync.sv                                         3       3   100.0
rtl/common/cdc_gray_count.sv                                      10      10   100.0
rtl/common/cdc_pulse_sync.sv                                       4       4   100.0
rtl/common/cdc_reset.sv                                            7       7   100.0
rtl/common/cdc_snapshot.sv                                         6       6   100.0
rtl/engine/engine_core.sv                                         40      40   100.0
rtl/engine/engine_decoder.sv                                      70      70   100.0
rtl/engine/engine_fifo.sv                                          8       8   100.0
rtl/engine/grant_merge.sv                                         10      10   100.0
rtl/engine/pulse_merge.sv                                          2       2   100.0
rtl/engine/request_encoder.sv                                      3       3   100.0
rtl/engine/state_bank.sv                                         199     191    96.0
rtl/engine/state_ram.sv                                            1       1   100.0
rtl/engine/state_ram_block.sv                                      3       3   100.0
rtl/engine/stream_merge.sv                                         9       9   100.0
rtl/engine/stream_slice.sv                                        13      13   100.0
rtl/link/link_align.sv                                            80      78    97.5
rtl/link/link_control.sv                                          16      16   100.0
rtl/link/link_credit_level.sv                                     13      13   100.0
rtl/link/link_gearing_start.sv                                     5       5   100.0
rtl/link/link_head_queue.sv                                       14      14   100.0
rtl/link/link_receive.sv                                          56      56   100.0
rtl/link/link_transmit.sv                                        116     116   100.0
rtl/sdram/sdram_arbiter.sv                                        16      16   100.0
rtl/sdram/sdram_controller.sv                                     73      71    97.3
rtl/sdram/sdram_core.sv                                           13      12    92.3
rtl/sdram/sdram_pads.sv                                            7       7   100.0
rtl/sdram/sdram_port.sv                                            4       4   100.0
rtl/threads/thread_array.sv                                       71      71   100.0
rtl/threads/thread_tracker.sv                                     88      88   100.0
rtl/top/engine_quiesce.sv                                         21      20    95.2
rtl/top/engine_registers.sv                                       37      36    97.3
rtl/top/mantelet_top.sv                                           11      11   100.0
rtl/top/reference_monitor.sv                                      27      27   100.0
rtl/top/register_bus.sv                                           56      53    94.6
rtl/top/reset_synchronizer.sv                                      3       3   100.0
rtl/top/usb_fifo.sv                                               27      26    96.3
rtl/top/violation_log.sv                                          21      21   100.0
rtl/trace/flit_trace.sv                                           10      10   100.0
rtl/trace/trace_direction.sv                                      11      11   100.0
all                                                             1526    1505    98.6
```

The target of 90% is met at 98.6%. The least covered files are the SDRAM core (12 of 13 points), the
register bus (53 of 56) and the cache bank queue (18 of 19); the points missed were not examined. The
last measurement, 92.7%, was made before the threads and the cache were built.
