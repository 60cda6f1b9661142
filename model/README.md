# Mantelet C++ models

The C++ models stand beside the RTL as its reference. The agent model is
bit-exact: given the seeds, the accepted inbound flits and the orders that the
specification leaves free, it computes every answer, outbound message, data
line, state word and log entry, and reports each difference from what the RTL
did. The host model plays the host and the bridge. It drives snoops and host
memory traffic, answers device requests, keeps every host obligation unless it
is told to break one, and injects violations and link faults at the flit level.
Both are plain C++17 with the standard library only, built with `g++ -O2`.

| Folder | Content |
|---|---|
| `model/common` | flit, message, chunk, CRC, pattern, thread generator, state word and log entry formats (`mantelet.hpp`) |
| `model/agent` | the agent model (`agent_model.hpp`) and the self-scheduling device used in model-level runs (`agent_device.hpp`) |
| `model/host` | the flit-level link layer (`link.hpp`) and the host model (`host_model.hpp`) |
| `model/tools` | the directed case runner, the event-file checker and the closed-loop runs |

The names in `mantelet.hpp` follow the shared SystemVerilog package
(`OP_SNP_DATA`, `V_STALE_DATA`, `DEV_M`, `HOST_A` and so on). A flit is an
`unsigned __int128` (`u128`) with bit 127 as its most significant bit, and a
flit body is bits 111:16 of the flit, held in the low 96 bits of a `u128`.

## Building and running

| Target | What it does |
|---|---|
| `make cmodel` | builds the tools in `build/cmodel/` |
| `make model-test` | runs every directed case in `tests/cases/` and three short closed-loop runs, the third with the snoop-current request (CI), about 1.8 s after the build |
| `make model-runs` | runs the full injection and clean-traffic runs (outside CI), logs in `build/cmodel/runs/` |

## Using the agent model from a testbench

You create one `mantelet::AgentModel`, configure it, and then feed it what you
see, in time order. Every call is cheap and never blocks. Differences collect in
`reports()`. Call `finish()` once the design has drained, then `clean()` tells
you whether the run passed.

```cpp
#include "model/agent/agent_model.hpp"
using namespace mantelet;

AgentModel model;                        // state after a card reset
model.set_threads(settings);             // SEED, MIX and LINES of all eight threads
model.start_threads();                   // CONTROL bit 0 set: the generators load
...
model.flit(rx);                          // each word of the accepted flit stream
model.pass(p);                           // each bank pass, in M-stage order
model.message(slot);                     // each outbound message slot (answers included)
model.chunk(body);                       // each outbound data chunk body
model.log_arrival(entry);                // each entry reaching the log's write port
model.log_popped(entry);                 // each entry read through LOG_POP
...
model.finish();
for (auto& r : model.reports()) printf("%llu: %s\n", (unsigned long long)r.event, r.text.c_str());
```

### Calls

| Call | When you make it |
|---|---|
| `card_reset()` | at a card reset. The constructor does the same. |
| `set_threads(settings, scripted_mask)` | before `start_threads`. A thread in `scripted_mask` has no generator and takes its operations from the passes (directed cases only). `ThreadSettings::current_limit` is `MIX` bits 23:16, and zero gives the operations of release 1.0. |
| `start_threads()` / `stop_threads()` | when CONTROL bit 0 rises or falls. Starting reloads the generators and numbers operations from 0 again. |
| `preload_word(line, word)` | model only. Sets a state word and writes the line's pattern with writer 8 into the model's copy of the SDRAM. No set holds the line afterwards. |
| `preload_line(line, data)` | model only. Writes the line into the model's copy of the SDRAM, without changing its word. |
| `engine_sweep()` | when the engine reset sweeps the banks |
| `set_snp_cur_enable(enable)` | when CONTROL bit 2 changes and the flit at which the decoder takes the change is not known. It applies to the flits fed after the call. The bit is clear after a card reset. |
| `snoop_current_switch(index, enable)` | each change of CONTROL bit 2 as `SNOOP_CURRENT_SWITCH` records it: the value applies from the accepted flit `index` on. Call it before that flit is fed. |
| `flit(RxFlit)` | each word moving on the accepted flit stream (`type`, `body`, `index`, and `time`, the flit's arrival: the good flits received before it) |
| `set_request_times(known)` | once, when you can also call `request_sent`. With it, a request counts from the time it leaves and a late response is stray (specification, Time-outs). Without it, a request counts from its pass and no response is late. |
| `request_sent(tag, time)` | each `RD_SHARED`, `RD_OWN`, `FLIP_REQ` and `RD_CUR` as it takes its device-request credit, with `TIME` in that cycle |
| `inbound_time(time)` | the inbound time base `TIME` whenever it changes, or at least before each pass that carries it. Without it the model cannot check that a pass's `TIME` is not ahead, nor report a time-out that never came, and it predicts `TIME` 0 for a checker entry of a read that a `GO` completes. |
| `pass(Pass)` | each bank pass, when it reaches stage M |
| `answer(opcode, line)` | an answer taken from the answer stream, if you watch that stream instead of the slots |
| `message(Message)` | each non-empty outbound slot of each new sequenced flit. Answers (opcodes 1 to 5 and 12) are split off by opcode. |
| `chunk(body)` | each outbound data chunk of each new sequenced flit |
| `log_arrival(LogEntry)` | each entry that reaches the log's write port, stored or discarded because the log is full |
| `log_pop()` or `log_popped(LogEntry)` | each entry popped, without or with its content |
| `log_clear()` | a write of LOG_CLEAR bit 0 |
| `check_word(line, word)` | compares an 18-bit state word with the model's, at a quiet point |
| `check_register(address, value)` | compares `VIOLATIONS[c]`, `LOG_COUNT`, `LOG_LOST`, `SNOOP_CURRENT_SWITCH`, `CURRENT_FORWARDS` or `CURRENT_READS` |
| `set_current_source(source)` | model only, planted faults for the case runner: `CurrentSource::memory` sends every current read of `DEV` I to the SDRAM, `CurrentSource::device_hit` reads the set for every device-bias current read |
| `finish()` | at the end of a run, after the design has drained |

Feed replayed outbound flits only once. The host model's bridge receiver does
this for you: it calls its `on_message` and `on_chunk` hooks once for every
outbound sequenced flit that it accepts.

### Passes

A `Pass` names the bank and the operation that the bank took. You read these
from the bank pipeline at stage M, where the RTL applies the operation.

| `kind` | Fields | Meaning |
|---|---|---|
| `message` | `bank`, `index`, `slot` | the inbound message in slot `slot` of the flit with `INDEX` `index` |
| `data` | `bank`, `index` | accepted without effect (see below) |
| `operation` | `bank`, `thread`, `slot`, `index` | a presentation of the operation that holds tracker slot `slot` of `thread`. `index` is `TIME` at this pass, the value that a log entry of the pass carries. |
| `timeout` | `bank`, `thread`, `slot`, `index` | the tracker time-out of that slot's request |
| `victim` | `bank`, `line` | the victim pass on `line`, the line that the set held |

Reserved opcodes (8 to 15) and stray data chunks take no bank pass, because
the decoder logs them itself. You need not feed a pass for them. A `message`
pass that names a reserved opcode, and every `data` pass, are accepted without
effect, so that a testbench written for the earlier interface still runs.

A pass of arbiter rule 1 that applies a response and then a snoop is fed as two
passes, the response first. Set `check_operation`, `op` and `line` in an
operation pass to have the model compare them with the operation it expects.

Passes of one cycle may come in any bank order. Passes of different cycles must
come in cycle order, and a flit must be fed before any pass of its messages.
Observations may lag their passes by any number of calls. They are matched as
soon as the model has predicted them, and whatever is still unmatched at
`finish()` is reported.

### Order checks

Each bank's sequence of passes must interleave its sources' own orders. A pass
that breaks one of these rules is reported as an illegal order, and the model
then applies it as observed so that one fault gives one report.

* The snoops of a bank pass in arrival order.
* The responses (`GO`, `GO_FLIP`) of a bank pass in arrival order, except that a
  response that arrived before the oldest waiting snoop of the bank, on that
  snoop's line, may pass ahead of older responses (arbiter rule 1).
* A snoop passes only after every response on its line that arrived before it
  (slot 0 of a flit arrives before slot 1).
* The host requests of a bank pass in arrival order, and a `MEM_WR` passes only
  after its sixth chunk has been fed.
* A thread's operation is presented only after the operation 32 places earlier
  has completed, for it and for every operation issued before it.
* The first presentations of one thread's operations at one bank are in issue
  order, and a thread's operations on one line take effect in issue order.
* A thread presents a new operation only after its earlier operations on the
  same line have completed, and only while the threads run. Operations that
  were answered with RETRY are presented again after a stop as well.
* A time-out passes only once its request has left and `TIME` has advanced by
  4,096 since its start, and never ahead of a response of its request whose
  flit arrived before the deadline, whether that response waits in its bank's
  queue or arrives later. A victim pass passes only after the miss that
  scheduled it. A victim pass
  that finds its set pinned by an open request is reported, and so is a `GO` or
  time-out of a `RD_SHARED` or `RD_OWN` whose set holds another line.
* The `TIME` of operation and time-out passes never decreases within a bank
  and never exceeds the last `inbound_time`.
* At `finish()`, a request still open 512 past its due `TIME` is reported as a
  time-out that never came.

Answers are compared in pass order per bank, device requests (`RD_SHARED`,
`RD_OWN`, `FLIP_REQ`, `BIAS_HOST`, `RD_CUR`) likewise, and completions (`MEM_DATA`, `CMP`)
in any order. Outbound data lines are matched to their `MEM_DATA` or forwarding
answer by address, in order per address. A forwarded line must carry the
version that the line's word held at the snoop's pass, which is what a cache
that runs each set's accesses in pass order sends, and its contents are then
compared word for word. Log entries are compared against ten sources: the eight
banks, each in its own pass order, the pattern checker for thread reads, and
the decoder in flit order. The model predicts the decoder's entries from the
accepted flit stream when `flit()` is called. An entry of thread 8 with opcode
0 or 8 to 15 belongs to the decoder, class 4 or 5 of threads 0 to 7 to the
checker, and every other entry to the bank of its line. Every arrival must be
the oldest waiting entry of its source.

Each source keeps its entries by the keep rules of the specification (Log and
trace), which the model applies itself as it predicts them: the decoder keeps
the first entry of each flit, and each bank (message entries and time-outs
apart) and the checker keep a burst of entries and then one for every so many
indexes (`Allowance`, with the constants of `mantelet.hpp`). An
entry that its source does not keep is never expected at the log. It counts
in `VIOLATIONS[c]` and in `LOG_LOST` at once. `on_log` is called only for
kept entries, and `counters().log_dropped` counts the others.

### Event files

The tool `build/cmodel/agent-check FILE` runs the same model on a text file, so
a testbench in any language can dump its observations. One event goes on a
line, `#` starts a comment, and numbers are decimal unless written with `0x`.
Bodies and slots are hexadecimal without a prefix.

```
thread <t> seed=<n> mix=<read_limit>,<write_limit>[,<current_limit>] lines=<base>,<mask>
start | stop | sweep | reset
snp_cur 0|1
snp_cur_switch <index> 0|1
preload <line> <word>
flit <index> MSG|DATA <body, 24 hex digits>
time <TIME>
pass <bank> message <index> <slot>
pass <bank> data <index>
pass <bank> op <thread> <slot> <index>
pass <bank> timeout <thread> <slot> <index>
pass <bank> victim <line>
slot <12 hex digits>
answer <opcode> <line>
chunk <24 hex digits>
log <word0> <word1> <word2>
pop [<word0> <word1> <word2>]
clear
word <line> <word>
register <address> <value>
finish
```

The file format has no arrival times and no request departures, so
`agent-check` counts each request from its pass and treats no response as
late. `build/cmodel/model-loop --events FILE` writes such a file from a
closed-loop run, which you can use as an example. The tool prints each report with the line
number of the event that raised it,
prints `agent-check: PASS` or `agent-check: FAIL (<n> reports)` and exits with 1
on any report or any line that it cannot parse.

## Behaviour that the specification leaves open

The model makes these choices. Where the RTL does otherwise, one of the two is
changed and the specification is given the rule.

| Point | Model behaviour |
|---|---|
| Thread generator | The generator steps once before each operation, so operation 0 uses the state after one step. |
| Untracked lines | `HOST` U stays U under every message and operation except a thread write that takes effect (`HOST` I) and a `MEM_WR` whose data is not corrupt (the stated state after). The data of an untracked line is unknown after a card reset, so nothing may establish it but a full-line write. |
| `MEM_RD` intent | Intent S never lowers `HOST` A, because the host reads with intent S after `SNP_INV`. Intent A is class 8 and otherwise acts as S. Code 3 is logged as class 8 and read as I. |
| `MEM_WR` state after | Codes I, S and A are accepted. Code 3 is logged as class 8 and taken as I. |
| `MEM_WR` pass | The pass waits for the sixth chunk, so the bank decides classes 2, 3, 4, 5 and 8 together and logs the one entry. |
| `GO` state | `GO` I grants only `RD_CUR`, and `GO` S or E never does. A `GO` of another kind, or of state 3, is class 6. `GO` S or I while `HOST` is A is class 8 when it matches its request. `GO` E may grant `RD_SHARED`. |
| Non-matching response | A `GO` or `GO_FLIP` that matches no open request changes nothing, whichever class it logs (class 2 or 3 can come first). |
| Reserved opcodes | The decoder logs inbound opcodes 8 to 15 as class 8 on every line (thread 8, the opcode, the line, detail 0, the flit index, zero word). They take no bank pass and no credit, and the word is unchanged. Of two in one flit only the entry of slot 0 is kept. |
| `SNP_CUR` | Classes 1 and 3 are checked first on a tracked line. Otherwise class 8 is logged while CONTROL bit 2 was clear at the snoop's flit, on an untracked line too, and nothing while it was set. An enabled `SNP_CUR` of `DEV` M answers `RSP_CUR_FWD_M` and forwards the line as its pass saw it, whichever class it logged, and every other `SNP_CUR` answers `RSP_CUR`. The word is unchanged. |
| CONTROL bit 2 | The decoder samples the bit for each accepted flit, data flits included, and each `SNP_CUR` carries the value of its own flit to its pass. `SNOOP_CURRENT_SWITCH` holds the index of the first flit that carried the last new value. |
| Current read | `DEV` S, E or M is a hit that reads the cache. With `DEV` I the deciding pass (the thread pass in device bias, the `GO` I pass in host bias) reads the cache when the set's tag holds the line with its data loaded and the SDRAM otherwise. Data is loaded by a thread read or write that takes effect or its `GO`, by a `MEM_WR` of the line that the tag holds, and by a `MEM_RD` or an owed read that finds the tag on the line without its data, and a victim pass unloads it. A current read tests `BUSY` only, changes no tag bit, and completes its operation with a pattern check against `VER` of the deciding pass. `CURRENT_READS` counts the reads that took effect since the threads last started. |
| Line source | The model keeps the cache's copy of each set (loaded, dirty, the line held and its data) apart from the bank's tag, and the SDRAM's copy of each line, and each read takes the copy that the card reads at its place in the bank's pass order. A thread read or its `GO` reads the set, which it first fills from the SDRAM when the set lacks the line's data. A `MEM_RD` reads the set when the tag holds the line and the set has its data, fills the set when the tag holds the line without its data, and reads the SDRAM otherwise. An owed read reads the set and fills it first when it was never loaded, which only a preloaded word can give. A thread write and a `MEM_WR` into the set make it dirty, and a `MEM_WR` outside the set, a victim pass of a dirty set and the engine sweep write the SDRAM. A forwarding `SNP_INV` cleans the set without a write-back. After its victim pass and before the host's write-back the SDRAM therefore holds the older version, and a `MEM_RD`, a thread read granted without the write-back and a current read all return it, the two reads with class 4. Each copy has its own known bit, and a tracked read of a copy that the model never saw written is reported, because the card then returns whatever the SDRAM held. The model keeps no set for a preloaded word, so a current read that hits one takes the SDRAM's copy, which is what the set that `make engine-cache-cases` places there holds. It reports where a current read was taken from (`PassOutput::current_reads`), so a wrong source in a design shows as that choice and not as stale data in the model. |
| Stray data | The decoder logs every chunk that it does not take (class 8, thread 8, opcode 0, detail 0, the chunk's flit index, zero word). Chunk 0 names the line in its header, and any other chunk names line 0. A line that no `MEM_WR` announced therefore gives six entries. A stray chunk leaves a line in progress going, and chunk 0 of an announced line starts that line even over one in progress. |
| Thread read data | Class 4 or 5 on a thread read is logged by the pattern checker with the thread, opcode 0, the word before the pass at which the read took effect (an operation pass or the `GO` pass), the header bits 31:16 and `TIME` at that pass. The entry changes no word, because the data arrives after the pass. |
| Cache tags | Each set's tag holds valid, the held line, pinned, kept, waiting and the waiting line. A thread read or write, after the `BUSY` test, is presented again on a waiting set and on a set kept for another line, takes an invalid set and takes effect, takes effect on the held line, and otherwise changes no word and is presented again. A miss on a set that is neither pinned nor kept marks it waiting and schedules a victim pass on the held line. A pass that sends `RD_SHARED` or `RD_OWN` pins the set until the `GO` or time-out pass of that request. A flip never looks at the tags. The victim pass sets `DEV` I and gives the set to the waiting line. A card reset or the sweep clears every tag and every pending victim pass. |
| Waiting set | A waiting set turns back every read and write, the held line's too, because a held-line pass that sent `RD_SHARED` or `RD_OWN` would pin the set under its queued victim pass, and the `GO` would then find another line there. `set_waiting_rule()` can narrow the rule to held-line passes that would send a request (`WaitingRule::requests`), or lift it for the held line (`WaitingRule::other_lines`, a planted fault). |
| Set kept after a victim pass | The victim pass marks the set kept for the waiting line. A read or write of that line that takes effect clears the mark, and one turned back by `BUSY` leaves it. A read or write of another line on a kept set is presented again and schedules nothing. Without the mark two lines of one set evicted each other before either operation took effect, and the closed-loop runs stopped draining. |
| Line contents | A forwarded line is the line as it was at the snoop's pass, read from its set. |
| Tracker slots | A slot is freed at the pass of the response or of the time-out, whichever comes first. An operation is presented only after the slot's previous operation completed. |
| `BIAS_HOST` and answers | Tag and state are zero in answers and `BIAS_HOST`. |
| Data chunks | Chunk k (1 to 5) carries line bits 88k+71 down to 88k-16. The bit formulas in the chunk table of the specification are one chunk off and would leave bits 511:424 uncarried. |
| Thread presentations | The first presentations of one thread's operations at one bank come in issue order. |
| Sweep | The engine sweep clears every cache tag and every pending victim pass. |

## Directed cases

`run-cases` and the strict checker `build/modeltest/case-check` run the cases
in `tests/cases/`. Besides the events of the case format, a case can hold these
lines.

| Line | Meaning |
|---|---|
| `snp_cur enable`, `snp_cur disable` `[at=<index>]` | sets or clears CONTROL bit 2 from the next flit, or from flit `index`, through `snoop_current_switch`. A case starts with the bit clear. |
| `op <t> current line=<n>` | a current read of thread t |
| `stall bank=<b>`, `resume bank=<b>` | holds the message passes of bank b, as behind passes already in its pipeline, and lets them pass at `resume` |
| `expect current line=<n> source=cache\|memory [hit=0\|1] [version=<v>] [thread=<t>]` | the next current read that took effect, where it read the line and the `VER` that its deciding pass saw |
| `expect register <address> value=<n>` | the model's value of a register that `check_register` knows |
| `victim line=<n>` | the victim pass on line n, which a miss must have scheduled, takes its pass now |
| `credit` | the host returns one device-request credit. The card starts with sixteen, and device requests leave in pass order while it holds one, each with its start at the current `TIME`. |
| `expect answer <RSP_*_FWD_M> line=<n> version=<v> writer=<w>` | as the answer without the two keys, and the forwarded line must be the pattern of that version and writer |
| `contents <line> version=<n> writer=<n> [corrupt=<word>]` | model only. The SDRAM holds this pattern, so the next read that takes the line from the SDRAM returns it, and the word is unchanged. |

An `expect log` line compares the class, line, thread and opcode, and the
state word (`DEV/HOST/BIAS/BUSY/VER`), detail and index when they are given.
`run-cases --current-from-memory` and `run-cases --current-device-hit` run the
cases against the two planted current-read faults. The first fails
`murphi_current_from_dev.scn`, the second `murphi_current_device_hit.scn` and
`review_snpcur_1_victim_then_current.scn`.

`make engine-cases` writes every case as engine commands and runs it on the
engine alone. The engine has no line data, so a forwarded line is checked as
its owed read, a current read as the bank's current-read action (line, thread,
`DEV` and version, without the source that the cache chooses), and
`CURRENT_READS` as the number of those actions. A held bank is held by forcing
its pass hold in the testbench.

In `make engine-cache-cases`, a preloaded word with `DEV` S, E or M is also placed in
its set (the bank's tag and the cache's copy of the set, loaded and clean)
where no other line of that set appears in the case. The models keep no set
for a preloaded word, so a hit there would otherwise read a set that the
preload left empty.

A case that has no `victim` line runs each victim pass ahead of the next `op`
or `timeout` of its bank, after every message that reaches the bank before it,
which is the arbiter's order. A case with a `victim` line places every victim
pass itself, and any left over run at the end. `TIME` at a pass is the number
of flits fed before it, so a `GO` in flit k arrives at `TIME` k and passes at
`TIME` k + 1.

On the RTL, `make engine-cache-cases` runs every case on the engine with the
device cache and a memory behind it. That testbench links this model and feeds
it through the calls above, with the passes read at stage M, so the RTL is
compared with the model on every case as well as with the case's own
expectations.

## Host model

`mantelet::HostModel` acts as the host and the bridge. Each flit time you call
`transmit()` for the next inbound flit and `receive()` with the outbound flit
captured in that flit time. A `WireFlit` carries the 128 bits and a `clock` flag
that is false while the forwarded clock is stopped. Lane damage is already
applied to the bits.

| Call | Meaning |
|---|---|
| `HostModel(settings)` | seeds the host's own choices and sets the lines that it works on (`HostSettings`: `seed`, `line_base`, `line_count`, `start_percent`, `hold_flits`, `snoop_percent`, `snoop_every_flit`, `writes`, `forward_limit`, `current_percent`) |
| `transmit()` | the inbound flit for this flit time |
| `receive(flit)` | the outbound flit seen in this flit time |
| `inject(class_code)` | arms one violation of the class at the next opportunity |
| `inject_current(method, count)` | arms violations of the snoop-current request (`CurrentMethod`, table below) |
| `inject_link(fault, flits, lane)` | starts a link fault |
| `on_switch` | hook called with each change of CONTROL bit 2 that the host makes, as the flit index from which it applies and the value. Feed it to `snoop_current_switch` of every agent model. |
| `set_traffic(on)` | stops or restarts new host transactions |
| `set_writes(on)` | stops or restarts host writes: lines held in A are written back at once, and no line is taken in A again |
| `writing()` | a host write is open or still owed by a line held in A |
| `idle()` | no host transaction or device request is open |
| `injections()` | the list of what was injected: class, method, line, flit index, tag, thread |
| `on_message`, `on_chunk` | hooks called once for each outbound slot and chunk accepted |
| `errors()` | what the host found wrong: an answer, completion or line that it did not expect, or a corrupt line of a tracked line |
| `score(injections, log)` | matches injections with log entries and returns, per class, injected, flagged and missed, and the entries that match no injection |

The host keeps every obligation. It works only on host-bias lines that it knows
are idle, writes a line only after it has read it, serves a device request only
when it has no transaction open on the line, writes the line back before a
grant if it holds it in A, and closes a line to new work until its `GO` has
left. It keeps at most eight reads open and at most six snoops and requests
queued, because read data would otherwise queue behind messages for thousands
of flits and the device's requests would time out. After a card reset every
line is untracked, so the host first establishes each line of its window with
`SNP_INV`, `MEM_RD` S and `MEM_WR`, and injects only on lines that it has
established itself.

With `snoop_percent` at 100 the host adds a `SNP_DATA` that reads nothing in
flit times in which it can, on a random host-bias line of its window that is
idle. With `snoop_every_flit` it tries up to 64 lines a flit time and keeps
up to three such snoops waiting, so that every message flit carries a snoop
even when a device request takes one back. Its data flits still carry none.
With `writes` false (or after `set_writes(false)`) it never sends `MEM_WR`:
it shares lines with `SNP_DATA` and `MEM_RD` S and reads them uncached, so
every inbound flit is a message flit with a snoop. `forward_limit` bounds the
snoops open on lines that the device may hold modified, which the host knows
as the lines that it granted E or saw return from device bias since their last
snoop. Each such snoop can bring a forwarded line, and without the bound the
forwarded lines queue on the outbound link for longer than a device request can
wait for its grant (budgets, Line traffic beside one snoop a flit). `stats()`
counts the message flits, the data flits and the flits that carried a snoop.

With `current_percent` above zero, CONTROL bit 2 is set from flit 0 and the
host sends `SNP_CUR` to idle host-bias lines that it does not hold in A, with
that chance in each flit time, beside its other snoops and at most one snoop
in a flit. An answer `RSP_CUR` ends the snoop. After `RSP_CUR_FWD_M` the line
stays closed until its sixth chunk has arrived (host obligation 1), and the
host's own state is unchanged. A `SNP_CUR` counts against `forward_limit` like
any other snoop. The host keeps the forwarded lines within the
ceiling of one line every 12 flits: it earns one twelfth of a line each flit
time, up to eight lines, and each open `SNP_CUR` holds one line of that until
its answer shows whether it forwards. At most 8 + T / 12 lines are then
forwarded in any T flit times. That ceiling is all that the outbound link
carries beside one answer a flit, so a run that adds `SNP_DATA` on the
threads' lines needs `forward_limit` as well (budgets, Line traffic beside one
snoop a flit). The host serves `RD_CUR` like any device
request: a line that it holds in A is written back and its `CMP` awaited, and
`GO` I follows, leaving its state as it was. With `current_percent` zero the
host draws exactly the random numbers of release 1.0.

The flit index that the host records for an injection is the index that the
accepted flit stream will carry, because every new sequenced flit is accepted
exactly once and in order.

### Link layer

The bridge side keeps its own 6-bit sequence number, a replay buffer of up to
63 flits, the expected number of its receiver and the device-request credits.
It sends a `REPLAY` ahead of every other flit on the first drop of an episode
and again after 128 flit times without the expected flit, answers a `REPLAY` for
a number in its window by sending again from that number, and removes
acknowledged flits. The same `LinkEndpoint` class is the device side in the
closed-loop runs.

Outside an episode, a good sequenced flit with another number than the
expected one is dropped without a new `REPLAY`, and a flit time without the
forwarded clock counts as a bad flit. Every loss shows as a bad CRC or a
missing flit, so such a flit is a duplicate. With the literal rule of the
specification (every drop starts an episode), a `REPLAY` or `RESUME` that
arrives after the receiver has already recovered makes the transmitter resend
flits that were accepted, each duplicate starts a new episode, and the link
never settles: two endpoints exchanging 300 flits with a 4-flit wire delay sent
every flit twice for as long as traffic lasted. The `RESUME` exchange after
every training produces such a late request. After a link reset both sides send training flits (a 0x1E
marker flit and seven fillers per block of eight) until four blocks in a row
were seen, switch their fillers from 0x5A to 0x66, and exchange `RESUME`. The
credits of the first training (16 response and 8 host-request credits toward the
device, 16 device-request credits toward the host) are implied and never sent.

| Fault | How it is made |
|---|---|
| CRC error inbound | one bit of a sent flit is flipped after its CRC is computed |
| CRC error outbound | one bit of a received flit is flipped before its CRC is checked |
| Lost lane | the byte of one lane is replaced by its complement for the given number of flits |
| Lost forwarded clock | `clock` is false for the given number of flit times and the flit times carry no data |

### Injection methods

The host chooses every injection from what it knows itself, so each one is
definite: it can name the class that the agent must log.

| Class | Method |
|---|---|
| 1 `SNOOP_STATE` | `SNP_INV` on a host-bias line that the host tracks and holds in A. The host stays in A. |
| 2 `BOTH_MODIFIED` | `GO` E to a device request on a line that the host holds in A, without the write-back. The host drops its copy. |
| 3 `BIAS_CACHED` | `GO_FLIP` to a `FLIP_REQ` on a line that the host holds in A, without the write-back. The host drops its copy. |
| 4 `STALE_DATA` | `MEM_WR` on a tracked line held in A, with a version two above the one received |
| 5 `CORRUPT_DATA` | `MEM_WR` on a tracked line held in A with one payload bit flipped. The host then treats the line as untracked. |
| 6 `STRAY_RESPONSE` | `GO` S carrying the tag of a device request that the host is serving, but another line |
| 7 `TIMEOUT` | a device request that the host never answers |
| 8 `HOST_PROTOCOL` | a reserved opcode (12 to 15) on any line, a line of data chunks that no `MEM_WR` announced on a tracked line, or `GO` S to an `RD_SHARED` on a line held in A |

The snoop-current violations are armed with `inject_current` and each has
its own method name in the injection list.

| `CurrentMethod` | Class | Method |
|---|---|---|
| `wrong_grant` | 6 | `GO` S or E, in turn, with the tag and line of a served `RD_CUR`, ahead of its `GO` I |
| `go_i_other` | 6 | `GO` I with the tag and line of a served `RD_SHARED` or `RD_OWN`, ahead of its grant |
| `go_i_held` | 8 | `GO` I to an `RD_CUR` on a line held in A, without the write-back. The host keeps A and writes the line back later. |
| `device_bias_snoop` | 3 | `SNP_CUR` of a tracked device-bias line |
| `disabled_snoop` | 8 | `SNP_CUR` of a host-bias line not held in A, in a flit for which the host clears CONTROL bit 2 (`on_switch` at the flit and again at the next) |
| `stale_write_back` | 4 | the write-back ahead of the `GO` I of an `RD_CUR`, two versions ahead |
| `corrupt_write_back` | 5 | the same write-back with one payload bit flipped |

An `RD_CUR` of a line held in A offers its opportunity to `go_i_held`,
`stale_write_back` and `corrupt_write_back` in turn. The device can move a
device-bias line to host bias at any time with a thread flip, so a
`device_bias_snoop` whose line's `BIAS_HOST` arrives between the snoop's
departure and 512 flit times after its answer is voided: it is scored like a
consequence (its entry, if any, is no false report), another is armed, and
the run prints how many were voided.

Classes 2 and 3 and the `GO` S of class 8 drop the host's copy without a
write-back. The host never chooses a line for them that it took with data
forwarded on `SNP_INV`, because the device keeps no copy of such a line and its
memory is a write behind, so later thread reads of the line would be stale.

An injection is flagged when the log holds an entry of the same class on the
same line, at the injected flit's index (class 7: for the same thread, at a
later index). The host lists chunks 1 to 5 of each stray line in
`consequences()`, and `score` takes their line-0 entries before it matches
injections. A `go_i_held` injection also owns one class 4 or 5 entry of a
thread on its line whose word shows `HOST` A, because the current read that
its `GO` I lets through reads the SDRAM once a victim pass has taken the set,
and the SDRAM is a write behind the copy forwarded on `SNP_INV`. An entry that
matches none of these is a false report.

## Model-level runs

`build/cmodel/model-loop` connects the host model to a self-scheduling agent
(`AgentDevice`) through the flit-level link, with a wire delay of 4 flits each
way. The device decodes one flit per engine cycle (six engine cycles every
five flit times), runs one pass per bank per cycle with the arbiter order of
the specification, and composes outbound flits from four queues. Each thread
offers one operation a cycle: a retry once 20 cycles have passed since the pass
that returned RETRY (4 cycles for the result, 16 of waiting), else its next new
operation. A victim pass can be picked 4 cycles after the pass of its miss,
so up to three thread passes picked behind the miss reach the set before it,
as in the bank pipeline. A device request counts from the flit time at which
the composer takes its credit, and a time-out waits until every flit that
arrived before its deadline has left the decoder. A bank picks a thread operation only while its victim
queue holds fewer than 8 entries. A second
`AgentModel` checks the device through exactly the calls that a testbench
makes, so every closed-loop run also exercises the observed-order checks.

| Option | Meaning |
|---|---|
| `--seed N` | derives the eight thread seeds and the host seed |
| `--flits N` | flit times of traffic before the run drains |
| `--inject C:N` | arms N injections of class C, spread over the first nine tenths |
| `--link-faults N` | injects N link faults in turn: CRC inbound, CRC outbound, lost lane (64 flits), lost clock (40 flits) |
| `--snoop P` | chance per flit time of an extra `SNP_DATA` |
| `--every-flit`, `--no-host-writes`, `--forward-limit N` | the host settings `snoop_every_flit`, `writes` false and `forward_limit` |
| `--snoop-share P` | fails the run when fewer than `P` percent of the flit times of the last nine tenths of the traffic carried a snoop |
| `--current P` | chance per flit time of a `SNP_CUR`, with CONTROL bit 2 set from flit 0 |
| `--current-limit N` | `CURRENT_LIMIT` of every thread (`MIX` is 0x60 and 0xB0 below it) |
| `--inject-current N` | arms N violations of each snoop-current method, spread over the first nine tenths |
| `--thread-ops N` | operations per thread |
| `--lines N` | window of the threads and the host (a power of two, 2,048 by default) |
| `--events FILE` | writes the checker's inputs as an event file |
| `--mutate answer\|order\|log\|miss` | corrupts one input of the checker or the scorer, to show that the checks fail |
| `--no-kept-bit` | the victim pass does not keep the set for the waiting line |
| `--waiting-rule every\|requests\|other-lines` | which held-line passes a waiting set turns back: all (the default), those that would send a request, or none |
| `--grant-limit T` | the worst `TIME` from a request pass to its `GO` or `GO_FLIP` pass that the run accepts (2,048 by default, half the time-out) |

A run fails when a class, or a snoop-current method, flags fewer than 99% of
its injections or finds fewer opportunities than were requested, when the
host receives another number of `RSP_CUR_FWD_M` answers than the agent sent,
when more than 108 forwarded lines arrive in any 1,200 flit times, on any log entry that matches no injection,
on any host error or model report, when a grant reaches the grant limit, and
when the run does not drain. Beside the worst grant, a run prints the worst
time from a forwarding answer to the last chunk of its line, which is how long
the host may have to hold a device request on that line. Every miss
is printed with its class, line, flit index, tag and method.

The device composer differs from the specification in one point. When data
chunks and ready messages both wait and the previous flit was not an answer,
it alternates them, because under the specification's order a steady stream of
device requests kept forwarded data waiting about 4,400 flit times and the
requests behind it timed out.
