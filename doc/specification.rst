Mantelet coherence-link exerciser: specification
=================================================

The Mantelet image turns an LFE5U-85F (grade 8, CABGA756) into the device-side
agent of a coherence link. A bridge terminates CXL toward the host and forwards
cache and memory messages over 16 LVDS lanes in each direction. The agent
answers every host snoop within 400 ns from pin to pin, runs eight seeded
stimulus threads against the host, and checks each snoop and each line of data
against the MESI, bias and write-version state that it keeps for a window of
64K lines. Any contradiction is logged with the flit, the line state and the
thread, and the trace of the last 1,024 flits each way is frozen for readout
over the USB FIFO bridge.

This document fixes the formats, the protocol and the rules that the RTL, the
bit-exact model, the host model and the testbench are built against. The
ports, pins and registers are given in the interface document, and the faults
found in the plan, with their fixes, in the design review table.

.. contents::
   :local:
   :depth: 1


Overview
--------

A line is 64 bytes. The window is 64K lines (4 MB) of device memory,
interleaved line by line over the two SDRAMs (line address bit 0 selects the
device). Line addresses inside the window are 16 bits. Bank ``b`` of the
coherence engine owns every line whose address has ``b`` in bits 2:0.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Place on the die
   * - Receive link: lane capture, deskew, flit framing, CRC, sequence check, replay request
     - ``rx_eclk`` 300 MHz, ``rx_clk`` 150 MHz
     - left edge
   * - Flit decoder
     - ``eng_clk`` 90 MHz
     - left
   * - Crossbar, left to middle and middle to right
     - ``eng_clk``
     - across the die
   * - State bank with snoop checker (8)
     - ``eng_clk``
     - middle band
   * - Stimulus thread with request tracker (8)
     - ``eng_clk``
     - middle
   * - Device cache and pattern checker
     - ``eng_clk``
     - top middle
   * - Message encoder and answer collector
     - ``eng_clk``
     - right
   * - Flit composer, transmit link: sequence, CRC, replay buffer, lane output
     - ``tx_clk`` 150 MHz, ``tx_eclk`` 300 MHz
     - right edge
   * - SDRAM controller (2) and command-bus arbiter
     - ``sdram_clk`` 120 MHz
     - top, over the pins
   * - Violation log, trace (one trace RAM beside each link)
     - ``eng_clk``, ``rx_clk``, ``tx_clk``, ``usb_clk``
     - middle, left, right
   * - Register bus, USB FIFO interface, clock and reset control
     - ``usb_clk`` 60 MHz
     - top, over the USB pins


Flit format
-----------

A flit is 128 bits. Lane ``n`` (0 to 15) carries flit bits ``8n+7`` down to
``8n``, most significant bit first, so a flit occupies 8 unit intervals on
every lane. At 600 Mb/s a flit takes 13.33 ns and each direction carries 75
million flits a second. There is no line code.

.. list-table:: Flit fields
   :header-rows: 1

   * - Bits
     - Field
   * - 127:126
     - Flit type
   * - 125:120
     - Sequence number (``SEQ``)
   * - 119:114
     - Acknowledge (``ACK``): the next sequence number that this side expects
   * - 113
     - Credit return, response channel (``CR_RSP``) or device-request channel
   * - 112
     - Credit return, host-request channel (``CR_REQ``)
   * - 111:64
     - Body: message slot 0, or the first part of a data chunk or control body
   * - 63:16
     - Body: message slot 1, or the rest of the body
   * - 15:0
     - CRC-16 over bits 127:16

.. list-table:: Flit types
   :header-rows: 1

   * - Code
     - Type
     - Sequenced
     - Body
   * - 0
     - ``IDLE``
     - no
     - zero. ``SEQ`` holds the next sequence number that the sender will use.
       Credit bits are zero.
   * - 1
     - ``MSG``
     - yes
     - two 48-bit message slots. Either or both may be empty (opcode 0).
   * - 2
     - ``DATA``
     - yes
     - one data chunk
   * - 3
     - ``CTRL``
     - no
     - control body. ``SEQ`` holds the sequence number that the control refers to.

The CRC is CRC-16/CCITT: polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR, computed over bits 127:16 with bit 127 first. The
check value of the ASCII string ``123456789`` under these parameters is 0x29B1.

Control bodies
~~~~~~~~~~~~~~

Bits 111:108 of a ``CTRL`` flit give the control code. All other body bits are
zero.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning of ``SEQ``
   * - 1
     - ``REPLAY``
     - first sequence number that the receiver asks to have sent again
   * - 2
     - ``RESUME``
     - next sequence number that the receiver expects, sent once both sides
       have trained

Data chunks
~~~~~~~~~~~

A line travels as six ``DATA`` flits in order, chunk 0 first, and the chunks of
two lines are never interleaved. Message flits may go between two chunks of a
line. Chunk 0 carries the line address, so data is matched to its message by
address and never by a tag.

.. list-table:: Data chunk body
   :header-rows: 1

   * - Bits
     - Chunk 0
     - Chunks 1 to 5
   * - 111:109
     - chunk index (0)
     - chunk index (1 to 5)
   * - 108:104
     - zero
     - zero
   * - 103:88
     - line address
     - line bits ``88k+71`` down to ``88k+56``
   * - 87:16
     - line bits 71:0
     - line bits ``88k+55`` down to ``88k-16``

Chunk ``k`` (1 to 5) thus holds line bits ``72+88(k-1)+87`` down to
``72+88(k-1)``, so the six chunks carry 72 + 5 x 88 = 512 bits.

Message slots
~~~~~~~~~~~~~

A message slot is 48 bits. Within the slot, bit 47 is the flit's bit 111 for
slot 0 and bit 63 for slot 1. Slot 0 comes before slot 1 wherever order
matters.

.. list-table:: Message slot
   :header-rows: 1

   * - Bits
     - Field
   * - 47:44
     - opcode (0 means an empty slot)
   * - 43:36
     - tag: a device tag (thread in 7:5, tracker slot in 4:0) or a host tag
   * - 35:20
     - line address
   * - 19:18
     - state: the grant of ``GO``, the intent of ``MEM_RD``, the host state
       after ``MEM_WR``
   * - 17:0
     - zero

State codes in bits 19:18 are 0 for I, 1 for S and 2 for E (a grant) or A
(exclusive, an intent or a state after a write). The transmit link does not
carry bits 17:0 of a device message or completion and always sends them as
zero.

.. list-table:: Inbound messages (host to device)
   :header-rows: 1

   * - Opcode
     - Name
     - Channel
     - Fields used
     - Meaning
   * - 1
     - ``SNP_DATA``
     - snoop
     - line
     - The host wants a shared copy.
   * - 2
     - ``SNP_INV``
     - snoop
     - line
     - The host wants the line exclusive.
   * - 3
     - ``SNP_CUR``
     - snoop
     - line
     - The host wants the line's current data and leaves every copy in its
       state. Enabled by ``CONTROL`` bit 2 (see Snoop-current request).
   * - 4
     - ``GO``
     - response
     - tag, line, state (I, S or E)
     - Grant to a device ``RD_SHARED`` or ``RD_OWN`` (S or E), or the end of
       an ``RD_CUR`` (I).
   * - 5
     - ``GO_FLIP``
     - response
     - tag, line
     - The host has dropped every copy, and the line is now in device bias.
   * - 6
     - ``MEM_RD``
     - host request
     - host tag, line, intent (I or S)
     - Read of device memory. Intent S means the host will cache the line.
   * - 7
     - ``MEM_WR``
     - host request
     - host tag, line, state after (I or S)
     - Write of device memory. Six data chunks follow.

.. list-table:: Outbound messages (device to host)
   :header-rows: 1

   * - Opcode
     - Name
     - Channel
     - Fields used
     - Meaning
   * - 1
     - ``RSP_I``
     - answer
     - line
     - The device holds no copy.
   * - 2
     - ``RSP_S``
     - answer
     - line
     - The device keeps a shared copy.
   * - 3
     - ``RSP_I_FWD_M``
     - answer
     - line
     - The device held the line modified, gives it up, and sends the data.
   * - 4
     - ``RSP_S_FWD_M``
     - answer
     - line
     - The device held the line modified, keeps a shared copy, and sends the
       data.
   * - 5
     - ``RSP_CUR``
     - answer
     - line
     - Answer to ``SNP_CUR`` without data. Every state is unchanged.
   * - 6
     - ``RD_SHARED``
     - device request
     - tag, line
     - The device wants a shared copy of a host-bias line.
   * - 7
     - ``RD_OWN``
     - device request
     - tag, line
     - The device wants a host-bias line exclusive.
   * - 8
     - ``FLIP_REQ``
     - device request
     - tag, line
     - The device asks to move a host-bias line to device bias.
   * - 9
     - ``BIAS_HOST``
     - device request
     - line
     - The device has moved a line from device bias to host bias.
   * - 10
     - ``MEM_DATA``
     - completion
     - host tag, line
     - Data of a ``MEM_RD``. Six data chunks follow.
   * - 11
     - ``CMP``
     - completion
     - host tag, line
     - A ``MEM_WR`` has taken effect in device memory.
   * - 12
     - ``RSP_CUR_FWD_M``
     - answer
     - line
     - Answer to an enabled ``SNP_CUR`` of a modified line. The device keeps
       the line modified and sends the data.
   * - 13
     - ``RD_CUR``
     - device request
     - tag, line
     - The device wants the current data of a host-bias line and caches
       nothing.

Inbound opcodes 8 to 15 and outbound opcodes 14 and 15 are reserved. An
inbound message with a reserved opcode, or a data chunk that no ``MEM_WR`` announced, is a protocol
violation.

The answers that forward data (``RSP_I_FWD_M``, ``RSP_S_FWD_M`` and
``RSP_CUR_FWD_M``) send the six chunks of the line on the outbound data
queue. The chunks and the answer travel in different queues, so the chunks
may leave before the answer, and the host matches them by line address. A
slot never holds a data chunk. Once the owed data of a line forwarded on
``SNP_INV`` has left, its set is no longer dirty and is not written back.

Channels and credits
~~~~~~~~~~~~~~~~~~~~

Inbound, the snoop channel needs no credit. The bridge puts at most one snoop
in a flit, and the agent accepts every snoop that arrives in an accepted flit.
The response channel and the host-request channel are credited. After a
card reset each side starts with the other side's initial credits and with
sequence number 0 in both directions, so no message grants them: the host
holds 16 response credits and 8 host-request credits, and the device holds
16 device-request credits. A credit is one message, and a host-request credit
includes the buffer for the six chunks of a ``MEM_WR``.

Outbound, answers and completions need no credit: the host keeps room for
every answer to a snoop that it sent and every completion of a request that it
sent. Device requests are credited.

A credit bit that is set in an accepted sequenced flit returns one credit. In
the inbound direction ``CR_RSP`` returns a device-request credit and
``CR_REQ`` is zero. In the outbound direction ``CR_RSP`` and ``CR_REQ`` return
a response credit and a host-request credit. Credits are never carried by
unsequenced flits, because those are not replayed, and a credit lost with them
would never come back. A side with credits to return and nothing else to send
sends a ``MSG`` flit with two empty slots.

Ordering
~~~~~~~~

Order holds within one channel and, for one line, between the snoop channel
and the response channel: a ``GO`` or ``GO_FLIP`` that arrives before a snoop
of the same line takes effect before that snoop. The decoder hands messages to
the banks in flit order and slot order, so a response reaches its bank no later
than a snoop from a later slot or flit. Nothing else is ordered.
The rule closes the race in which the host grants a line, snoops it again
at once, and the snoop overtakes the grant inside the device. The message model
shows the failure without it (see Model results).

Host obligations
~~~~~~~~~~~~~~~~

The agent checks the host against these rules as far as its own state shows a
break. The violation classes below say which breaks it can see. The host model
breaks a rule only when it injects a violation.

#. The host has at most one transaction open per line: a snoop awaiting its
   answer, a ``MEM_RD`` or ``MEM_WR`` awaiting completion, or a device
   request that it is serving. The transaction of a snoop whose answer
   forwards data ends only when the last chunk of the line has arrived, so
   the host snoops that line again only after it.
#. Before it caches a host-bias line, the host snoops it (``SNP_DATA`` for a
   shared copy, ``SNP_INV`` to own it) and waits for the answer. It then reads
   it with ``MEM_RD`` (intent S) unless the answer forwarded the data. After
   ``SNP_INV`` the host holds the line in A. The snoop and the read that
   follows it form one transaction under rule 1, so the host serves no device
   request on the line in between. Serving a device request includes the
   write-back that rule 4 requires.
#. The host writes a line only while it holds it in A. It gives A up only by
   ``MEM_WR`` with the new data, version one above the version that it
   received, and writer 8.
#. Before it sends ``GO`` or ``GO_FLIP`` for a line that it holds in A, the
   host writes the line back and waits for the ``CMP``. This holds for the
   ``GO`` I that ends an ``RD_CUR`` too.
#. The host never caches a device-bias line and never snoops one. It learns
   that a line has moved to host bias from ``BIAS_HOST`` and to device bias
   from its own ``GO_FLIP``. Uncached reads (``MEM_RD`` with intent I) are
   allowed in either bias.
#. The host answers every device request within the time-out, counted as
   Time-outs (under Stimulus threads) gives it.


Link layer
----------

Each direction has a transmitter and a receiver with their own sequence
numbers. Sequence numbers are 6 bits, and at most 63 sequenced flits are
unacknowledged, so the numbers in one window never repeat.

Receiver
~~~~~~~~

A flit is good when its CRC matches. In every good flit, whether it is
accepted or dropped, the receiver passes ``ACK`` to its own transmitter, and
in a good ``CTRL`` flit it passes the ``REPLAY`` or ``RESUME`` request. Acting
on these in dropped flits is what lets both directions recover when flits are
corrupted both ways within one round trip.

A good sequenced flit whose ``SEQ`` equals the expected number is accepted,
unless the receiver is refusing (see below). Its credit bits are acted on, its
body goes to the decoder, and the expected number advances, which ends any
error episode.

An error episode starts with a flit whose CRC is bad, a flit time in which the
forwarded clock is missing, or a refused flit. At its start the receiver asks
for a ``REPLAY`` from the expected number, and it then drops every sequenced
flit until one with the expected number arrives. If none has arrived 128 flit
times after the request, the request is sent again. This interval exceeds the
round trip (at most 63 flits), so a replay already under way is never
restarted by a second request.

A good sequenced flit with another number is dropped without a request. Every
loss shows as a bad CRC or a missing flit, so such a flit can only be a
duplicate sent by a replay that was asked for twice (for example by a
``REPLAY`` and a ``RESUME`` that crossed). Asking again for it would start a
replay that is itself duplicated, and the link would never settle.

The receiver refuses flits when the decoder cannot take them. A refused flit
is dropped and replayed exactly like a corrupted one, and its ``ACK`` and
control requests are still acted on. The receiver refuses while any of these
holds:

* the snoop budget is spent: the snoops accepted minus the answers sent by
  the composer reach 56 (the answer queue holds 64, and 8 covers the flits in
  the pipeline when the count is read);
* the receive-to-engine flit FIFO has fewer than 8 free entries;
* the engine is quiescing for an engine reset, past the point where it holds
  the bridge off (see Resets).

A good ``IDLE`` flit whose ``SEQ`` equals the expected number ends an error
episode, because nothing sequenced was lost. Otherwise an unsequenced flit
needs no action beyond ``ACK`` and its control request.

Transmitter
~~~~~~~~~~~

The transmitter numbers each sequenced flit and keeps it in its replay buffer
until it is acknowledged. When 63 flits are unacknowledged it sends no new
sequenced flit, but it still sends ``CTRL`` and ``IDLE`` flits, so a replay
request and the acknowledge always get through. On a ``REPLAY`` for a number
inside its window it sends again every flit from that number on, in order, and
then continues with new flits. A ``REPLAY`` for a number outside the window
(already acknowledged, or not yet sent) is ignored. ``ACK`` is taken when it
lies in the window and removes the flits before it from the buffer.

The transmitter places its receiver's expected number in ``ACK`` of every flit
that it sends, including replayed flits. A ``REPLAY`` request is sent ahead of
every other flit at the next flit boundary.

Outbound flit composer
~~~~~~~~~~~~~~~~~~~~~~

The composer runs in ``tx_clk`` and chooses the next new flit at each flit
boundary. Answers, completions (``MEM_DATA`` and ``CMP``), device requests and
data chunks reach it from the engine in four queues of their own, 64, 16, 16
and 16 entries deep. A message is ready when it is a completion, or a device
request for which a device-request credit is available. Completions go ahead
of device requests, and each queue keeps its own order. The composer chooses
in this order:

#. The previous new flit carried an answer, no waiting answer has already
   waited a turn, no drain is under way (below), and a data chunk or a ready
   message waits: this flit is a turn. Turns go to data and to messages
   alternately when both wait, and otherwise to the one that waits. A data
   turn sends one chunk. A message turn sends a ``MSG`` flit with a waiting
   answer, if there is one, in slot 0 and ready messages in the free slots.
#. Answers wait: a ``MSG`` flit with up to two answers, and a ready message
   in a free slot. A drain flit carries two answers.
#. Ready messages or data chunks wait: a ``MSG`` flit with up to two ready
   messages, or one chunk. When both wait, they take turns.
#. Credits are owed to the host: a ``MSG`` flit with two empty slots.
#. Otherwise an ``IDLE`` flit.

The two alternations (in rule 1 and in rule 3) are kept apart, and each
changes sides only when both kinds were waiting. "Previous new flit" ignores
replayed, control and idle flits. An answer waits once it has crossed into
``tx_clk``, and it has waited a turn when a turn was chosen while it waited
and did not carry it.

Rule 1 keeps lines and messages moving while snoops arrive at one a flit.
Every answer waits at most one turn, so at most one flit longer than it would
without turns. Answers leave in order, so the answers that a turn leaves
waiting are the oldest, and the next new flit, which cannot be a turn, takes
two of them under rule 2 or as a drain flit. This matters when two answers
reach the composer within one flit time, which 1.2 ``eng_clk`` cycles a flit
allow.
A message turn then carries the older answer, and the younger one leaves in
the next flit although a chunk waits. A turn that leaves three or four
answers, which only the turn after 32 drain flits can, keeps the next two
flits from being turns.

Without a drain, a waiting chunk or ready message is sent within four new
flits. The longest case is a flit of two answers, a message turn that leaves
an answer waiting, a flit that takes it, and the turn of the chunk (or a data
turn, a flit of two answers and the message turn). Completions never wait
behind a device request that has no credit, because the host may hold its
credits until it sees a completion.

The answers drain when more of them wait than one flit can carry, as after a
replay or a retrain. A drain starts at a choice at which three or more
answers wait, and it lasts while two or more wait, because in a steady drain the composer sees only two
at each choice while the rest are still crossing. Each drain flit carries two
answers and skips the turn of rule 1, so a backlog leaves at two answers a
flit whatever else waits, and 56 answers leave in 28 flits. After 32 drain
flits in a row the next flit is not a drain flit, so a waiting chunk or ready
message takes its turn there, and the drain goes on with the flit after it.
While answers drain, a waiting chunk or ready message is therefore sent
within 66 new flits (880 ns): at most 32 drain flits, a turn of the other
kind, 32 drain flits more and its own turn. A replay, a full window or a
retrain adds its own length, because no new flit leaves then.

Training and retraining
~~~~~~~~~~~~~~~~~~~~~~~

A link reset clears only the lane logic of both directions: capture, delay
taps, alignment and deskew. Sequence numbers, the replay buffer, credits and
all tracked state are kept.

While its receiver is not trained, a side sends training flits. Every lane of
a training flit carries the same byte, and the bytes repeat in blocks of eight
flits: 0x1E in the first flit of a block, then seven fillers. The filler is
0x5A while the sender's own receiver is not trained and 0x66 once it is. No
rotation of 0x5A or 0x66 equals a rotation of 0x1E, and the eight rotations of
0x1E are distinct, so the marker gives the bit and byte alignment of each lane.
The marker's flit position and bit offset on each lane give the lane-to-lane
deskew.

The card accepts at most 8 unit intervals of lane-to-lane skew at the receive
pins, and the snoop latency budget holds at that figure. A delay of one flit
on each lane covers it in every sampling phase, while 9 unit intervals can
put two lanes two flits apart. The receiver measures the skew in whole bits as
sampled, from the earliest to the latest lane, and refuses to train when it
is more than 8 bits or when the lanes lie more than one flit apart. A refused
receiver starts its search again, keeps sending 0x5A fillers, and shows the
refusal and the measured skew in ``LINK_STATUS`` (interface document,
Register map) until it trains.

A receiver is trained once every lane has seen the marker at the same place in
four blocks in a row after deskew and the measured skew is within 8 bits. A
lane locks when it sees the marker in the same slot of two blocks, the lanes
must lie within one flit of the latest one, and the search starts again after
63 blocks without a lock. Its side
then sends 0x66 fillers. When a side is trained, has sent at least one full
block with 0x66 fillers, and receives 0x66 fillers on every lane, it sends one
``RESUME`` flit with the next sequence number that it expects and then normal
flits. On receiving ``RESUME``, a transmitter replays from that number,
exactly as for ``REPLAY``. A link reset opens an error episode in the receiver, whose
``RESUME`` is its replay request, so the 128-flit timer repeats the request if
the ``RESUME`` is lost. No message is lost or duplicated across a retrain.

A link reset is started by a lost forwarded clock (no ``rx_clk`` edge seen in
16 ``eng_clk`` cycles), by more than 16 CRC errors in 1,024 received flits, by
training flits arriving on a trained receiver (the bridge has retrained), or by
the register. A gap shorter than 16 ``eng_clk`` cycles that is not a whole
number of flits can shift the bit alignment. Every flit then fails its CRC
until the error rate starts a link reset (cause 2). The 400 ns bound does not hold for snoops that are in flight
across a replay or a retrain. The testbench marks every snoop whose flit was
dropped, whose answer was delayed by a replay, a full window or a retrain, or
which was accepted within one round trip before a replay request or a link
reset. A marked snoop is checked from the first bit of the copy of its flit
that the card accepted to the last bit of the first copy of the answering
flit, less every flit time in that span in which the transmitter could not
send a new flit because it was replaying, its window was full or the link was
training.


Coherence engine
----------------

State word
~~~~~~~~~~

Each bank holds an 18-bit state word for each of its 8,192 lines.

.. list-table:: State word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 17:16
     - ``DEV``: the device cache state
     - 0 I, 1 S, 2 E, 3 M
   * - 15:14
     - ``HOST``: the host's tracked state
     - 0 I, 1 S (may hold a clean copy), 2 A (holds it exclusive), 3 U
       (untracked)
   * - 13
     - ``BIAS``
     - 0 host bias, 1 device bias
   * - 12
     - ``BUSY``
     - 1 while a device request on the line is outstanding
   * - 11:0
     - ``VER``: write version
     - incremented by every write, modulo 4,096

A card reset sets every word to ``DEV`` I, ``HOST`` U, host bias, not busy,
version 0. An untracked line (``HOST`` U) is checked no further. Messages and
operations still act on it, and a full-line write establishes it again: a
thread write sets ``HOST`` to I, and a good ``MEM_WR`` sets it to the stated
state after.

Bank pass
~~~~~~~~~

Each bank runs one read-modify-write pass per ``eng_clk`` cycle through five
stages.

.. list-table:: Bank pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - The arbiter picks an operation. Its line index is presented to the
       state RAM.
   * - R
     - The state RAM reads the word.
   * - F
     - The word leaves the RAM's output register. If an operation two, three
       or four passes ahead wrote the same line, the newest of those values
       replaces the word.
   * - M
     - If the operation one pass ahead (now in W) has the same line, its new
       word is used instead. The operation is applied, checked, and its
       answer, log entry and side effects are formed.
   * - W
     - The new word is written to the state RAM. The answer and side effects
       leave the bank. The log entry waits two cycles more, while the log
       allowance decides whether it is kept, and then leaves.

The state RAM is written at the end of W and read with the address registered
at the end of A, so a write in the same edge as the address is not seen. The
passes two, three and four ahead are therefore forwarded from the W stage
register and two history registers. Distances count cycles: a cycle in which
the arbiter picks nothing is an empty pass that still moves through the stage
registers. The cache tags are written at the end of M and read from a block
RAM with the address registered at the end of R, so the tags of the passes one
and two ahead are forwarded from stages M and W. The open-request table is a block RAM, read and forwarded
exactly like the state word. Both forwards give every pass the same view as a
tag or table read in M. No other stall or bypass exists in the pass. Every operation takes exactly one pass, and the word that it sees is the
word that every earlier pass in that bank left.

Each bank has a snoop queue of 16 entries, a response queue of 16 and a
host-request queue of 8. The arbiter picks, in this order:

#. the snoop at the head of the snoop queue. If a response for the same line
   waits in the response queue and arrived before the snoop, both take this
   one pass: the response is applied first and the snoop to its result. Only
   the oldest such response joins, and the pass logs the response's entry
   before the snoop's;
#. the head of the response queue;
#. the head of the host-request queue, when the cache queue has a free entry.
   A ``MEM_WR`` is eligible once all six of its chunks have arrived;
#. a victim pass that a miss has scheduled;
#. a thread operation, when the cache queue and the device-request queue each
   have a free entry reserved for it.

A snoop therefore waits only behind passes already in the pipeline, never
behind a device request or a response. The combined pass keeps a run of
grants, each followed at once by a snoop of its line, at one pass a snoop.
No pass ever stalls, because every side effect that a pass can produce has
room reserved before the pass is picked.

Operations and transitions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The word before the pass is ``(DEV, HOST, BIAS, BUSY, VER)``. Unless the
violation table below says otherwise, a pass that logs a violation still
applies the message with the state that the message implies.

.. list-table:: Snoops
   :header-rows: 1

   * - Snoop
     - ``DEV`` before
     - Answer
     - ``DEV`` after
     - ``HOST`` after
   * - ``SNP_DATA``
     - I
     - ``RSP_I``
     - I
     - S
   * - ``SNP_DATA``
     - S or E
     - ``RSP_S``
     - S
     - S
   * - ``SNP_DATA``
     - M
     - ``RSP_S_FWD_M``
     - S (the cache line stays dirty)
     - S
   * - ``SNP_INV``
     - I, S or E
     - ``RSP_I``
     - I
     - A
   * - ``SNP_INV``
     - M
     - ``RSP_I_FWD_M``
     - I (the data is owed to the host)
     - A
   * - ``SNP_CUR``, enabled
     - I, S or E
     - ``RSP_CUR``
     - unchanged
     - unchanged
   * - ``SNP_CUR``, enabled
     - M
     - ``RSP_CUR_FWD_M``
     - M (the cache line stays dirty, and the data is owed to the host)
     - unchanged
   * - ``SNP_CUR``, disabled
     - any
     - ``RSP_CUR``, class 8
     - unchanged
     - unchanged

A snoop never changes ``BUSY``, ``BIAS`` or ``VER`` and is answered from the
word alone, whether or not a device request on the line is outstanding. A
forwarding answer hands the cache an owed read of the line, which is an
entry of the bank's cache queue and no bit of the set (Victim pass and owed
data).

Snoop-current request
~~~~~~~~~~~~~~~~~~~~~

``CONTROL`` bit 2 enables ``SNP_CUR``. The decoder samples the bit once for
each accepted flit and carries the sampled value with every ``SNP_CUR`` of
that flit to its bank, so a change takes effect at one flit for every bank.
The decoder records the accepted flit index of the first flit that carries
the new value and the value itself in ``SNOOP_CURRENT_SWITCH``, which the
models read to switch at the same flit. A flit that carries no ``SNP_CUR``
still counts as the switch point.

An enabled ``SNP_CUR`` takes one bank pass on the snoop channel like any
snoop, with the same priority, the same join with an earlier response of its
line and the same checks, so classes 1 and 3 are tested first. A forwarding
answer keeps ``DEV`` M and the set dirty and hands the cache an owed read of
the line, which the cache carries out in pass order like any owed read. The
six chunks therefore carry the version that the pass saw. A thread write
that hits the line after the pass, a fill of the set and a victim pass all
follow the owed read in the bank's cache queue. A ``GO`` E joined with the
snoop completes its waiting write first, and the owed read then forwards the
new version (owed mark, as for ``SNP_DATA``).

Because the device keeps M, the next ``SNP_CUR`` of the line forwards again.
Host obligation 1 keeps owed reads at one per line, and so at one per set,
because the host sends the next snoop of a line only after the last chunk of
the last forwarded copy has arrived. At one snoop a flit the outbound link
carries at most one forwarded line every 12 flits (6.25 million lines a
second), because a line takes six data flits and the composer alternates
data and messages (Mantelet budgets, rates).

.. list-table:: Responses
   :header-rows: 1

   * - Response
     - Effect
   * - ``GO`` S
     - ``DEV`` S, ``HOST`` I unless it was S, ``BUSY`` 0. The waiting read
       proceeds. Only ``RD_SHARED`` may be granted S.
   * - ``GO`` E
     - ``DEV`` E, ``HOST`` I, ``BUSY`` 0. A waiting write sets ``DEV`` M and
       increments ``VER`` in the same pass.
   * - ``GO`` I
     - ``BUSY`` 0, and ``DEV`` and ``HOST`` are kept. The waiting current
       read proceeds (see Current read). Only ``RD_CUR`` may be granted I.
   * - ``GO_FLIP``
     - ``BIAS`` device, ``HOST`` I, ``BUSY`` 0. ``DEV`` is kept.

.. list-table:: Host requests
   :header-rows: 1

   * - Request
     - Effect
   * - ``MEM_RD`` I
     - The line is read from the cache or the SDRAM and returned with
       ``MEM_DATA``. The word is unchanged. While the host holds the line in
       A after a forwarding snoop, the copy returned can be older than the
       host's, and nothing is logged, because the card checks no
       ``MEM_DATA`` line.
   * - ``MEM_RD`` S
     - As above, and ``HOST`` becomes S unless it is A. A host that has just
       taken the line with ``SNP_INV`` reads it this way and still holds A.
   * - ``MEM_RD`` A or state code 3
     - Class 8, then served as ``MEM_RD`` I, so the word is unchanged.
   * - ``MEM_WR``
     - The data is checked against the pattern, written to the cache when
       the set holds the line (which marks the set dirty) and to the SDRAM
       otherwise, ``VER`` takes the version in the data, ``HOST`` takes the stated
       state after, ``DEV`` becomes I, and ``CMP`` is sent once the write is
       ordered ahead of every later read of the line. A corrupt line leaves
       ``HOST`` U instead, whichever class is logged, so a corrupt ``MEM_WR``
       while ``DEV`` is M logs class 2 and still leaves the line untracked.

.. list-table:: Thread operations
   :header-rows: 1

   * - Operation
     - Host bias
     - Device bias
   * - read
     - ``DEV`` S, E or M: read the line. ``DEV`` I: send ``RD_SHARED``, set
       ``BUSY``, and read once the ``GO`` arrives.
     - ``DEV`` I becomes E. Read the line.
   * - write
     - ``DEV`` E or M: ``DEV`` M, ``VER`` + 1, write the line. ``DEV`` I or S:
       send ``RD_OWN``, set ``BUSY``, and write once ``GO`` E arrives.
     - ``DEV`` M, ``VER`` + 1, ``HOST`` I if it was U, write the line.
   * - bias flip
     - send ``FLIP_REQ``, set ``BUSY``. ``GO_FLIP`` completes it.
     - ``BIAS`` host, send ``BIAS_HOST``. ``DEV`` is kept.
   * - current read
     - ``DEV`` S, E or M: read the line. ``DEV`` I: send ``RD_CUR``, set
       ``BUSY``, and read once ``GO`` I arrives, allocating nothing.
     - ``DEV`` S, E or M: read the line. ``DEV`` I: read the line,
       allocating nothing.

A thread operation that finds ``BUSY`` set takes no effect and is presented
again later. Operations of one thread on one line take effect in the order in
which the thread issued them.

Current read
~~~~~~~~~~~~

A current read returns the line's current data, caches nothing and changes
no word except ``BUSY``. With ``DEV`` S, E or M it is a read hit: the set
holds the line, and the cache reads it in pass order after every earlier
action of the bank, a fill of the line included. With ``DEV`` I the read
allocates nothing. It is decided at the pass that takes effect, which is the
thread pass in device bias and the ``GO`` I pass in host bias, from the tag
that this pass sees, like a ``MEM_RD`` I. When the set's tag holds the line
and the cache has its data loaded, the line is read from the cache,
otherwise from the SDRAM. The tag, the set's waiting, kept and pinned bits
and the cache's data-valid and dirty bits never change, and no fill or
victim pass is queued.

``DEV`` I does not mean that the set is empty. A forwarding ``SNP_INV`` leaves
``DEV`` I with the tag on the line, and a ``MEM_WR`` of the host then writes
the new version into the cache, where a current read finds it. A victim pass
also leaves ``DEV`` I, with the tag on another line and the old data written
back, and a current read then finds it in the SDRAM.

A current read tests ``BUSY`` and never looks at the set's waiting, kept or
pinned bits, because it takes no place in the set. ``RD_CUR`` does not pin
the set, so the set can change between the request and its ``GO`` I, and the
``GO`` I pass decides from the tag that it sees. The line is checked against
``VER`` of the word that the deciding pass saw, like any thread read, and a
stale or corrupt line is logged as class 4 or 5.

The host serves ``RD_CUR`` under host obligation 4: a line that it holds in
A is written back and its ``CMP`` awaited before the ``GO`` I. ``RD_CUR``
takes a device-request credit and has the time-out of every device request.
Its open-request entry has its own kind, so ``GO`` S or E for ``RD_CUR`` and
``GO`` I for any other request are stray (class 6). ``GO`` I while ``HOST``
is A breaks host obligation 4 and is class 8, applied as normal: ``BUSY``
clears and the read proceeds against the word that the pass saw.

Open requests
~~~~~~~~~~~~~

Each bank keeps an open-request table of 256 entries indexed by the device
tag. An entry holds a valid bit, the request kind (``RD_SHARED``, ``RD_OWN``,
``FLIP_REQ`` or ``RD_CUR``) and line address bits 15:3. The pass that sends a request
fills the entry of its tag, and the pass of its response or time-out clears
it. A response goes to the bank named by its own line address, so a response
whose line belongs to another bank than its request finds no valid entry and
is logged as stray. A time-out reaches the bank from the thread's tracker as
an operation of its own. A response that arrived in time always passes before
its request's time-out, and a late response is stray whichever of the two
passes first (see Time-outs).

Victim pass and owed data
~~~~~~~~~~~~~~~~~~~~~~~~~

The device cache is direct-mapped with 1,024 sets, and the set index is the
low 10 bits of the line address, so a victim lives in the same bank as the
line that displaces it. Each bank keeps a tag for each of its 128 sets (line
bits 9:3) in a block RAM beside the state RAM. A tag holds a valid bit,
address bits 15:10 of the line held, a pinned bit, a kept bit, and a waiting
bit with the high address bits of the line waited for. Each pass sees the tag
that the pass ahead left, as if the tags were read and written in stage M.

A thread read or write pass first tests ``BUSY``, and then its set.

.. list-table:: Thread pass and its set
   :header-rows: 1

   * - Set
     - Pass
   * - waiting, whatever line it holds
     - No word changes, and the operation is presented again later.
   * - kept for another line
     - No word changes, and the operation is presented again later.
   * - invalid
     - The tag takes the line, and the operation takes effect.
   * - holds the line
     - The operation takes effect.
   * - holds another line, neither pinned nor kept
     - No word changes. The set is marked waiting for the line, a victim
       pass on the held line is queued, and the operation is presented
       again later.
   * - holds another line, pinned
     - No word changes, and the operation is presented again later.

A flip pass never looks at the tags, and a current read only reads them
(Current read). A set is pinned by the pass that sends
``RD_SHARED`` or ``RD_OWN`` for its line, and released by the ``GO`` or
time-out pass of that line. No victim is queued on a pinned set, so a ``GO``
always finds its line in the cache. The victim pass reads the held line's
word, sets its ``DEV`` to I, switches the tag to the waiting line, marks the
set kept, and hands the cache the eviction. The set stays kept for that line
until a read or write of it takes effect there, so two lines of one set cannot
evict each other for ever before either operation takes effect. Taking
effect at the miss would leave a written line with no place in the cache
while snoops and responses pass ahead of the victim pass.

A waiting set turns back every thread read and write, even one of the held
line, because such a pass could otherwise pin the set after its victim pass
was queued. The victim queue is inside the bank. The arbiter picks a thread
operation only while the queue has room for every thread pass in flight, so a
miss never finds it full, and it picks a victim pass only while the cache
queue has room for it, as for a host request. An engine sweep clears every tag once the cache has
written back its dirty sets.

The cache keeps its own copy of each set: a data-valid bit, a dirty bit and
the line held. Every write into the cache (a thread write, a ``MEM_WR`` to a
cached line) sets the dirty bit, and the write-back clears it. The dirty bit
and ``DEV`` are separate because a line answered with ``RSP_S_FWD_M`` is
shared but still newer than the SDRAM.

A snoop answered with forwarded data hands the cache an owed read of its
line. The cache carries out each bank's work in the order of its passes, so
the owed read follows every access to the set whose pass came before the
snoop and precedes every access whose pass came after it. Owed reads are
never refused, so the debt never delays an answer. Once the owed data of a
line forwarded on ``SNP_INV`` has left, its set is no longer dirty.

Every thread operation that can reach the cache holds a reserved entry of its
bank's cache queue from its first presentation until the cache takes its
action. An operation that ends without a cache action (a flip, or a time-out)
returns its entry. A ``GO`` pass therefore never waits for room, and a host
request passes only while the queue has room beyond the reserved entries.
Each bank's queue holds at most 16 reserved thread entries and 8 host
requests and victim passes, counting the passes still in the bank pipeline,
and the cache shows room for a host request or victim pass only while it
holds at most one of them for that bank and fewer than two host reads in all
for the banks of that bank's SDRAM device (Device memory). A host read holds
its bank while it waits for the outbound chunks, so a third host read in the
queues of one device would only hold up the thread actions behind it. It
waits in its bank ahead of its pass instead.

A thread reserves the entry as it picks a new operation, and only while the
room flag of the operation's bank is set. The cache sets the flag while at
most 8 of the bank's 16 reservable entries are taken. The count of a cycle's
picks passes the trackers' issue registers and a register in the array, and
the cache adds it two cycles after the picks. Each tracker registers the
flag before its pick, so the flag that a pick sees leaves out the picks of the
last four cycles. A thread picks a new operation at most once in five cycles,
so those picks number at most eight and the pool is never overdrawn. The
simulation stops if the picks of one bank in four cycles exceed eight, or if a
bank holds more than 16 reservations.

Device cache work
~~~~~~~~~~~~~~~~~

Each pass hands the cache at most one action, and the cache carries out each
bank's actions in pass order.

.. list-table:: Cache actions
   :header-rows: 1

   * - Action
     - From
     - Work
   * - host read
     - ``MEM_RD``
     - Read the line from the cache when the bank's tag holds it and its data
       is loaded, from the SDRAM otherwise, and send ``MEM_DATA`` and its six
       chunks.
   * - host write
     - ``MEM_WR``
     - Write the buffered line into the cache when the tag holds it (the set
       becomes dirty), into the SDRAM otherwise, and send ``CMP``. ``CMP``
       leaves once the write is in the cache or in the SDRAM's request queue,
       which keeps order per line.
   * - thread read
     - a thread read that takes effect, or its ``GO``
     - Fill the set from the SDRAM if its data is not loaded, read the line
       and check it against the pattern.
   * - thread write
     - a thread write that takes effect, or its ``GO`` E
     - Write the whole line with the pattern of the new version and the
       thread. No fill is needed.
   * - eviction
     - a victim pass
     - Write the old line back if the set is dirty, and mark the set's data
       not loaded. The next thread read fills it, and a thread write needs
       no fill.
   * - owed read
     - a snoop answered with forwarded data
     - Read the line and send its six chunks. After ``SNP_INV`` the set is no
       longer dirty. After ``SNP_DATA`` and ``SNP_CUR`` it stays dirty.
   * - current read
     - a current read that takes effect, or its ``GO`` I
     - Read the line from the cache when the bank's tag holds it and its
       data is loaded, from the SDRAM otherwise, as for a host read, and
       check it against the pattern. Nothing is filled, written back or
       marked.

A grant joined to its snoop can form two pieces of work in one pass: the
write that the ``GO`` E completes, and the owed read of the line that the
snoop then forwards. The action then carries an owed mark, and the cache reads
the line for the snoop after writing it. The chunks of one line leave back to
back.

Each bank's actions wait in one queue in the order of their passes, owed reads
included, and the cache starts a bank's next action only when its last one has
finished. An owed read leaves the queue when it starts. A write with an owed
mark stays at the head once written and then runs as the owed read of its
line, so nothing of its bank can come between the two. Actions of different
banks never share a set, so the cache chooses and decides the next action of
another bank while the current one runs, and starts it as soon as the current
one has issued its last beat or handed over its request.

The SDRAMs return lines in request order on each device. A line that goes
to the chunk sender, the line of a host read or of an owed read from the
SDRAM, moves into a park of two lines for its device and waits there until
the sender takes it, so the fills and other reads behind it on that device go
on. The lines of one park leave in order. A host read takes a place in its
device's park when the cache picks it, and gives it back when its line has
left the park, or at its decision when it reads the cache. An owed read that
reads the SDRAM takes its place at its decision and is never held back. The
cache picks no host read of a device whose two places are taken, so the line
of a host read always finds its place free.

At an engine sweep the cache
writes back every dirty set and then marks every set empty, and the banks
sweep after that.

A ``MEM_WR`` line waits in a write buffer from its first chunk until its host
write is carried out. The host sends the chunks of its ``MEM_WR`` lines in the
order of their messages. A ``MEM_WR`` returns its host-request credit only
when the cache has written its data and released the buffer, so the eight
host-request credits bound the buffer to eight lines. A ``MEM_RD`` returns its
credit at its pass. When the
sixth chunk arrives, the pattern checker checks the line and offers the result
(version, writer, corrupt) to the bank of the line, in arrival order per bank.
The bank's ``MEM_WR`` pass waits for that result.

Device memory
~~~~~~~~~~~~~

Line address bit 0 selects the SDRAM. Within a device, bits 2:1 give the bank,
bits 14:3 the row and bit 15 with the word number the column, so a line is
sixteen words in one row. A line is read or written as two bursts of eight to
that row: an activate, a read or write, and a read or write with auto-precharge
exactly eight cycles later. The command-bus arbiter reserves both column slots
of a line when it grants the activate, so the second command never collides
with the other controller. Every access to one set in the cache, and every
SDRAM access to one line, keeps the order of the bank passes that caused them.
The controllers train their data-input delay taps at initialisation and after
every SDRAM or card reset, because the read window at 120 MHz is narrower
than the uncalibrated spread of the board and the pins. A controller reads the
training pattern at every tap from 0 upward until the first failing tap after
a passing one. A run that starts at tap 0 is set 56 taps below its last
tap, and a run that ends at tap 127 is set 56 taps above its first tap, each
limited to the range, because the window extends beyond the range there. Any
other run, including one over every tap, is set to its middle. If no tap
passes, the controller reports a training failure and keeps tap 127.

Data pattern
~~~~~~~~~~~~

A line is sixteen 32-bit words, word 0 in line bits 31:0. Word 0 is the
header: ``{VER[11:0], WRITER[3:0], LINE[15:0]}``. The writer is the thread
number (0 to 7) or 8 for the host. Words 1 to 15 follow from the header by a
32-bit xorshift: the state starts at ``header ^ 0x9E3779B9``, each word is one
step ``s ^= s << 13; s ^= s >> 17; s ^= s << 5``, and word ``i`` is the state
after ``i`` steps. Every step is linear, so each word is a fixed XOR of header
bits, and the checker computes all four words of a 128-bit beat at once.

A returned line is checked in two steps. The line is corrupt when its header
names another line, a writer above 8 (or, for ``MEM_WR``, any writer but 8),
or its words 1 to 15 differ from the pattern of its header. A line that is not
corrupt is stale when its version differs from the version expected.

A thread read's line reaches the checker after the read's pass, so a stale or
corrupt line is logged by the checker with the word that the pass saw and
``TIME`` at the pass, and no state word changes. A ``MEM_WR`` line is checked
before its pass, and the pass applies the result.

Stimulus threads
~~~~~~~~~~~~~~~~

Each thread draws its operations from a 32-bit xorshift generator (the same
step as the pattern) seeded by its ``SEED`` register, with seed 0 replaced by
0x2545F491. For each operation the generator steps once, and the operation is
drawn from the new state. The operation kind comes from bits
7:0 compared with the thread's ``MIX`` register: a read below ``READ_LIMIT``,
a write below ``WRITE_LIMIT``, a current read below ``CURRENT_LIMIT``, and a
flip otherwise. The line comes from bits 31:16 masked by ``LINE_MASK`` and
added to ``LINE_BASE``. The sequence depends only on the seed and never on
stalls. A ``CURRENT_LIMIT`` at or below ``WRITE_LIMIT`` gives no current
reads, so a ``MIX`` written for release 1.0, with bits 23:16 zero, keeps its
meaning.

A thread issues operation ``i`` in tracker slot ``i mod 32`` once that slot is
free, so at most 32 of its operations are open. A device request carries the
tag ``{thread, slot}``. A slot is freed when its operation completes or its
request times out.

Each thread offers one operation at a time to the bank of its line, and the
threads that want one bank take turns. A thread offers, in this order, a
time-out that is due, an operation to present again (no sooner than 16 cycles
after the pass that turned it back), and the next new operation. It never
offers an operation while an older operation of its own on the same line is
still open, and it presents new operations to one bank in issue order. The
same-line test compares a 9-bit fold of the line, so a new operation can also
wait behind an older open operation of another line.

Each bank's arbiter hands the chosen operation to its bank through a bank
register, and the bank sees nothing else. The register offers its operation
(``thread_valid``) in every cycle except one in which a new operation is
withdrawn at a stop, and the bank takes it in a cycle in which it asserts
``thread_ready`` while the operation is offered. A bank never asserts
``thread_ready`` for an offered time-out that its own ``DONE`` of the same
cycle answers. A take or a drop empties the register, and the register
loads again only in a cycle that began with it empty, so a bank takes at most
one thread operation every second cycle. The tracker learns of the take one
cycle later, and it may pick its next offer in that same cycle.

Each arbiter sees the offers from registers of its own, one for each thread,
loaded while the tracker will still offer the same operation in the next
cycle: the operation is not taken or withdrawn in this cycle and is for that
arbiter's bank. A new offer therefore reaches the arbiter a cycle after the
tracker picks it, and a thread has at most one operation taken in five
cycles. The simulation stops if an arbiter's register holds an offer that its
tracker no longer makes. Each tracker also has its own copy of the start and
run flags, from registers that follow the arbiters' own in every cycle, and
the simulation stops if a copy differs.

Each tracker registers every bank's outcome as it arrives, in a copy of its
own, and decodes it from that register in the next cycle. The outcomes leave
banks all over the die, so nothing but the thread match, or the slot decode
that the array shares among the trackers, lies between a bank and that
register.

A thread withdraws an offer that has not been taken in two cases: a time-out
whose request receives ``DONE`` from its bank, two cycles after the bank sends
the ``DONE``, and a new operation while the threads are stopped. The bank
register drops a time-out in the cycle of its ``DONE``, which its bank
refuses in that cycle, and a new operation in the cycle of its withdrawal,
which it does not offer. A
time-out whose ``DONE`` leaves its bank in the cycle in which it would enter
the bank register, or in either of the two cycles before, is not loaded. An
operation is therefore either taken once or withdrawn, never both. The
simulation stops if a bank takes an operation that its tracker no longer
offers or is withdrawing, or one granted to other than exactly one tracker. It
also stops if a bank takes a time-out whose ``DONE`` left any bank in that
cycle or the one before, and if a bank register loads a time-out against its
tracker's own withdrawal.

The slot of a taken time-out is held until its pass has ended, from the cycle
in which the take reaches the tracker for six cycles, because the slot flags
take a ``DONE`` two cycles after its bank sends it. A ``DONE`` that arrives in
that window leaves the slot busy until the window closes.

The threads' own reset is their reset input delayed by one cycle, from a
separate register for each tracker and one for the arbiters. The ports toward
the banks are quiet while that delayed reset is asserted, so the banks must
see the same delay.

A pass answers each thread operation with an outcome: done, present again,
waiting for a response, or abandoned by a time-out. A ``GO`` or ``GO_FLIP``
pass gives done for the waiting operation. A time-out pass that finds the
request already answered gives nothing, so the slot of a time-out in flight is
not reused until the time-out has passed its bank.

Only done can reach one thread from several banks in the same cycle, from
``GO`` and ``GO_FLIP`` passes. Every other outcome answers a pass of the
thread's own offer. A thread has one offer taken at a time and every pass
takes the same five stages, so at most one such outcome reaches a thread in a
cycle. The tracker depends on this, and its simulation stops if two arrive
together.

Each tracker scans its slots, one a cycle. The scan checks a waiting request
that has left for its time-out, against the start written as it left (see
Time-outs), and it returns the reserved cache-queue entry of an operation that
ended without a cache action (a flip, an abandoned or a withdrawn operation).

``MIX`` and ``LINES`` take effect when the threads are next started. A start
waits until every tracker slot is free, because an operation dropped with its
slot could leave its set kept or pinned for ever.

Time-outs
~~~~~~~~~

Time-outs count in the deadline time base, which follows the inbound time base
``TIME``: the number of flits with a good CRC received while the receiver is
trained since the card reset, of every type but training flits, accepted or
not. ``TIME`` keeps running while the host is idle, because the bridge sends
``IDLE`` flits then, and it stops only while the link is down. Every accepted
flit has an arrival time, the value of ``TIME`` when it arrived, which is the
number of good flits received before it. The arrival is measured at the
receiver, so the receive FIFO, the decoder and the bank queues add nothing to
it.

The deadline time base counts with ``TIME`` except while the SDRAM ports are
closed, from a card reset or an SDRAM reset until both ports have opened
again. The card holds the host back in that time, because a ``MEM_WR``
returns its host-request credit only with its ``CMP``, and a host that must
write a line back before it grants it (host obligation 4) has to wait. The
base stops at the value of ``TIME`` eight flits after the engine sees the
ports close, and it runs again from the value eight flits after the engine
sees them open. The eight flits cover the skew between the receive FIFO and
the crossing of ``TIME``, so a flit never reaches the decoder before the stop
or restart that applies to it. Every flit that arrives from the stop up to the
restart has the deadline time of the stop. A stop that comes within a few
flits of the previous restart waits until every flit that arrived before that
restart has left the decoder. After a card reset the link usually trains
before the ports open, so the deadline time base then trails ``TIME`` by the
flits received in between.

The count of a device request starts when the request takes its
device-request credit and leaves the engine, and its start is the value of the
deadline time base that the engine sees in that cycle. A request that waits
for a credit therefore does not count the wait, which only the host controls.
Nor does a request count the time for which the card holds the host back with
its SDRAM ports closed. Its deadline is the start plus 4,096, and a response is
compared with it by the deadline time of its flit's arrival.

.. list-table:: A response and its deadline
   :header-rows: 1

   * - Arrival of the response's flit
     - Outcome
   * - below the deadline
     - On time. The response is served as in Responses, and the time-out
       that follows it finds no open request and has no effect.
   * - at or past the deadline
     - Late. The response is logged as class 6 and changes nothing, and the
       request stays open until its time-out, which logs class 7 and abandons
       the operation. The two entries come in the order of their passes.

For example, a request that leaves at deadline time 100 is answered in time by
a ``GO`` in a flit that arrives at deadline time 4,195, and a ``GO`` that
arrives at 4,196 is late. If the base stopped at ``TIME`` 1,000 and ran again
from ``TIME`` 6,000, with deadline time and ``TIME`` equal before the stop, a
``GO`` of that request that arrives at ``TIME`` 9,195 is in time and one at
9,196 is late. The decoder keeps the start of each tag's latest request to
leave, and compares the low 16 bits of a response's arrival in deadline time
with it. A host cannot answer a request before it has left, so a response is
never compared with an earlier request of its tag.

A tracker offers a time-out only once the request has left and every flit
that arrived before its deadline has reached its bank's queues. The engine
reports the arrival of the oldest flit still in the receive FIFO or the
decoder, or ``TIME`` less four while both are empty, in deadline time, and
delays the report by the crossbar and the bank's queue write. The time-out
becomes due when that report has advanced by 4,096 since the start. Because
the arbiter picks responses before thread operations, every response that
arrived in time passes ahead of the time-out. A time-out that finds no open request for its
tag and line has no effect.

Violation classes
~~~~~~~~~~~~~~~~~

Exactly one class is logged per message or operation, the first in this
table that applies. Nothing is logged for an untracked line except classes 6
and 7, which concern the request rather than the line, class 8 for
``SNP_CUR`` while it is disabled, and class 8 for a reserved opcode or a stray
chunk. The decoder logs the last two itself, without reading the word, so
their entries carry a zero state word. ``SNP_CUR`` takes its bank pass like
any snoop, so classes 1 and 3 are checked for it first.

.. list-table:: Violation classes
   :header-rows: 1

   * - Class
     - Name
     - Condition
     - After the entry
   * - 1
     - ``SNOOP_STATE``
     - A snoop of a host-bias line that the host holds in A.
     - as for the snoop
   * - 2
     - ``BOTH_MODIFIED``
     - ``MEM_WR`` while ``DEV`` is M. ``GO`` E while ``HOST`` is A.
     - ``MEM_WR``: as normal, the device copy is dropped. ``GO`` E: as normal.
   * - 3
     - ``BIAS_CACHED``
     - Any snoop, ``MEM_RD`` S or ``MEM_WR`` of a device-bias line.
       ``GO_FLIP`` while ``HOST`` is A.
     - as normal, and a snooped device-bias line keeps device bias
   * - 4
     - ``STALE_DATA``
     - A returned line that is not corrupt but carries another version than
       expected: for ``MEM_WR``, ``VER`` + 1; for a thread read, ``VER``.
     - ``MEM_WR``: ``VER`` takes the version in the data. Thread read: no
       change.
   * - 5
     - ``CORRUPT_DATA``
     - A returned line that is corrupt by the rule of Data pattern: its
       header names another line or a wrong writer, or its payload differs
       from its header's pattern.
     - ``MEM_WR``: ``HOST`` U. Thread read: no change.
   * - 6
     - ``STRAY_RESPONSE``
     - ``GO`` or ``GO_FLIP`` whose tag names no open request, or a request on
       another line, or a request of another kind (``GO`` S for ``RD_OWN``,
       ``GO`` S or E for ``RD_CUR`` and ``GO`` I for any request but
       ``RD_CUR`` are of another kind), or whose flit arrived at or past its request's
       deadline (Time-outs).
     - no change, and the request stays open
   * - 7
     - ``TIMEOUT``
     - A device request not answered by a flit that arrived before its
       deadline, 4,096 in the deadline time base after it left with its
       credit (Time-outs).
     - ``BUSY`` 0, the operation is abandoned
   * - 8
     - ``HOST_PROTOCOL``
     - ``MEM_WR`` while ``HOST`` is not A and ``DEV`` is not M. ``MEM_RD``
       S while ``DEV`` is E or M. ``MEM_RD`` with intent A. ``GO`` S or
       ``GO`` I while ``HOST`` is A. ``SNP_CUR`` while ``CONTROL`` bit 2 was
       clear at its flit. A reserved opcode, or a data chunk that no
       ``MEM_WR`` announced.
     - as normal

Returned lines are those of ``MEM_WR`` and those that a thread reads,
current reads included. The
classes are counted separately, and every violation also increments its
class counter, even when its source does not keep the entry or the log is
full.

Log and trace
~~~~~~~~~~~~~

The log holds 256 entries of three 32-bit words and takes one whole entry in
every ``eng_clk`` cycle. It is read by popping from the register bus, and an
entry that arrives while the log is full is counted in ``LOG_LOST`` and
discarded. A clear empties the log of every entry that has arrived, including
one that arrives in the cycle of the clear.

.. list-table:: Log entry
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:28
     - class
   * - 0
     - 27:24
     - thread (0 to 7), or 8 for a host message
   * - 0
     - 23:20
     - inbound opcode, or 0 for a thread operation or a stray chunk
   * - 0
     - 19:18
     - zero
   * - 0
     - 17:0
     - state word before the pass, or zero for an entry that the decoder
       logs (a reserved opcode or a stray chunk)
   * - 1
     - 31:16
     - line address, for a stray chunk that of chunk 0 and zero for chunks 1
       to 5
   * - 1
     - 15:0
     - data header bits 31:16 (version and writer) for classes 4 and 5,
       the tag for class 6, zero otherwise
   * - 2
     - 31:0
     - for a message, the flit index: the number of inbound flits accepted
       before the flit that carried it. For a thread operation or a time-out,
       ``TIME`` at its pass.

Log entries come from the eight banks, the decoder (reserved opcodes and
stray chunks) and the pattern checker. The banks and the decoder share one
stream out of the engine, and the checker's stream joins it at the log's write
port. Where
two sources log in the same cycle, the order between them is free, and the
bit-exact model accepts any order that keeps each source's own order.

Each source decides by the rules below which of its entries it keeps, in its
own order: the decoder in flit order and slot 0 before slot 1, a bank in the
order of its passes with a grant's entry before that of the snoop it travels
with, and the checker in the order of its results. An entry that its source
does not keep never reaches the log. It still counts in its class counter,
and it counts in ``LOG_LOST``. No source ever waits for the log, so no rate of
violations delays a pass, a snoop or the flit port.

.. list-table:: Keep rules
   :header-rows: 1

   * - Source
     - Entries
     - Index
     - Kept
   * - decoder
     - reserved opcodes and stray chunks
     - flit index
     - the first entry of each flit, so of two reserved opcodes in one flit
       only that of slot 0
   * - each bank
     - entries of host messages (thread 8)
     - flit index
     - allowance with a burst of 8 and a rate of 128
   * - each bank
     - time-outs (threads 0 to 7)
     - ``TIME`` at the pass
     - allowance with a burst of 2 and a rate of 512
   * - pattern checker
     - thread reads
     - ``TIME`` at the read's pass
     - allowance with a burst of 4 and a rate of 256

An allowance with burst B and rate R keeps up to B entries in a row and then
one entry for every R indexes by which its highest index advances. It holds
the highest index H and an amount A. After a card reset H is zero and A is
(B − 1) × R. For each entry, with index t, it does the following. When t is
later than H, which means that t − H modulo 2^32 lies between 1 and
2^31 − 1, A grows by t − H to at most (B − 1) × R, and H becomes t. The entry
is kept when A is zero or more, and a kept entry takes R from A. An engine
reset changes neither H nor A. The rules use only the indexes that the
entries carry, so the bit-exact model applies them itself.

Inside the engine an allowance holds the low 12 bits of H (16 bits in the
checker's rule). A source that has had no entry while its reference (the
newest flit index that the decoder has taken, or ``TIME``) moved 1,792 past H
(16,384 for the checker) moves H up to that distance and fills A. This gives
the same result as the full count while every entry reaches its rule less
than 768 indexes after its reference (15,360 for the checker), which the
simulation checks.

Each link direction has a trace of its last 1,024 flits. An entry is the
128-bit flit and 16 bits of status (bit 15 accepted, bit 14 CRC good, bits
13:0 the low bits of the flit index). The receive trace records every flit
that arrives after training, the transmit trace every flit sent. A flit that
the receiver accepts in the cycle in which a link reset begins is still
handed to the engine, traced, acknowledged and credited. In the
transmit trace, bit 15 marks a sequenced flit (new or replayed), bit 14 is
set, and the index counts the flits sent since the card reset. Both traces
freeze when the first entry after a log clear is written, or on command. An
entry that a bank pass or the decoder logs reaches the log at most 512 flit
times after its flit, so the frozen window of 1,024 flits holds the flit that
caused it.

A thread read's entry is logged by the pattern checker once the line is back,
and it must reach the log at most 960 flit times after the read's pass. The
flit that such an entry names is the good flit whose arrival time equals the
entry's ``TIME``. The 64 flit times between the bound and the
window cover the crossing of ``TIME`` into ``eng_clk``, the crossing of the
freeze into the link clock and the log's write port, which the budgets derive
(Mantelet budgets, Log latency), so the frozen window holds that flit. A flit
with a bad CRC takes a trace entry but no count of ``TIME``, and the bound
counts flit times, so such a flit costs the window and the bound alike.

The entry waits for its line behind every earlier action of its bank's cache
queue and behind every line ahead of its fill at its SDRAM. The limit of eight
host requests and victim passes keeps it within 392 flit times of the pass
while each read follows its own victim pass. Victims passed ahead of their
reads and the lines of the other banks of the device stay within 960 flit
times as far as tested. A bank whose every victim passed first, beside other
banks or host writes that keep its SDRAM's port full, can take longer, and so
can a read queued behind many owed reads (design review DR-61, 1,213 flit
times measured).

Inside the engine, the queues, the bank passes and the log collector carry
only bits 11:0 of a flit index or of ``TIME``. The engine rebuilds word 2 of
each kept entry once, after the log collector. It takes the high bits from the
index of the newest flit that the decoder has taken (thread 8) or from
``TIME`` (threads 0 to 7), and subtracts one from them when the entry's low
bits are above the reference's. The rebuild is exact while an entry is less
than 4,096 flits or ``TIME`` counts old. The log bound of 512 flit times
allows at most 544 flit indexes, because the receive FIFO can hand 32 flits
over faster than they arrive, and 512 counts of ``TIME``. The testbenches
check every rebuilt entry against 544 and print the oldest entry of the run.
The pattern checker's entries carry their full 32-bit ``TIME`` and are not
rebuilt.


Clocks and crossings
--------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``usb_clk``
     - 60 MHz
     - PLL A, locked to the USB bridge's CLKOUT, which is the reference of
       both PLLs. The phase is set by the USB FIFO budget.
   * - ``eng_clk``
     - 90 MHz
     - PLL A (VCO 720 MHz)
   * - ``sdram_clk``
     - 120 MHz
     - PLL A, with a shifted copy on the SDRAM clock pins
   * - ``tx_eclk``
     - 300 MHz
     - PLL B (VCO 600 MHz) through ECLKSYNCB
   * - ``tx_clk``
     - 150 MHz
     - CLKDIVF of ``tx_eclk``
   * - ``rx_eclk``
     - 300 MHz
     - inbound forwarded clock through ECLKSYNCB
   * - ``rx_clk``
     - 150 MHz
     - CLKDIVF of ``rx_eclk``

Every crossing between two of ``rx_clk``, ``tx_clk``, ``eng_clk``,
``sdram_clk`` and ``usb_clk`` is treated as asynchronous. Multi-bit data
crosses in a FIFO with Gray-coded pointers or in a request and acknowledge
handshake, and single bits cross through two flip-flops. Every crossing is
listed in the interface document, and its routed delay from launch to capture
must be shorter than the faster of its two periods. A module on a divided clock
takes that clock as a port from the top level.

.. list-table:: Crossings on the snoop path
   :header-rows: 1

   * - From
     - To
     - Carries
     - Method
   * - ``rx_clk``
     - ``eng_clk``
     - accepted flits, 128 bits, and the flit index
     - Gray-pointer FIFO, 32 entries
   * - ``rx_clk``
     - ``tx_clk``
     - ``ACK`` and control requests received, credits received, replay
       requests to send, the expected sequence number
     - Gray-pointer FIFO of link events, 16 entries
   * - ``eng_clk``
     - ``tx_clk``
     - answers (``RSP_*`` with line), other messages, data chunks
     - four Gray-pointer FIFOs: answers 64, completions 16, device requests
       16, data chunks 16 entries
   * - ``eng_clk``
     - ``tx_clk``
     - credits freed for the host
     - Gray-coded counters
   * - ``tx_clk``
     - ``rx_clk``
     - answers sent, for the snoop budget
     - Gray-coded counter


Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Causes
     - Effect
   * - Card
     - configuration done, loss of the reference clock or of a PLL's lock,
       register
     - every domain. Tracked state, the log and the traces are lost. The
       SDRAM controllers are held rather than reset (below).
   * - Link
     - lost forwarded clock, error rate, training from the bridge, register
     - lane logic of both directions. Sequence numbers, replay buffer, credits
       and tracked state are kept. The link retrains and resumes.
   * - Engine
     - register
     - quiesce, then sweep the banks (below)
   * - SDRAM
     - register
     - the engine-side ports close, accepted commands finish, the devices
       are initialised again without the power-up wait, the ports reopen.
       Memory contents are kept.
   * - USB
     - register
     - the register bus and USB interface. A transaction in flight is
       abandoned and both sides of its crossing return to idle.

The card keeps no memory across a card reset, because every line is
untracked afterwards, but the SDRAMs still see only legal command sequences.
A card reset after the power-up wait holds the SDRAM controllers instead of
resetting them. They finish the line in flight, keep refreshing, and
initialise the devices again without the power-up wait once the reset ends.
While ``sdram_clk`` is stopped or out of lock, the devices miss refreshes and
may lose their contents. The clock and reset plan, section Card reset, gives
what the devices see.

The engine reset runs in this order. The threads stop issuing. The receiver
keeps accepting flits until every tracker is empty, by its response or by a
genuine time-out, so the responses that the trackers wait for are still
accepted. Only then does the receiver refuse flits, which holds the bridge off
through replay. The accepted flits drain, their answers reach the transmitter,
their credits return, and the cache carries out its queued work and writes
back every dirty set. A ``MEM_WR`` whose chunks have not all arrived when the
receiver starts refusing stays queued with its buffered chunks, and it passes
after the sweep, once the bridge has replayed the rest. The banks are then
swept to ``HOST`` U, ``DEV`` I, not busy, keeping bias and version. A card
reset sweeps the banks to the reset word instead. Each reset causes exactly one
sweep, and the flit port refuses until it ends. Engine register accesses
answer status 0x01 while the banks sweep, because the registers share the
engine's reset. The
threads stay idle until they are started again, and the receiver accepts
flits once the sweep ends.

No port accepts a transfer while the logic behind it is in reset. Every
register that must be known before its domain's reset arrives, such as the
synchronizers of the reference monitor, has an initial value in the RTL,
which the device loads at configuration. A card
reset resets every asynchronous FIFO as a unit, with both sides held until
both have seen the reset. A reset of one domain never empties a FIFO that
holds the only copy of data, so an SDRAM reset first lets its accepted
commands and their write data drain, and an engine reset first quiesces. The
engine reset keeps the registers, the log and the counters, and clears
``CONTROL`` bit 0.


Unit boundaries
---------------

These streams join the units. Every stream has valid and ready, and a word
moves when both are high.

.. list-table::
   :header-rows: 1

   * - Stream
     - From, to
     - Word
   * - accepted flit
     - receive link to decoder
     - ``{TYPE[1:0], BODY[95:0], INDEX[31:0], STAMP[15:0]}``, where ``INDEX``
       counts accepted flits and ``STAMP`` is the transmit time base (below)
       when the flit was accepted. Only accepted flits enter the crossing, so
       ``INDEX`` is counted at its engine side. The receive link puts the
       flit's arrival time, the low 16 bits of ``TIME``, ahead of the other
       fields, and the FIFO word is 130 bits.
   * - answer
     - answer collector to composer
     - ``{OPCODE[3:0], LINE[15:0], STAMP[15:0]}``, the stamp of the snoop's
       flit
   * - device request
     - encoder to composer
     - a 48-bit message slot
   * - completion
     - cache to composer
     - a 48-bit message slot
   * - inbound time
     - receive link to engine
     - ``TIME``, a Gray-coded 32-bit count crossing into ``eng_clk``
   * - request departure
     - encoder to decoder and threads, no ready
     - ``{TAG[7:0], START[15:0]}`` of each ``RD_SHARED``, ``RD_OWN`` and
       ``FLIP_REQ`` as it takes its credit
   * - deadline reference
     - decoder to threads
     - the low 16 bits of ``TIME`` up to which every accepted flit has
       reached its bank (Time-outs)
   * - data chunk
     - cache to composer
     - a 96-bit chunk body
   * - link events
     - receive link to transmit link
     - ``ACK`` taken, ``REPLAY`` or ``RESUME`` received, credits received,
       a ``REPLAY`` to send, the expected sequence number
   * - log entry
     - banks and pattern checker to log
     - the three words of a log entry
   * - thread operation
     - threads to bank, one port a bank
     - ``{KIND[1:0], THREAD[2:0], SLOT[4:0], LINE[15:0], RESERVED}``, where
       the kind is read, write, flip or time-out
   * - outcome
     - bank to threads, one port a bank, no ready
     - ``{TAG[7:0], OUTCOME[1:0]}``: done, present again, waiting, abandoned
   * - cache action
     - bank to cache, one port a bank, no ready
     - ``{KIND, TAG, LINE, OLD_LINE[15:10], CACHED, INVALIDATE, VERSION,
       WORD, TIME}``, the fields that the kind needs (Device cache work). The
       ``VERSION`` of a thread read equals the ``VER`` of its ``WORD``.
   * - write check
     - pattern checker to bank, one port a bank
     - ``{LINE, VERSION, WRITER, CORRUPT}`` of a ``MEM_WR`` line
   * - written chunk
     - decoder to write buffer, no ready
     - ``{INDEX[2:0], LINE[15:0], BODY[95:0]}`` of each accepted data chunk
       of a ``MEM_WR``. The host-request credits leave room for it.
   * - reservation
     - threads and cache
     - per bank, a free-entry flag from the cache and counts of entries taken
       and returned each cycle by the threads

The transmit time base is a 16-bit counter of ``tx_clk`` cycles, Gray-coded
and synchronized into ``rx_clk``. The composer subtracts an answer's stamp from
the time base when the answering flit starts, adds the fixed pin-to-pin terms,
and keeps the worst value for the ``SNOOP_LATENCY_MAX`` register.

Model results
-------------

Three Murphi models check the protocol, the link replay and the bank pass.
The protocol models document gives their contents, sizes, what they leave
out and their run times.

The message model (one line, two device threads, one host, versions modulo
4) shows the race that the same-line ordering rule closes. Without the rule, a
``GO`` E followed at once by ``SNP_INV`` lets the snoop overtake the grant,
the snoop sets ``HOST`` A, and the grant logs class 2 on clean traffic while
``DEV`` is E beside the host's A. The model also found that ``MEM_RD`` S must
leave ``HOST`` A unchanged, and that each cache set needs a dirty bit because
``DEV`` S can be dirty after ``RSP_S_FWD_M``.

The replay model (2-bit numbers, a window of 3, two losses in either
direction) found that a duplicate flit must not start an error episode, and
that a good ``IDLE`` flit naming the expected number ends one. With replay
requests in unsequenced flits and acknowledges taken from every good flit, it
shows no loss, duplication, reordering or deadlock, including errors crossed
in one round trip. With the window equal to the number range, the link stops.

The bank pipeline model (three lines on two sets, cycle by cycle) found that
a thread miss on an occupied set must take no effect until its victim pass
has run, that the tag switches at the victim pass, and that a ``GO`` pass
needs the cache entry that its request reserved. Every pass then sees the
word that all earlier passes left, and no snoop waits behind a device
request. With the cache tags, the model found that a read or write of the
held line on a waiting set could pin the set after its victim pass was
queued, so a waiting set turns back every thread pass. The closed-loop runs
of the agent model found that two lines of one set could evict each other
for ever (274,511 victim passes for 12,749 operations, no drain), which the
kept bit prevents.

The rules above already contain these results. Each counterexample that can
be written at the message level is a directed case in the test cases folder.
