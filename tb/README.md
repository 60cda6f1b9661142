# Top-level testbench

The testbench runs `mantelet_top` in Verilator against the host model, on a
board (`tb/harness/board.sv`) that also carries both SDRAM device models. The
C++ harness drives the card's pins bit by bit: the host model plays the host
and the bridge at the flit level, and the harness puts its flits on the 16
inbound lanes with skew and a drifting clock and takes the outbound flits off
the lanes. The bit-exact agent model checks every answer, outbound message and
log entry through its own calls.

## Board model

| Part | What it does |
|---|---|
| Host model | the host and the bridge from `model/host`, seeded per test. It keeps every host obligation, numbers, acknowledges and replays flits, asks for replay, trains and resumes. It snoops, reads and writes host memory, serves device requests and injects violations. |
| Bridge wire | an optional delay of its own share of the round trip each way, damage to chosen sequenced flits after their CRC, and messages that the host model does not make itself (scripted flits) on lines outside the host's window |
| Lane driver | drives the 16 inbound lanes at 600 Mb/s with the 300 MHz forwarded clock in the centre of the eye. Each lane has its own delay of up to the specification's 8 bits with a fraction of a bit that never carries it past 8, and a larger draw fails unless the test asks for one. The bridge clock is offset from nominal and wanders. A flit time in which the host model stops the forwarded clock stops it on the pin. |
| Lane sampler | samples the outbound lanes on both edges of `tx_fclk`, finds the training marker on each lane and removes the lane skew |
| Scoreboard | the latency of every snoop, the window that the card keeps open, and the contents of every outbound number seen twice |
| USB bridge | FT232H-class synchronous FIFO at 60 MHz with `RXF#`, `TXE#`, `RD#`, `WR#` and `OE#`, random stalls, 7 ns clock to output and 3 ns from the card's output register to the bridge |
| Monitor | watches `usb_clk`, the resets, the engine's flit and answer ports, stage M of every bank, the log's write port and the host reads at each bank's cache queue inside the card |
| SDRAM watch | decodes the command that each device takes at the rising edge of its own clock pin, from the pins as they stood before the edge, and counts clock cycles and commands per device |

The USB reference runs at exactly 16,668 ps without wander, because the PLL
model only follows the reference period. The bridge clock carries the drift
(150 ppm and 60 ppm of wander by default), so the two link directions still
slide against each other.

## Checking

The agent model receives every flit that the engine takes at its flit port,
with the index that the card counts, and every pass that reaches stage M of a
bank, read from the bank's pass record together with `TIME` at its pass. A pass that joins a grant to its snoop
is fed as the grant and then the snoop. Each device request's start as it
leaves and each stop and restart of the deadline time base are read from the
engine too, and the model converts arrivals and pass times to deadline time
from those stops. Reserved opcodes and stray chunks are
logged by the decoder rather than by a bank, so each takes its pass when its
flit is taken. A flit index that starts again at 0 marks a card reset, and the
model is reset there. Outbound messages and chunks come from the host model's
receiver, once for each accepted flit. Log entries are taken at the log's write
port, so the model sees the real arrival order, and every entry popped through
`LOG_POP` is compared again.

The netlist has no internal signals to read. There the model takes the flits
that the card's acknowledges show and one pass per message in arrival order
per bank, and log entries as they are popped.

The scoreboard checks that the card never keeps more than 63 flits
unacknowledged, in two ways. Inside the card, the monitor reads the transmit
link's next number and its acknowledge at every new sequenced flit, and the
window that the flit makes must not exceed 63. At the pins, where the netlist
runs have nothing else, each accepted outbound flit is compared with the
newest acknowledge whose flit lay whole on every inbound lane before the
outbound flit's first bit left the card. The card cannot have taken a newer
one, so this gives a lower bound of the window. It runs one or two flits below
the window inside the card, because the card takes an acknowledge several flit
times after it arrives.

A number that comes again must carry what it carried before: a dropped copy
must equal the copy that is accepted next, and a late duplicate must equal the
accepted flit of its number.

Each test also fails on any host model finding, any agent model report, a USB
bus driven from both sides, a flit taken by the engine in reset and outbound
data that changes on a forwarded clock edge.

The bench also keeps its own count of the host reads that the cache holds for
each SDRAM device, in the queues of banks d, d + 2, d + 4 and d + 6 of device
d, of which at most two are allowed (specification, Victim pass and owed data).
For each bank the board decodes an action of kind `CACHE_HOST_READ` written
into the cache queue and a host read popped from its head, with the queue's own
types. The monitor adds and removes them at each rising `eng_clk` from the
values before the edge, and clears every count while `card_reset_eng` is high.
It never reads the cache's own counters. Every test prints the largest count
of each device. `line_rate_host_reads` fails when one device held more than two
host reads, and the message names the device, the largest count, when it was
first seen and the `eng_clk` cycles spent above two. The other tests do not
fail on it, because the RTL goes over two on ordinary host traffic (README,
Known issues). A host read that leaves a bank with none counted fails every
test. The count runs when a test absorbs its bench and again when the bench
closes, so a test that returns early is counted as well. A verilated RTL card
whose queues cannot be read fails. The self-test's loopback and the netlist
have no queues to read, and the count does not apply there.

An RTL check that reports with `$error`, such as the engine's log age check
against 544 flit indexes or the allowances' reference check, prints its
`%Error` line, and the test fails when it absorbs or closes its bench. The
suite then goes on with the next test. A `$fatal` still stops the run.

## Latency

A snoop's latency runs from the first bit of its flit on the earliest inbound
lane to the end of the last bit of the answering flit on the latest outbound
lane, so the inbound lane skew counts against the 400 ns bound. A snoop is
marked when its flit was sent more than once, or when a replay, a retrain or a
lost outbound slot falls between its first bit and its answer. A marked snoop
is measured from the last copy of its flit to the end of the first copy of the
answering flit's number, damaged or dropped copies included. The time removed
from that span is every outbound flit time that was repeated, control,
training or silent, every IDLE flit that the card chose with its window full,
and after a retrain every flit from the card's `RESUME` up to the first copy of
the number that the bridge expects, because the card can only replay once the
bridge's `RESUME` has reached it. The answering flit's own time always counts.
The full-window IDLE flits are read from the transmit link's choices, so the
netlist runs, which cannot see them, remove none. `snoop_stream` also splits
the mean latency at the engine's ports.

Three full-suite tests look at the tail. `latency_faults` runs the threads and
host traffic for 5 ms beside a CRC error each way every 50 us and two
forwarded-clock losses of 1.5 us. `latency_log_burst` sends runs of 4 to 32
reserved opcodes beside snoops at one a flit. `log_burst_sustained` puts a
reserved opcode in every free message slot of 1,200 inbound flits in a row,
each of which also carries a snoop. All three print the snoops in 10 ns
bins above 360 ns, and for each snoop over the bound its copies, the time
removed, its distance from the last link event and its split at the engine's
flit port and stage M of its bank. They also print why the decoder held its
flit port (`port_watch.h`). `latency_faults` also prints the worst clean and
the worst marked snoop with their composer flits (see Composer turns).

`log_burst_sustained` fails on a clean snoop over 400 ns during the burst or
in the 10 us after it, when `VIOLATIONS[8]` differs from the number of
reserved opcodes sent or another class counts anything, and when `LOG_COUNT`
plus `LOG_LOST` differs from that number. The entries that the log keeps and
those that it loses are taken from the agent model (`expected_log` in
`tests_latency.cpp`), which holds the keep rule of the specification, so
`LOG_COUNT` and `LOG_LOST` must each equal the model's. The test then pops
every kept entry, and the model compares each one with its own.

## Composer turns

The bench reads the composer's choices and its answer queue through public
signals of the transmit link (`public.vlt`, `composer_watch.h`). An answer
arrives at the composer when the composer's head queue takes it from the
crossing. From the next choice on, every new flit that leaves it behind is
one of these:

| Flit | Counted as |
|---|---|
| a new flit with two earlier answers | a flit behind other answers |
| any other new flit: a data turn, a message turn, a credit flit | a composer turn |
| a replayed, control, training or IDLE flit | another flit, not a turn |

The count stops at the flit that carries the answer. A flit chosen in the
cycle in which the answer arrived is listed in the answer's record but not
counted, because the choice is made before the answer reaches the flags.
Each record joins the bridge's snoop record by line and time, so the test
can print the worst clean and marked snoops with every flit that they
waited for and the composer's reason for it: the rule (a drain flit
included), the answers waiting, whether a chunk or a message waited, whether
the previous new flit carried an answer, whether the composer had a turn
armed (no answer that waited a turn still waiting), and the state of both
alternations. The head queue holds at most
four answers, so the count of answers waiting in these records stops at four,
and right after a flit that took two answers it shows the next choice at most
two. The drain of a backlog is therefore judged from the engine's count of
answers handed over, not from the head queue.

After each retrain the bench also counts the answers that the engine had
handed over and the composer had not yet sent when the first new flit left,
and the new flits that it took to send them.

## Threads and host memory traffic

The tests that need the threads and the device cache (`dr1_answers_first`
and `injection`) run the host model with host memory traffic: it starts a
transaction (`MEM_RD`, `MEM_WR`, or a snoop that establishes a line) in 40% of
flit times over lines 0 to 2047, and it serves every device request of the
card. Before the threads start, the bench writes `SEED`, `MIX` and `LINES` of
each thread, hands the same settings to the agent model and starts its
threads, and then sets `CONTROL` bit 0. Each thread reads below `MIX` 0x60,
writes below 0xB0 and flips otherwise, over the same 2,048 lines. The agent
model takes every thread operation, time-out and victim pass from the pass
record in stage M of its bank (kinds 6 to 10 of the pass record), in the
bank's own order.

`dr1_answers_first` runs snoops at one a flit twice, alone and beside the host
memory traffic and the threads, and counts in the second run the composer
turns that each answer waited. It fails when any answer waited more than one
turn, and when no chunk or no message left the card, because then no turn was
tested. It prints the worst clean snoop of each run and their difference
against one flit time for the run records, without judging them: the two
runs differ in lane phase, which moves the worst snoop by tens of
picoseconds.

## Injection through the pins

`injection_pins` and `clean_pins` run in the full suite, and `make tb-injection`
runs the two alone. Both run the whole card with the eight threads and the host
memory traffic above, and the host model keeps a line in S or A for up to 10,000
flit times instead of 600. Classes 2 and 3 and the `GO` S of class 8 each need
a device request on a line that the host holds in A, and with the default hold
too few of them arrive.

`injection_pins` arms 110 violations of each class 1 to 8 in the host model,
spread evenly over the first 4.5 ms of 5 ms of traffic. The host picks every
injection from its own state, by the injection methods of the model
documentation. Every 20 us the bench reads `LOG_COUNT` and pops each waiting
entry with three `LOG_POP` reads through the USB bridge, so the log never
fills. After the traffic the bench stops the threads, lets the host drain,
waits 80 us for the withheld device requests to time out and reads the log
empty.

Each entry read is compared with the agent model's own entries of the same
source (a bank, the decoder or the pattern checker) in that source's order,
because the order between sources is free. Every entry that only one side
holds is printed as a log miss. The entries read are then scored against the
host's injections: an injection is flagged by an entry of its class on its line
at its flit index (class 7: for its thread). Every missed injection and every
entry that matches no injection is printed. The test fails when a class has
fewer than 100 injections or flags fewer than 99% of them, on any log miss or
unmatched entry, when `VIOLATIONS[c]` differs from the entries of class `c` read
or `LOG_LOST` is not zero, and on every check of the other tests (agent model
report, host finding, snoop over 400 ns, USB contention).

`clean_pins` runs 2 ms of the same traffic without injections on five seeds,
`TB_SEED` and the four after it, and reads the log in the same way. Any entry
read, any entry that the model logs and any `VIOLATIONS` count above zero fail
it.

These violations are not injected through the pins in these two tests:

| Violation | Reason |
|---|---|
| class 8 `SNP_CUR` while disabled, reserved opcodes 8 to 11 | the host model never sends them. `protocol_classes` sends them as scripted flits. |
| classes 4 and 5 on a thread read | the host can only damage a line through `MEM_WR`, and a corrupt `MEM_WR` leaves the line untracked. The host injects both classes through `MEM_WR`. |
| any class beside link faults | the runs have no CRC errors, lost lanes or lost clocks |

## Time-out deadline

`deadline` times two answers to the flit. Thread 1 reads a line of its own
and the other threads read one shared line, so exactly two `RD_SHARED` leave
the card, and the host model is told to leave both unanswered. The bench reads
the start of each count from the encoder's report, learns where `TIME` stands
against its own flit count on the pins from a marker snoop, and then sends a
`GO` S that arrives at the start plus 4,095 for one request and one that
arrives at the start plus 4,096 for the other. Just ahead of the first `GO`
it sends 32 flits that each carry two snoops to one bank, which the decoder
takes in two cycles each, so that `GO` waits in the receive FIFO while `TIME`
passes its deadline. The test checks the arrival of each `GO` at the engine,
that the log holds class 6 for the second `GO` and class 7 for its request
and nothing else, and the agent model's report, which includes the order of
every time-out against the responses that arrived in time.

## Resets with every unit running

`reset_card_busy`, `reset_link_busy`, `reset_engine_busy`, `reset_sdram_busy`
and `reset_usb_busy` repeat the reset tests with the eight threads, host
reads and writes over the threads' 2,048 lines, the device cache and both
SDRAMs carrying traffic beside the snoops. Each test fails unless thread
operations, victim passes, bursts on both SDRAMs, host reads or writes and
answered snoops all occur in the 40 us before the reset (100 us in the full
suite) and again in as long a span after it. The access in the first cycle
after the release is the one of the plain reset tests, and the tests check
these effects of each reset as well:

| Reset | Checked |
|---|---|
| Card | `CONTROL` reads 0 once the sweep and the SDRAM initialisation have ended, the threads are started again, every unit carries traffic in the new session, each device loads its mode register exactly once and never goes more than 1,875 cycles without a refresh, and the test prints whether a line was between its two columns when the reset took hold |
| Link | `LINK_RESETS` rises by one with cause 4, `CONTROL` bit 0 stays set and the threads keep running |
| Engine | `CONTROL` bit 0 clears, exactly 65,536 sweep passes (8,192 in each bank), `SEED` of every thread kept, and no bank takes another pass between its first sweep pass and the end of the sweep |
| SDRAM | each device loads its mode register exactly once and refreshes at least twice during the reset, the first activate after the ports reopen (timed from the end of `sdram_reset` in `sdram_clk` cycles), `CONTROL` bit 0 stays set |
| USB | `CONTROL` bit 0 stays set and the threads keep running |

The engine sweep reaches the agent model once every bank has sent its first
sweep pass through stage M, because a bank finishes its queued passes before
it sweeps. Memory contents across the SDRAM reset are checked by the model
through every line that the cache reads back afterwards.

`reset_sdram_host_writes` runs eight threads on 32 lines each (`LINES`
0x001F0000 plus 32 times the thread) and the host model over the same 256
lines, starting a transaction in a third of the flit times. The host takes
lines in A and writes them back before it grants them (host obligation 4).
Beside them the bench reads 64 lines that no thread uses with `MEM_RD` I at
every free host-request credit, so both SDRAMs carry traffic and the credits
stay scarce. In each of three rounds it runs 20 us, then resets the SDRAMs as
soon as a device request has waited 10 us for a write-back that has left the
host and not completed, or at 40 us, and resets them again as soon as `STATUS`
bit 3 clears, because one reset holds the SDRAMs for about 33 us in the
testbench against the 70 us given for `RESET` bit 3. After 100 us more traffic
it stops, waits out every time-out and fails on any log entry or `VIOLATIONS`
count, and unless the threads, both SDRAMs, the host and the bench's reads
carried traffic after the resets. It prints the three longest waits for a
grant with the write-back and `CMP` between.

`reset_link_busy` also follows every answer through the composer across the
link reset. It prints the worst clean and marked snoops with their composer
flits, and for the retrain the answers waiting at the first new flit and the
new flits that carried them. It fails unless chunks and messages leave the
card in the drain and the 64 flit times after it, and again in the 20 us after
that. `latency_faults` makes the same check after each of its retrains.

`retrain_drain` runs the same link reset and adds the drain rate of the
specification (Outbound flit composer). Every new flit chosen while more
than two answers wait must carry two answers, except the turn that follows
32 drain flits in a row, and the answers waiting after the retrain must leave
within half as many new flits, rounded up, plus one. It also fails when any
answer waited more than one composer turn. It prints the new flits of the
drain with the composer's reasons. `latency_faults` fails as well when any
answer waited more than one turn across its replays and retrains.

## Line rate

`line_rate` runs in the full suite only. The threads work over 8,192 lines
(`LINES` mask 0x1FFF), eight times the lines of the cache, with the mix of
the other thread tests. The host model starts a transaction in 40% of flit
times, and it searches its window for a line to snoop for every message flit
(`snoop_every_flit`), keeping at most eight snoops open on lines that the device
may hold modified (`forward_limit`). The test runs six phases with the host
model over the threads' lower 2,048 lines, over 4,096 lines of its own from line
0x4000, and over 16,384 lines from 0x4000, first with host writes and then
again at one snoop in every inbound flit. In those last three phases the host
stops writing after the warm-up (`set_writes`), and the measurement starts once
its last write has left, because the six data flits of a `MEM_WR` carry no
snoop. After 50 us of warm-up each phase measures for 1 ms and prints:

| Figure | How it is measured |
|---|---|
| traffic mix | thread reads, writes, flips and time-outs and victim passes from the pass records, host snoops, reads, writes and device requests served from the host model |
| flit rates | inbound flits that the card acknowledged and outbound flits that the host accepted, a second |
| snoops answered | answers that the host took over the measured span, a second |
| inbound flit times without a snoop | the host model's flit times less its new flits that carried a snoop, split into data flits, message flits without a snoop and the rest (idle, replayed or control) |
| line rate at the SDRAM ports | every read and write burst that a device takes at its pins, 32 bytes each, two to a line |
| efficiency of each SDRAM | burst beats over clock cycles of that device |
| host-request credits | the credits that the host model holds, sampled every flit time, as the mean share in use and the share of flit times with all eight in use |
| worst snoop latency | as above, with the split at the engine's ports when no refused flit put the sequences out of step |
| longest wait at the flit port | the most `eng_clk` cycles in a row in which the engine's flit port held a flit without taking it, outside engine resets |

Every phase fails below 600 MB/s at the SDRAM ports, with a snoop over
400 ns, or with a message flit that carried no snoop. The last three phases
also fail on any inbound data flit and below 74.95 million snoops answered a
second, which is the specification's 75.0 million to its last digit. The
bridge clock runs 150 ppm slow, so the link carries 74.989 million flits a
second. Set `TB_SNOOP_GAP=N` to send one new inbound flit in every `N` without
a snoop, and the snoop rate check must then fail.

`line_rate_host_reads` runs in the full suite only. It preloads nothing, so
the lines that no thread has written are untracked and their contents are not
checked. The eight threads work over the whole window (`MIX` 0xFCF870,
`LINES` 0x3FFF0000 plus 0x4000 times thread mod 4, `CONTROL` 5), so nearly
every operation misses the cache. After 20 us the bench puts a `SNP_CUR` in
every inbound flit on lines 0xF000 to 0xF0FF, and after 10 us more a `MEM_RD` I
of lines 0xE000 to 0xE1FF in a free slot whenever a host-request credit is
free. It keeps host obligations 1 and 5 for both. A line is snooped or read
again only after its answer and last chunk and never while the host serves a
device request on it, and a device-bias line is never snooped.

The measurement starts 5 us after the first `MEM_RD` and counts the bytes at
both SDRAM ports in 18 steps of 5 us. Every 40 us window of eight consecutive
steps, sliding by one step, must reach 600 MB/s, because a stall of the fills
that a 90 us mean would hide still breaks the rate. The test prints each step,
each window and the lowest window, and fails on every window below 600 MB/s.
Over the whole 90 us it prints the host reads and the snoops answered a second,
and it fails below 74.95 million snoops a second, on a new inbound flit without
a snoop, when no host read ended, and on any log entry. It also prints the
largest count of host reads held in each device's cache queues, and it fails
when one device held more than two (see Checking). `TB_SNOOP_GAP=N` leaves one new inbound flit
in every `N` without a snoop here too, and the snoop checks must then fail.

| Figure | Meaning |
|---|---|
| `40 us window from N us` | MB/s at both SDRAM ports over the window that starts `N` us after the first `MEM_RD` |
| `lowest 40 us window` | the lowest of those windows |
| `host reads` | host reads ended a second over the 90 us |
| `snoops answered` | answers that the host took a second over the 90 us |
| `host reads held, device D` | the most host reads counted in the cache queues of device D during the run |

## Snoop-current request

The tests named `current_*` drive the snoop-current request through the pins.
Each feeds the agent model from the engine's flit port and each bank's stage M,
pops the whole log and compares it with the model's entry by entry, and
compares `VIOLATIONS`, `LOG_COUNT`, `SNOOP_CURRENT_SWITCH`, `CURRENT_FORWARDS`
and `CURRENT_READS` with the model. A change of `CONTROL` bit 2 holds the
model's input until `SNOOP_CURRENT_SWITCH` shows the new value, and the model
switches at that flit. Every `SNP_CUR` answer is checked against the bit of its
flit and `DEV` at its pass, and chunk 0 of every forwarded copy against the
version that its pass saw. A bench that snoops one a flit keeps its own record
of each snoop, to the answer and to the sixth chunk of a forwarded copy in
whichever order they arrive, and snoops a line again only after both, as host
obligation 1 requires.

| Test | What it checks |
|---|---|
| `current_states` | `SNP_CUR` at one a flit on host-bias lines in each `DEV` state, 24 a state (256 in the full suite), the answer of each and its latency |
| `current_forward_write` | forwarding answers with thread writes of the same line after the pass: each copy carries the version that its pass saw |
| `current_read_write_back` | current reads of lines that the host holds in A, served with the write-back before `GO` I, and `RD_CUR`s withheld to their time-out (class 7) |
| `current_switch_traffic` | bit 2 cleared and set again in mid-traffic; `VIOLATIONS[8]` equals the `SNP_CUR`s sent while it was clear |
| `current_reset_link`, `_engine`, `_sdram`, `_card`, `_usb` | a reset with a `SNP_CUR` and an `RD_CUR` open and a register read queued behind it, the first access after it, and traffic of both kinds afterwards |
| `current_injection` | the host model's snoop-current injections through the pins, each flagged in its class; the run goes on until every held-line injection has fired its count |
| `current_clean_seeds` | five seeds of clean traffic with `SNP_CUR` and current reads and no entry |
| `current_sr1_sources` | DR-85: a current read of a device-bias line after its victim pass reads the SDRAM, and of a host-bias line after a forwarding `SNP_INV` and the host's write-back reads the cache |
| `current_sr2_round_robin` | DR-86: 32 modified lines of bank 0 snooped round robin at one a flit, bank 0's cache queue at most 32 entries, every answer under 400 ns |
| `current_sr3_switch_across_banks` | DR-87: bit 2 toggled while `SNP_CUR`s arrive one a flit across banks, with the log read empty while bit 2 is set so that no entry is lost |
| `current_sr4_go_i_held` | DR-88: `GO` I on lines held in A, each class 8 |
| `current_rate` (full suite only) | a snoop in every inbound flit with `SNP_CUR` among them and current reads in the mix: at least 600 MB/s at the SDRAM ports and 74.95 million snoops a second |

`TB_CURRENT_PLANT` plants a bad input in these checks (`latency`, `spacing`,
`queue`, `log`, `switch`, `rate`, `answer_ends`), and `selftest_current_watch`
feeds the watches bad sequences.

## Register access, card reset and retraining at the pins

`usb_queued_requests` puts several requests into the bridge's receive FIFO at
once and keeps every edge that the bridge saw. The bridge frames the bytes
that the card read into requests as the interface document frames them
(`usb_requests` in `usb.h`) and gives each request its answer bytes in order.
The test runs twice, without random stalls and with 30% stalls on `RXF#` and
`TXE#`, and each time holds `TXE#` high for 3, 5 and 4 cycles inside the
first, second and fourth answers.

| Requests held at once | Answers expected |
|---|---|
| `52 00 00`, `52 00 01`, `57 00 09 11 22 33 44`, `52 00 09` | `00 4D 4E 54 4C`, `00 00 00 00 03`, `00`, `00 11 22 33 44` |
| `57 00 03 00 00 00 10` (USB reset), `57 00 0D 0B AD F0 0D`, `52 00 0D` | `00`, `00`, `00 0B AD F0 0D`, and `SEED[5]` reads 0x0BADF00D afterwards |

For every request, `RD#` must be high at every edge after the one that took
its last byte, up to the one that took the last byte of its answer. After the
edge that took the answer to the USB reset, `RD#`, `WR#` and `OE#` must be
high at the next 15 edges.

`reset_card_latency_data` and `reset_card_latency_invalidate` each reset the
card six times (twelve in the full suite) with `RESET` bit 0 while snoop
answers leave the card. The first runs the host model's `SNP_DATA` over 96
lines, the second `SNP_INV` at one a flit on lines outside the host's window.
Each stream runs for 4 to 8 us and stops when the reset write is answered.
Once the link is up and the engine ready, `SNOOPS` and `SNOOP_LATENCY_MAX` must
both read 0, as after configuration, where they are read too.
`SNOOP_LATENCY_MAX` read during each stream must lie between 1 and 60 cycles,
and after the last reset `SNOOPS` must count the answers that the bridge took.

`clock_loss_fillers` stops the forwarded clock six times (twelve in the full
suite) for 0.3 to 1.3 us with snoops running, four of them for 0.9 us or more.
It finds training blocks on each outbound lane at any bit position, apart from
the lane sampler. After each stop, the first block with 0x66 fillers must not
leave before four of the bridge's marker flits, sent after the clock returned,
have lain whole on every inbound lane. No block with 0x5A fillers may follow a
0x66 block before the next stop.

## Running

| Target | What runs |
|---|---|
| `make tb-short` | every short test in four processes side by side, then the harness self-test on a loopback (CI), about 90 seconds after the build |
| `make tb-full` | the same tests at full length: a 1 ms snoop stream, 60 error rounds, 2 ms of injection, and `line_rate`, `line_rate_host_reads`, `injection_pins`, `clean_pins`, `latency_faults`, `latency_log_burst` and `log_burst_sustained` |
| `make tb-injection` | `injection_pins` and `clean_pins` alone, about 12 minutes |
| `make tb-host-reads-seeds` | `line_rate_host_reads` on seeds 1 to 8 (`TB_HOST_READ_SEEDS`), one process a seed side by side, each seed's report and log in `build/tb/tb-host-reads-N.md` and `.log`. It prints each seed's verdict, lowest 40 us window and largest count of host reads held, and fails when any seed fails. One run takes about 15 seconds. |
| `make tb-retrain-seeds` | `reset_link_busy` and `retrain_drain` of the short suite on seeds 1 to 6 (`TB_RETRAIN_SEEDS`), each seed's log in `build/tb/tb-retrain-N.log`, about 90 seconds |
| `make tb-coverage` | the short tests with line coverage, against a target of 90% of the RTL's lines |
| `make tb-netlist` | the smoke test on the netlist from `synth_ecp5`, with the fabric cell models in `tb/netlist` |
| `make tb-xcheck` | Icarus four-state runs after reset, on the RTL as written and with the configuration values |

Each test prints its progress and a verdict, and the run ends with
`N passed, M failed, K skipped`. A test that needs a unit that is not built
is listed as not run with the unit's name. The run fails when a test fails that
is not in `tb/known-misses.txt`, or when a listed test passes. An entry of the
form `name@full` lists the test in that suite alone. `TB_UNITS` names the
units to test (by default all of them: `top link engine sdram cache threads
trace`), and `TB_SEED` changes the draw.
`--only NAME` runs one test and `--verbose` prints the link events.

`make tb-short` splits the short suite into four lists (`TB_SHORT_1` to
`TB_SHORT_4` in `mk/tb.mk`), each taking about a quarter of the suite's time,
and runs each list in its own process with `--only`. Each shard writes
`build/tb/tb-short-N.md`, `.log` and `.status`. `scripts/tb_shards.py` then
checks that the lists together hold every test of the short suite exactly
once, as `--list` gives it, and that each shard reported exactly its list. It
writes `build/tb/tb-short.md` in the suite's order and the shards' logs into
`build/tb/tb-short.log`, and fails when a check fails or when any shard failed
a test that is not a known miss or passed one that is. When you add a test to
the short suite, you must place it in one of the lists, or the merge fails.

The self-test runs the harness against a loopback, where the legacy bridge of
`link.h` and `traffic.h` talks to itself, because the host model cannot answer
its own snoops. It shows that the PHY, the latency figure and the checks of a
changed replay and a late answer fire on a bad input. `selftest_composer_turns`
feeds the composer turn count scripted composers: with only chunks waiting
no answer waits more than one turn, with messages waiting as well the old
rule 1 (a message turn followed by a data turn) makes one answer of a pair
wait two, which the count must show, and the current rule 1, which makes no
turn while an answer that waited one still waits, gives one at most.

## Netlist cells

`tb/netlist/ecp5_cells.v` models the fabric cells that `synth_ecp5` emits:
`LUT4`, `TRELLIS_FF`, `CCU2C`, `PFUMX`, `L6MUX21`, `TRELLIS_DPR16X4`,
`DP16KD` in its 18-bit and 36-bit forms, `TRELLIS_IO` and the tristate buffer
of an inout pin. The other I/O, clock and PLL primitives come from `sim/ecp5`,
and `tb/models/BB.v` stands in for the bidirectional buffer that the SDRAM
pads instantiate for synthesis. The models follow the published behaviour of
the cells. A `DP16KD` with initial contents other than zero stops the run,
because such contents are not modelled. `tb/netlist/cells_tb.sv` checks each
model on its own (sums, multiplexers, flip-flop modes, both RAMs and the I/O
cell) before `make tb-netlist` runs the smoke test: link training, a few
hundred snoops answered and checked, and an `ID` read.

## Four-state runs

Icarus does not parse the named assignment patterns of the shared package, so
both runs take the design as `prep` elaborates it. The first keeps the RTL's
own initial values and nothing else. For the second, `tb/xcheck/configure.py`
gives every other register and memory the zero that the configuration of the
device leaves in it, so only undriven nets and unknown inputs can still show. Each run samples
every output port and the resets, the flit, answer and log handshakes and the
hold-off of each domain once per `usb_clkout` cycle for 330 us after the card
reset ends, and names each signal the first time it is unknown.
