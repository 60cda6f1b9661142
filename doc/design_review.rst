Mantelet design review
======================

The plan was reviewed before any design work by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. It was
reviewed a second time once the specification had been written. DR-1 to
DR-13 come from the review of the architecture, DR-14 to DR-19 from the
second review, and DR-20 to DR-30 from the derivation of the budgets. DR-31
to DR-48 were found later by the protocol models, the model-level runs, the
unit and top-level testbenches and the place-and-route runs, DR-49 to
DR-52 by working cases through the design of the cache tags, the cache
actions and the trackers, DR-53 by the netlist smoke test, DR-54 to
DR-62 by a review of that design made from the requirements and the
specification alone, DR-63 to DR-66 by the line-rate and directed-case
runs and the first routed runs of the whole card, DR-67 to DR-71 by the
reset, injection and latency runs through the pins and the routed runs that
followed, and DR-72 to DR-74 by the routed runs of the first release. The
work on release 1.1 found DR-75 by the line-rate run at one snoop a flit,
DR-76 by the per-answer turn count, DR-77 and DR-78 by the directed cases
run on the engine with the device cache, DR-79 and DR-80 by the lane skew
and receive FIFO work, and DR-81 to DR-84 by the routed runs of the thread
paths. DR-85 to DR-88 come from the review of the snoop-current request
before its design, DR-89 to DR-95 from runs that drove the card of
release 2.0 through its pins alone, and DR-96 from the line-rate run with host
reads on more seeds of release 2.1.

Severity is serious when clean traffic can produce a report, a lost or late
answer, a hang or a wrong line, or when a sign-off target is missed,
moderate when a budget or a check fails without a wrong result, and minor
for estimates and wording. The fix column says whether the fix is in the
specification. *Proposed* marks a fix that is neither in the specification
nor built, and such a row stays open.

The last column names each test by its make target and its test or case
name, and says how far it has run. *Ran* means that a run record holds the
result. *No run record* means that the test exists but no record of a run
was kept, so nothing is claimed for it. Rows written before the threads,
the device cache and the traces were built name only the tests of that time.
The directed cases in the test cases folder run on the agent model under
``make model-test``. On the RTL, ``make engine-cache-cases`` runs every case in
full on the engine with the device cache and a memory behind it, with the state
RAM and the memory preloaded. The agent model is fed every flit, every pass at
stage M and every answer, message, line and log entry, and each case's own
expectations are checked as well. Every case passes there since DR-77 and
DR-78 were fixed, the snoop-current cases included. The ``scenarios`` test of the top-level
suite still does not run, because every case preloads a state word or places a
pass.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 27 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Flits composed in ``eng_clk`` at up to 90 million a second fill the
       crossing to a link that sends 75 million. With a depth of 8, each
       answer waits 8 flits (106.7 ns) and the snoop latency reaches 443 ns.
     - serious
     - The composer chooses each flit in ``tx_clk``, and answers,
       completions, device requests and data chunks cross in four queues of
       their own. In the specification. The latency that remains is DR-41.
     - ``make tb-short`` and ``make tb-full``, ``snoop_stream``: ran, listed
       miss for DR-41. ``dr1_answers_first`` counts the composer turns that
       each answer waits beside host, device and thread traffic: ran on seed 1,
       at most one turn in the short suite and 107 of 11,770 answers with two
       in the full suite (DR-76). With the composer's held turns
       the full suite passes on seeds 1 to 3, every answer at most one turn,
       worst snoops 383.18 to 383.36 ns, each of which waited one turn. Run
       record "Answer turns".
   * - DR-2
     - Line 0x0013 is modified in set 0x013 of bank 3, and a thread read of
       0x0413 evicts it. Only word 0x0413 is written, so word 0x0013 still
       says M. A later read of 0x0013 hits on 0x0413's data and is logged
       as corrupt.
     - serious
     - Each bank keeps the tags of its 128 sets. A miss that displaces a
       valid line changes no word and schedules a victim pass, which sets
       the victim's ``DEV`` to I and switches the tag (DR-36). In the
       specification.
     - ``make model``, ``bank_pipeline``: ran, no error, and its planted
       faults ``bank_pipeline_miss_takes_effect``, ``_tag_at_miss`` and
       ``_fill_at_miss`` caught. Cases ``murphi_write_miss_then_host_read``
       and ``spec_dr_snoop_after_eviction``, and on the engine with the
       cache (``make engine-cache-cases``): ran, pass. The plan's case ``evict_modified``
       was not written, the Murphi case takes its place.
   * - DR-3
     - 200 snoops of modified lines in 200 flits. Data leaves at 37.5
       million flits a second, so about 180 lines are still owed at the end,
       the cache result path fills, the pass stalls and the uncredited snoop
       queue overflows.
     - serious
     - The answer leaves from the pass. A data-owed bit per set records the
       debt, owed data is read ahead of other sets, and the set is not
       refilled until its data has left, so the debt is bounded by the 1,024
       sets. In the specification.
     - ``make model``, ``bank_pipeline`` (owed data check): ran, no error.
       A top-level run of back-to-back snoops to modified lines is not
       written, it needs the cache and threads.
   * - DR-4
     - An injected time-out and a nearby snoop contradiction reach the
       256-entry log in either order, which changes the log, the entry that
       freezes the trace and, past 256 entries, which entries are kept.
     - serious
     - The model accepts any log order that keeps each source's own order.
       Time-outs count in the inbound time base. Injection runs drain the
       log as they go. In the specification.
     - ``make model-runs``: ran, 880 of 880 injections flagged with and
       without 40 link faults, and the order and log checks fail on planted
       bad inputs. ``make tb-short``, ``log_overflow_clear``: ran, listed
       miss for DR-47. ``injection`` not run, needs the cache and threads.
   * - DR-5
     - An SDR burst holds at most 8 beats with auto-precharge, so a
       16-beat line needs three commands, the third pinned 8 cycles after
       the second. The plan's 84% efficiency was not reachable.
     - moderate
     - Two bursts of eight per line, and the arbiter reserves both column
       slots when it grants the activate. In the specification. The
       budget keeps the requirements' 70%.
     - ``make sdram-test``: ran, every device timing check and 15 of 15
       unit cases passed at three board delays, with 84.6% to 86.3%
       efficiency on random lines. The full-length 600 MB/s run needs the
       cache and threads.
   * - DR-6
     - An engine reset clears the receive-to-engine FIFO, the decoder and
       the bank pipelines after flit 1000 was acknowledged. About 17 snoops
       are never answered and the credits of flushed entries never return.
     - serious
     - The engine reset drains every accepted flit, answers reach the
       transmitter and credits return before the sweep. In the
       specification.
     - ``make tb-short``, ``reset_engine``: ran, flit port ready in the
       first cycle after the release, listed miss for DR-41 only. ``make
       top-test``, register bus bench (engine reset in mid-traffic), and
       ``make engine-test``, ``test_engine_sweep``: no run record.
   * - DR-7
     - Up to 256 device requests are outstanding at an engine reset. Their
       responses arrive after the trackers are cleared and are logged as
       stray. A swept line later returns version 37 from thread 3 and is
       logged as stale.
     - serious
     - The trackers empty before the receiver refuses flits, dirty lines are
       written back, and the sweep keeps bias and version. Only a full-line
       write establishes a swept line again. In the specification.
     - ``reset_engine`` with outstanding requests is not possible yet: the
       threads and cache are not built, so the reset sequencer sees every
       tracker empty.
   * - DR-8
     - Line 0x0400 (version 9, dirty) waits in the engine-to-SDRAM FIFO,
       the only copy. An SDRAM reset after 6 of 16 beats clears the FIFO,
       and the next read returns a version-9 header over a version-8
       payload.
     - serious
     - The engine-side streams close, every accepted request finishes with
       its write data, and the devices are initialised again without the
       power-up wait. Only a card reset empties a FIFO between two domains.
       In the specification.
     - ``make sdram-test``, cases "SDRAM reset in mid-traffic" and
       "contents kept across the reset": ran, passed at three delays. ``make
       tb-short``, ``reset_sdram``: ran, listed miss for DR-41 only, no
       engine traffic reaches the SDRAMs yet. The check that a half-sent
       write moves in the first open cycle has not been seen to fail on a
       bad input.
   * - DR-9
     - Both PLLs lock to the USB bridge's CLKOUT, which runs only in
       synchronous FIFO mode. If the host leaves that mode, tracked state,
       log and trace are lost.
     - serious, accepted
     - None possible. The frozen board has no other free-running clock, and
       the internal oscillator cannot time the link or the SDRAMs. The loss
       is detected, holds the card in reset and leaves a sticky cause bit.
       The board assumption is in the interface document.
     - ``make top-test``, reference monitor bench (power-on, reference lost,
       lock lost alone, register request): no run record. ``make
       tb-short``, ``usb_reference_wander``: ran, passed. ``reference_loss``
       exists with no run record.
   * - DR-10
     - With the forwarded clock absent, a register read in ``rx_clk`` never
       completes. The USB bus stalls, and the resets that would free it are
       writes on the same bus.
     - moderate
     - No register lives in ``rx_clk``. Link status is a snapshot in
       ``eng_clk``, and an access to a domain in reset or without a clock
       times out after 256 ``usb_clk`` cycles with status 0x01. In the
       interface document, not in the specification.
     - ``make tb-short``, ``registers``: ran, passed (statuses 0x02 and
       0x03). A register read with the forwarded clock stopped is not
       written.
   * - DR-11
     - The bridge rejects one flit and the transmitter replays R flits while
       R snoops arrive. With a 512-flit window the answer queue needs 512
       entries.
     - serious
     - The window is 63 flits (DR-12) and the answer queue holds 64. DR-18
       bounds the repeated case. In the specification.
     - ``make tb-full``, ``dr11_replay_window``: ran, no answer lost, listed
       miss for DR-45 and DR-42.
   * - DR-12
     - Type and 10-bit sequence and acknowledge numbers need 22 header
       bits against 16. Cut to 6 bits with a 512-flit window, a replay
       request matches two buffered flits.
     - serious
     - 6-bit numbers and at most 63 unacknowledged flits (840 ns). DR-26
       compares the window with the round trip. In the specification.
     - ``make model``, planted fault ``replay_full_window``: ran, caught.
       ``make tb-full``, ``dr12_sequence_wrap``: ran, 153 wraps with no
       number changed, listed miss for DR-45.
   * - DR-13
     - A ``FREQUENCY`` of 60 MHz planted for ``eng_clk``, or a transmit
       lane switched to LVCMOS25, passes lint, simulation, synthesis and
       packing, so CI misses a planted fault.
     - moderate
     - CI checks the constraint file against the pin and clock tables of
       the interface document and packs with the real constraint file. Not
       a matter for the specification.
     - ``make check-constraints``, run inside ``make pack``: ran, failed in
       link runs 1 to 4 on a stale clock table and passed in link run 5
       (136 pins and 12 clocks). ``make faults``, table rows 5 (an SDRAM
       pin's I/O standard) and 6 (the speed grade): no run record. The
       planted frequency of the case is not a row of the table.
   * - DR-14
     - Snoops at one a flit leave an answer waiting at every boundary, and
       the plan's composer always takes answers first, so no data chunk
       ever leaves.
     - serious
     - Composer rule 1: every flit after one that carried an answer is a
       turn for data or messages when either waits. Answers then leave in
       pairs and chunks leave between them. In the specification.
     - ``make link-test``, loopback bench (composer turns, answers beside
       chunks and completions): no run record. ``dr1_answers_first`` not
       run, needs the cache and threads.
   * - DR-15
     - A thread write (version 6) queues its data in the cache queue, a
       snoop in the next cycle finds M, and the owed read passes the write
       and forwards version 5.
     - serious
     - Owed data is read ahead of other sets but in bank-pass order within
       its own set. In the specification.
     - ``make model``, ``bank_pipeline`` (owed data is the version at the
       snoop): ran, no error. On the RTL: the cache is not built. The
       plan's case ``owed_after_write`` was not written.
   * - DR-16
     - A 5-bit transfer tag names 32 transfers, and 40 snoops to modified
       lines in a row leave more than 32 lines owed.
     - serious
     - Chunk 0 carries the 16-bit line address and the chunks of two
       lines never interleave. In the specification.
     - Not run on the RTL: chunks come from the cache, which is not built.
       ``make model-runs`` matches forwarded lines by address: ran, no
       report.
   * - DR-17
     - The plan's engine reset refuses flits first, so the responses that
       the trackers wait for are never accepted.
     - serious
     - Threads stop, the receiver keeps accepting until every tracker is
       empty, and only then holds the bridge off. In the specification.
     - Not run: no tracker exists until the threads are built.
   * - DR-18
     - A second outbound error during the backlog of the first queues about
       124 answers in a 64-entry queue.
     - serious
     - The receiver refuses flits while snoops accepted minus answers sent
       reach 56, and still acts on ``ACK`` and control requests in refused
       flits. In the specification.
     - ``make model``, planted fault ``replay_no_refusal``: ran, caught.
       ``make tb-full``, ``refusal``: ran, 120 damaged outbound flits,
       ``RX_REFUSED`` 17, nothing lost, listed miss for DR-45.
   * - DR-19
     - Errors in both directions within one round trip. Each receiver drops
       the other's replay request because it arrives after the bad flit,
       and both wait for ever.
     - serious
     - ``REPLAY`` travels in unsequenced ``CTRL`` flits, ``ACK`` and
       control requests are acted on in every good flit, and an unanswered
       request is sent again after 128 flit times. In the specification.
     - ``make model``, ``replay``: ran, no error, planted fault
       ``replay_request_ignored_while_dropping`` caught. ``make tb-full``,
       ``crc_errors``: ran, 20 crossed pairs, 40 replays for 40 requests,
       every snoop answered once, listed miss for DR-41 and DR-42.
   * - DR-20
     - At one snoop a flit with data chunks waiting, the answers and the
       chunks take every boundary, so device requests and completions get
       no flit for up to 164 µs and trackers time out on clean traffic.
     - serious
     - Turns go to data and to messages alternately when both wait (rule
       1), which leaves 25 million chunks and 25 million messages a second
       at full snoop rate. In the specification.
     - ``make link-test``, loopback bench (composer turns): no run record.
       ``make link-test``, composer bench: ran, 225 answers, 68 chunks and 89
       messages in 225 flits at one answer a flit (run record "Answer
       drain").
   * - DR-21
     - Completions wait behind a device request that has no credit. The
       host holds all 16 credits for requests on lines that it owns and
       waits for the ``CMP`` of its write-backs, which never leave.
     - serious
     - Completions and device requests cross in separate queues, and a
       completion is always ready, so it never waits behind a request
       without credit. In the specification.
     - ``make link-test``, loopback bench (device-request credits
       withheld): no run record. ``make model``, ``messages`` checks
       liveness with credits and host obligation 4 on one line only: ran,
       no error.
   * - DR-22
     - A thread pass that sends a device request has nowhere to put it
       when the 16-entry request queue is full, and the pass may not
       stall.
     - serious
     - A thread operation enters a bank only against a reserved entry in
       the device-request queue and in the cache queue (arbiter rule 5). In
       the specification.
     - Not run: the threads are not built.
   * - DR-23
     - The host grants and then at once snoops six lines of one bank. Each
       snoop costs two passes at 1.2 cycles a flit, and the sixth snoop
       misses 400 ns.
     - serious
     - The snoop and the oldest same-line response that arrived before it
       take one pass, the response applied first (arbiter rule 1). In the
       specification, and built in the bank (engine run 10).
     - ``make engine-test``, ``test_grant_order``: no run record. Cases
       ``murphi_grant_before_snoop``, ``murphi_grant_before_snoop_next_flit``
       and the ``spec_order_`` cases, on the engine with the cache in
       ``make engine-cache-cases``: ran, pass. A top-level run of grant-then-snoop pairs
       is not written.
   * - DR-24
     - The interface allows 24 UI (40 ns) of lane skew at the receive
       pins. The budget then reaches 398.9 ns, which leaves 1.1 ns for every
       estimate in it.
     - serious
     - The specification gives 8 UI as the one figure that the card
       accepts, and the deskew refuses more (DR-79). In the
       specification and built in the receive link.
     - ``make latency-stages`` at 0 and 8 UI, ``lane_skew_limit`` in the
       short suite and the loopback's skew trials: ran (run record
       "Receive link 7").
   * - DR-25
     - Time-outs count accepted flits, and ``IDLE`` flits are not accepted.
       With a response lost and the host then idle, no time-out fires, and
       an engine reset waits for the trackers for ever.
     - serious
     - ``TIME`` counts every flit with a good CRC received while the
       receiver is trained, of every type but training flits. In the
       specification, and built in the receive link.
     - ``make link-test``, loopback bench (inbound time in idle): no run
       record. The reset with a dropped response and an idle host needs the
       threads.
   * - DR-26
     - With the bridge's assumed 700 ns, the ``ACK`` for flit n arrives
       after flit n+63 had to be chosen, so at full rate the transmitter
       stalls in every round trip.
     - moderate
     - The board assumption bounds the bridge's share to 650 ns, which now
       leaves 40.0 ns less the lane skew (26.7 ns at 8 UI, nothing at
       24 UI). In the interface document, not in the specification.
     - ``make tb-full``, ``dr11_replay_window`` at 693 ns and 907 ns and
       ``dr12_sequence_wrap`` at 907 ns: ran, but DR-45 hides the round
       trip. No run at 650 ns.
   * - DR-27
     - With ``usb_clk`` taken straight from CLKOUT, a write strobe reaches
       the bridge up to 9.0 ns after CLKOUT, and the bridge needs it 8 ns
       before the next edge (16.67 ns), on assumed figures.
     - serious
     - ``usb_clk`` is ``CLKOP`` of PLL A and the PLL's feedback, which
       cancels the clock-tree insertion and leaves 3.0 ns. In the
       specification.
     - ``make tb-short``, ``registers`` and ``usb_reference_wander``: ran,
       passed, with a PLL model. The routed I/O timing has not been made.
   * - DR-28
     - The SDRAM read window at the FPGA pins is 1.0 ns wide for a fixed
       capture edge on assumed figures, because the clock output's delay
       varies by 3 ns over process, voltage and temperature.
     - moderate
     - Each controller trains the ``DELAYF`` taps of its DQ inputs on a
       written pattern at initialisation and after every SDRAM reset. In
       the specification. The slow corner is covered since the fix of DR-40.
     - ``make sdram-test``: ran, trained taps 127, 63 and 0 at return
       delays of 2.3, 4.2 and 6.1 ns with the pin clock of DR-40, and
       training fails as it should at 9 ns (run by hand with
       ``+return_delay=9000``).
   * - DR-29
     - A thread read that misses behind five queued lines gets its data
       about 71 flit times after its pass, so a stale-data entry breaks the
       stated bound of 64 flit times from the flit to the log.
     - moderate
     - The bound is 512 flit times, and each SDRAM request queue holds 8
       lines, as built. In the specification.
     - Not run: thread reads need the cache and threads.
   * - DR-30
     - Each bank's open-request table (256 entries) and tag store are
       missing from the estimates, which already spend the bank's 8 EBRs on
       the state RAM.
     - minor
     - The table is a ninth block RAM in each bank, read and forwarded like
       the state word, so the banks take 72 EBRs. A bank measured 2,758 LUT
       cells against the plan's 1,700. Neither is cut to fit.
     - ``make engine-ooc-bank``: ran, 2,758 TRELLIS_COMB and 9 DP16KD a
       bank.
   * - DR-31
     - ``SNP_INV``, ``RSP_I``, then the host's ``MEM_RD`` S sets ``HOST`` S
       while the host holds A. Its write-back is then logged as class 8 on
       clean traffic.
     - serious
     - ``MEM_RD`` S leaves ``HOST`` A unchanged. In the specification.
     - ``make model``, planted fault ``messages_read_lowers_ownership``:
       ran, caught. Cases ``murphi_read_after_snoop_inv`` and
       ``spec_req_mem_rd_s_keeps_a``, on the engine with the cache in
       ``make engine-cache-cases``: ran, pass.
   * - DR-32
     - Thread write, ``RD_OWN``, ``GO`` E, ``SNP_DATA`` answered
       ``RSP_S_FWD_M``, then a victim pass that writes back only ``DEV`` M
       lines. A ``MEM_RD`` I returns the old version.
     - serious
     - Each cache set has a dirty bit, set by every write into the cache
       and cleared by the write-back, and the victim pass writes back when
       it is set. In the specification.
     - ``make model``, planted fault ``messages_no_dirty_bit``: ran, caught.
       Case ``murphi_dirty_shared_victim`` on the engine with the cache,
       the written-back line read from memory and compared word for word
       (``make engine-cache-cases``): ran, pass.
   * - DR-33
     - Thread 0 sends ``RD_SHARED``, the host grants ``GO`` E and at once
       sends ``SNP_INV``. The snoop passes first and sets ``HOST`` A, then
       the grant logs class 2 on clean traffic.
     - serious
     - A ``GO`` or ``GO_FLIP`` that arrives before a same-line snoop takes
       effect first. In the specification.
     - ``make model``, planted faults ``messages_no_ordering_rule`` and
       ``bank_pipeline_no_ordering_rule``: ran, caught. Cases
       ``murphi_grant_before_snoop``, ``_next_flit`` and
       ``murphi_shared_grant_before_snoop``, on the engine with the cache in
       ``make engine-cache-cases``: ran, pass. ``make engine-test``, ``test_grant_order``:
       no run record.
   * - DR-34
     - Two link endpoints with a 4-flit wire delay exchange 300 flits each
       way. A late ``REPLAY`` or ``RESUME`` resends accepted flits, each
       duplicate starts a new episode, and every flit is sent twice with 77
       ``REPLAY`` requests a side for as long as traffic lasts.
     - serious
     - A good sequenced flit with another number than the expected one is
       dropped without a request, and a flit time without the forwarded
       clock counts as a bad flit. In the specification.
     - ``make model``, planted fault ``replay_duplicate_starts_episode``:
       ran, caught. ``make model-runs``: ran, 4 flits resent and no request
       after the fix, and six clean seeds with 20 link faults each gave no
       report. ``make tb-full``, ``crc_errors``, ``clock_loss_retrain``:
       ran, every snoop answered once. The link case "duplicate after a
       needless rewind" of the protocol models document is not written.
   * - DR-35
     - A lost ``IDLE`` flit opens an episode that lasts until the next new
       flit, and its resend can restart a replay that nothing needed.
     - moderate
     - A good ``IDLE`` flit whose ``SEQ`` equals the expected number ends
       the episode. In the specification.
     - ``make model``, planted fault ``replay_idle_keeps_episode``: ran,
       caught. The link case "lost ``IDLE`` then idle link" is not written.
   * - DR-36
     - Thread read of line 0, then a thread write of line 2 in the same
       set misses and sets ``DEV`` M at once. A snoop of line 2 passes
       before the victim pass and finds ``DEV`` M while the set still holds
       line 0.
     - serious
     - The miss changes no word and waits for its victim pass, which
       switches the tag and queues the fill. In the specification.
     - As DR-2.
   * - DR-37
     - The arbiter takes a ``GO`` without a cache-queue condition, although
       its waiting read or write needs a cache-queue entry, so the pass
       would stall or drop the access.
     - serious
     - An operation that sends a device request keeps its reserved
       cache-queue entry until its response arrives. In the specification.
     - ``make model``, ``bank_pipeline``: ran, no error, no planted fault
       for this rule. Not on the RTL, the cache is not built.
   * - DR-38
     - Seed 1 of the model-level runs, 100,000 flits: ready device requests
       went ahead of data at every free flit, forwarded data waited about
       4,400 flit times, and two trackers logged class 7 on clean traffic.
     - serious
     - Under rule 3, chunks and ready messages take turns when both wait,
       kept apart from the turns of rule 1. In the specification.
     - ``make model-runs``: ran, no false report after the fix. ``make
       link-test``, loopback bench (composer turns): no run record.
   * - DR-39
     - After a card reset the banks ran the card sweep and then a second,
       engine sweep, so the engine took its first flit only after about
       200 µs (earlier record of the short top-level run).
     - moderate
     - One sweep per reset. A card reset writes the reset word straight
       into the state RAM, and an engine reset runs one pass per line that
       keeps bias and version. The reset sequencer waits for the engine's
       own sweep. The specification states what each sweep leaves, and the
       fix is in the RTL.
     - ``make tb-short``, ``reset_card``: ran, flits taken at once after
       the sweep, listed miss for DR-41 only. ``make engine-test``,
       ``test_card_reset``, ``test_engine_sweep`` and ``test_sweep``, and
       the register bus bench (sweep after the card reset): no run record.
   * - DR-40
     - At the slow corner (6.1 ns of return delay) the read window passes
       only at taps 0 to 16, and training sets tap 8. The setup margin is
       then 0.20 ns against the assumed 0.5 ns of drift, so a drifting read
       can return a wrong word and log corrupt data on clean traffic.
     - serious, on assumed figures
     - *Fixed.* The SDRAM pin clock is four fine steps earlier
       (``CLKOS3`` ``CPHASE`` 7, ``FPHASE`` 4), and a passing run that
       reaches an end of the delay range is set half a window (56 taps)
       from its far end. The budgets document derives at least 1.10 ns at
       every corner, and the specification states the training rule.
     - ``make sdram-test``: ran, trained taps 127, 63 and 0 at 2.3, 4.2
       and 6.1 ns, each at least 1,098 ps from the window edges of the
       budget, which the test checks against 500 ps. It fails at 6.1 ns
       (203 ps) with the earlier clock and rule. Its device model does not
       drift.
   * - DR-41
     - Every clean snoop takes 380 to 410 ns from pin to pin. The
       full-length run answered 93,247 snoops with a worst of 409.9 ns and
       a mean of 398.7 ns, and 36,656 of them exceeded 400 ns, against
       343.1 ns in an earlier record. Pins to the engine's flit port take
       169.9 ns, the engine 133.3 ns, the way out 95.5 ns. The link's timing
       work added 13.3 ns and the engine's output slices 22 ns. The bench
       draws up to 24 bits of lane skew. ``SNOOP_LATENCY_MAX`` reads
       373.3 ns, 36.6 ns under the bench.
     - serious
     - None yet. The latency is being traced stage by stage, and the
       budgets document takes the measured stages when that is done.
     - ``make tb-short`` and ``make tb-full``, ``snoop_stream``,
       ``training_skew`` and every other test listed in the known misses:
       ran, listed misses. ``make latency-stages``: no run record.
   * - DR-42
     - Snoops marked for a replay or retrain still exceed 400 ns with the
       replay time removed: 620.7 ns in ``crc_errors``, 610.6 ns in
       ``clock_loss_retrain`` and 1,314 ns in ``dr11_replay_window``.
     - moderate
     - None yet. The cause is not traced to the card or to the bench's
       accounting of the replay time.
     - ``make tb-short`` and ``make tb-full``, those three tests: ran,
       listed misses.
   * - DR-43
     - The whole engine placed alone reaches 95.37 MHz against its
       120 MHz target. Its worst path is a bank's snoop queue read into the
       next-line compare (10.48 ns, 3.86 ns on one route) because the placer
       spreads the eight banks over the die. In the whole design
       ``eng_clk`` reached 88.11 MHz against 90 MHz (link run 4).
     - serious
     - *Proposed.* A region for each bank in the middle band, and a
       registered second head entry in each snoop queue. Not a matter for
       the specification.
     - ``make engine-ooc-whole``: ran four times (63.23 to 95.37 MHz),
       seed 1 only. ``make pnr-full``: ran as link runs 1 to 4. The region
       script placed by ``make engine-ooc-whole`` has no run record.
       ``make pnr-seeds`` not run.
   * - DR-44
     - The transmit link placed alone reaches 168.0 MHz on ``tx_clk``
       against its 200 MHz target (run 24), because the head registers of
       each queue spread between the FIFO and the composer. The whole
       design met 150 MHz at 156.25 MHz (link run 4).
     - moderate
     - *Proposed.* Keep each queue's heads in place and move read pointers
       instead of shifting entries. Not a matter for the specification.
     - ``make link-ooc``: ran, 24 transmit runs and 15 receive runs, the
       receive link at 200.6 MHz. Seed 1 only, hold not reported.
   * - DR-45
     - The card keeps 64 flits unacknowledged: in ``dr12_sequence_wrap`` it
       sent number 63 while every acknowledge that could have reached it
       was 0. A window equal to the number range makes a replay request
       ambiguous, and the replay model shows the link stopping.
     - serious
     - The window test of the transmit link (``window_full``) allows one
       flit too many and must stop at 63, as the specification states. Not
       yet fixed in the RTL.
     - ``make tb-short`` and ``make tb-full``, ``dr11_replay_window``,
       ``dr12_sequence_wrap`` and ``refusal``: ran, listed misses. ``make
       model``, ``replay_full_window``: ran, caught.
   * - DR-46
     - When the card's receiver trains after the bridge's, the card sends
       ``RESUME`` before any 0x66 filler, because the filler changes only at
       a block end. A bridge that waits for the filler never resumes.
     - serious
     - The transmit link must send the trained filler before ``RESUME``, as
       the specification states. Not yet fixed in the RTL.
     - ``make tb-short``, ``training_fillers``: ran, listed miss.
   * - DR-47
     - Class 8 entries of reserved opcodes and stray chunks carry a zero
       state word, where the model logs the line's word before the pass
       (``HOST`` U after a card reset). The log then differs from the
       model's on every such entry.
     - moderate
     - The decoder's entry must carry the word before the pass, which the
       specification gives. Not yet fixed in the RTL.
     - ``make tb-short``, ``protocol_classes`` and ``log_overflow_clear``:
       ran, listed misses.
   * - DR-48
     - The full-size packing crashed in nextpnr (``map::at``) while it
       promoted the shifted transmit edge clock, because the link clocking
       used three ``ECLKBRIDGECS`` and a second ``ECLKSYNCB`` on the right
       side. With that removed, routing stopped at the bridges' unused
       inputs tied low.
     - serious
     - One ``ECLKBRIDGECS`` and one ``ECLKSYNCB`` per side, ``CLK1`` on the
       ``CLK0`` clock, and the forwarded clock as an ``ODDRX2F`` lane
       behind a ``DELAYG`` of 33 steps. The receive ``DELAYF`` now names its
       value ``DELAY0`` so that nextpnr keeps the centred mode. Built, not a
       matter for the specification.
     - ``make pnr-full``: ran, link run 1 packed, routed and packed a
       bitstream without a hand edit. The run on the tree's own top level
       (link run 5) passed synthesis and packing and was stopped in
       placement after 20 minutes, so the repository's design has no
       routed figures yet.

   * - DR-49
     - Thread 0 writes line 0x0040 in host bias, sends ``RD_OWN`` and waits.
       Thread 1 reads line 0x0440 (same set), misses, and its victim pass
       sets ``DEV`` I on 0x0040 and switches the tag. The ``GO`` E then sets
       ``DEV`` M on 0x0040, whose data has no place in the cache, and a
       later ``SNP_DATA`` forwards a line that the cache does not hold.
     - serious
     - A set is pinned from the pass that sends ``RD_SHARED`` or ``RD_OWN``
       for its line until the ``GO`` or time-out pass, and a miss on a
       pinned set queues no victim. In the specification.
     - ``make engine-test``, cache tags (GO after a pinned request, miss on a
       pinned set): ran, pass. ``make model-test``, ``spec_tag_miss_pinned``
       and ``spec_tag_go_after_pinned_request``, and both on the engine with
       the cache in ``make engine-cache-cases``: ran, pass. ``make model``, planted fault
       ``victim_on_pinned``: ran, caught.
   * - DR-50
     - A thread read finds stale data, but its line reaches the checker 40
       cycles after the pass. If class 4 changed ``VER`` there, a thread
       write of the same line passing in between would increment the old
       version, and the result would depend on SDRAM timing that the model
       cannot see.
     - serious
     - A thread read's check logs class 4 or 5 with the word its pass saw
       and changes no word. ``MEM_WR`` keeps its rule, because its check
       arrives before its pass. In the specification.
     - ``make model-test``, ``spec_read_data_stale`` and
       ``spec_read_data_corrupt_at_go``: ran, pass. ``make engine-cache-cases``, both
       cases with the memory preloaded and the entries logged by the cache's
       own checker: ran, pass. ``make cache-test``, thread-read log entries:
       ran, pass.
   * - DR-51
     - With one data-owed bit per set, a thread write queued in the cache
       before a ``SNP_DATA`` of the same line, but not yet carried out,
       would let the owed read forward the version before the write, while
       the answer reports the state after it.
     - serious
     - The owed read is a cache action in pass order, which the cache never
       refuses. In the specification.
     - ``make cache-test``, owed chunks carry the version at the snoop: ran,
       pass.
   * - DR-52
     - A request's time-out is offered to its bank while its ``GO`` passes.
       The ``GO`` frees the slot, the next operation of the slot sends a
       request on the same tag and line, and the late time-out then finds
       an open request and abandons it after a few cycles.
     - serious
     - The slot of a time-out in flight is not reused until the time-out
       has passed its bank. In the specification.
     - ``make threads-test``, slot reuse at least 4 cycles after a time-out
       was taken: ran, pass.
   * - DR-53
     - The receive deskew built a window mask with ``window[3'(candidate -
       back)]``. The size cast of an ``int`` stays signed, so synthesis
       dropped the writes to bits 4 to 7 as out of range, while Verilator
       kept them. The synthesized receive link almost never trained, on the
       netlist and on any bitstream built from it.
     - serious
     - The index is cast to unsigned before the size cast. Built, not a
       matter for the specification.
     - ``make tb-netlist-align``: ran, 8 of 8 after the fix, 0 of 8 before. on the tree
   * - DR-54
     - Set 5 holds line X in ``DEV`` S. Thread 0 reads line A of set 5 and
       misses, so the set waits for A and a victim pass on X is queued. One
       pass later thread 1 writes X, finds the set holding X, sends
       ``RD_OWN`` and pins the set. The victim pass then evicts X, and the
       ``GO`` E writes X into a set that holds A.
     - serious
     - A waiting set turns back every thread read and write, whatever line
       it holds. In the specification.
     - ``make engine-test``, a waiting set turns back a read and a write of
       the held line: ran, pass. ``make model-test``,
       ``spec_tag_waiting_held_line``: ran, pass, and on the engine with the
       cache, its victim passes placed where the case names them (``make engine-cache-cases``):
       ran, pass. ``make model``, planted fault ``held_write_on_waiting_set``:
       ran, caught.
   * - DR-55
     - A ``GO`` E with a waiting write and an ``SNP_INV`` of the same line
       in the next slot take one pass (arbiter rule 1). The pass forms the
       thread write and the owed read of the new M line, two cache actions
       where the port takes one.
     - serious
     - The action carries an owed mark, and the cache forwards the line
       after writing it. In the specification.
     - ``make engine-test``, joined owed write: ran, pass. ``make
       cache-test``, a write joined by a snoop: ran, pass. ``make
       model-test``, ``spec_combined_go_e_write_snp_inv`` and
       ``spec_combined_go_e_write_snp_data``, and both on the engine with the
       cache, the forwarded line compared word for word (``make engine-cache-cases``):
       ran, pass.
   * - DR-56
     - Victim passes and owed reads took cache-queue entries that no one had
       reserved, so a burst of snoops to M lines after their ``GO`` passes
       could overflow the queue that the reservations had filled.
     - serious
     - A victim pass needs the same room as a host request. Owed reads go to
       a store of their own that holds one per snoop. In the specification.
     - ``make cache-test``, plant ``overdraw`` caught by the cache's own
       assertion: ran. No test sends snoops to many M lines at once.
   * - DR-57
     - With the ``MEM_WR`` credit returned at its pass, eight banks could
       each pass a ``MEM_WR`` in one cycle while the cache still held seven
       unwritten lines, and the returned credits brought eight more lines
       of chunks into a 16-line buffer that has no ready.
     - serious
     - A ``MEM_WR`` returns its credit when the cache releases its data, so
       the credits bound the buffer to eight lines. In the specification.
     - ``make engine-test``, host-request credits of reads and writes: ran,
       pass. ``make tb-short``, ``dr1_answers_first`` and ``injection``:
       ran, no write-buffer overflow.
   * - DR-58
     - An engine reset begins refusing flits after a ``MEM_WR`` message and
       two of its chunks. The bank's host queue then never empties, and the
       sweep waits for it forever.
     - serious
     - The partial ``MEM_WR`` stays queued across the sweep and passes after
       the replay. In the specification.
     - ``make engine-test``, MEM_WR kept across an engine sweep: ran, pass.
   * - DR-59
     - An eviction that filled the new line at once cost a fill for every
       write miss. With random lines over the window (hit rate about 1.6%)
       and half the operations writes, each operation cost 1.5 line
       accesses, 900 MB/s of SDRAM traffic for 600 MB/s of lines, 94% of the
       960 MB/s peak.
     - serious
     - The eviction marks the data not loaded and a thread read fills on
       demand. In the specification.
     - no dedicated test. ``make cache-test`` and ``cache-smoke`` run with the
       lazy fill.
   * - DR-60
     - A ``GO`` received a few flits before the 4,096-flit deadline still
       crosses the receive FIFO and the decoder while ``TIME`` reaches the
       limit, and a request that waits for a device-request credit starts
       its count before it leaves. Either can turn a late but legal answer
       into class 7 followed by class 6.
     - moderate
     - The count starts when the request takes its device-request credit,
       and a response is judged by the arrival of its flit at the receiver:
       below the start plus 4,096 it is served, at or past it it is class 6
       and the request ends with its time-out. A tracker offers the time-out
       only once the engine reports that every flit before the deadline has
       reached its bank, so a response in time always passes first. In the
       specification (Time-outs).
     - ``make model-test``, ``make engine-cases`` and ``make engine-cache-cases``,
       ``spec_dr60_go_last_legal_flit``, ``spec_dr60_go_first_late_flit`` and
       ``spec_dr60_credit_held_request``: ran, pass. On the engine without the
       late mark the first-late case fails. ``make timeout-test``, a request
       held 5,000 for its credit and a reference behind the start: ran,
       pass, and ``timeout-mutants`` catches a count that starts before the
       request leaves. ``make tb-short``, ``deadline``: ran, pass on seeds 1
       to 4. With the trackers fed ``TIME`` instead of the reference it fails
       on seeds 1, 3 and 4 with class 7 ahead of the legal ``GO``.
   * - DR-61
     - The log latency bound of 512 flit times assumes at most eight lines
       queued ahead of a thread read at its SDRAM. Sixteen missing reads in
       one bank queue 32 line accesses at one device, and the last entry
       can reach the log about 1,280 flit times after its ``GO``, outside
       the frozen window.
     - moderate
     - In part. A thread read's entry now has its own bound of 960 flit
       times from its pass, derived from the trace window less the
       crossings of ``TIME`` and of the freeze and the log's write port
       (977 of 1,024). Sixteen reads in each bank of one device need at
       least 640 flit times of that SDRAM, so 512 cannot hold for them by
       any order of the work. The cache still queues at most eight host
       requests and victim passes of a bank, which keeps a read that follows
       its own victim within 392 flit times. A bank whose every victim
       passed first, beside other banks or host writes that keep its SDRAM
       port full, and a read behind many owed reads are not bounded. A
       bound for every mix needs overlapped fills of a bank and pass order
       per device, not built. In the specification and the budgets, and the
       row stays open.
     - ``make log-latency-test`` (in CI): 445 flit times on empty sets and
       136 to 137 behind each own victim, within 392, and every entry's flit
       in a copy of the receive trace frozen by that entry. ``make
       log-latency-order`` (in CI): every victim first, 517 to 518.
       ``make log-latency-shared`` (in CI): banks 1, 3, 5 and 7 at once, 646
       on empty sets, 318 to 319 behind own victims and 740 to 749 with
       every victim first. ``make log-latency-old-depth`` (in CI): the old
       limit of sixteen gives 526 to 527 and is caught against 392. ``make
       log-latency-flood`` (outside CI, fails): bank 5 with every victim
       first while banks 1, 3 and 7 write back, 1,176 to 1,213, the flit
       missing from the frozen trace. With the pass times planted 600
       counts early the trace check fails on 26 of 64 entries. All ran.
   * - DR-62
     - Eight host-request credits over a loop of about 0.95 µs (the
       acknowledge round trip and the pass) carry at most about 8.4 million
       host lines a second, 540 MB/s, below 600 MB/s of host traffic alone.
     - moderate
     - The 600 MB/s of mixed line traffic counts thread fills and
       write-backs as well as host lines. The share of host lines is
       limited by the credits.
     - ``line_rate`` in the full suite prints the share of the credits in
       use: 81% to 95%, each credit out about 2.5 µs. Ran (run record "Line
       rate 2"): 87.0% to 98.5% with host writes, and 33.5% to 33.9% at one
       snoop in every inbound flit, where host writes cannot run and the
       outbound chunks, not the credits, limit host reads.
   * - DR-63
     - The decoder closed the flit port while any bank's host queue held
       more than four entries. A host request waits in that queue for cache
       room, so the snoops of every bank stopped behind one busy bank (21 to
       25 cycles, clean snoops up to 593.0 ns at line rate), and five
       ``MEM_WR`` messages to one bank sent ahead of their chunks stopped the
       link for good.
     - serious
     - A bank's host queue holds one entry for each of the eight
       host-request credits, and a credit returns only after its request
       leaves the queue, so the decoder no longer counts host room. Engine
       FIFOs stop the simulation on a write into a full FIFO.
     - ``host_writes_one_bank`` (short suite): 5 of 5 writes in 2 µs;
       ``line_rate``: longest port wait 1 cycle, clean snoops 383.2 ns.
   * - DR-64
     - A bank's thread pick reached the trackers in the same cycle (the
       bank's ``thread_ready`` through the array's take into the tracker's
       time-out and withdraw logic and into the array's selection), about
       eleven LUT levels and two cross-die wires. The routed card reached
       58 to 64 MHz on ``eng_clk``.
     - serious
     - The array's bank register is emptied by a take or a drop and loaded
       only when it was empty, the bank sees no operation that the array
       drops in that cycle, and ``taken`` reaches the trackers a cycle
       late. A bank takes at most one thread operation every second cycle.
       In the specification.
     - ``make threads-test`` with the take spacing and a planted
       ``handoff`` fault; the array asserts that no operation is both taken
       and dropped.
   * - DR-65
     - One synchronized card reset drove 11,205 loads on ``eng_clk`` across
       the die and entered logic cones, so the worst routed path of the card
       started at it.
     - moderate
     - A reset tree of registered copies, one for each unit and one for each
       bank and tracker, the same number of stages to every consumer. The
       link domains, whose single reset registers then limited ``rx_clk`` and
       ``tx_clk``, have a registered copy for each consumer group, four in
       ``rx_clk`` and six in ``tx_clk``. In the clock and reset plan.
     - ``scripts/reset_fanout.py``: largest copy 655 loads on ``eng_clk``,
       306 in the links; the reset tests of the short suite.
   * - DR-66
     - The agent model took a ``MEM_WR`` line with a thread's writer as
       clean, while the specification and the line checker take any writer
       but 8 as corrupt. The RTL and the model would log differently on
       such a line.
     - moderate
     - The model follows the specification, and the directed case expects
       class 5.
     - ``make engine-cases``: 120 of 120 cases pass on the engine.
       ``make engine-cache-cases``, ``spec_class5_writer9``: ran, pass, the cache's
       check and the model agree.
   * - DR-67
     - A card reset reset the SDRAM controllers at once. A line caught
       between its two bursts left its row open past the 120 µs that the
       parts allow, refresh stopped for about 19,500 cycles and the clock
       enable dropped inside a burst.
     - moderate
     - The controllers are held through a card reset: they finish the line
       in flight, keep refreshing and initialise again without the power-up
       wait (specification, SDRAM; clock and reset plan).
     - ``reset_card_busy`` in the short suite passes, with the SDRAM device
       models' new checks of the longest row opening and of the clock
       enable (``runs/sdram-card-reset.md``).
   * - DR-68
     - The 16-bit SDRAM training result crossed into ``usb_clk`` through two
       flip-flops a bit, against the rule that multi-bit values cross in a
       FIFO or a handshake.
     - minor
     - A snapshot handshake, as the other status values use. In the clock
       and reset plan.
     - The routed crossing check finds the row; ``registers`` in the short
       suite reads ``SDRAM_TRAINING``.
   * - DR-69
     - The violation log takes one entry every fourth ``eng_clk`` cycle. A
       burst of host violations that the decoder logs itself (reserved
       opcodes, stray chunks) fills the decoder's log queue past ten, the
       flit port closes and the clean snoops behind the burst wait in the
       receive FIFO, a wait that the snoop latency budget has no term for.
     - serious
     - The log takes a whole entry every cycle, and no source waits for it.
       Each source keeps its entries by a rule on the indexes that they
       carry: the decoder the first of each flit, and each bank and the
       checker a burst and then one entry for every 128 to 512 indexes.
       Every entry not kept counts in its class counter and in
       ``LOG_LOST``. The kept entries take at most 90.2% of the log's rate
       (Mantelet budgets, log rate). In the specification, and followed by
       the bit-exact model.
     - ``latency_log_burst`` (full suite) passes: 364.0 to 368.1 ns after 4
       to 32 reserved opcodes, against 419.8 and 483.9 ns after 12 and 32
       before. Two probes of 2,000 flits with a violation in every slot and
       a snoop in every flit: worst clean snoop 368.1 ns, ``VIOLATIONS[8]``
       4,000 of 4,000; ``make engine-test`` (held log stream, entries not
       kept by class); ``make tb-short``; ran (log-rate run record).
   * - DR-70
     - After a retrain the bridge replays the waiting snoops at one a flit.
       While a chunk or message waits, the composer's turns hold answers at
       one a flit too, so the backlog that the retrain left stays, and the
       marked snoops carry it (400.0 to 400.2 ns on one seed of an earlier
       tree with the threads started a cycle later).
     - moderate
     - The composer drains a backlog: from three waiting answers, and while
       two wait, every flit carries two answers whatever else waits, so 56
       answers leave in 28 flits. After 32 drain flits in a row a waiting
       chunk or message takes its turn, so it is sent within 66 flits. In
       the specification (Outbound flit composer) and the budgets (Answers
       behind a backlog).
     - ``make link-test``, composer bench: ran, 56 answers in 28 flits beside
       waiting chunks and messages (55 flits on the old composer), and 60
       answers with one arriving each flit in 63 flits with a chunk after
       the 32nd. ``make link-drain-runs``: ran, ``reset_link_busy`` on seeds
       1 to 8 and ``latency_faults`` on seeds 1 to 3 of ``dda825d``, longest
       backlog 5 to 9 flits against 10 to 99 before, marked worst of seeds 7
       and 8 372.5 and 374.2 ns against 385.8 and 387.5 ns. Run record
       "Answer drain".
       ``make tb-retrain-seeds`` (``retrain_drain``) on seeds 1 to 6 of
       release 1.0: 9 to 17 answers waiting after the retrain took 9 to 17
       new flits against 6 to 10 allowed. On the drain and the held turns
       (run record "Answer turns"): passed on seeds 1 to 6, 8 to 16 answers
       in 4 to 9 new flits, no answer over one turn.
   * - DR-71
     - With a block RAM area of its own for each link's ``DP16KD``, the
       annealer of nextpnr looped after its tenth iteration for over half an
       hour on some seeds.
     - moderate
     - The block RAMs of the links are left free (Mantelet floorplan), and a
       seed is stopped after 5,400 s and fails its summary.
     - Seed 3 of the same netlist: looped with the area, refined normally
       without it.
   * - DR-72
     - Each tracker decoded the results of all eight banks in the cycle in
       which they arrived, and the decode into ``done_offered`` spread from
       the banks across the die: 11.80 to 12.01 ns in ``eng_clk`` on three
       of the four seeds of the release run of ``26bce74``.
     - serious
     - Each tracker registers every bank's result in a copy of its own and
       decodes it a cycle later. A time-out is withdrawn two cycles after its
       ``DONE``, the bank register loads no time-out answered in that cycle
       or the two before, and a taken time-out holds its slot six cycles
       (specification, Stimulus threads).
     - ``make threads-plants`` (``handoff`` and ``cancel``), ``make
       threads-test``, the short suite; the seventh full-size run.
   * - DR-73
     - The engine reset copy of the cache reached the data array's block RAM
       write enables through the chunk sender and stage O, 12.62 ns on seed
       2 of the same run.
     - serious
     - The data array's write port is registered and its enable has no
       reset, and the write buffer's slot is found when the job is decided
       (Mantelet budgets, device cache).
     - The cache's simulation checks of a read meeting its write and of a
       take from the wrong slot, each seen to fail on a planted fault;
       ``make cache-test`` at 952 MB/s before and after.
   * - DR-74
     - The receive flit FIFO decides its write from the full flag and drives
       the block RAM's write port in the same ``rx_clk`` cycle. With the
       links' block RAMs free (DR-71) the placer may put that RAM near the
       read side, 7.15 ns on seed 3 of the same run.
     - serious
     - The flit FIFO registers the block RAM's write address, data and
       enable and publishes the write pointer a cycle after the take, one
       ``rx_clk`` cycle (6.67 ns) on every snoop in the latency budget. The
       earlier trial failed the loopback's trace check because the link
       reset by register then began in the act cycle of an accepted flit,
       which was pushed but not traced (DR-80). Built in the
       crossing FIFO as a parameter that only the flit FIFO sets.
     - ``make link-test``: the FIFO bench with the registered port, whose
       read clock three times faster catches a pointer published with the
       take (planted), and the loopback, 60 passed; ``make latency-stages``
       6.67 ns more on the FIFO stage; ``make link-ooc`` (run record
       "Receive link 7"). No full-size place and route on the new tree.
   * - DR-75
     - At one snoop a flit on lines that the threads write, every snoop of a
       modified line forwards six chunks, and the host can ask for more
       forwarded lines than the 25.0 to 37.5 million outbound chunks a second
       carry. A device request on a forwarded line is granted only after the
       line reaches the host, so in the closed-loop model run over 2,048
       shared lines a grant took up to 2,287 flit times, more than half of
       the 4,096-flit time-out. A host that snoops faster would make a
       clean request time out.
     - moderate
     - The budgets derive the outbound chunks at full snoop rate (Line
       traffic beside one snoop a flit). The host model keeps at most eight
       snoops open on lines that the device may hold modified. The device
       cannot hold the forwarded lines back, and the specification sets no
       such bound on the host, so the row stays open.
     - ``make model-test``: the closed-loop run with a snoop in every flit,
       worst grant 829 flit times; without the bound (``--forward-limit 0``)
       2,137 to 2,287 on seeds 1 to 3. ``line_rate`` phases 4 to 6 in the
       full suite, run record "Line rate 2". On the card the threads spread
       over 8,192 lines, about 0.7 million lines a second were forwarded, and
       phase 4 gave the same figures without the bound, so no card run has
       reached the backlog. ``make model-runs``: ``SNP_CUR`` at one a flit
       beside ``--snoop 50`` and ``--snoop 100`` on seed 6, worst grants 674
       and 774 flit times with the bound, 2,480 and 2,659 without it (budgets,
       Line traffic beside one snoop a flit).
   * - DR-76
     - Two answers wait when a chunk and a message also wait. The message
       turn takes the older answer in slot 0 and a message in slot 1, so the
       previous new flit carried an answer and rule 1 makes the next flit a
       turn again, which goes to the chunk. The younger answer waits two
       turns, against the one flit that the specification allows (Outbound
       flit composer): 107 of 11,770 answers on seed 1 of
       ``dr1_answers_first`` in the full suite and 528 of 171,934 in
       ``latency_faults``.
     - moderate
     - Rule 1 makes no turn while an answer that has waited a turn still
       waits, so the next flit takes it under rule 2 or as a drain flit. A
       waiting chunk or ready message is then sent within four new flits
       instead of three, and the rates at one snoop a flit are unchanged. In
       the specification (Outbound flit composer) and the budgets (Link and
       composer).
     - ``make link-test``, composer bench, two answers every second flit
       time: the old composer left 30 of 300 answers waiting two turns, the
       fixed one none, with the same 90 chunks and 120 messages; the
       loopback's rule check fails the old composer. ``dr1_answers_first``
       in the full suite on seeds 1 to 3: 18, 21 and 28 answers with two
       turns before, none after. ``latency_faults`` (full, seeds 1 to 3):
       184 to 193 before, none after, and the test now fails on any.
       ``reset_link_busy`` (full, seed 1): 26 before, none after.
       ``make tb-retrain-seeds``: 4 to 39 before, none after. Run record
       "Answer turns".
   * - DR-77
     - A ``MEM_RD`` with intent A on a tracked line in ``HOST`` I. The RTL
       logs class 8 and leaves the word unchanged, as for intent I. The agent
       model logs class 8 and takes intent A as S, so ``HOST`` becomes S. The
       specification's class 8 row says only "as normal", and its host
       request table gives no effect for intent A. The RTL and the model then
       disagree on every later check of the line.
     - moderate
     - ``MEM_RD`` with intent A, or the unused state code 3, logs class 8
       and is served as ``MEM_RD`` I, so the word is unchanged. The agent
       model follows the RTL. In the specification (Host requests).
     - ``make engine-cache-cases``, ``spec_class8_mem_rd_intent_a``: ran,
       passes with both memories. ``make model-test`` and ``make
       modeltest`` pass.
   * - DR-78
     - A ``MEM_WR`` with a corrupt payload while ``DEV`` is M. Classes 2 and
       5 apply and class 2 is logged by both sides. The RTL then sets
       ``HOST`` U, the effect of class 5, and the agent model sets the stated
       state after (I), the effect of class 2. The case says that the table
       leaves the word open.
     - moderate
     - A corrupt ``MEM_WR`` leaves ``HOST`` U whichever class is logged.
       The agent model follows the RTL. In the specification (Host
       requests).
     - ``make engine-cache-cases``, ``spec_first_class_2_over_5``: ran,
       passes with both memories.
   * - DR-79
     - The budget held at 8 UI of lane skew (389.0 ns) and failed at the
       24 UI that the deskew accepted (415.5 ns), while the testbench drew
       up to 24 UI, so no one figure was both accepted and budgeted. With
       the registered flit FIFO port the 8 UI total is 395.6 ns.
     - serious
     - The card accepts 8 UI, the board assumption. A delay of one flit on
       each lane holds 8 bits in every sampling phase, so the deskew's delay
       lines shrink from three flits to one. The receiver measures the skew
       in bits and refuses to train above 8 bits or with lanes two flits
       apart, with ``LINK_STATUS`` bit 3 and bits 7:4. The testbench draws up
       to 8 UI and refuses more unless the test asks for it. In the
       specification and built.
     - ``lane_skew_limit`` (short and full suites): up at 8 bits, refused
       at 9 and 24. The loopback's trials at 9, 16 and 8 bits, which fail
       with the limit planted at 9. ``make latency-stages`` at 0 and 8 UI
       (run record "Receive link 7").
   * - DR-80
     - A flit accepted in the act cycle in which a link reset begins was
       counted and pushed to the engine, but the receive trace tap and the
       link event were gated by the lane reset of that cycle. The trace then
       lacked that flit and every later index ran one ahead (``receive tap
       index 5706, expected 5705``), and a device credit carried by that flit
       would never reach the transmitter.
     - serious
     - The tap and the acknowledge and credit of the event follow the act
       cycle's decision. Only a replay request of that cycle is dropped,
       because the retrain's ``RESUME`` asks for the replay. In the
       specification, Log and trace, and built.
     - ``make link-test``, loopback trace check after the link reset by
       register: failed with the registered port before the fix, passed
       after. The loopback's check that every device-request credit is back
       at its transmitter, which catches a transmitter planted one credit
       short. No test makes a flit that carries a credit meet a link reset.
   * - DR-81
     - The bank arbiters took each thread's request straight from the
       tracker's offer register and passed it through the round robin into
       ``after``, ``selected`` and ``offer_granted`` in one cycle, so every
       grant crossed the die from the tracker: 11.08 ns on seed 1 of the
       release run of ``c6f62e6``, 0.04 ns inside the period.
     - serious
     - Each arbiter keeps its own register of each thread's offer for its
       bank, loaded while the tracker will still offer the same operation,
       and loads the bank register from copies of the offers. A new offer
       reaches the arbiter a cycle later, so a thread has at most one
       operation taken in five cycles instead of four (specification,
       Stimulus threads, and Mantelet budgets, threads).
     - The array's check of a kept offer against its tracker, seen to fail on
       a planted register that ignores the take; ``make threads-test``
       (shortest gap 5), ``make threads-plants``, the short suite; the
       eighth full-size run.
   * - DR-82
     - The array's ``started`` flag and the cache's room flags reached every
       tracker's pick across the die, and the flag went on through the
       tracker's ``offer_valid`` into the arbiters' grant and
       ``offer_granted``: 12.14 ns on seed 3 of the same run, which missed
       ``eng_clk`` by 1.03 ns.
     - serious
     - Each tracker has its own copies of the start and run registers, which
       follow the arbiters' own in every cycle, and registers the room flags
       before its pick. The flag that a pick sees leaves out the picks of four
       cycles, at most eight because a thread picks at most once in five
       (specification, Device cache work).
     - The array's check of every copy against the arbiters' flags, seen to
       fail on a planted copy that follows the run flag a cycle late; the
       check of the picks of four cycles against the margin; ``make
       threads-test``; the eighth full-size run.
   * - DR-83
     - A bank's own ``DONE`` went to the array, was compared there with the
       held time-out to drop it from ``thread_valid``, and came back to the
       bank's pick and ``thread_ready``, then went to the array's take and
       the tracker's ``taken`` register: three crossings of the die, 11.03
       ns into ``taken`` on seed 2 of the first full-size run with the
       DR-81 fix.
     - serious
     - The bank refuses a time-out that its own ``DONE`` of that cycle
       answers, and the array offers it in that cycle and drops it as
       before. No bank takes a withdrawn operation (specification, Stimulus
       threads).
     - The array's check of a take after its ``DONE``, seen to fail when the
       thread testbench's bank stand-ins do not refuse; ``make
       threads-test``, ``make engine-test``, ``make engine-cases``, the short
       suite; the eighth full-size run.
   * - DR-84
     - Stage M of a bank compared the open-request entry's line with the pass
       and matched its kind before the grant was applied, 11 LUT levels to
       ``w_word`` (9.14 ns out of context). Comparing the whole line in stage
       F instead put it behind the table's block RAM output, 11.10 ns on
       seed 2 of the first full-size run.
     - moderate
     - Stage F compares the line in pairs of bits from the block RAM, and the
       line and kind of a forwarded entry in full, and stage M joins them.
       The entry that stage W writes is still matched in stage M.
     - ``make engine-test``, ``make engine-cases``, the short suite; ``make
       engine-ooc``; the eighth full-size run.
   * - DR-85
     - A thread writes device-bias line X, and a miss on line Y of the
       same set runs the victim pass on X, which leaves ``DEV`` I and the
       tag on Y. A current read that called every device-bias read a hit
       read the set, now holding Y, and logged class 5 on clean traffic. In
       host bias, a forwarding ``SNP_INV`` leaves ``DEV`` I with the tag on
       X, the host's write-back goes into the cache, and a current read
       after ``GO`` I that went to the SDRAM found the older version (class
       4 on clean traffic).
     - serious
     - Only ``DEV`` S, E or M is a hit. Otherwise the read allocates nothing
       and is decided at the pass that takes effect, the thread pass or the
       ``GO`` I pass, from the tag that it sees, like ``MEM_RD`` I. In the
       specification (Current read).
     - The agent model decides a current read of ``DEV`` I from the tag
       at its deciding pass. Directed cases
       ``review_snpcur_1_victim_then_current``,
       ``review_snpcur_1_set_changes_under_rd_cur``,
       ``murphi_current_from_dev`` and ``murphi_current_device_hit`` pass
       in ``make model-test``, and the two planted current-read faults of
       the case runner fail three of them. 462,568 current reads, half
       from each source, ran with no report in the model-level runs
       (model injection runs of the snoop-current request). The four cases
       pass in full in ``make engine-cache-cases`` (run record Snoop-current
       request in the engine). Through the pins, ``current_sr1_sources`` in
       the short suite checks both sources against the model.
   * - DR-86
     - 32 host-bias lines of bank 0 are M, and the host sends ``SNP_CUR``
       to them round robin at one a flit, each line again 32 flits later.
       Every pass forwards and keeps M, so one owed read a flit enters the
       bank's cache queue while the composer drains one line per 12 flits.
       The queue passes its 176 entries near flit 192, and owed data is
       lost or the pass stalls.
     - serious
     - Host obligation 1 ends a forwarding snoop's transaction only with the
       last chunk of its line, so a line has at most one owed read and the
       176-entry bound holds. The budgets derive the ceiling of 6.25 million
       forwarded lines a second, and the host model keeps to it. In the
       specification (Host obligations, Snoop-current request).
     - The host model keeps the extended host obligation 1 and the
       ceiling, and its runs show at most 104 forwarded lines in any 1,200
       flit times at a ``SNP_CUR`` chance of one a flit (model injection
       runs of the snoop-current request). Directed case
       ``review_snpcur_2_round_robin`` passes in ``make model-test`` and in
       full in ``make engine-cache-cases``. Through the pins,
       ``current_sr2_round_robin`` in the short suite snoops 32 modified
       lines of bank 0 round robin at one a flit, each again only after its
       last chunk: bank 0's cache queue held at most 28 entries at 6.00
       million forwarded lines a second, every answer under 400 ns. The
       card does not detect a host that breaks the obligation: each early
       forwarding snoop queues another owed read, and at one a flit the
       queue fills (known issue).
   * - DR-87
     - ``CONTROL`` bit 2 is cleared while ``SNP_CUR``\ s arrive one a
       flit. The snoop of flit n waits one pass in its bank, and that of
       flit n+1 passes at once in another bank. The register write lands
       between the two passes, so the later flit forwards and logs nothing
       while the earlier one logs class 8, and no single switch flit lets a
       model reproduce both.
     - moderate
     - The decoder samples bit 2 once a flit and carries it with each
       ``SNP_CUR``, and ``SNOOP_CURRENT_SWITCH`` records the accepted flit
       index of each change for the models. In the specification
       (Snoop-current request) and the register map.
     - The agent model samples the bit per flit and takes the switch flit
       as an input. Directed case ``review_snpcur_3_switch_between_passes``
       passes in ``make model-test``, and the host model's 110 ``SNP_CUR``
       injections in a flit with the bit clear were all flagged. The case
       passes in full in ``make engine-cache-cases`` with bank 0 held
       (run record Snoop-current request in the engine). Through the pins,
       ``current_sr3_switch_across_banks`` toggles the bit while ``SNP_CUR``\ s
       arrive one a flit across banks, with the RTL log equal to the model's.
   * - DR-88
     - The host holds X in A after ``SNP_INV`` and answers the device's
       ``RD_CUR`` with ``GO`` I without writing X back. No class applied,
       so an injected grant of this kind went unlogged, and the current
       read passed against a version that the host never advanced.
     - moderate
     - ``GO`` I while ``HOST`` is A is class 8, applied as normal. The host
       model injects it. In the specification (Violation classes).
     - Directed cases ``murphi_current_no_write_back`` and
       ``review_snpcur_4_grants_of_rd_cur`` pass in ``make model-test``.
       The host model's 110 injections of ``GO`` I to an ``RD_CUR`` on a
       line held in A were all flagged as class 8 (model injection runs of
       the snoop-current request). Both cases pass in full in ``make
       engine-cache-cases`` (run record Snoop-current request in the
       engine). Through the pins, ``current_sr4_go_i_held`` injects ``GO`` I
       on lines held in A and checks class 8 for each.
   * - DR-89
     - The bridge holds several requests at once. The USB FIFO interface
       read while no answer was pending and kept ``RD#`` low across request
       boundaries, so later requests sat in its byte buffer, and a USB
       reset emptied the buffer and lost them. ``OE#`` also fell once before
       the 15-cycle hold.
     - serious
     - The interface reads only the bytes of the request that the register
       bus collects, and the USB reset starts with the answer's last byte.
       In the interface document (Register access).
     - ``usb_queued_requests``: fails on release 2.0, passes (run record
       Faults at the pins).
   * - DR-90
     - A card reset while answers leave. The transmit link's flit choice
       kept its last value through the reset and the latency flags had no
       reset, so ``SNOOP_LATENCY_MAX`` read a stale difference of stamps.
     - serious
     - The choice and the latency flags are cleared by the reset.
     - ``reset_card_latency_data`` and ``reset_card_latency_invalidate``:
       fail on release 2.0, pass.
   * - DR-91
     - A forwarded clock stops for longer than 16 cycles. The filler came
       from the stale trained level of the stopped receiver, and that level
       was a decode of two state bits sent into ``tx_clk``, so 0x66 blocks
       left before the card had trained.
     - serious
     - The filler is guarded by the freshness that guards ``RESUME``, and
       the trained level leaves ``rx_clk`` from a register. In the clock
       and reset plan (Crossings).
     - ``clock_loss_fillers``: fails on release 2.0, passes.
   * - DR-92
     - Host reads at the rate that their credits allow, beside thread
       traffic and one snoop a flit. A line returned for the chunk sender
       waited in its port's hold register and stopped every later return of
       its device, so the SDRAMs fell to 379 MB/s.
     - serious
     - Chunk-bound lines move into a park of two lines per device, and at
       most two host reads per device are held in the banks. In the
       specification (Device cache) and the budgets.
     - ``line_rate_host_reads`` (full suite): fails on release 2.0, passes.
   * - DR-93
     - CLKOUT stops and returns. Each domain took the card reset through
       registers of its own stopped clock, so the transmit link, the USB
       strobes and the SDRAM logic ran from their old state for a few
       cycles when the PLLs relocked, and old-link flits left the card.
     - serious
     - The card reset is set at once in every domain and released through
       the domain's flip-flops. In the clock and reset plan (Resets,
       Crossings).
     - ``reference_loss_silence``: fails on release 2.0, passes.
   * - DR-94
     - A card reset with the forwarded clock stopped. The receive side of
       the Gray credit count, the status snapshot and the clock tick kept
       their old values while the engine side was reset, so the engine
       counted stale device-request credits and a link reset of cause 1,
       and requests timed out on clean traffic.
     - serious
     - The receive-side crossing registers are cleared at once and start at
       zero, and the engine side follows them through its reset. In the
       clock and reset plan (Resets).
     - ``card_reset_without_clock``: fails on release 2.0, passes.
   * - DR-95
     - An SDRAM reset with host writes waiting for their credits. A ``GO``
       that follows its ``CMP`` arrived past its request's deadline, and
       clean traffic logged classes 6 and 7.
     - serious
     - Time-outs count in a deadline time base that stops while the SDRAM
       ports are closed. In the specification (Time-outs).
     - ``reset_sdram_host_writes``: fails on release 2.0, passes.
       ``reset_sdram_busy`` and ``current_reset_sdram``, which failed on
       seeds 2, 4 and 5, pass on seeds 1 to 5 (run record Deadline time base
       across an SDRAM reset). ``make engine-deadline-test`` passes.
   * - DR-96
     - Host reads at the rate that their credits allow, beside thread
       traffic and one snoop a flit, on other thread seeds. The room for a
       host read is counted when the read reaches its cache queue, five
       cycles after its pass, and reaches the banks two cycles later, so
       the banks of one device pass up to nine host reads where two are
       allowed, and the SDRAMs fall to 412.0 to 573.6 MB/s over the worst
       40 us window on seven of eight seeds.
     - serious
     - Proposed. Any exact count must grant each read its place before its
       pass, and then reads wait ahead of their passes for as long as two
       reads of their device take to leave the cache, which no rule bounds.
       Tried, and not kept: a grant from the cache before each ``MEM_RD``
       passes, which held two reads a device and gave 631.2 MB/s or more
       in every window. Reads then waited for their grants holding their
       host-request credits, ``MEM_WR``\ s waited behind them, device
       requests timed out on clean traffic, and ``MEM_WR`` entries reached
       the log up to 1,138 flit times after their flits. With separate
       host read and write queues, a read still waited up to 32 us for its
       grant in ``clean_pins``, which logged a time-out, and 53.6 us across
       an SDRAM reset, so it passed more than 4,096 flits after its flit.
       Serving first the cache banks that hold a host request as well
       mended ``clean_pins`` and ``injection_pins``, but
       ``current_clean_seeds`` still logged a time-out. The rule and the
       log and time-out bounds need a decision first (run record Host read
       grants).
     - ``line_rate_host_reads`` (full suite) and ``make
       tb-host-reads-seeds``: fail, a listed miss.

Cases worked through the specification
--------------------------------------

One ``eng_clk`` cycle is 11.11 ns and one flit 13.33 ns, so a flit lasts 1.2
engine cycles. The cases of DR-14 to DR-30 were worked against the plan and
then against the specification. Those of DR-31 onwards come from the
models and runs, whose records hold the counterexamples in full.

DR-14, data starved by answers
   With one snoop a flit, one answer reaches the composer each flit time.
   The plan took up to two answers first at every boundary, so every flit
   was a ``MSG`` flit and no chunk left. Owed sets were never refilled and
   ``MEM_DATA`` never completed. Under rule 1 of the specification, the
   flit after one that carried an answer goes to a waiting chunk, the next
   flit takes the two answers that have collected, and 37.5 million chunks
   a second leave between them.

DR-15, owed data overtakes a write
   A thread write passes with version 6 and queues its line in the cache
   queue. A ``SNP_DATA`` in the next cycle sees ``DEV`` M by forwarding,
   answers ``RSP_S_FWD_M`` and sets data-owed. Under the plan the owed read
   went ahead of thread hits, read the cache before the write landed, and
   forwarded version 5, and the host's later write-back of version 6 was
   logged as stale. The specification orders the owed read after every
   access to the set whose pass came earlier, so version 6 is forwarded.

DR-16, transfer tags run out
   The plan's chunk carried 5 bits of tag beside 3 bits of chunk index.
   With snoops at one a flit, 40 consecutive snoops to modified lines need
   240 chunks, and at one chunk every two flits only 20 chunks have left by
   the end of the run, so more than 32 lines are owed at once and a tag is
   reused while its line is in flight. In the specification chunk 0 carries
   the line address, lines never interleave and the host has one
   transaction per line, so data is matched without a tag.

DR-17, engine reset refuses the responses it waits for
   The plan stopped accepting flits first and then waited for outstanding
   requests. Responses were refused, and because a time-out counted
   accepted flits, no time-out could fire, so the quiesce never ended. The
   specification stops the threads, keeps accepting until every tracker is
   empty, then refuses, and DR-25 covers the idle host.

DR-18, a second outbound error overflows the answer queue
   The bridge rejects flit k. The transmitter replays about 62 flits while
   about 62 new snoops arrive, and a second rejection during the drain adds
   another 62, about 124 answers against 64 entries. The snoop budget of
   the specification counts every snoop between the receiver and the
   composer, so the queue never holds more than 56 plus the 8 accepted
   while the count is read, whatever the number of replays.

DR-19, crossed errors deadlock the replay
   Flit a from the bridge and flit b to the bridge are both corrupted
   within one round trip. Under the plan each receiver dropped the
   sequenced flit that carried the other side's replay request, so neither
   side replayed. In the specification ``REPLAY`` rides an unsequenced
   ``CTRL`` flit, every good flit delivers its ``ACK`` and control request,
   and a lost ``CTRL`` flit is covered by the resend after 128 flit times.

DR-20, other messages starved at full snoop rate
   With one snoop a flit and owed lines waiting, answers and chunks took
   every boundary under the first composer rules. The host may snoop all
   1,024 modified lines in a row, which owes 6,144 chunks and takes 12,288
   flits (164 µs) at one chunk every two flits. A ``RD_OWN`` formed at the
   start waited that long and its tracker timed out after 4,096 flits. With
   turns alternating, the flits repeat as two answers, a message turn and a
   data turn, so a ready message waits at most three flits, or four when
   two answers arrive together (DR-76). While a backlog of
   answers drains (DR-70) it waits at most 66 flits.

DR-21, completions blocked behind uncredited requests
   The host holds lines L1 to L16 in A and has granted 16 device-request
   credits. The device sends ``RD_OWN`` for L1 to L16 and queues a 17th. By
   host obligation 4 the host writes each line back and waits for its
   ``CMP`` before it grants, and a host that frees credits only after
   serving frees none. With one queue of other messages, each ``CMP`` sat
   behind the 17th request and neither side moved.

DR-23, grant-then-snoop pairs overrun one bank
   Flits each carry a snoop of line X(k) in slot 0 and a ``GO`` for line
   X(k+1) in slot 1, all lines in bank 0. With two passes for each snoop,
   snoop k arrives at cycle 1.2k and is picked at cycle 2k+1, a wait of
   0.8k+1 cycles, which passes the 4.5 cycles allowed at k = 5. The
   combined pass of arbiter rule 1 costs one pass for each pair.

DR-26, the replay window against the round trip
   Flit n+63 must be chosen 808.3 ns after flit n starts. The card's share
   of the acknowledge round trip is now 118.3 ns plus the lane skew, since
   the receive link gained a classify cycle. With 700 ns for the bridge the
   ``ACK`` arrives at 818.3 ns plus the skew and the transmitter stalls.
   With the board assumption of 650 ns it arrives at 768.3 ns plus the
   skew, which fits up to 40.0 ns of skew. The budgets document gives the
   terms.

DR-27, USB strobes clocked from CLKOUT
   CLKOUT reaches the FPGA 0.5 ns after the bridge drives it, the clock
   tree adds up to 3.5 ns to the I/O registers, and the output takes up to
   4.5 ns plus 0.5 ns on the board. A write strobe therefore reaches the
   bridge 9.0 ns after its clock edge and must arrive 8 ns before the next
   edge at 16.67 ns, 0.33 ns short. With the PLL cancelling the clock tree,
   the same path leaves 3.0 ns. All figures are assumed.

DR-29, late log entries from thread reads
   A thread read misses on line 0x2222 and its fill queues behind five
   lines at one SDRAM. At 70% efficiency each line takes 22.9 cycles of
   120 MHz (190 ns), so the fill starts 952 ns later and the pattern check
   logs class 4 about 71 flit times after the pass, beyond the old bound of
   64. The trace window still holds the flit. With 8 lines a queue the
   bound of 512 flit times holds.

DR-40, SDRAM read capture at the slow corner
   Data is valid at the FPGA pins from R + 9.67 ns to R + 14.50 ns after
   the ``sdram_clk`` edge whose shifted copy clocks the device, where R is
   the return delay. The input register samples at 16.67 ns with 0.5 ns
   setup and 1.5 ns hold, and the ``DELAYF`` can only delay the data. At
   R = 6.1 ns the data becomes valid at 15.77 ns plus the delay d, and
   setup needs it by 16.17 ns, so only d up to 0.40 ns passes (taps 0 to
   16). The middle of that run is tap 8, 0.20 ns from the setup edge, and
   the true middle of the window would need a negative delay. The trained taps of the SDRAM unit
   test (91, 46 and 8) match this arithmetic at all three delays.
