Mantelet budgets
================

The agent must answer every snoop within 400 ns from pin to pin while
snoops arrive at one a flit, carry 600 MB/s of line traffic through its two
SDRAMs, and meet the timing of three external interfaces. This document
derives each of these from the specification and shows the margin that is
left. Every figure carries its basis. A *measured* figure names the run that
made it, and the runs are kept in the project's run records. A *derived*
figure follows from the specification or the RTL by arithmetic. An
*estimate* is a pipeline depth or delay allotted before routing, and an
*assumed* figure comes from a data sheet or the board and is not measured
on this card. No figure here comes from hardware.

Snoop latency
-------------

You measure the latency from the first bit of the snoop's flit at the input
pins, on the earliest lane, to the last bit of the answering flit at the
output pins. Cycle times are 6.667 ns in ``rx_clk`` and ``tx_clk``, 11.111 ns
in ``eng_clk``, and a flit lasts 13.333 ns.

The table gives each stage as measured on the whole top level in Verilator
by the stage run (``make latency-stages``, seed 1, no lane skew, 200 idle
snoops and 2,000 snoops at one a flit), last run on the tree of commit
``42e3994``, where the decoder registers its input and an answer bypasses an
empty bank queue. The run stamps every snoop at each
stage and gives the most that any snoop spent there. The simulation has no
pad or routing delay, so those rows stay estimates. Stages that a clean
snoop never meets in that run, the arbiter wait and the composer's turn, are
derived and added on top.

.. list-table:: Snoop latency, worst case without lane skew
   :header-rows: 1
   :widths: 40 8 10 10 10 22

   * - Stage
     - Clock
     - Planned cycles
     - Measured cycles
     - ns
     - Basis
   * - Snoop flit on the wire, IDDRX2F, bit and flit alignment, deskew
     - rx
     - 2 + 5
     - 2 + 3.6
     - 37.56
     - stage run
   * - Input pads, LVDS buffers and ``DELAYF``
     -
     -
     -
     - 5.00
     - estimate
   * - CRC, sequence compare, accept
     - rx
     - 2
     - 3
     - 20.00
     - stage run
   * - Receive-to-engine FIFO: write, pointer synchronizer, empty flag and
       read
     - rx, eng
     - 1 + 4
     - 0 + 3.6
     - 40.00
     - stage run, worst phase
   * - Decoder input register, decode, crossbar from left to middle, stage
       held in the bank
     - eng
     - 3
     - 4
     - 44.44
     - stage run
   * - Arbiter wait, including any wait in the answer collector
     - eng
     - 2
     -
     - 22.22
     - derived
   * - Bank pass, stages A, R, F, M and W
     - eng
     - 5
     - 5
     - 55.56
     - stage run
   * - Bank answer FIFO (bypassed when empty), slice, answer collector,
       output slice
     - eng
     - 2
     - 3
     - 33.33
     - stage run
   * - Engine-to-transmit answer FIFO and the head staging register
     - eng, tx
     - 1 + 4
     - 5.3
     - 35.61
     - stage run, worst phase
   * - Wait for the flit boundary and choose
     - tx
     - 2
     - 2
     - 13.34
     - stage run, worst phase
   * - One flit more under composer rule 2
     - tx
     - 2
     -
     - 13.33
     - derived
   * - Compose, frame, CRC, nibble and ODDRX2F registers, answering flit on
       the wire
     - tx
     - 4 + 2
     - 3 + 4.5
     - 49.95
     - stage run
   * - Output buffers and pads
     -
     -
     -
     - 5.00
     - estimate
   * - Total
     -
     -
     -
     - 375.34
     -

The measured rows add up to 329.8 ns, which is exactly the worst clean snoop
of the stage run, so one snoop met the worst phase of both crossings and of
the flit boundary at once. The run's mean is 318 ns. The derived and
estimated rows add 45.55 ns. The same run on the tree of commit
``b91a42a``, with the registered snoop pick and the precomputed composer
choice, gave every stage the same number of cycles, a worst clean snoop of
328.8 ns (mean 318.9 ns) and ``SNOOP_LATENCY_MAX`` 333.3 ns, so the table
stands. That run was made without lane skew only.

The arbiter wait covers two passes, the pass that the arbiter chose in the
cycle in which the snoop reached the head of its queue and a queued ``GO``
or ``GO_FLIP`` for the same line, which arbiter rule 1 puts first. No other
pass comes before a snoop. The answer collector adds no wait of its own,
because an answer can wait only behind an earlier answer that was delayed
more in its bank, and the decoder delivers at most one snoop a cycle.
Composer rule 2 can give the boundary at which an answer would leave to a
data chunk, so an answer waits at most two flit boundaries. Neither wait
occurs in the stage run, which runs snoops alone. The testbench's DR-1 test
measures the answers beside host memory traffic and the threads.

The deskew holds the early lanes until the latest lane has delivered its
byte, so every unit interval of lane skew adds 1.667 ns. The stage run
measured 13.6 ns more at 8 UI and 40.1 ns more at 24 UI, which the interface
allows at the receive pins.

.. list-table:: Total and margin against 400 ns
   :header-rows: 1

   * - Lane skew at the receive pins
     - Measured worst (ns)
     - Total (ns)
     - Margin (ns)
   * - 0
     - 329.8
     - 375.3
     - 24.7
   * - 8 UI (13.3 ns), proposed as the latency assumption
     - 343.4
     - 389.0
     - 11.0
   * - 24 UI (40.0 ns), the deskew range
     - 369.9
     - 415.5
     - -15.5

The bound is therefore met up to about 14 UI of lane skew and missed at the
full deskew range. Two registers of the engine's answer path lie beyond the
plan's two cycles from the bank to the answer queue, the bank's answer FIFO
and the output slice after the answer collector. Each costs 11.1 ns. The
crossing FIFOs register their empty flag behind the two-flop pointer
synchronizer, which costs one read cycle on each crossing (11.1 ns into
``eng_clk`` and 6.7 ns into ``tx_clk``).

The margin holds only while these conditions hold, and each has a finding
in the design review:

* A same-line ``GO`` or ``GO_FLIP`` ahead of a snoop reaches each bank no
  more often than once in five flits (DR-23). At one snoop a flit and 1.2
  engine cycles a flit, a bank has 0.2 spare passes a flit, and a
  sustained run of grant-then-snoop pairs adds 0.8 cycles of wait to each
  snoop after the first.
* The acknowledge round trip fits the replay window (DR-26), so the
  transmitter never stalls for lack of an ``ACK``.
* The snoop is not in flight across a replay or a retrain, which the
  specification exempts from the bound.

If the host harness counts at the bridge's pins rather than at the card's,
the board's flight time each way comes out of the margin as well.

The seventh full-size run record (release 1.0, commit ``c6f62e6``, seed 1)
routes 0.050 ns from a receive pad to its IOLOGIC, 0.600 ns through the
``DELAYF`` and 0.100 ns from the IOLOGIC to a transmit pad. The LVDS buffers
and the IDDRX2F and ODDRX2F cells have no delay in nextpnr's timing model, so
the two pad estimates (10 ns) stay in the total as their terms, and the routed
0.75 ns lie inside them. Every other stage is a whole number of
register cycles, so routing adds nothing to it while each clock meets its
frequency. Each crossing's launch-to-capture route must stay shorter than
the faster period, as the clock plan requires.

The ``SNOOP_LATENCY_MAX`` register measures the middle of this path, from
the stamp that the receive link takes when it decides the snoop's flit to
the boundary of the answering flit, and adds the fixed terms once to the
worst value: 11 ``tx_clk`` cycles for the wire, pads and receive pipeline
before the stamp and the transmit pipeline, pads and wire after the
boundary. The receive link dates the stamp back by the lane skew that the
deskew measured, in cycles of four bits rounded up. In the stage run the
register read 333.3, 346.7 and 373.3 ns at 0, 8 and 24 UI of skew, against
measured worst values of 329.8, 343.4 and 369.9 ns, so it never reads low.

Testbench figures
~~~~~~~~~~~~~~~~~

The top-level testbench draws a delay of up to 24 UI for every inbound lane
and always sets one lane to 0 and one to 24, so each of its figures is a
24 UI figure. Its pins have no pad or buffer delay. Compare a testbench
worst case with the 24 UI total less the two pad estimates, 405.5 ns, and
not with the 389.0 ns at 8 UI. The worst clean snoop of ``latency_faults``
(full suite, 5 ms of the threads and host traffic beside 100 CRC errors each
way and two forwarded-clock losses, tree of commit ``e6a088e``) was 393.1 ns
on seed 3 and 383.4 ns on seed 2, and the injection runs through the pins
reached 392.0 ns. These lie inside the 24 UI budget, so no term is missing
for them. Note that the testbench then checks 400 ns against figures that
leave out the 10 ns of pads, so at 24 UI it passes snoops that the pins would
count as late.

Answers behind a backlog
~~~~~~~~~~~~~~~~~~~~~~~~

A replay or a retrain leaves answers waiting in the answer queue. Once new
flits go out again, composer rule 1 still makes every flit after an answer a
turn while a data chunk or a ready message waits. The composer then sends one
answer a flit on average, whichever of them waits (the patterns of Link and
composer below), and that is exactly the rate at which snoops arrive at full
rate. The backlog stays as long as the run of snoops and the other queues
last, and every answer of the run waits behind it. The drain of 56 answers in
28 flits that Snoop budget and answer queue derives holds only while nothing
else waits.

The inbound replay after a retrain is such a run. In ``reset_link_busy``
(seed 1, tree of commit ``e6a088e``) the bridge replays one snoop a flit
from 261.96 µs. From 262.38 µs the answers leave two, one and none in every
three flits, and from 262.82 µs two in every two, while only chunks wait.
The 37 marked snoops from which nothing was removed measure 361.5 to
377.1 ns. With the threads' own start and run registers that commit
``b9b39e9`` removed, the same run measures 377.1 and 390.4 ns alternately for
34 snoops, and on the earlier tree it measured 400.0 to 400.2 ns for 23. The card acts as the composer rules say in each
case, and the backlog was one or two flits longer. The specification removes
from a marked snoop only the flit times inside its own span, and these
snoops were accepted after the outbound replay had ended, so the wait behind
the backlog is counted in full. A rule that lets the composer skip turns
while more than two answers wait would drain the backlog at one answer a
flit. Neither that rule nor a wider removal is in the specification.

Log entries ahead of a snoop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The violation log takes an entry every fourth ``eng_clk`` cycle (22.5
million a second). The decoder logs reserved opcodes and stray chunks
itself, and it closes its flit port while more than ten of its own entries
wait. A bank likewise picks no snoop while its log output has fewer than
three free entries. Every snoop behind a closed port waits in the
receive-to-engine FIFO, which the table above does not allow for. The
bound therefore holds only while violations arrive more slowly than the
log takes them.

``latency_log_burst`` (full suite, seed 1, snoops at one a flit) sends runs
of reserved opcodes, two a flit, and gives the worst clean snoop after each
run:

.. list-table:: Clean snoops after a run of reserved opcodes, tree of commit ``e6a088e``
   :header-rows: 1

   * - Reserved opcodes
     - 4
     - 8
     - 12
     - 16
     - 24
     - 32
   * - Worst clean snoop (ns)
     - 381.4
     - 394.1
     - 419.8
     - 432.4
     - 391.2
     - 483.9

From 24 on the receive FIFO also filled and the receiver refused flits, so
the snoops around the refusal were marked, and they measured up to 964.0 ns
with the replay time removed. The whole excess lies between the pins and the flit port (up to
262.8 ns there, against 159 ns in the clean runs). A ``latency_faults`` run
with 110 injections of every class armed at once gave 52 clean snoops over
the bound, up to 511.9 ns, with the port held 14 cycles for the decoder's log
FIFO. With the injections armed evenly over 5 ms, as the injection run
through the pins arms them, the worst clean snoop was 389.3 ns on seed 3 and
387.4 ns on seed 2. A log that takes an entry every cycle would cover a
stray line and short runs, but two reserved opcodes a flit still exceed one
entry a cycle.

Rates
-----

.. list-table:: Capacity and load
   :header-rows: 1
   :widths: 24 18 24 10 24

   * - Resource
     - Capacity
     - Load
     - Use
     - Basis
   * - Link, each way
     - 75.0 million flits/s
     - 75.0 million at full snoop rate
     - 100%
     - derived
   * - Decoder, one flit a cycle
     - 90 million flits/s
     - 75.0 million
     - 83.3%
     - derived. The full-length top-level run answered 74.59 million
       snoops a second and refused no flit.
   * - Answer collector, one answer a cycle
     - 90 million answers/s
     - 75.0 million
     - 83.3%
     - derived, and measured as above
   * - Outbound flits at full snoop rate
     - 75.0 million
     - one answer a flit, and the turns below
     - 100%
     - derived from the composer rules
   * - Bank passes, all banks
     - 720 million/s
     - 75.0 million snoops and at most 18.75 million for 600 MB/s of lines
     - 13%
     - derived
   * - Bank passes, one bank taking every snoop
     - 90 million/s
     - 75.0 million snoops and 2.3 million of line traffic
     - 86%
     - derived, line traffic spread evenly. The full-length run sent every
       snoop to bank 3 for 250 µs at 74.6 million a second and refused no
       flit, without line traffic.
   * - New thread operations, all threads
     - 180 million/s, one in 4 cycles a thread
     - at most 9.4 million for 600 MB/s of lines
     - 5%
     - derived from the offer path, and the 4-cycle spacing measured in the
       threads' unit testbench
   * - Device cache port, 128 bits a cycle
     - 1.44 GB/s
     - 600 MB/s of SDRAM traffic and at most 400 MB/s of outbound line data
     - 69%
     - derived, one access a cycle assumed. Not measured on the card.
   * - SDRAM data, each device
     - 480 MB/s peak. 336 MB/s at the requirements' 70%. 411 MB/s at the
       measured 85.7%.
     - 300 MB/s
     - 89% of 336, 73% of 411
     - measured efficiency from the SDRAM unit test
   * - Shared SDRAM command bus
     - 120 million slots/s
     - 28.3 million
     - 24%
     - derived
   * - Answer queue
     - 64 answers
     - at most 56 plus 8
     - 100%
     - derived
   * - Replay window
     - 63 flits (840 ns)
     - round trip of 118.3 ns, lane skew and the bridge's share
     - see below
     - bridge's share assumed

Link and composer
~~~~~~~~~~~~~~~~~

Sixteen lanes at 600 Mb/s carry 9.6 Gb/s, which is 75.0 million flits of 128
bits a second each way. The bridge puts at most one snoop in a flit, so at
full snoop rate every inbound flit is a ``MSG`` flit with a snoop in one
slot. The other slot can carry 75 million responses or host requests a
second, but no ``DATA`` flit fits, so no ``MEM_WR`` line can arrive while
snoops run at one a flit.

Outbound, one answer reaches the composer each flit time. Composer rule 2
sends a waiting answer at once, so with nothing else waiting every flit
carries one answer. When a data chunk or a ready message waits, rule 1 makes
every flit after an answer a turn, and turns alternate between data and
messages when both wait. The flit patterns that follow are derived from the
rules, one answer arriving in every flit time:

.. list-table:: Outbound flits at one snoop a flit
   :header-rows: 1
   :widths: 28 30 14 14 14

   * - Waiting besides answers
     - Repeating pattern
     - Chunks a second
     - Line data
     - Messages a second
   * - nothing
     - one answer a flit
     - 0
     - 0
     - 0
   * - data chunks only
     - two answers, one chunk
     - 37.5 million
     - 400 MB/s
     - 0
   * - ready messages only
     - one answer and one message a flit
     - 0
     - 0
     - 75 million
   * - both
     - two answers, a message turn (one answer and one message), a data
       turn (one chunk)
     - 25.0 million
     - 266.7 MB/s
     - 25.0 million

In every pattern an answer waits at most one flit longer than it would
without turns, because a turn follows only a flit that carried an answer,
and the flit after a data turn takes the two answers that wait. With no snoops,
rule 3 alternates ``MSG`` flits of two messages with chunks when both wait
(37.5 million chunks, 400 MB/s, and 75 million messages a second), and data
alone fills the link at 12.5 million lines (800 MB/s). The testbench's DR-1 test runs
snoops at one a flit beside the cache's completions and chunks and the
threads' requests, and none of the other patterns has been measured on the
card.

An enabled ``SNP_CUR`` of a modified line forwards the line and keeps it
modified, so unlike ``SNP_INV`` and ``SNP_DATA`` it can forward the same line
again and again. With only data waiting beside one answer a flit, the link
carries 37.5 million chunks a second, which is 6.25 million lines, one line
every 12 flits. That is the ceiling for forwarding ``SNP_CUR`` answers at
full snoop rate, and the host model keeps to it. Host obligation 1 lets a
host snoop a line again only after the last chunk of its last forwarded
copy has arrived, so a line never has two owed reads. A host that snoops 32
modified lines of one bank round robin must hold each line's next
``SNP_CUR`` until the line's chunks have arrived. The forwards then run at
the link's one line per 12 flits, the host fills the flits between with
other snoops, and at most 32 owed reads wait in the bank's cache queue. The
owed reads take 400 MB/s of the cache port at that ceiling, inside the 1.44
GB/s of the table above.

Banks and cache
~~~~~~~~~~~~~~~

Each bank runs one pass per ``eng_clk`` cycle. Even when every snoop hits
one bank, 75 million snoops take 83.3% of its 90 million passes and leave 15
million for responses, host requests, victim passes and thread operations. A
grant that joins its snoop takes that snoop's pass (arbiter rule 1), so a
run of grant-then-snoop pairs costs no extra passes. For 600 MB/s at the
SDRAMs the worst line traffic is a fill per thread operation with a clean
victim each time. That is 9.375 million operations, each with a victim
pass, or 18.75 million passes a second. Spread over the eight banks this is
2.3 million a bank, so the bank taking every snoop runs at 86%. Line traffic
that also concentrates on that bank is not covered, and the threads'
``LINE_MASK`` settings decide whether it can.

Threads
~~~~~~~

A new operation goes from the tracker's offer register through the
selection register of its bank's arbiter to the bank register. The bank
takes it there, the take reaches the tracker from a register one cycle
later, and the thread picks again in that cycle. A thread therefore issues
at most one new operation in 4 cycles, 22.5 million a second, and the eight
threads 180 million. The threads' unit testbench measured 4 cycles as the
shortest spacing of two takes of one thread (``make threads-test``). The
bank register loads only when it was empty at the start of a cycle, so a
bank takes at most one thread operation in 2 cycles, 45 million a second. A
dropped operation also leaves the register empty for a cycle, but only a
time-out answered before its take and a new operation at a stop are dropped.
At 64 bytes a line, 600 MB/s needs at most 9.4 million operations a second,
5% of the issue rate, and 21% of one bank's rate even if every line falls in
one bank. A bank that takes every snoop has 15 million passes a second left
for everything else, below its 45 million, so the bank register never sets
its rate. A thread whose next line is still open, or whose retries and
time-outs take the offer first, issues more slowly. The threads share no
logic. Only the decode of each bank's result slot is made once in the
array for all eight trackers.

Each tracker accepts one outcome other than done a cycle, which the bank
pipeline guarantees (see the specification, Stimulus threads), and any
number of done outcomes, one from each bank. The slot scan visits each of
the 32 slots once in 32 cycles. A due time-out is found within 34 cycles
(about 28 flit times), under 1% of the 4,096 flits that it measures. A
reservation of the cache queue is returned within 34 cycles after its
operation ends. A late return only keeps the entry counted as taken, so it
can slow the threads but never overdraws the bank's pool.

The count of new picks passes the trackers' issue registers and a register
in the array, so the cache counts a pick two cycles after it is made, and the
room flag that a pick sees misses the picks of three cycles. Because a thread
picks at most once in 4 cycles, those are at most one a thread, eight in all,
which is the margin of 8 free entries that the flag keeps in a pool of 16. The
late count only lets the flag stay set longer, and a returned entry reaches
the threads as soon as before.

The device cache moves 128 bits a cycle, 1.44 GB/s. Fills and write-backs
for 600 MB/s and 400 MB/s of outbound line data take 1.0 GB/s (69%), which
leaves 440 MB/s for thread hits and ``MEM_WR`` lines. This assumes one
access a cycle. If the cache RAMs read on one port and write on the other,
the capacity doubles.

The cache's front end takes three cycles to choose an action and decide it
from its set copy, and it does so while the sequencer runs the action
before, which is always of another bank. The sequencer issues one beat a
cycle, so a streamed line takes four cycles and a fill request one. The
rate is then set by the sequencer and the SDRAMs, not by the choice. The
cache's smoke test (``make cache-smoke``) runs thread reads and writes on
all eight banks at once, at about 75% misses and with an SDRAM model that
never stalls. It measured 656.1 MB/s at the SDRAM ports, against 490.6 MB/s
when the front end chose only while idle (run record "Device cache queues in
block RAM").

The data array's write enable, address and data are registered, so a beat is
written one edge after it leaves stage B or stage O, and the take of stage O
ends at a register beside its own logic. A read of that beat on the edge
that writes it would return the old word. The next action of a bank is
picked only after the last one finishes, and it then passes the front end's
three cycles before its first read, so a read of the same beat comes
several cycles after the write, where one is enough. The cache stops the simulation if a
read meets a registered write, and in its unit test the closest read of a
written beat came nine cycles after the write. The write buffer finds the
slot of a host write's line when the front end decides the job, and the job
carries it, so the buffer's read address comes from registers. The slot
cannot change in between, because it stays held until the job itself
releases it. The buffer stops the simulation on a take from a slot that
does not hold the job's line. Neither change moves a beat of the stream
pipe, and ``make cache-test`` measured 952 MB/s of mixed traffic before and
after them (run record "Routed paths 6").

Each SDRAM port gives the cache registered room flags for its command and
data FIFOs, so that the cache's issue and request logic starts from
registers. A flag is formed from its FIFO's free count, which lags by a
cycle and can be one too high, and one more transfer can be taken in the
cycle in which the flag is formed. The flag therefore falls while fewer
than three entries are free. A transfer can still fill a FIFO, but never
finds it full, and the port stops the simulation if one does. With a margin
of one entry the data FIFO overflowed in the cache's unit test. With the
flags, the cache's unit test (``make cache-test``, both SDRAM controllers)
measured 952 MB/s of mixed traffic against 956 MB/s without them, and the
smoke test, whose SDRAM model has no port, still measured 673.0 MB/s.

Each bank's actions wait in one queue of 256 entries in block RAM, in pass
order and with the owed reads among them. A bank has at most 24 other
actions queued (16 entries that the threads reserve and 8 for host
requests and victim passes, a limit that Log latency derives). An owed read
needs its line in ``DEV`` M. ``SNP_INV`` and ``SNP_DATA`` leave the line
below M, and after a forwarding ``SNP_CUR`` host obligation 1 holds the
next snoop of the line until the owed read has sent its last chunk. A set
therefore has at most one owed read queued, plus one behind each queued
write of its line, which gives at most 128 + 24 owed reads. The queue therefore never holds more than 176 entries, and the
testbenches stop on a write that would fill a queue. The write buffer needs eight lines, because a ``MEM_WR`` returns
its host-request credit with its ``CMP``, which leaves after the buffer has
released the line.

SDRAMs
~~~~~~

The SDRAM unit is built for a 128 Mbit x32 SDR SDRAM of the MT48LC4M32B2
class, -6 grade, at 120 MHz (8.33 ns) with CAS latency 3 and sequential
bursts of eight. Its timing in ``sdram_clk`` cycles is assumed from that
data sheet class: tRCD 3, tRP 3, tRFC 8, tMRD 2 and tWR 2. It refreshes
every 1,800 cycles (15.0 µs) against the 15.6 µs that 4,096 rows in 64 ms
allow, and waits 12,000 cycles (100 µs) at power-up.

Two devices give 480 MB/s each, 960 MB/s together, and the requirements'
70% efficiency makes 672 MB/s. Lines interleave on line address bit 0, so
the 600 MB/s target puts 300 MB/s on each device, which needs 62.5% of its
peak. The even split holds for traffic spread over both halves of the
window. A stream of even lines alone would need 600 MB/s from one 480 MB/s
device.

A line is 16 beats of 32 bits, sent as two bursts of eight to one row, the
second with auto-precharge eight cycles after the first. The controller's
spacing of lines gives these steady rates on one device:

.. list-table:: One line on one device, cycles of 8.33 ns
   :header-rows: 1

   * - Pattern
     - Cycles a line
     - Efficiency
   * - Lines to other banks, same direction, or a write then a read
     - 16
     - 100%
   * - A read then a write, bus turnaround
     - 20
     - 80.0%
   * - Reads to one bank in a row (tRCD 3, CL 3, tRP 3)
     - 22
     - 72.7%
   * - Writes to one bank in a row (tWR 2, tRP 3)
     - 23
     - 69.6%

These are derived from the controller's constants. The worst steady
pattern, writes to one bank in a row, stays above the 62.5% that the target
needs. The SDRAM unit test measured the mix:

.. list-table:: Efficiency measured by the SDRAM unit test, random lines, half reads and half writes, both devices at once, refresh included
   :header-rows: 1

   * - Return delay of read data
     - Device 0
     - Device 1
     - Longest refresh gap (cycles)
   * - 2,300 ps (fast)
     - 85.8%
     - 86.3%
     - 1,823 and 1,824
   * - 4,200 ps (typical)
     - 85.7%
     - 84.6%
     - 1,824 and 1,823
   * - 6,100 ps (slow)
     - 85.8%
     - 85.6%
     - 1,823 and 1,825

The lowest figure, 84.6% (406 MB/s), is 22.1 points above the 62.5% needed,
and the longest refresh gap of 1,825 cycles (15.2 µs) is within the 15.6 µs
interval. The traffic came from the unit testbench at the engine-side ports.
The full-length run at 600 MB/s of thread and host traffic needs the device
cache and the threads and has not been made.

The shared command bus carries an activate and two column commands per
line. At 9.375 million lines a second this is 28.1 million commands, and
refresh adds 0.13 million, which is 24% of the 120 million slots. The
arbiter reserves both column slots when it grants an activate, so a pinned
column command never collides, and an activate that loses a slot to the
other controller waits one cycle.

The requirements ask for 600 MB/s of mixed line traffic while snoops run at
full rate. At full snoop rate the link can carry no inbound line data and
at most 400 MB/s outbound, so the 600 MB/s cannot be link traffic. The link
rate is fixed by the bridge and the board and stands. The 600 MB/s is held
at the SDRAM ports, as fills and write-backs of thread and host traffic, and
link line traffic is budgeted separately above.

Snoop budget and answer queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver refuses flits while the snoops it has accepted minus the
answers that the composer has sent reach 56. That difference counts every
snoop between the receiver and the composer, and the answers-sent count
reaches ``rx_clk`` through a Gray counter that can only lag, so the estimate
is never low. The answer queue therefore holds at most 56 answers plus the
snoops accepted while the count is formed and acted on, at most 8, which is
its depth of 64. The bound does not depend on how many replays follow one
another, because refused flits bring no snoops.

After an outbound replay of 62 flits with snoops arriving at one a flit, the
count reaches 56 about 30 flits in, and the receiver refuses until the
backlog drains. Once the transmitter sends new flits again, the composer
sends two answers a flit, so 56 answers drain in 28 flits (373 ns). The
answers delayed by the replay are exempt from the 400 ns bound.

Replay window and round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitter holds at most 63 unacknowledged flits. At full rate, flit
n+63 starts 840.0 ns after flit n, and the composer chooses it 31.7 ns
earlier (compose, transmit pipeline and pads, an estimate), at 808.3 ns. The
``ACK`` that frees flit n must reach the composer by then.

.. list-table:: Acknowledge round trip for flit n
   :header-rows: 1
   :widths: 56 14 30

   * - Term
     - ns
     - Basis
   * - Flit n on the wire
     - 13.33
     - derived
   * - Bridge's share, from the last bit of flit n at the card's output pins
       to the first bit of the flit that acknowledges it at the input pins
     - 650
     - assumed, the board assumption of the interface document
   * - Acknowledging flit on the wire, plus lane skew s
     - 13.33 + s
     - derived
   * - Input pads
     - 5.00
     - estimate
   * - Receive pipeline to the sequence decision, the plan's 7 cycles and
       the classify cycle that the link's timing work added
     - 53.33
     - estimate
   * - Link events FIFO into ``tx_clk``
     - 33.33
     - derived from the FIFO design
   * - Total
     - 768.3 + s
     -

The card's own share is 118.3 ns plus the lane skew, so the window fits when
the bridge's share is at most 690.0 ns less the skew. The assumed 650 ns
leaves 40.0 ns less the skew: 26.7 ns at the 8 UI of the latency
assumption and nothing at the 24 UI that the deskew accepts. None of these
terms has been measured. The top-level runs with the bridge's share at
693 ns and 907 ns found the card keeping 64 flits unacknowledged, one more
than the window allows, so they say nothing yet about the round trip.

Log latency
-----------

The specification allows 512 flit times (6.83 µs) from a flit or a pass to
its log entry, so that the frozen trace of 1,024 flits still holds the flit.
An entry of a bank pass leaves the bank within the pass. A thread read is
logged by the pattern checker once its line is back, and the cache carries
out each bank's actions one at a time, so the entry waits for every action
queued ahead of the read in its bank and for every line ahead of its fill at
its SDRAM.

.. list-table:: Service times of one bank's work
   :header-rows: 1
   :widths: 52 14 34

   * - Work
     - Flit times
     - Basis
   * - One line at one SDRAM, every line in the same SDRAM bank with a new
       row (23 cycles, the controller's write bank time and read-to-write
       spacing)
     - 14.4
     - derived
   * - A thread read that fills, with nothing else at its SDRAM
     - 27.8
     - measured, entries 27 to 28 flit times apart
   * - A victim's write-back of a dirty line and the fill queued behind it
     - 45.5
     - measured, entries 44 to 46 apart while nothing throttles them
   * - Lines ahead of a fill at its SDRAM, eight in the port's command FIFO
       and one that the controller is serving
     - up to 9 x 14.4 = 130
     - derived

The measured rows come from ``make log-latency-test`` (sixteen missing reads
in bank 5, both SDRAM controllers and device models, no other traffic). A
fill costs about twice its time at the SDRAM because the bank's next action
starts only once the line has been checked, after the crossings and the
return path.

The cache keeps at most ``HOST_POOL`` = 8 host requests and victim passes of
each bank queued, counting the up to six that can still be in the bank's
pipeline when the room flag falls, and it stops the simulation if a ninth
arrives. A thread read that misses on a held set passes only after its own
victim pass. When each read of a burst follows its own victim, a read
therefore waits behind at most eight victims with their reads and the read
already under way:

   8 x 45.5 + 27.8 = 392 flit times

This leaves 120 flit times for refresh and the log port. The limit may be
at most (512 - 27.8) / 45.5 = 10 and must exceed the six passes in flight,
or the room flag's threshold (``HOST_POOL`` less 7) would be negative. At 8
the flag shows room while at most one such action is queued.

.. list-table:: Worst log latency of sixteen missing reads in one bank, flit times
   :header-rows: 1

   * - Case
     - 16 host and victim entries (tree of 7402c57)
     - 8 entries (tree of 65de6b2)
   * - Empty sets, no victims
     - 445
     - 445
   * - Dirty sets, each victim just ahead of its read, four rounds
     - 527, 526, 530, 531
     - 137, 136, 137, 141
   * - Dirty sets, every victim ahead of the reads (``make
       log-latency-order``), four rounds
     - 620 to 621 (old limit planted by hand)
     - 522 to 523
   * - Banks 1, 3, 5 and 7 at once, all on device 1 (``make
       log-latency-shared``), empty sets
     - not run
     - 646
   * - The same four banks, dirty sets, each victim just ahead of its read
     - not run
     - 318 to 319
   * - The same four banks, every victim first (both switches, run by hand)
     - not run
     - 744 to 754

The limit does not cut the line rate. The cache's smoke test measured 673.0
MB/s at the SDRAM ports with it, against 656.1 MB/s before, and the cache's
unit test 956 MB/s of mixed traffic, against 937 MB/s in the run record of
the cache queues.

The limit bounds only the case in which each read follows its own victim,
and with the SDRAMs serving that bank alone. These waits are not bounded by
it:

* Fills whose victims ran well ahead of them. The arbiter picks victim
  passes before thread operations, so under snoop load a bank can pass
  several victims before any of their reads. Sixteen fills alone take 445
  flit times, so four write-backs still at the SDRAM ahead of them take the
  last read past 512, as the last row shows.
* Lines of the other three banks of the device and host writes. Each fill
  can find nine lines ahead at its SDRAM, and sixteen reads in each of the
  four banks of one device already take 646 flit times with no victim at
  all. The four banks' lines lie in four SDRAM banks there, so they take 16
  cycles each rather than 23. The host's eight credits carry
  about 8.4 million lines a second (design review DR-62), more than the 5.2
  million that one device serves in the pattern above, so host writes aimed
  at one device can keep it that full. A fill then takes 27.8 + 130 = 158
  flit times.
* Host reads, whose six chunks leave at the link's rate, and owed reads,
  which are never refused.

With every wait counted, only three SDRAM actions of a bank, the read's own
included, fit in 512 flit times (3 x 158 = 474). Sixteen thread entries
cannot be cut to three, because the threads' room flag must leave room for
the eight reservations of the three cycles of picks that it has not yet
seen, so the pool is at least eight. A
bound for every case therefore needs the threads to take their reservations
fewer at a time, with a pool of three, and that is not built. The known
issues list the miss.

External interfaces
-------------------

LVDS receive
~~~~~~~~~~~~

Each lane runs at 600 Mb/s, so the unit interval is 1,666.7 ps. The
forwarded clock arrives centred on the data eye and drives the receive edge
clock through ``ECLKBRIDGECS`` and ``ECLKSYNCB``. Each lane has a
``DELAYF`` in ``ECLK_CENTERED`` mode whose taps are moved during training
to centre the sampling point. Whole-bit offsets are taken out by the bit
alignment, and lane skew up to 24 UI by the deskew.

.. list-table:: Receive eye at the IDDRX2F
   :header-rows: 1
   :widths: 50 14 36

   * - Term
     - ps
     - Basis
   * - Unit interval
     - 1,666.7
     - derived
   * - Data-to-clock skew and jitter from the bridge and board, after the
       static part is trained out
     - -300
     - assumed
   * - IDDRX2F setup and hold, generic DDRX2 receive with centred clock
     - -640
     - assumed, 320 + 320 ps at 400 MHz, "ECP5 and ECP5-5G High-Speed I/O
       Interface", generic DDR receive constraints
   * - ``DELAYF`` quantization, half a tap of 25 ps
     - -25
     - assumed, tap size from the same document, input delay section
   * - Drift after training, no continuous tracking
     - -100
     - assumed
   * - Intersymbol interference and crosstalk
     - -150
     - assumed
   * - Margin
     - 451.7
     - 226 ps on each side

The ``DELAYF`` has 128 taps, about 3.2 ns, which is almost two unit intervals,
so every static phase of a lane can be centred. The top-level testbench
reported an eye margin of 775 ps after training in ``training_skew`` (short
run). That figure comes from the bench's own lane model and delay cells and
says nothing about the device.

LVDS transmit
~~~~~~~~~~~~~

The transmit edge clock comes from PLL B, which has no shifted output. The
forwarded clock is an ``ODDRX2F`` lane sending 1010, delayed by a ``DELAYG``
of 33 steps (825 ps at the nominal 25 ps step), and every data lane passes a
``DELAYG`` of zero steps, so that the clock edges sit near the middle of each
unit interval at the card's pins.

.. list-table:: Transmit eye at the output pins, each side of the clock edge
   :header-rows: 1
   :widths: 50 14 36

   * - Term
     - ps
     - Basis
   * - Half a unit interval
     - 833.3
     - derived
   * - ODDRX2F data-to-clock skew
     - -160
     - assumed, generic DDRX2 transmit, same document
   * - Skew between banks 2 and 3 through ``ECLKBRIDGECS``
     - -100
     - assumed
   * - 33 steps of 25 ps against a quarter period of 833.3 ps
     - -8
     - derived at the nominal step
   * - Valid window each side
     - 565.3
     -
   * - Bridge receiver setup or hold
     - -300
     - assumed
   * - Margin each side
     - 265.3
     - before the spread of the ``DELAYG`` step

The step size and its spread are assumed, so the phase of the forwarded
clock at the pins is not known. Each picosecond of error in the step moves
the clock by 33 ps, and the margin is used up when the step is 8 ps (32%) off
its nominal value.

SDRAM
~~~~~

Both devices run at 120 MHz with CAS latency 3. The address and command bus
is shared, every SDRAM pin leaves through a register in its I/O cell, and
each device clock leaves through an ``ODDRX1F`` on ``sdram_clk_shift``,
3.472 ns (two and a half periods of the 720 MHz VCO, ``CLKOS3`` at
``CPHASE`` 7 and ``FPHASE`` 4) after ``sdram_clk``.

.. list-table:: Assumed figures
   :header-rows: 1
   :widths: 50 14 36

   * - Figure
     - ns
     - Source
   * - Input setup, address, command and data (tIS)
     - 1.5
     - 128 Mbit x32 SDR SDRAM, -6 grade, MT48LC4M32B2 data sheet, AC
       operating conditions
   * - Input hold (tIH)
     - 1.0
     - same
   * - Access time from clock, CL 3 (tAC)
     - 5.5
     - same
   * - Output hold (tOH)
     - 2.0
     - same
   * - FPGA output register to pin, LVCMOS33, over process, voltage and
       temperature
     - 1.5 to 4.5
     - assumed, "ECP5 and ECP5-5G Family Data Sheet", external switching
       characteristics
   * - Skew between two outputs of banks 0 and 1
     - 0.8
     - assumed
   * - FPGA input register setup and hold at the pin
     - 0.5 and 1.5
     - assumed, same data sheet
   * - Board flight, FPGA to device (6 to 12 cm)
     - 0.4 to 0.8
     - assumed
   * - ``DELAYF`` step of the DQ inputs, 128 steps
     - 0.025
     - assumed
   * - Drift of the read window after training
     - 0.5
     - assumed

For commands and write data, the data and the device's clock leave through
the same kind of output cell, so only their skew matters. Output skew
(±0.8 ns) and flight mismatch (±0.4 ns) give a spread of ±1.2 ns. With the
clock 3.472 ns after the data leaves, the device sees 0.77 ns of setup
against tIS and 2.66 ns of hold against tIH.

For read data, let R be the return delay: the clock output delay plus the
flight both ways, 2.3 ns at the fast corner and 6.1 ns at the slow one.
Counted from the ``sdram_clk`` edge whose shifted copy clocks the device,
data is valid at the FPGA pins from R + 8.97 ns (3.472 + tAC) to
R + 13.81 ns (3.472 + 8.333 + tOH), a window of 4.83 ns. The input register
samples at 16.67 ns, and the trained ``DELAYF`` adds d to the data path, so
the setup margin is 7.20 - R - d and the hold margin is R + d - 4.36, both
in ns. A tap passes while both margins are positive, which leaves a window
of 2.83 ns, or 113 taps of 25 ps.

Each controller scans its taps from 0 upward and records the passing run.
A run inside the delay range is set to its middle. A run that reaches tap 0
or tap 127 is cut off by the range and not by the window, so its middle is
not the centre of the window. Such a run is set 56 taps (half the window)
from its far end, and at tap 0 or 127 where that lies outside the range.

.. list-table:: Read capture after training, pin clock 3.472 ns after ``sdram_clk``
   :header-rows: 1

   * - Return delay R
     - Passing taps
     - Trained tap (SDRAM unit test)
     - Setup margin (ns)
     - Hold margin (ns)
   * - 2.3 ns (fast)
     - 83 to 127
     - 127
     - 1.72
     - 1.11
   * - 4.2 ns (typical)
     - 7 to 119
     - 63
     - 1.42
     - 1.41
   * - 6.1 ns (slow)
     - 0 to 43
     - 0
     - 1.10
     - 1.74

The smallest margin is 1.10 ns, which covers the assumed 0.5 ns of drift
with 0.60 ns to spare. With the pin clock at 4.167 ns and the middle of the
run, the slow corner trained tap 8 with 0.20 ns of setup margin. The pin
clock alone would leave 0.56 ns at the fast and the slow corner, and the
training rule alone would leave 0.40 ns at the slow corner, so both are
needed. The SDRAM unit test checks at each return delay that the trained
tap lies in the window above and at least 500 ps from each edge. It passes
at all three return delays (margins 1,110, 1,410 and 1,098 ps), and with
the earlier pin clock and training rule it fails at 6.1 ns (203 ps). Its
device model does not drift, so no run has shown a read that drifts after
training.

The routed delays inside the FPGA come from the whole-card run with the
same pins (full-size run 2, seed 1). Every DQ input register is placed in
its I/O cell, and the route from the input buffer through the ``DELAYF`` to
the register is 0.600 ns on each of the 64 DQ pins. Routing therefore adds
no skew between the DQ pins, and the setup and hold at the pin above hold
for every pin. The other SDRAM paths that the run reports end at registers
of the I/O cells within one ``sdram_clk`` period, so they do not reach the
pins:

.. list-table:: Routed delays to the SDRAM I/O cells, full-size run 2, seed 1
   :header-rows: 1

   * - Path
     - Pins
     - Delay (ns)
   * - Input buffer to DQ input register
     - 64
     - 0.600 on every pin
   * - Fabric to DQ output register
     - 64
     - 1.09 to 2.23
   * - Fabric to DQ tristate register
     - 64
     - 3.04 to 4.31
   * - Fabric to address, command, select and mask registers
     - 14
     - 1.23 to 6.04
   * - Fabric to the ``DELAYF`` controls
     - 64
     - 1.04 to 2.87

That run used the pin clock at 4.167 ns. The phase of ``CLKOS3`` is a PLL
setting and changes no cell or net, so the same paths apply to the shifted
clock. The fifth full-size run routed the card with the pin clock at
3.472 ns and met ``sdram_clk`` on all six of its runs (137.99 to 146.20 MHz),
but its delays to the SDRAM I/O cells were not read out. nextpnr does not model
the input buffer, the pad or the clock insertion at the I/O cells, which stay
covered by the assumed figures above.

USB FIFO
~~~~~~~~

The bridge is an FT232H-class device in synchronous FIFO mode, and every
signal is timed to its 60 MHz CLKOUT (16.67 ns). ``usb_clk`` is ``CLKOP``
of PLL A and the PLL's own feedback, so its edge at the end of the clock
tree follows CLKOUT at the input pin and the clock tree's insertion delay
drops out.

.. list-table:: Assumed figures
   :header-rows: 1
   :widths: 50 14 36

   * - Figure
     - ns
     - Source
   * - CLKOUT to ``RXF#``, ``TXE#`` and read data valid
     - 1.0 to 7.15
     - assumed, FT232H data sheet, FT245 synchronous FIFO interface timing
   * - ``RD#``, ``OE#``, ``WR#`` and write data setup to CLKOUT
     - 8.0
     - same
   * - Hold after CLKOUT
     - 0
     - same
   * - Board flight each way
     - 0.5
     - assumed
   * - Clock-tree insertion from the CLKOUT pin to the I/O registers,
       without the PLL
     - 2.5 to 3.5
     - assumed
   * - PLL A static phase error
     - ±0.2
     - assumed
   * - FPGA input register with input delay, setup and hold at the pin
     - 2.0 and 0
     - assumed, "ECP5 and ECP5-5G Family Data Sheet"
   * - FPGA output register to pin
     - 1.5 to 4.5
     - assumed, same

.. list-table:: USB slack, ns
   :header-rows: 1

   * - Path
     - Setup slack
     - Hold slack
   * - Bridge to FPGA (flags and read data)
     - 7.3
     - 0.8
   * - FPGA to bridge (strobes and write data)
     - 3.0
     - 2.3
   * - FPGA to bridge, with ``usb_clk`` taken straight from CLKOUT
     - -0.3
     - 5.0

The last row shows why ``usb_clk`` comes from PLL A. The input delay is
needed for the hold of the bridge-to-FPGA path, because CLKOUT and the data
leave the bridge within 1 ns of each other. These slacks are derived from
assumed figures. The top-level testbench found ``usb_clk`` on CLKOUT to
0 ps, but that is its PLL model, and no routed I/O timing has been made.
