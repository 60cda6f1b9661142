# Log rate: no violation rate delays a snoop

The violation log took one entry every fourth `eng_clk` cycle. The decoder closed its flit port
while more than ten of its own entries waited, and a bank picked no snoop while its log output had
fewer than three free places. A run of reserved opcodes therefore held clean snoops in the receive
FIFO (`latency_log_burst`, DR-69), and a bank's logging passes or time-outs could hold its snoops
the same way.

The log now writes a whole entry of 96 bits in every cycle, and no source waits for it. Each source
keeps its entries by a rule on the indexes that they carry (specification, Log and trace): the
decoder the first entry of each flit, each bank a burst of 8 message entries and then one every 128
flit indexes, and 2 time-outs and then one every 512 counts of `TIME`, and the checker 4 and then
one every 256. An entry not kept counts in `VIOLATIONS[c]` and in `LOG_LOST`. The banks' entries
go ahead of the decoder's, whose queue is 128 deep. The kept entries take at most 90.2% of the
log's rate (Mantelet budgets, log rate). The agent model applies the same rules, so the log
still equals the model's entry for entry.

A first rule kept four entries in each block of 1,024 flit indexes. It failed `injection_pins`:
the run arms every class at once, one bank logged five entries within 500 flits, and the fifth
class 2 entry was counted lost (`VIOLATIONS[2] is 110, 109 entries of the class read`,
`LOG_LOST 1`). The allowance of a burst of eight replaced it.

```
[latency_log_burst] 32 reserved opcodes in 16 flits: clean worst 364.0 ns, 0 snoops over the bound
probe: 2000 flits, snoop in slot 0: 3491 clean snoops, worst 368.1 ns, 0 over; VIOLATIONS[8] 4000 of 4000, LOG_COUNT 256, LOG_LOST 3744
agent model: 4237 inbound flits, 4237 outbound slots, 2184 log arrivals, 0 reports
[injection_pins] PASS in 118.4 s
```

| Run | Before (`dda825d`) | After |
|---|---|---|
| `latency_log_burst`, worst clean snoop after 12 reserved opcodes | 419.8 ns | 366.5 ns |
| the same after 32 | 483.9 ns | 364.0 ns |
| the same, marked snoops | 82, up to 964.0 ns | 0 |
| probe, violation in every slot of 2,000 flits, snoop every flit, worst clean snoop | not run | 368.1 ns (slot 0 and slot 1) |
| probe, `VIOLATIONS[8]`, `LOG_COUNT`, `LOG_LOST` | not run | 4,000, 256, 3,744 |
| `tb-short` | 29 passed | 29 passed |
| `tb-full` | release 1.0: `dr1_answers_first` and the listed `latency_log_burst` failed | 33 passed; `dr1_answers_first` failed as before (383.2 ns against 369.9 ns alone, known issue 2) |
| `make cells`, LUT sites of the whole card | 60,455 (third cells record) | 64,432 |
| `make cells`, LUT sites of the eight banks | 21,056 | 24,186 |
| `make cells`, LUT sites of the log with the checker's rule | 487 | 759 |
| `make cells`, flip-flops | 41,074 | 42,989 |
| `make cells`, block RAMs | 182 | 184 (log 3, decoder queue 1 more) |

The figures after come from `make tb-full` (latency_log_burst) and a probe test that was not
committed, because the sustained-burst test of the full suite is written from the specification
separately. The probe sent `SNP_CUR` (class 8 while disabled) in one slot and a reserved opcode in
the other of every flit, through the pins with 24 UI of lane skew drawn. `make engine-test` holds
the engine's log stream for 200 cycles under 40 logging snoops and checks that every answer leaves,
and it checks the count of entries not kept by class. Planted faults in the count of the decoder's
entries not kept, in the second decision of a joined pass, in the allowance's chain and in a snoop
that waits for the log were each caught. A fault that shows a kept second entry only after its
grant was dropped was not caught, because no test joins a dropped grant with a later snoop. Faults
3 and 4 of the planted-fault table still fail `make top-test` on the rewritten log.

The growth is not small. The two allowances of each bank add 76 `CCU2C` and about 390 LUT sites
to it (the 12-bit subtractions and the allowance sums of two entries in one cycle), and the whole
card grows by 3,977 LUT sites, 6.6%, which adds to the card's excess over its plan (known issue 3).
Counting the allowances in units of 16 indexes would shorten every adder by four bits, and was
not tried.

Not checked: the bank's new stage L, the allowances and the drop counting were not placed and
routed, so their timing at 90 MHz is unknown. The decoder's queue bound of 97 entries and the bank
queue bound of 11 are derived, not reached by any test. `make model-runs` and `make ci` were not
run.
