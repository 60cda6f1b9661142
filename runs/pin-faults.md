# Faults at the pins of release 2.0

Runs that drove the card of release 2.0 through its pins alone showed seven faults (design review,
DR-89 to DR-95). Each now has a test of its own in the top-level testbench, and each test was run
twice: on the RTL of 6b2c0e0 (release 2.0) with the new tests merged in, and on 079d0f5, which holds
every mend. Seven tests are in the short suite and run in CI. `line_rate_host_reads` is in the full
suite, which the release runs.

## Causes and mends

- USB requests (DR-89). The FIFO interface read whenever no answer was pending, so bytes of later
  requests sat in its buffer and a USB reset lost them. The register bus now tells the interface how
  many bytes of the current request it still wants, and the interface strobes for no more. The USB
  reset is asserted from the edge after the answer's last byte.
- `SNOOP_LATENCY_MAX` after a card reset (DR-90). The transmit link's flit choice kept its last value
  through the reset and the latency flags had none. Both are now cleared by the reset.
- Fillers after a lost forwarded clock (DR-91). The filler followed the stopped receiver's stale
  trained level, and that level left `rx_clk` as a decode of two state bits. The filler now waits for
  the same freshness as `RESUME`, and the trained level leaves `rx_clk` from a register. The same
  decode hazard was mended on the SDRAM ready level that crosses into `usb_clk`.
- Host reads at their credit rate (DR-92). A chunk-bound line held its device's return register
  until the chunk sender took it, which stopped thread fills. Such lines now move into a park of two
  lines per device, and at most two host reads per device wait in the banks.
- Lost reference (DR-93). Each domain took the card reset through registers of its own clock, which
  had stopped. The reset is now set at once in every domain (synchronizers, unit copies, the link
  reset handshakes, the gearing start and the USB strobes) and released through the domain's
  flip-flops. The copies inside the engine, the thread array and the transmit link still load the
  reset synchronously, one edge later, behind a gearing that is already held.
- Card reset without the forwarded clock (DR-94). The receive-side crossing registers kept their
  values while the engine side was reset. They are now cleared at once and start at zero, and the
  engine-side credit count and clock watch follow their inputs through the reset.
- SDRAM reset with host writes (DR-95). Time-outs now count in a deadline time base that stops while
  the SDRAM ports are closed (run record Deadline time base across an SDRAM reset).

## Before and after, seed 1

| Test | 6b2c0e0 | 079d0f5 |
|---|---|---|
| `usb_queued_requests` | FAIL, 20 problems: `RD#` low 1 cycle after the last byte of `52 00 00`, with 0 of its 5 answer bytes written | PASS |
| `reset_card_latency_data` | FAIL: after card reset 2, `SNOOPS` 0 and `SNOOP_LATENCY_MAX` 50,801 | PASS |
| `reset_card_latency_invalidate` | FAIL: after card reset 1, `SNOOPS` 0 and `SNOOP_LATENCY_MAX` 50,502 | PASS |
| `clock_loss_fillers` | FAIL: 0x66 fillers 59 ns before the clock returned, with none of the bridge's markers in | PASS |
| `reference_loss_silence` | FAIL: 4 sequenced flits of the old link after CLKOUT returned | PASS |
| `card_reset_without_clock` | FAIL: `LINK_RESETS` 0x10000001 with the forwarded clock still stopped, then time-outs in the credit hold | PASS |
| `reset_sdram_host_writes` | FAIL: `VIOLATIONS[6]` 8 on clean traffic across the SDRAM resets | PASS |
| `line_rate_host_reads` (full suite) | FAIL: 378.9 MB/s beside 4.34 million host reads a second | PASS, 627.2 MB/s beside 3.96 million host reads a second |

On seed 2 every test passed on 079d0f5 as well, and `line_rate_host_reads` gave 611.8 MB/s. The
other seeds of the new tests were run while they were written, not in this record.

## Notes

- In the testbench one SDRAM reset in mid-traffic holds the SDRAMs for about 33 µs, so
  `reset_sdram_host_writes` writes `RESET` bit 3 again as soon as `STATUS` bit 3 clears, three times
  over, with the longest grant at 77.2 µs after the first reset.
- `line_rate_host_reads` starts from SDRAMs that the bench has not preloaded, because the harness
  cannot write the device models. Lines that no thread has written stay untracked and unchecked. The
  commands at the pins are the same either way.
- `current_injection` now leaves out a disabled `SNP_CUR` whose entry the keep rules dropped, as the
  model drops it too, and `current_sr1_sources` runs on until both sources have been read. The USB
  mend lengthens register accesses, which moved both tests past the limits of their short runs.
