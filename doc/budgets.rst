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
``97af69a``, where the flit FIFO writes its block RAM from registers. The run
stamps every snoop at each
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
   * - Receive-to-engine FIFO: registered write and pointer, pointer
       synchronizer, empty flag and read
     - rx, eng
     - 2 + 4
     - 1 + 3.6
     - 46.67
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
     - 382.01
     -

The measured rows add up to 336.5 ns, which is exactly the worst clean snoop
of the stage run at one snoop a flit, so one snoop met the worst phase of
both crossings and of the flit boundary at once. The run's mean is 324.3 ns.
The derived and estimated rows add 45.55 ns. The flit FIFO's registered
write port writes the block RAM a cycle after the take and publishes the
write pointer a cycle later, so that a word is in the RAM before its pointer
can reach the engine. That costs one ``rx_clk`` cycle, 6.67 ns, on every
snoop. On the tree before it (commit ``dda825d``) the same run measured
329.8 ns and a mean of 318.9 ns, and every other stage is unchanged.

The arbiter wait covers two passes, the pass that the arbiter chose in the
cycle in which the snoop reached the head of its queue and a queued ``GO``
or ``GO_FLIP`` for the same line, which arbiter rule 1 puts first. No other
pass comes before a snoop. The answer collector adds no wait of its own,
because an answer can wait only behind an earlier answer that was delayed
more in its bank, and the decoder delivers at most one snoop a cycle.
Composer rule 1 can give the boundary at which an answer would leave to a
turn, and it makes no second turn while that answer waits, so an answer waits
at most two flit boundaries. Neither wait
occurs in the stage run, which runs snoops alone. The testbench's DR-1 test
measures the answers beside host memory traffic and the threads.

The card accepts at most 8 UI of lane skew (specification, Training and
retraining), and the budget is taken at that figure. The deskew holds the
early lanes until the latest lane has delivered its byte, so the skew term
is derived as 8 UI of 1.667 ns, 13.33 ns. The stage run at 8 UI
(``make latency-stages LATENCY_SKEW=8``, commit ``97af69a``) measured the
alignment stage at 51.14 ns against 37.56 ns without skew, 13.58 ns more,
and a worst clean snoop of 350.0 ns against 336.5 ns. The budget takes the
measured 13.6 ns, which lies 0.25 ns above the derived term, because the
stage counts from the first bit of the earliest lane and the testbench puts
fractions of a bit on the early lanes. The deskew's wait is the skew itself,
so one flit of delay line per lane sheds depth but no latency.

.. list-table:: Total and margin against 400 ns
   :header-rows: 1

   * - Lane skew at the receive pins
     - Measured worst (ns)
     - Total (ns)
     - Margin (ns)
   * - 0
     - 336.5
     - 382.0
     - 18.0
   * - 8 UI (13.3 ns), the specification's figure
     - 350.0
     - 395.6
     - 4.4

A receiver refuses a larger skew, so nothing beyond 8 UI is budgeted. Before
the registered write port the budget gave 389.0 ns at 8 UI and 415.5 ns at
the deskew's former range of 24 UI.

Two registers of the engine's answer path lie beyond the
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

The fifteenth full-size run record (release 2.1, committed seed 3), like
the eleventh (release 2.0, commit ``b93c608``, seed 1), routes 0.050 ns from
a receive pad to its IOLOGIC, 0.600 ns through the ``DELAYF`` and 0.100 ns
from the IOLOGIC to a transmit pad. The LVDS buffers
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
register read 340.0 and 353.3 ns at 0 and 8 UI of skew, against measured
worst values of 336.5 and 350.0 ns, so it never reads low.

Testbench figures
~~~~~~~~~~~~~~~~~

The top-level testbench draws a delay of up to 8 UI for every inbound lane,
with fractions of a bit that never carry the skew past 8 UI, and always sets
one lane to 0 and one to 8, so each of its figures is an 8 UI figure. It
refuses a larger draw except in the test of the refusal. Its pins have no pad
or buffer delay, so compare a testbench worst case with the 8 UI total less
the two pad estimates, 385.6 ns. The short suite on commit ``97af69a``
reached 363.4 ns (``reset_engine_busy``). Runs of earlier trees drew up to
24 UI, so their figures hold up to 26.7 ns of skew more than this budget
allows.

Answers behind a backlog
~~~~~~~~~~~~~~~~~~~~~~~~

A replay or a retrain leaves answers waiting in the answer queue. Once new
flits go out again, the composer drains them (specification, Outbound flit
composer): every flit carries two answers, whatever data or messages wait,
so the backlog shrinks by one answer a flit while snoops arrive at one a
flit, and by two when none arrive. The largest backlog, the 64 answers that
Snoop budget and answer queue allows, leaves in 32 flits (427 ns) when no
snoop arrives. With one snoop arriving each flit it shrinks by one a flit
and lasts about 65 flits, with one turn after the 32nd.

A drain withholds the turns of composer rule 1 for at most 32 flits in a
row. A waiting chunk or ready message is therefore sent within 66 new flits
(880 ns) while answers drain, against four flits otherwise, and a replay or
retrain adds its own length. Both bounds lie far inside the 4,096 flit times
of a device request's time-out.

Before the drain rule, rule 1 made every flit after an answer a turn while a
chunk or a ready message waited, so the composer sent one answer a flit on
average, exactly the rate at which snoops arrive at full rate, and a backlog
stayed as long as the run of snoops lasted. The table compares the two
composers, before on the tree of commit ``dda825d`` and after with the drain
of commit ``6cccd7a`` added (``make link-drain-runs``, which binds a watch of
the composer into the top-level testbench). A backlog counts
every new flit chosen while three or more answers waited, or two during a
drain. Clean and marked worst are the testbench's figures, marked ones with
the replay time removed.

.. list-table:: Busy link reset (short suite) and latency faults (full suite)
   :header-rows: 1

   * - Test and seed
     - Clean worst, before (ns)
     - Marked worst, before (ns)
     - Longest backlog, before (flits)
     - Clean worst, after (ns)
     - Marked worst, after (ns)
     - Longest backlog, after (flits)
   * - ``reset_link_busy``, seed 1
     - 379.0
     - 377.1
     - 13
     - 379.0
     - 377.1
     - 7
   * - ``reset_link_busy``, seed 2
     - 384.5
     - 373.0
     - 15
     - 386.2
     - 373.0
     - 8
   * - ``reset_link_busy``, seed 3
     - 383.2
     - 373.4
     - 15
     - 383.2
     - 373.4
     - 6
   * - ``reset_link_busy``, seed 4
     - 379.1
     - 377.3
     - 14
     - 379.1
     - 377.3
     - 5
   * - ``reset_link_busy``, seed 5
     - 377.9
     - 376.6
     - 22
     - 377.9
     - 376.6
     - 9
   * - ``reset_link_busy``, seed 6
     - 380.8
     - 373.0
     - 12
     - 380.8
     - 369.4
     - 7
   * - ``reset_link_busy``, seed 7
     - 385.8
     - 385.8
     - 85
     - 383.4
     - 372.5
     - 8
   * - ``reset_link_busy``, seed 8
     - 387.5
     - 387.5
     - 99
     - 386.2
     - 374.2
     - 8
   * - ``latency_faults``, seed 1
     - 385.7
     - 383.3
     - 10
     - 391.8
     - 381.2
     - 6
   * - ``latency_faults``, seed 2
     - 386.4
     - 383.1
     - 11
     - 388.8
     - 383.1
     - 5
   * - ``latency_faults``, seed 3
     - 387.4
     - 380.5
     - 10
     - 387.5
     - 380.5
     - 5

On seeds 7 and 8 the old composer drained the retrain's backlog over 85 and
99 flits at one answer a flit (seed 8: 99 answers, 39 chunks and 21 messages
from 264.48 to 265.96 µs), and the worst snoop of the run, marked and clean,
waited behind it. With the drain the same backlog left in 8 flits at two
answers a flit (seed 8: 16 answers from 264.48 to 264.57 µs), and the 64
flits after it carried 30 chunks and 11 messages. Every backlog of these
runs was shorter than 32 flits, so none of them gave a turn in its middle.
The composer unit bench shows that case: 60 answers with one more arriving
each flit drained in 63 flits, with a chunk sent after the 32nd.

The clean worst of ``latency_faults`` on seed 1 rose from 385.7 to 391.8 ns,
one snoop in the 390 to 400 ns bin. The composer did not add to it: the most
that any clean snoop of the three seeds spent from stage M to the end of its
answer fell from 155.6 to 153.3 ns, while the most from the pins to the
engine's flit port rose from 156.7 to 158.9 ns to 159.6 to 161.7 ns, because
the changed outbound timing changes the host's traffic. That snoop's own
split was not traced.

Log entries ahead of a snoop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No log source waits for the log, so a log entry never delays a snoop. The
decoder's flit port and a bank's pass depend on no log room, and every source
drops the entries that its keep rule refuses (specification, Log and trace).
The sections Log rate and Log latency below show that the kept entries never
fill a queue.

``latency_log_burst`` (full suite, seed 1, snoops at one a flit) sends runs
of reserved opcodes, two a flit, and gives the worst clean snoop after each
run. Before, the log took an entry every fourth ``eng_clk`` cycle and the
decoder closed its flit port while more than ten of its entries waited. After,
the log takes an entry every cycle and the decoder keeps the first entry of
each flit (log-rate run record).

.. list-table:: Clean snoops after a run of reserved opcodes, worst (ns)
   :header-rows: 1

   * - Reserved opcodes
     - 4
     - 8
     - 12
     - 16
     - 24
     - 32
   * - Before (tree of commit ``dda825d``)
     - 381.4
     - 394.1
     - 419.8
     - 432.4
     - 391.2
     - 483.9
   * - After
     - 368.1
     - 367.4
     - 366.5
     - 365.7
     - 364.7
     - 364.0

Before, from 24 on the receive FIFO also filled and the receiver refused
flits, so the snoops around the refusal were marked, and they measured up to
964.0 ns with the replay time removed. After, no snoop of the run was marked.

Log rate
~~~~~~~~

The log takes one entry every ``eng_clk`` cycle, 90 million a second or 1.2
entries a flit time. A flit carries two message slots, so violations can
arrive at 150 million a second, and the sources must keep fewer than the log
takes. The keep rules of the specification bound each source by the index
that its entries carry, and both the flit index and ``TIME`` advance by at most
one a flit time in the long run. The receive FIFO can hand over up to 32
flits faster than they arrive, so the flit index can run up to 32 ahead of
real time for a while.

.. list-table:: Kept entries, worst case
   :header-rows: 1
   :widths: 30 22 24 24

   * - Source
     - Burst
     - Rate, entries a flit
     - Basis
   * - decoder
     - 1 a flit
     - 1
     - derived
   * - 8 banks, messages
     - 8 each
     - 8 / 128 = 0.063
     - derived
   * - 8 banks, time-outs
     - 2 each
     - 8 / 512 = 0.016
     - derived
   * - pattern checker
     - 4, one each four cycles at most
     - 1 / 256 = 0.004
     - derived
   * - Total
     - 84 besides the decoder
     - 1.082, 0.902 an engine cycle
     - against 1 an engine cycle

The kept entries therefore take 90.2% of the log's rate in the worst
sustained case, and the bursts drain in the rest.

The paths to the log are sized from these figures. Each bank keeps a pass's
entries in a queue of 16 pairs, and the banks' entries go through a round
robin ahead of the decoder's, so a bank is served at least once every eleven
cycles while it has entries waiting (eight banks, and one cycle in four for
the checker at the log's write port). A bank's queue then holds at most its
bursts of 10 and the entry that its allowances give back while it waits, 11
of 16. The decoder's queue takes what waits while the banks and the checker
go first. In t cycles it gains at most the smaller of t and 32 + t / 1.2
entries and loses all cycles but those of the other sources, at most
84 + 0.069 t. The difference is largest at t = 192, where the receive FIFO's
early flits are used up, and there it is 97 entries. The queue holds 128, and
it stops the simulation if it ever overflows. The bound of 97 needs every bank
to spend both bursts at once beside the checker. A decoder entry then waits
at most about 100 cycles (83 flit times) and a bank entry at most the 84 ahead
of it, well inside the log latency below. The checker's entries are taken at
once by its rule, and a kept one waits at most a cycle for the log's merge,
while its next result comes four cycles later at the earliest.

The bursts cover the clusters of the injection run through the pins, which
arms every class at the same time. In ``injection_pins`` (seed 1) one bank
logged five host-message entries within 500 flits, and an earlier rule that
kept four in each block of 1,024 flits lost one of them.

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
     - 144 million/s, one in 5 cycles a thread
     - at most 9.4 million for 600 MB/s of lines
     - 6.5%
     - derived from the offer path, and the 5-cycle spacing measured in the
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
the flit after an answer a turn, unless an answer that has already waited a
turn still waits, and turns alternate between data and messages when both
wait. The flit patterns that follow are derived from the rules, one answer
arriving in every flit time:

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
without turns. A message turn in these patterns finds one answer waiting and
carries it, and the flit after a data turn takes the two answers that wait.
The engine can hand over two answers within one flit time, because a flit
lasts 1.2 ``eng_clk`` cycles. A message turn then finds two answers and
carries the older one, and the next flit takes the younger one under rule 2
instead of giving the chunk its turn, which delays that chunk by one flit. A
waiting chunk or ready message is therefore sent within four new flits,
against three in the patterns of the table. The patterns of the table have
no such pair, so their rates stand. With two answers every second flit time,
the composer bench of ``make link-test`` sent 90 chunks and 120 messages in
300 new flits, the same as the composer before this rule. In
``dr1_answers_first`` (full suite, seeds 1 to 3, run record "Answer turns")
the composer sent 4,692 to 4,830 chunks and 2,324 to 2,454 message flits in
about 14,250 new flits, against 4,620 to 4,812 and 2,345 to 2,425 before, and
no answer waited two turns. With no snoops,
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

Line traffic beside one snoop a flit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``DATA`` flit has no message slot, so a snoop in every inbound flit leaves
no inbound flit for data. The table gives what each direction carries a
second and what one snoop a flit takes from it.

.. list-table:: Link capacity at one snoop a flit
   :header-rows: 1
   :widths: 14 30 28 28

   * - Direction
     - Capacity
     - One snoop a flit takes
     - Left for other traffic
   * - Inbound
     - 75.0 million flits, which are 150 million message slots while every
       flit is a ``MSG`` flit
     - one slot in every flit (75.0 million slots and every flit)
     - 75.0 million slots for grants and ``MEM_RD``, and no data flit
   * - Outbound
     - 75.0 million flits, each with two message slots or one chunk
     - one answer a flit, and six chunks for each answer that forwards
     - 37.5 million chunks (6.25 million lines, 400 MB/s) while no message
       waits, or 25.0 million chunks (4.17 million lines, 266.7 MB/s) and
       25.0 million messages while both wait

A host write cannot run beside one snoop a flit. Its ``MEM_WR`` rides in a
slot beside a snoop, but its six chunks take six flits that carry none, so
each million host writes a second costs six million snoops a second. A
host read fits. Its ``MEM_RD`` takes an inbound slot, and its ``MEM_DATA``
takes an outbound message and six chunks. Host reads and forwarded lines
share the outbound chunks, at most 6.25 million lines a second together. The
eight host-request credits allow about 8.4 million reads a second (design
review DR-62), so the chunks set the limit. A thread request in host bias
takes one outbound message and one inbound slot for its grant.

The 600 MB/s at the SDRAM ports are 9.375 million lines a second. At most
4.17 to 6.25 million of them can cross the link as host reads and forwarded
lines, and the rest must be thread fills and write-backs, which never cross
it. At full snoop rate the link therefore carries the threads' requests and
grants, host reads and forwarded lines, and no host write.

Host reads at the rate that their credits allow ask for more lines than the
outbound chunks carry, because a ``MEM_RD`` returns its credit at its pass.
The reads beyond the chunks' rate wait in the card, and where they wait
decides whether the fills and write-backs go on beside them. A host read in a
bank's cache queue holds up every thread action behind it, and its line,
once read from the SDRAM, would stop the returns of its device behind it. The
cache therefore holds at most two host reads for the four banks of each SDRAM
device, so the rest wait in the banks ahead of their passes, and each line for
the chunk sender waits in its device's park of two lines, where the returns
behind it go on (specification, Device cache work). The RTL counts a host read only
when it reaches its queue and so holds more than two a device, and with host
reads at the rate of their credits the ports fall below 600 MB/s over some
40 µs windows (README, Known issues).

While the host reads stay below the chunks' rate, the limit costs some line
traffic. On seed 1, ``current_rate`` of the full suite measured 668.0 MB/s
against 693.1 MB/s with the RTL of release 2.0, which has neither the park
nor the limit, and ``line_rate`` measured 670.9 to 706.7 MB/s in its phases
with a snoop in every flit, against 683.8 to 735.8 MB/s with that RTL. Both
stay above the 600 MB/s that the requirements ask for.

Forwarded lines need a limit of their own. A snoop of a line that the device
holds modified brings six chunks, and a host that snoops the threads' lines at
one a flit can ask for more lines than the outbound chunks carry. The chunks
then queue, and a device request on a forwarded line waits until the line has
reached the host. In the closed-loop model run over 2,048 lines shared with
the threads, a grant took up to 2,287 flit times, more than half of the
4,096-flit time-out. The host model therefore keeps at most eight snoops open
on lines that the device may hold modified (granted E, or returned from device
bias, since their last snoop), and the worst grant of the same runs fell to
796 to 829 flit times. Note that a host without such a limit can make a
device request time out on clean traffic.

``SNP_CUR`` at full rate leaves no room for other forwarded lines. The host
model's ceiling of one forwarded ``SNP_CUR`` line every 12 flits (Link and
composer) is the whole of the 37.5 million chunks a second that the outbound
link carries beside one answer a flit. It keeps ``SNP_CUR`` within the link
only while nothing else forwards, but the lines that ``SNP_DATA`` forwards and
``MEM_RD`` returns share the same chunks. The host model spends its allowance
at the answer, not at the last chunk, and snoops whenever it finds an idle
line, so the chunks queue until few of its lines are left to snoop. The
closed-loop runs below take ``SNP_CUR`` at one chance a flit beside
``SNP_DATA`` at one chance in two and in every flit (``model-loop --seed 6
--flits 400000 --current 100 --current-limit 0xD8 --thread-ops 5000
--link-faults 20`` with ``--snoop 50`` or ``--snoop 100``, and
``--forward-limit 8`` for the limit of eight).

.. list-table:: ``SNP_CUR`` beside ``SNP_DATA``, seed 6
   :header-rows: 1

   * - Forward limit
     - ``SNP_DATA`` chance
     - Forwarding ``SNP_CUR``
     - Worst forwarded line
     - Worst grant
   * - none
     - 50%
     - 4,554
     - 2,604 flit times
     - 2,480 flit times
   * - none
     - 100%
     - 2,886
     - 2,896 flit times
     - 2,659 flit times
   * - eight
     - 50%
     - 768
     - 476 flit times
     - 674 flit times
   * - eight
     - 100%
     - 398
     - 461 flit times
     - 774 flit times

The worst forwarded line is the time from its answer to its last chunk. At
one chunk every two flit times at most, 2,604 and 2,896 flit times are queues
of up to about 1,300 and 1,450 chunks (217 and 241 lines). A device request
on such a line is served only after that last chunk (host obligation 1), so
the grant waits as long. Seeds 7 to 10 gave worst grants of 2,481 to 3,064
flit times without the limit and 530 to 706 with it. No request timed out,
but the specification bounds neither the forwarded lines nor their queue, so
a host that asks for more can make a request time out (design review DR-75).
``make model-runs`` therefore runs both mixes with the forward limit of eight.

The testbench's bridge clock runs 150 ppm slow, with 60 ppm of wander, so its
link carries 74.989 million flits a second. The line-rate test therefore takes
the specification's 75.0 million to its last digit and needs at least 74.95
million answered snoops a second. It also counts every inbound flit time that
carried no snoop. The run record "Line rate 2" measured the last three phases
of the test, in which the host stops writing after the warm-up:

.. list-table:: Line rate at one snoop in every inbound flit, seed 1
   :header-rows: 1

   * - Host lines
     - Snoops answered
     - Flit times without a snoop
     - SDRAM ports
     - Efficiency, device 0 and 1
     - Host reads
     - Worst snoop
   * - threads' lower 2,048
     - 74.99 million/s
     - 0
     - 696.1 MB/s
     - 72.9%, 72.1%
     - 2.80 million/s
     - 383.2 ns
   * - 4,096 of its own
     - 74.99 million/s
     - 0
     - 732.9 MB/s
     - 77.1%, 75.6%
     - 2.95 million/s
     - 383.2 ns
   * - 16,384 of its own
     - 74.99 million/s
     - 0
     - 736.3 MB/s
     - 77.8%, 75.6%
     - 2.92 million/s
     - 383.2 ns

With host writes the same test answered 61.9 to 64.8 million snoops a second,
exactly the flit times left by the data flits of 1.7 to 2.2 million writes.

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
arbiter's copy of the offer and the selection register of its bank's arbiter
to the bank register. The bank takes it there, the take reaches the tracker
from a register one cycle later, and the thread picks again in that cycle. A
thread therefore issues at most one new operation in 5 cycles, 18 million a
second, and the eight threads 144 million. The threads' unit testbench
measured 5 cycles as the shortest spacing of two takes of one thread (``make
threads-test``). The
bank register loads only when it was empty at the start of a cycle, so a
bank takes at most one thread operation in 2 cycles, 45 million a second. A
dropped operation also leaves the register empty for a cycle, but only a
time-out answered before its take and a new operation at a stop are dropped.
At 64 bytes a line, 600 MB/s needs at most 9.4 million operations a second,
6.5% of the issue rate, and 21% of one bank's rate even if every line falls in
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
in the array, so the cache counts a pick two cycles after it is made. The
tracker registers the room flag before its pick, so the flag that a pick sees
misses the picks of four cycles. Because a thread picks at most once in 5
cycles, those are at most one a thread, eight in all,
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
On the whole card the line-rate test measured 72.1% to 82.1% on each device
(run record "Line rate 2").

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
link line traffic is budgeted separately above (Line traffic beside one snoop
a flit).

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
drains the backlog at two answers a flit whatever else waits, so 56 answers
leave in 28 flits (373 ns). The answers delayed by the replay are exempt
from the 400 ns bound.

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
leaves 40.0 ns less the skew, 26.7 ns at the 8 UI that the deskew accepts.
None of these
terms has been measured. The top-level runs with the bridge's share at
693 ns and 907 ns found the card keeping 64 flits unacknowledged, one more
than the window allows, so they say nothing yet about the round trip.

Log latency
-----------

The receive trace writes one entry a flit time, so the frozen window covers
the last 1,024 flit times before the freeze takes effect. An entry of a bank
pass or of the decoder leaves within 512 flit times (6.83 µs) of its flit. A
thread read is logged by the pattern checker once its line is back, and the
specification gives it 960 flit times (12.8 µs) from its pass. The rest of the
window goes to these delays:

.. list-table:: Window of a thread read's entry, flit times of 13.33 ns
   :header-rows: 1
   :widths: 60 12 28

   * - Term
     - Flit times
     - Basis
   * - The entry's bound, pass to the log's write port
     - 960
     - specification
   * - ``TIME`` into ``eng_clk``: the Gray register in ``rx_clk``, two
       synchronizer stages, two stages of decoding and a missed edge
     - 5
     - derived, 62 ns
   * - The log's write port: an entry of the engine's stream in the merge
       and another being written, four ``eng_clk`` cycles each
     - 7
     - derived, 89 ns
   * - The freeze: two ``eng_clk`` registers, two synchronizer stages and a
       missed edge in the link clock
     - 4
     - derived, 42 ns
   * - The named flit's own entry
     - 1
     -
   * - Total, against 1,024
     - 977
     -

That leaves 47 flit times. The log latency bench (``make log-latency-test``
and the runs below) drives the real crossing of ``TIME``, with every 32nd flit
bad, and freezes one copy of the real trace at each entry. With every pass
planted 600 counts of ``TIME`` early, a copy still held the named flit of an
entry 1,006 flit times after its pass and lost it from 1,016, which matches
the 1,014 that the terms above give without the log port.

A thread read's entry waits for every action queued ahead of the read in its
bank, because the cache carries out a bank's actions one at a time, and for
every line ahead of its fill at its SDRAM. Line bits 2:1 select the SDRAM bank
and bit 0 the device, so each cache bank has an SDRAM bank of its own, and
the lines of the other banks of a device interleave with its lines.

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
   * - One line of another bank of the device (16 to 20 cycles)
     - 10.0 to 12.5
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
   * - Six chunks of a host read or an owed read on the link, data alone
       and at full snoop rate with messages waiting
     - 6 to 18
     - derived from the composer's patterns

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

The latency bench checks that figure in its own-victim rounds, and ``make
log-latency-old-depth`` plants the earlier limit of sixteen and fails it. The
limit must exceed the six passes in flight, or the room flag's threshold
(``HOST_POOL`` less 7) would be negative. At 8 the flag shows room while at
most one such action is queued.

A read R of bank b waits for the sum, over R and every action ahead of it in
b's queue, of that action's own time and its wait at the SDRAM:

* Thread actions. The pool of 16 leaves at most 15 ahead of R, and sixteen
  fills alone take 16 x 27.8 = 445.
* Victims and host requests. At most eight are queued ahead of R. A dirty
  victim adds its write-back, 14.4 ahead of the next fill. A host read adds a
  fill and its six chunks, at most 27.8 + 18 = 46. A host write costs the
  bank only its beats, but its line waits at the SDRAM like a write-back. The
  eight cost at most 8 x 46 = 368.
* Lines of the other banks of the device and host writes. Each fill can find
  nine lines ahead at the port, 130 flit times, because a write-back or a host
  write ends for its bank once the port has taken it, so the other banks can
  keep the port full while b waits for its fill.
* Owed reads. Each takes the chunk path for 6 to 18 flit times, behind the
  owed and host reads of the other banks. They are never refused, and a bank
  can owe one line for each of its 128 sets and one behind each queued
  write, so no queue rule bounds them.

With eight host reads ahead and nothing else at its SDRAM, R is within
445 + 368 = 813 flit times, which leaves 147 for waits at the port over the
whole burst, less than one line of other work ahead of each fill. With no
host request ahead, 515 remain, about two lines of another bank ahead of each
fill. With every term at its
worst, 16 x (27.8 + 130) + 368 = 2,893 flit times. The 960 therefore holds
for a bank's reads beside the other banks' reads, as the runs below show,
but not for every mix, and the known issues list the miss.

Sixteen reads in each of the four banks of one device need 64 lines of that
SDRAM, at least 64 x 16 cycles = 8.53 µs or 640 flit times, so no order of
the work brings the last of them within 512 flit times of passes made back to
back while each bank's threads may reserve 16 entries. A bound for every mix
needs the cache to overlap the fills of one bank, to serve the work of a
device in pass order, and to keep write requests from filling the port ahead
of fills. None of these is built.

.. list-table:: Worst log latency of sixteen missing reads a bank, flit times
   :header-rows: 1
   :widths: 46 18 18 18

   * - Case
     - Target
     - Worst
     - Against 960
   * - Bank 5, empty sets
     - ``log-latency-test``
     - 445
     - passes
   * - Bank 5, dirty sets, each victim just ahead of its read, four rounds
     - ``log-latency-test``
     - 136 to 137
     - passes, and within 392
   * - Bank 5, dirty sets, every victim first, four rounds
     - ``log-latency-order``
     - 517 to 518
     - passes
   * - Banks 1, 3, 5 and 7 at once, all on device 1, empty sets
     - ``log-latency-shared``
     - 646
     - passes
   * - The same four banks, dirty sets, each victim just ahead of its read
     - ``log-latency-shared``
     - 318 to 319
     - passes
   * - The same four banks, every victim first
     - ``log-latency-shared``
     - 740 to 749
     - passes
   * - Bank 5, empty sets, banks 1, 3 and 7 writing back without pause
     - ``log-latency-flood``
     - 821
     - passes
   * - Bank 5, dirty sets, every victim first, banks 1, 3 and 7 writing back
     - ``log-latency-flood``
     - 1,176 to 1,213
     - fails, the named flit outside the window

The figures are from the runs of the log latency record. The limit does not
cut the line rate. The cache's smoke test measured 673.0 MB/s at the SDRAM
ports with it, against 656.1 MB/s before, and the cache's unit test 956 MB/s
of mixed traffic, against 937 MB/s in the run record of the cache queues.

External interfaces
-------------------

LVDS receive
~~~~~~~~~~~~

Each lane runs at 600 Mb/s, so the unit interval is 1,666.7 ps. The
forwarded clock arrives centred on the data eye and drives the receive edge
clock through ``ECLKBRIDGECS`` and ``ECLKSYNCB``. Each lane has a
``DELAYF`` in ``ECLK_CENTERED`` mode whose taps are moved during training
to centre the sampling point. Whole-bit offsets are taken out by the bit
alignment, and lane skew up to the specification's 8 UI by the deskew.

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
   * - FPGA input register in its I/O cell, no input delay, clocked from
       PLL A through the primary clock, setup and hold at the pin
     - 0.7 and 0.8
     - assumed, "ECP5 and ECP5-5G Family Data Sheet", External Switching
       Characteristics, PIO input register using the primary clock with
       PLL, speed grade 8
   * - FPGA output register to pin
     - 1.5 to 4.5
     - assumed, same data sheet

.. list-table:: USB slack, ns
   :header-rows: 1

   * - Path
     - Setup slack
     - Hold slack
   * - Bridge to FPGA (flags and read data)
     - 8.6
     - 0.0
   * - FPGA to bridge (strobes and write data)
     - 3.0
     - 2.3
   * - FPGA to bridge, with ``usb_clk`` taken straight from CLKOUT
     - -0.3
     - 5.0

The last row shows why ``usb_clk`` comes from PLL A. Every USB input (the
eight data bits, ``RXF#`` and ``TXE#``) is registered in its I/O cell with no
input delay element, as the pin description says, so the register's figures
are those of a PIO input register clocked through a PLL. Clock and data take
the same flight, so the bridge-to-FPGA slacks are counted from CLKOUT at the
bridge. The setup slack is the period of 16.67 ns less the bridge's latest
7.15 ns, the PLL's 0.2 ns and the register's 0.7 ns setup. The hold slack is
the bridge's earliest 1.0 ns less the PLL's 0.2 ns and the register's 0.8 ns
hold, so the hold is met with nothing to spare when every assumed figure is at
its bound. These slacks are derived from assumed figures. The top-level
testbench found ``usb_clk`` on CLKOUT to 0 ps, but that is its PLL model, and
no routed I/O timing has been made.
