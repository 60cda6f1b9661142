Protocol models
===============

Three Murphi models check the parts of Mantelet whose main job is a protocol:
the coherence messages between the host and the agent, the replay rules of
the link, and the read-modify-write pass of one state bank. Each model is
written at the smallest size at which requests collide, and each one has
planted faults that show its checks can fail. The models live in
``model/murphi/`` and run under ``make model``, which is not part of CI.

The models follow the Mantelet specification. Where the specification is
wrong or silent, a model takes the smallest sound decision, and that
decision is listed below under the model. Every counterexample that can be
written as messages is a directed case in ``tests/cases/murphi_*.scn``. The
link counterexamples need corrupted flits, so they are given as flit
sequences for the link testbench.


Running the models
------------------

You run every model and every planted fault with::

    make model

Each run generates C with ``rumur --threads 2`` (one thread for a planted
fault, so that the property that fails first is the same on every run),
compiles it with
``cc -O2 -mcx16`` and runs the verifier under a limit of 300 s
(``MODEL_TIME_LIMIT``). The target prints one line per run with the states
explored and the verdict, and fails if any model finds an error, if any
planted fault is not caught, or if any run times out. A time-out is never a
pass. Logs, generated C and verifiers go to ``build/murphi/``.

A planted fault is a copy of a model with one or more constants changed by
``sed``.
The fault counts as caught only when the verifier fails on the property
that the fault is meant to break. The list of faults is in
``mk/model.mk``.

The message model uses stuttering deadlock detection. The link and pipeline
models advance a clock on every step, so a quiet link or an idle pipeline
repeats its state, and their liveness property takes the place of the
deadlock check there.


Message model
-------------

``messages.m`` holds one host, the agent's state word, cache entry and SDRAM
copy of one line, two device threads with one open request each, and the
six channels of the link. The host is home for host-bias lines and keeps
every host obligation of the specification. It snoops before it caches,
reads with ``MEM_RD`` intent S unless the answer forwarded the data, writes
only while it holds A and gives A up only by ``MEM_WR`` with the version one
above the one that it received. It writes back and waits for ``CMP`` before
a grant and serves one transaction per line at a time.

Inbound messages are kept in link order. The agent may take the oldest
message of each channel for a line in any interleaving, except that a snoop
may not pass an earlier ``GO`` or ``GO_FLIP`` of the same line. Outbound
messages are ordered in the same way per channel and line. Device requests
take a credit, and answers and completions take none.

.. list-table:: Message model contents
   :header-rows: 1

   * - Item
     - Size in the model
   * - Lines
     - 1
   * - Device threads
     - 2, one open request each
   * - ``VER`` and data versions
     - modulo 4, with an exact fresh flag per copy
   * - Inbound and outbound room
     - 2 inbound messages, 2 device-request credits plus 1 answer or completion
   * - Device cache
     - one entry per line (valid, dirty, version), evicted at any time by a
       victim pass

A message that the receiving state does not expect is an error. The host
fails on an answer without its snoop, a completion without its request, or a
device request on a line that it sees in device bias. The agent logs a
violation class exactly where the specification says, and any entry on this
clean traffic fails the run.

.. list-table:: Message model checks
   :header-rows: 1

   * - Property
     - Kind
   * - No violation is logged on clean host traffic
     - invariant
   * - ``DEV`` E or M only while the host holds nothing
     - invariant
   * - No device-bias line is held by the host
     - invariant
   * - ``HOST`` is A whenever the host holds A, and S or A whenever it holds S
     - invariant
   * - A modified line is in the cache, dirty, and the newest copy
     - invariant
   * - Every read (thread, current, host copy, ``MEM_RD``) returns the last
       written version
     - assertion
   * - A forwarding ``SNP_CUR`` sends the newest copy as its pass sees it
     - assertion
   * - Each snoop gets exactly one answer
     - host assertion and liveness
   * - Every transaction can complete, so nothing deadlocks
     - liveness

The model holds ``SNP_CUR`` enabled and the current read with ``RD_CUR`` and
``GO`` I. The host snoops for current data whenever it does not hold the
line in A, serves ``RD_CUR`` with a write-back first when it holds A, and
checks nothing in the current answer, because the forwarded data is checked
where the agent takes it from the cache. The model leaves out the untracked
state U, corrupt data, time-outs and ``SNP_CUR`` while ``CONTROL`` bit 2 is
clear, because clean host traffic never reaches them, and the switch flit of
bit 2, which is a matter of the decoder and not of the messages. Data
chunks travel inside their message, so a line is never split. A second line
adds nothing to the checks because the banks order each line on its own
(decision M3). A run with two lines and one thread was stopped undecided at
600 s after 40.5 million states, so the model is cut to one line.

Decisions in the message model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M1. ``MEM_RD`` S sets ``HOST`` to S only when ``HOST`` is I or S. A line
that the host holds in A stays A. Without this the host's own read after
``SNP_INV`` lowers the tracked state, and its write-back is logged as class
8 (finding 1).

M2. Each cache set has a dirty bit beside its valid bit and tag. Every write
into the cache sets it, the write-back clears it, and the victim pass writes
back when it is set, whatever ``DEV`` says. ``MEM_WR`` writes the cache when
the tag matches and the SDRAM otherwise (finding 2).

M3. A channel is ordered per line, not across lines, because the decoder
spreads each channel over eight bank queues. The model is therefore weaker
than "order holds within one channel", and what it proves holds for the
stronger order too.

M4. The write-back that a host makes before a grant is part of serving the
device request and is not a second open transaction.

M5. Between a snoop's answer and its ``MEM_RD`` the host serves no device
request on that line, because after ``RSP_I`` it holds A without data.

M6. A current read with ``DEV`` S, E or M reads the cache. With ``DEV`` I it
reads the cache when the set holds the line and the SDRAM otherwise, at the
thread pass in device bias and at the ``GO`` I pass in host bias. Reading
the SDRAM whenever ``DEV`` is I returns an old version (finding 10).

M7. The host keeps its state through ``RD_CUR``. When it holds A it writes
the line back, keeping S or dropping it, before ``GO`` I, as for any grant.


Link replay model
-----------------

``replay.m`` holds both directions of the link. Side 0 is the agent and side
1 the bridge. Each side has a transmitter with a replay buffer and a
receiver with its expected number, episode flag and resend timer. One rule
is one flit time on both directions: each receiver takes the flit that
leaves its wire, each transmitter puts a new flit on its wire, and the
verifier chooses which arriving flits are corrupted, whether each side has a
new flit, and whether the bridge's flit carries a snoop.

.. list-table:: Link model sizes against the design
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Sequence numbers
     - 6 bits (64)
     - 2 bits (4)
   * - Unacknowledged flits
     - 63
     - 3
   * - One-way latency
     - up to about 31 flits, half the 63-flit round trip
     - 2 flits, so the round trip of 4 fills the window at full rate
   * - Resend interval
     - 128 flits
     - 8 flits
   * - Answer queue and snoop budget
     - 64 and 56
     - 2 and 1, with the sent count seen one flit late
   * - CRC losses
     - any
     - 2 in the run, in either direction and of any flit type
   * - New flits
     - unbounded
     - 4 from the bridge, the agent's answers plus 1 of its own

The model keeps ``REPLAY`` in unsequenced ``CTRL`` flits, ``ACK`` in every
flit, the rule that ``ACK`` and ``CTRL`` are acted on in dropped flits, the
resend timer, the window stop and the refusal rule with the snoop budget.
It leaves out training, ``RESUME``, credits, the flit FIFO refusal, engine
quiesce and data chunks. Two-bit numbers are the smallest that keep a replay
of several flits and the wrap of the numbers inside one window.

.. list-table:: Link model checks
   :header-rows: 1

   * - Property
     - Kind
   * - Every accepted flit is the next one sent: nothing lost, duplicated or
       reordered
     - assertion on a ghost flit number
   * - The answer queue never overflows
     - assertion
   * - Each loss or refusal causes at most one replay of flits already accepted
     - invariant
   * - A resent ``REPLAY`` never restarts a replay under way
     - invariant
   * - The window is never exceeded
     - invariant
   * - Every flit is delivered and acknowledged, and the answers drain,
       including with errors crossed in both directions in one round trip
     - liveness

Decisions in the link model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

L1. Only a CRC error, or a refused flit with the expected number, starts an
episode. A good sequenced flit with another number is dropped, its ``ACK``
and control are acted on, and it starts nothing (finding 4).

L2. A good ``IDLE`` flit whose ``SEQ`` equals the expected number ends an
episode, because the sender has nothing older outstanding (finding 5).

L3. An episode otherwise ends only when a flit is accepted. A refused flit
with the expected number during an episode is dropped, and the next request
comes from the resend timer.

L4. When ``ACK`` moves the window base past the replay pointer, the pointer
moves to the base.

L5. The refusal test uses the answers-sent count as seen one flit time late.
A refused flit still delivers its ``ACK`` and control.


Bank pipeline model
-------------------

``bank_pipeline.m`` runs one bank cycle by cycle through stages A, R, F, M
and W. The state RAM is read with the address registered at the end of A,
before any write on that edge, and is written at the end of W. Stage F takes
the newest of the W register and the two history registers (passes two,
three and four ahead), and stage M takes the W register (one ahead). The
arbiter uses the specification's priority list with the same-line
``GO``-before-snoop rule.

Each set has a tag entry with the held line, a dirty bit and the pinned,
kept and waiting bits of the cache tag rules, and all of it is read and
written in M. A thread read or write passes the ``BUSY`` test first. A waiting
set then turns it back whatever line it is for (decision P9), and so does a
set kept for another line (decision P10). On an empty set it takes the set and
takes effect. On the held line it takes effect, and a read of ``DEV`` I or a
write of ``DEV`` I or S sends its request, sets ``BUSY`` and pins the set. On
another line it changes no word, and it schedules a victim pass on the held
line unless the set is pinned. The victim pass sets ``DEV`` I, queues the
write-back of a dirty set and the fill of the waiting line, gives the set to
the waiting line and marks it kept. The ``GO`` pass completes the operation
that sent the request in its set and clears the pin. A snoop of a modified
line queues an owed read in the set's access order.

.. list-table:: Pipeline model contents
   :header-rows: 1

   * - Item
     - Size in the model
   * - Lines and sets
     - 3 lines on 2 sets (lines 0 and 2 share set 0)
   * - State word
     - ``DEV`` (I, S or M), ``BUSY`` and ``VER`` modulo 4
   * - Threads
     - 2, each with one operation at a time. An operation answered with RETRY
       is offered again at any later cycle, and one that sent a request
       waits for its ``GO``.
   * - Queues
     - one snoop, one response, one host request, and a victim queue of 2
   * - Cache queue
     - 4 reserved entries and one owed read per set, run in order within a
       set and in any order between sets
   * - Arrivals
     - 3 snoops, host requests and thread operations in all, at any cycle.
       Each ``GO`` follows its request at any later cycle and is not counted.

A ``MEM_WR`` goes to line 1 only, while no request on that line is open (host
obligation 1). Snoops, ``MEM_RD`` and thread reads and writes go to every
line. The host's answer to a request is always ``GO``, E for a write and S
for a read, so ``DEV`` becomes M or S. A reference copy of every word applies
the same operations atomically in the order in which passes reach stage M,
which is pass order.

The victim queue is reserved as the cache tag rules require: a thread
operation is picked only while the queue has room for a miss of every thread
pass that has not yet reached M, the new one included. With 3 lines only set
0 can miss, so a second run (``bank_pipeline_warm_one_victim_entry``) uses 4
lines on 2 sets, a queue of one entry and two arrivals, and starts with each
set holding a shared line so that both sets can miss at once.

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - Property
     - Kind
   * - Every pass sees exactly the word that all earlier passes left
     - assertion at M against the reference
   * - A snoop waits only for a same-line ``GO``, never for other work
     - assertion at A
   * - A snoop never passes a queued ``GO`` of the same line
     - assertion at A
   * - The ``GO`` finds its line in the cache
     - assertion at M
   * - A victim pass finds its set waiting and never pinned
     - assertion at M
   * - The victim queue never overflows
     - assertion at M
   * - The victim's data is the version of its word when it is written back,
       before the fill
     - assertion in the cache
   * - Owed data is the version that the word showed at the snoop
     - assertion in the cache
   * - A set never has a second owed read queued with no write of the set
       between them
     - assertion in the cache
   * - Every read returns the version that its pass saw
     - assertion in the cache
   * - A modified line is held by its set
     - invariant
   * - A line with an open request is held by its pinned set
     - invariant
   * - Every operation completes
     - liveness

A second run (``bank_pipeline_current``) adds the snoop-current request.
A snoop may arrive as an enabled ``SNP_CUR``, which on ``DEV`` M queues an
owed read and keeps ``DEV`` M and the set dirty. A thread operation may be a
current read, drawn with a bias of its own because the model keeps no
``BIAS``. With ``DEV`` S or M it reads the held line. With ``DEV`` I in
device bias it reads where the tag finds the line at its pass, and in host
bias it sets ``BUSY`` without pinning the set and reads where the tag finds
the line at its ``GO`` I pass. The host snoops a line only once the snoop
before it has passed and its owed read has left the cache queue (host
obligation 1), it may write line 1 back while an ``RD_CUR`` of that line is
open, and its ``GO`` I then waits until that write has passed (host
obligation 4). The cache checks that an owed read is never queued for a set
whose last queued owed read has no write of the set behind it, which is
the bound that the cache queue's 176 entries rest on.

The model leaves out bias, the open-request table, time-outs, answers and
log entries. The protocol meaning of each operation is checked in the message
model, so here an operation only changes ``DEV``, ``BUSY`` and ``VER`` as it
would in the engine. Four arrivals gave 37 million states, and proving the
liveness property over them took more than 15 minutes, so the run uses three,
which is enough for every planted fault.

The liveness property asks that a quiet state can be reached from every
state. It cannot show two lines of one set evicting each other for ever,
because a path on which one retry comes a cycle later always escapes. That
fault needs the fixed retry interval of the threads, and the closed-loop runs
of the C++ model show it (decision P10).

Decisions in the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

P1. "Passes two, three or four ahead" are counted in cycles. An idle
arbiter cycle moves through the stage registers as a pass that writes
nothing.

P2. Tags, dirty bits, pinned, waiting and kept bits and the victim queue are
read and written in stage M, so the next pass sees them without a bypass.

P3. A thread pass that misses on a set holding another line changes no word
and is presented again (finding 6). It schedules the victim pass only when
the set is neither pinned, waiting nor kept.

P4. The victim pass sets the victim's ``DEV`` to I, queues the write-back
when the dirty bit is set, switches the tag to the waiting line and queues
the fill, all in that pass.

P5. A thread operation that sends a device request keeps its reserved
cache-queue entry until its ``GO`` pass uses it (finding 7).

P6. The owed read takes no reserved entry. The data-owed bit stands for one
spare place per set in the set's access order.

P7. Accesses that miss in the cache go to the SDRAM through the same per-set
ordered stream, so a write-around and a later fill of one line stay in pass
order.

P8. A ``GO`` never arrives while a snoop of the same line is queued (host
obligation 1), so any same-line ``GO`` beside a queued snoop arrived first.

P9. A waiting set turns back every thread read and write, the held line's
included, and the pass changes nothing (see Pipeline model results). A
narrower rule, which turns back only the held line's passes that would send
``RD_SHARED`` or ``RD_OWN``, passes every check as well
(``bank_pipeline_requests_only_waiting_rule``) and is kept as a constant.

P10. The victim pass marks the set kept for the waiting line. A read or write
of that line that takes effect clears the mark, one that finds ``BUSY`` leaves
it, and a read or write of another line on a kept set is presented again and
schedules nothing (see Pipeline model results).

P11. A thread pass that takes an empty set queues the fill of its line, so a
host read between a request and its ``GO`` finds the SDRAM's data in the set.

P12. A victim entry leaves the queue when the arbiter picks its pass. The set
stays waiting until that pass reaches M.

P13. A current read that finds ``DEV`` I uses ``cache_read``, the same
choice between set and SDRAM as ``MEM_RD``, and takes no tag, pin, kept or
waiting bit. A ``GO`` I needs no tag, so the open-request invariant leaves
current reads out.

P14. A forwarding ``SNP_CUR`` queues its owed read in pass order like any
owed read. The rule that a set has one owed read with no write behind it
comes from host obligation 1 alone, because ``DEV`` stays M.

Pipeline model results
~~~~~~~~~~~~~~~~~~~~~~

These figures are the bank pipeline entries of the ``make model`` run given
under Results. Planted faults run with one verifier thread, so the property
that fails first and the states before it are the same on every run.

.. list-table:: Pipeline model runs
   :header-rows: 1

   * - Run
     - Change
     - Verdict
     - States
     - Time
   * - ``bank_pipeline``
     - none
     - no error
     - 1,968,088
     - 50 s
   * - ``bank_pipeline_warm_one_victim_entry``
     - 4 lines, sets start held, 2 arrivals, victim queue of 1
     - no error
     - 102,935
     - 2 s
   * - ``bank_pipeline_requests_only_waiting_rule``
     - a waiting set turns back only the held line's passes that would send a
       request
     - no error
     - 1,967,760
     - 52 s
   * - ``bank_pipeline_no_far_forward``
     - no forwarding of the pass four ahead
     - pass saw a word other than the one earlier passes left
     - 188,312
     - 1 s
   * - ``bank_pipeline_no_ordering_rule``
     - snoop picked ahead of a same-line ``GO``
     - snoop overtook a grant of the same line
     - 117,826
     - 1 s
   * - ``bank_pipeline_thread_before_snoop``
     - every other operation ahead of snoops
     - snoop waited behind another operation
     - 191
     - under 1 s
   * - ``bank_pipeline_miss_takes_effect``
     - a miss takes effect at once and sends its request
     - open request is held by its pinned set
     - 787,611
     - 9 s
   * - ``bank_pipeline_tag_at_miss``
     - the tag switches at the miss pass
     - modified line is held by its set
     - 718,379
     - 8 s
   * - ``bank_pipeline_fill_at_miss``
     - the fill is queued at the miss pass
     - owed data is not the version of the snoop
     - 1,601,148
     - 20 s
   * - ``bank_pipeline_victim_on_pinned``
     - a miss schedules the victim pass on a pinned set
     - victim pass on a pinned set
     - 485,949
     - 4 s
   * - ``bank_pipeline_held_write_on_waiting_set``
     - a write of the held line passes the waiting set and may pin it
     - victim pass on a pinned set
     - 1,786,953
     - 24 s
   * - ``bank_pipeline_request_on_waiting_set``
     - every pass of the held line passes the waiting set
     - victim pass on a pinned set
     - 1,786,871
     - 23 s
   * - ``bank_pipeline_no_victim_reservation``
     - as the warm run, with no victim queue reservation
     - victim queue overflow
     - 7,206
     - under 1 s
   * - ``bank_pipeline_current``
     - ``SNP_CUR`` and current reads added
     - no error
     - 4,659,506
     - 122 s
   * - ``bank_pipeline_current_from_dev``
     - as ``bank_pipeline_current``, a current read of ``DEV`` I always goes
       to the SDRAM
     - memory read returned another version
     - 4,043,471
     - 50 s
   * - ``bank_pipeline_current_device_hit``
     - as ``bank_pipeline_current``, a device-bias current read of ``DEV`` I
       reads the set whatever it holds
     - read returned another version than its pass saw
     - 420,035
     - 3 s
   * - ``bank_pipeline_current_owed_early``
     - as ``bank_pipeline_current``, a ``SNP_CUR`` owed read goes ahead of
       the set's queued accesses
     - owed data is not the version of the snoop
     - 2,328,696
     - 28 s
   * - ``bank_pipeline_current_no_host_wait``
     - as ``bank_pipeline_current``, the host snoops a line again before its
       forwarded data has left
     - two owed reads of one set with no write between
     - 2,713,164
     - 33 s

The requests-only rule gives exactly the states of the model before the
waiting set turned back every pass, and the wider rule adds 328 states. Both
pass every check, so the wider rule buys margin and no correctness that the
model can see. The planted fault ``bank_pipeline_held_write_on_waiting_set``
lets only writes of the held line through a waiting set. Its counterexample
has 26 steps, 19 of them clock cycles.

.. list-table:: Counterexample of ``bank_pipeline_held_write_on_waiting_set``
   :header-rows: 1

   * - Cycles
     - Event
     - Set 0 after
   * - 1 to 4
     - Thread 1 reads line 0 (``DEV`` I), takes the empty set and sends
       ``RD_SHARED``.
     - line 0, pinned
   * - 5 to 8
     - Thread 0 writes line 0 and finds ``BUSY``, so the write is answered
       with RETRY.
     - line 0, pinned
   * - 6 to 9
     - ``GO`` S passes: ``DEV`` S, and the pin is cleared.
     - line 0
   * - 11 to 14
     - Thread 1 reads line 2 and misses in M. The set waits for line 2, and
       the victim pass on line 0 is queued.
     - line 0, waiting
   * - 13 to 16
     - Thread 0 presents its write again, picked two cycles behind the miss.
       In M it passes the waiting set, finds ``DEV`` S, sends ``RD_OWN`` and
       pins the set.
     - line 0, waiting, pinned
   * - 16 to 19
     - The victim pass on line 0, picked in cycle 16, reaches M with the set
       pinned.
     - assertion fails

With decision P9 the write in the fifth row is answered with RETRY, the
victim pass runs on an unpinned set, and the write then waits for the set to
come back to line 0. The directed cases ``spec_tag_request_on_waiting_set.scn``
and ``spec_tag_waiting_held_line.scn`` hold the decision in place. In the C++
closed-loop run with ``--waiting-rule other-lines`` (seed 1, 60,000 flits) the
same fault occurred 6 times, each a victim pass on a pinned set followed by a
``GO`` that found the other line in its set. With the rule of the
specification the run made 105,661 operations and 35,855 victim passes and
drained after 342 flit times, and with the requests-only rule 105,898
operations and 35,769 victim passes, draining after 334.

Decision P10 comes from the C++ closed-loop runs, where each thread presents
a retry 16 cycles after its RETRY. Without it (``--no-kept-bit``, same seed
and length), two threads working on two lines of one set evicted each other
on every retry: the run made 12,749 operations and 274,511 victim passes, and
did not drain within 400,000 flit times. The directed cases
``spec_tag_kept_set.scn`` and ``spec_tag_kept_through_busy.scn`` hold the
decision in place.

The current-read faults come out as the review of the change predicted.
``bank_pipeline_current_device_hit`` needs only a host write of line 1 and a
device-bias current read of it on an empty set, which returns the set's old
data instead of the SDRAM's. ``bank_pipeline_current_from_dev`` needs a
thread write granted E, a ``SNP_INV`` that leaves ``DEV`` I with the newer
line still in the set, and a current read that goes to the SDRAM. The owed
read that jumps its set's queue forwards the version before a write granted
in the same cycles, and the host that snoops again before its forwarded
data has left queues a second owed read with no write between. The directed
cases ``murphi_current_device_hit``, ``murphi_current_from_dev``,
``murphi_current_owed_early`` and ``murphi_current_repeated_snoops`` hold
these sequences on the agent model. The last fault is a matter of host
timing, which a case cannot show, so the host model's runs keep the
obligation instead.


Results
-------

These figures are from one run of ``make model`` with rumur v2025.02.02 on
the project build machine, two verifier threads for a model and one for a
planted fault, while other runs shared the machine. The whole target took
11 min 20 s, generation and compilation included, and the longest run was
``bank_pipeline_current`` at 122 s. Every model passed and every planted
fault was caught. The bank pipeline runs are listed under
Pipeline model results.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - States
     - Time
     - Verdict
   * - ``messages``
     - 49,544
     - 1 s
     - no error
   * - ``replay``
     - 265,115
     - 30 s
     - no error
   * - ``bank_pipeline``
     - 1,968,088
     - 50 s
     - no error

.. list-table:: Planted faults of the message and link models
   :header-rows: 1

   * - Run
     - Change
     - Property that fails
     - States
   * - ``messages_no_ordering_rule``
     - snoop may pass an earlier same-line ``GO``
     - no violation logged on clean host traffic
     - 307
   * - ``messages_read_lowers_ownership``
     - ``MEM_RD`` S lowers A to S, as the specification's table reads
     - tracked host state covers what the host holds
     - 264
   * - ``messages_no_dirty_bit``
     - victim written back only when ``DEV`` is M
     - uncached host read returned an old version
     - 3,960
   * - ``messages_current_from_dev``
     - a current read of ``DEV`` I always goes to the SDRAM
     - current read returned an old version
     - 8,988
   * - ``messages_current_no_write_back``
     - the host answers ``RD_CUR`` with ``GO`` I while it holds A
     - no violation logged on clean host traffic
     - 2,976
   * - ``replay_duplicate_starts_episode``
     - a duplicate starts an episode, as the specification reads
     - each loss or refusal causes at most one needless replay
     - 74,998
   * - ``replay_idle_keeps_episode``
     - an ``IDLE`` flit does not end an episode
     - a resent request never restarts a replay under way
     - 263,936
   * - ``replay_short_resend``
     - resend interval 3, below the round trip of 4
     - a resent request never restarts a replay under way
     - 47,148
   * - ``replay_request_ignored_while_dropping``
     - ``ACK`` and ``REPLAY`` ignored in dropped flits
     - every flit is delivered and acknowledged
     - 326,464
   * - ``replay_no_refusal``
     - no refusal on the snoop budget
     - answer queue overflow
     - 89,059
   * - ``replay_full_window``
     - window of 4 on 2-bit numbers, three losses, no agent traffic
     - every flit is delivered and acknowledged
     - 144,927


Findings
--------

1. ``MEM_RD`` S after ``SNP_INV`` lowers ``HOST`` from A to S. The host
   obligations have the host read with intent S after ``SNP_INV``, and the
   host-request table then sets ``HOST`` S while the host holds A. The
   host's write-back is then logged as class 8, and the class 2 and class 3
   checks against ``HOST`` A are blind. Counterexample (4 steps): ``SNP_INV``,
   ``RSP_I``, ``MEM_RD`` S, ``HOST`` S. Decision M1, case
   ``murphi_read_after_snoop_inv.scn``.

2. Nothing records that a ``DEV`` S line is dirty. After ``RSP_S_FWD_M`` the
   line stays dirty with ``DEV`` S, but the tag holds only a valid bit and an
   address. A victim pass that writes back only ``DEV`` M lines loses the
   newest version. Counterexample (9 steps): thread write, ``RD_OWN``,
   ``GO`` E, ``SNP_DATA``, ``RSP_S_FWD_M``, victim pass without write-back,
   ``MEM_RD`` I returns the old version. Decision M2, case
   ``murphi_dirty_shared_victim.scn``.

3. The same-line ordering rule is needed. Without it the snoop overtakes
   the grant inside the agent, as the table below shows. Cases
   ``murphi_grant_before_snoop.scn``,
   ``murphi_grant_before_snoop_next_flit.scn`` and
   ``murphi_shared_grant_before_snoop.scn`` hold the rule in place.

   .. list-table:: Counterexample of ``messages_no_ordering_rule``
      :header-rows: 1

      * - Step
        - Event
        - Word after (``DEV``, ``HOST``, ``BUSY``)
      * - 1
        - Thread 0 reads the line and sends ``RD_SHARED`` with tag 0.
        - I, I, 1
      * - 2
        - The host grants ``GO`` E.
        - I, I, 1
      * - 3
        - The host sends ``SNP_INV`` at once to own the line.
        - I, I, 1
      * - 4
        - The agent takes the snoop first and answers ``RSP_I``.
        - I, A, 1
      * - 5
        - The agent takes ``GO`` E, logs class 2 and grants itself E.
        - E, I, 0

   After step 5 the host holds A by its ``RSP_I`` while ``DEV`` is E, and a
   violation has been logged on clean traffic.

4. A duplicate flit starts a new replay. After a needless rewind (for
   example after a lost ``IDLE`` flit whose ``REPLAY`` arrives once the
   flit it names has been sent and accepted) the receiver drops the
   duplicates, asks for ``REPLAY`` again and rewinds the transmitter again,
   for as long as new traffic flows. Decision L1.

5. An episode started by a lost unsequenced flit lasts until the next new
   flit, and its resend can then restart a replay that nothing needed,
   against the specification's claim for the 128-flit interval. Decision L2.

6. A miss that waits for its victim pass leaves the line's data nowhere.
   Victim passes come after snoops, responses and host requests, so any of
   those can run in the gap. Counterexample (13 steps): thread read of line
   0, thread write of line 2 misses and sets ``DEV`` M at once, a snoop of
   line 2 runs before the victim pass and finds ``DEV`` M with set 0 still
   holding line 0. Switching the tag at the miss fails the same way for the
   victim line. Decisions P3 and P4, case
   ``murphi_write_miss_then_host_read.scn``.

7. The arbiter takes a ``GO`` without a cache-queue condition, although the
   waiting read or write needs an entry. Decision P5.

8. A read or write of the held line can pin a set whose victim pass is
   already queued, because thread passes picked behind the miss reach the
   set before the victim pass. The victim pass then evicts a line with an
   open ``RD_OWN``, and its ``GO`` finds another line in the set.
   Counterexample (26 steps) under Pipeline model results. Decision P9,
   cases ``spec_tag_request_on_waiting_set.scn`` and
   ``spec_tag_waiting_held_line.scn``.

9. Two lines of one set can evict each other for ever when every retry comes
   at the same interval after its RETRY, because each victim pass gives the
   set to one line and the other line's miss takes it back before that line
   is presented again. The pipeline model's liveness property cannot show
   it, and the closed-loop run without the kept bit does. Decision P10, cases
   ``spec_tag_kept_set.scn`` and ``spec_tag_kept_through_busy.scn``.

10. A current read that goes to the SDRAM whenever ``DEV`` is I returns an
    old version. Counterexample (11 steps): thread write, ``RD_OWN``, ``GO``
    E, the host's ``SNP_INV`` is answered ``RSP_I_FWD_M`` with the tag
    still on the line, a current read sends ``RD_CUR``, the host writes its
    copy back into the cache and sends ``GO`` I, and the read from the SDRAM
    finds the version before the thread's write. Decision M6
    (``messages_current_from_dev``). Directed case
    ``murphi_current_from_dev``.

11. A host that answers ``RD_CUR`` with ``GO`` I while it still holds A is
    seen only by the class 8 check of ``GO`` I against ``HOST`` A
    (``messages_current_no_write_back``, 8 steps). Without the write-back
    the host's newer copy would never reach device memory. Directed case
    ``murphi_current_no_write_back``.

The link window of 63 on 6-bit numbers is confirmed: with the window equal
to the number range the link stops (``replay_full_window``), which is the
design review's case for the sequence window.

The forwarding distances, the victim pass ahead of new thread operations,
the owed-read order and the snoop priority hold as specified once
decisions P1 to P10 are taken. Case ``murphi_back_to_back_passes.scn`` runs
passes on one line at every forwarding distance.


Link testbench cases
--------------------

These counterexamples need a corrupted or refused flit at a given place, so
the link testbench injects them. Flit numbers count sequenced flits, and a
round trip of a few flits is enough to show each one.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected result
   * - Duplicate after a needless rewind
     - Corrupt one ``IDLE`` flit from the bridge, then send new flits 0 and
       1 at once.
     - The agent accepts 0 and 1 once each. The bridge replays at most once,
       and no second ``REPLAY`` follows the duplicate of 0.
   * - Lost ``IDLE`` then idle link
     - Corrupt one ``IDLE`` flit, keep the bridge idle for more than 128
       flit times, then send one new flit.
     - The episode ends at the next good ``IDLE``, no ``REPLAY`` is resent,
       and the new flit causes no replay.
   * - Errors crossed in one round trip
     - Corrupt flit k toward the agent and flit j toward the bridge within
       one round trip.
     - Both directions replay once and resume, because each receiver acts on
       the other's ``REPLAY`` while it drops.
   * - Lost ``REPLAY``
     - Corrupt the ``CTRL`` flit that carries a ``REPLAY``.
     - The request is sent again 128 flit times later, once, and the replay
       completes.
   * - Snoop budget during a replay
     - Hold the agent's transmitter in a replay while the bridge sends one
       snoop a flit.
     - The receiver refuses once 56 answers are outstanding, the answer
       queue never holds more than 64, and every snoop is answered once.
