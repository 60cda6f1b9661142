Mantelet interface
==================

This document gives what you see at the card's ports and registers. Formats
of flits and messages, the protocol and the violation classes are those of the
specification.

Board assumptions
-----------------

These figures are assumed, not measured, and each is marked where a budget
uses it.

* The host keeps the USB bridge in synchronous FIFO mode whenever the card
  runs. Its 60 MHz CLKOUT is the only free-running clock into the FPGA and is
  the reference of both PLLs.
* The two SDRAMs share the address and command bus (``SD_A``, ``SD_BA``,
  ``SD_RAS_N``, ``SD_CAS_N``, ``SD_WE_N``, ``SD_CKE``), and each device's four
  byte masks are tied to one pin.
* The bridge's share of the acknowledge round trip is at most 650 ns, so
  that the 63-flit window covers the round trip at full rate (see the budgets
  document, Replay window).
* Lane-to-lane skew at the receive pins is at most 8 unit intervals, which
  is the figure that the specification's deskew accepts and that the snoop
  latency budget assumes. A receiver that measures more refuses to train and
  reports it in ``LINK_STATUS``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - I/O standard
     - Function
   * - ``rx_lane``
     - 16
     - in
     - LVDS25
     - inbound lanes, 600 Mb/s, lane ``n`` carries flit bits ``8n+7:8n``
   * - ``rx_fclk``
     - 1
     - in
     - LVDS25
     - inbound forwarded clock, 300 MHz, edges centred on the data eye
   * - ``tx_lane``
     - 16
     - out
     - LVDS25
     - outbound lanes
   * - ``tx_fclk``
     - 1
     - out
     - LVDS25
     - outbound forwarded clock, 300 MHz, shifted a quarter period from the
       data
   * - ``sd_a``
     - 12
     - out
     - LVCMOS33
     - shared SDRAM address
   * - ``sd_ba``
     - 2
     - out
     - LVCMOS33
     - shared SDRAM bank address
   * - ``sd_ras_n``, ``sd_cas_n``, ``sd_we_n``, ``sd_cke``
     - 1 each
     - out
     - LVCMOS33
     - shared SDRAM command
   * - ``sd0_dq``, ``sd1_dq``
     - 32 each
     - in/out
     - LVCMOS33
     - SDRAM data
   * - ``sd0_dqm``, ``sd1_dqm``
     - 1 each
     - out
     - LVCMOS33
     - SDRAM byte masks, tied on the board
   * - ``sd0_cs_n``, ``sd1_cs_n``
     - 1 each
     - out
     - LVCMOS33
     - SDRAM chip selects
   * - ``sd0_clk``, ``sd1_clk``
     - 1 each
     - out
     - LVCMOS33
     - SDRAM clocks, 120 MHz
   * - ``usb_d``
     - 8
     - in/out
     - LVCMOS33
     - USB FIFO data
   * - ``usb_rxf_n``, ``usb_txe_n``
     - 1 each
     - in
     - LVCMOS33
     - receive data available, transmit space available
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
     - 1 each
     - out
     - LVCMOS33
     - FIFO read, write and output enable
   * - ``usb_clkout``
     - 1
     - in
     - LVCMOS33
     - 60 MHz bridge clock

The pins and banks of every port are given in the pin table below.

Register access
---------------

The host reaches the registers through the USB FIFO as a byte stream. A
request is a command byte, a 16-bit register address (high byte first) and,
for a write, a 32-bit value (high byte first). The card takes one request at
a time, and its answer leaves before the next command byte is read. A read is
always answered with the status byte and four value bytes, and the value is
zero unless the status is 0x00. A write is answered with the status byte
alone. A card reset takes effect within 1 µs of its answer and loses a
request that the card has read by then, so wait 1 µs before you send the next
request.

The card reads only the bytes of the request that it is collecting, so you can
queue several requests in the bridge. ``RD#`` and ``OE#`` stay high from the
last byte of a request until the last byte of its answer has been written.

.. list-table::
   :header-rows: 1

   * - Command
     - Request
     - Answer
   * - 0x52 (read)
     - ``52 AH AL``
     - ``ST D3 D2 D1 D0``
   * - 0x57 (write)
     - ``57 AH AL D3 D2 D1 D0``
     - ``ST``

.. list-table:: Status byte
   :header-rows: 1

   * - Value
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - the domain behind the register is in reset or has no clock. The access
       timed out 256 ``usb_clk`` cycles after the last byte of the request
       was read, and the status byte leaves a few cycles later. The access
       had no effect.
   * - 0x02
     - no register at this address
   * - 0x03
     - unknown command, the status byte alone. Only the first byte of a run
       of unknown bytes is answered, and the bytes up to the next command
       byte (0x52 or 0x57) are discarded.

A write to a read-only register and a read of a W1P register are answered
0x00 and change nothing. A read of ``LOG_POP`` while the log is empty returns
zero and pops nothing.

Register map
------------

All registers are 32 bits. RO is read-only, RW read and write, W1P a write of
one that acts once and reads as zero, RP a read that pops.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - usb
     - 0x4D4E544C
   * - 0x0001
     - ``BUILD``
     - RO
     - usb
     - format version of this map, 3
   * - 0x0002
     - ``CONTROL``
     - RW
     - eng
     - bit 0 threads run, bit 1 freeze the traces, bit 2 enable ``SNP_CUR``
   * - 0x0003
     - ``RESET``
     - W1P
     - usb
     - bit 0 card, bit 1 link, bit 2 engine, bit 3 SDRAM, bit 4 USB. Each
       bit that is set starts its reset, as if written alone.
   * - 0x0004
     - ``STATUS``
     - RO
     - usb
     - bit 0 link up, bit 1 engine quiescing, bit 2 engine sweeping, bit 3
       SDRAM initialising, bit 8 reference lost (sticky), bit 9 PLL lock lost
       (sticky). A read that returns bit 8 or 9 set clears the bits that it
       returned, so a later read shows only a new loss.
   * - 0x0008 + t
     - ``SEED[t]``
     - RW
     - eng
     - seed of thread ``t`` (0 to 7), loaded when the threads start
   * - 0x0010 + t
     - ``MIX[t]``
     - RW
     - eng
     - bits 7:0 ``READ_LIMIT``, bits 15:8 ``WRITE_LIMIT``, bits 23:16
       ``CURRENT_LIMIT``. Bits 31:24 read as zero.
   * - 0x0018 + t
     - ``LINES[t]``
     - RW
     - eng
     - bits 15:0 ``LINE_BASE``, bits 31:16 ``LINE_MASK``
   * - 0x0020
     - ``LINK_STATUS``
     - RO
     - eng
     - bit 0 receive trained, bit 1 link up, bit 2 refusing, bit 3 lane skew
       refused, bits 7:4 lane skew of the last training in bits (15 when the
       lanes lay more than a flit apart), bits 13:8 expected sequence number,
       bits 21:16 next transmit sequence number. Bit 3 is set when a training
       attempt found more than 8 bits of skew and clears when the receiver
       trains. Bits 7:3 read zero after a link reset until the next attempt.
   * - 0x0021
     - ``RX_FLITS``
     - RO
     - eng
     - flits accepted
   * - 0x0022
     - ``RX_CRC_ERRORS``
     - RO
     - eng
     - flits dropped for a bad CRC
   * - 0x0023
     - ``RX_REFUSED``
     - RO
     - eng
     - flits refused
   * - 0x0024
     - ``TX_REPLAYS``
     - RO
     - eng
     - replays started by the transmitter
   * - 0x0025
     - ``LINK_RESETS``
     - RO
     - eng
     - bits 27:0 the link resets since the card reset, bits 31:28 the cause
       of the last (1 clock, 2 error rate, 3 bridge training, 4 register).
       The training after a card reset is not counted.
   * - 0x0026
     - ``SNOOPS``
     - RO
     - eng
     - snoops answered
   * - 0x0027
     - ``SNOOP_LATENCY_MAX``
     - RO
     - eng
     - worst snoop latency seen, in ``tx_clk`` cycles (6.67 ns), pin to pin
       with the fixed terms added
   * - 0x0028
     - ``SNOOP_CURRENT_SWITCH``
     - RO
     - eng
     - bits 30:0 the accepted flit index at which the last change of
       ``CONTROL`` bit 2 took effect, bit 31 the value taken. Zero after a
       card reset.
   * - 0x0029
     - ``CURRENT_FORWARDS``
     - RO
     - eng
     - ``SNP_CUR`` answered with ``RSP_CUR_FWD_M``
   * - 0x002A
     - ``CURRENT_READS``
     - RO
     - eng
     - current reads of every thread that took effect since the threads
       last started, at a hit, a device-bias pass or the ``GO`` I of an
       ``RD_CUR``, each counted up to 40 ``eng_clk`` cycles after its pass
   * - 0x0030 + c
     - ``VIOLATIONS[c]``
     - RO
     - eng
     - count of class ``c`` (1 to 8), every violation whether its entry was
       kept or not
   * - 0x0040
     - ``LOG_COUNT``
     - RO
     - eng
     - whole entries waiting in the log (0 to 256). An entry counts until its
       third word has been popped.
   * - 0x0041
     - ``LOG_LOST``
     - RO
     - eng
     - entries that their sources did not keep (specification, Log and
       trace) and entries discarded because the log was full
   * - 0x0042
     - ``LOG_POP``
     - RP
     - eng
     - the next word of the oldest entry, words 0, 1 and 2 in turn. Three
       reads take one entry.
   * - 0x0043
     - ``LOG_CLEAR``
     - W1P
     - eng
     - bit 0 empties the log and unfreezes the traces
   * - 0x0050
     - ``TRACE_STATUS``
     - RO
     - usb
     - bit 0 frozen, bits 13:4 write position of the transmit trace and bits
       25:16 of the receive trace when they froze (the entry written next)
   * - 0x0051
     - ``TRACE_SELECT``
     - RW
     - usb
     - bit 12 direction (0 receive, 1 transmit), bits 9:0 entry. Bits 11:10
       are kept and read back but select nothing.
   * - 0x0052 to 0x0056
     - ``TRACE_DATA``
     - RO
     - usb
     - the selected entry: flit bits 127:96, 95:64, 63:32, 31:0, then the
       16-bit status in bits 15:0. An entry not written since the card reset
       reads as zero.
   * - 0x0060 + t
     - ``OPERATIONS[t]``
     - RO
     - eng
     - operations of thread ``t`` that took effect since the threads last
       started. An operation abandoned by a time-out is not counted.
   * - 0x0068
     - ``SDRAM_TRAINING``
     - RO
     - usb
     - bits 6:0 and 14:8 the data-input delay tap of SDRAM 0 and 1, bits 17:16
       training failed for SDRAM 0 and 1. The value changes only while the
       SDRAM initialises.

Requests that meet
------------------

Requests on one line always meet in that line's bank, where every
operation takes exactly one pass and sees the word that the previous pass
left. Where two passes can come in either order, the order is free, the
bank records it, and the bit-exact model takes it from that record. The
outcomes below follow from the specification.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Requests
     - Outcome
   * - A snoop and the device's own request on one line
     - The order of the two passes is free. The snoop is answered from the
       word alone and never waits for the request. If the request's pass
       comes first, ``BUSY`` is set and the snoop still answers from
       ``DEV``. For example, with ``DEV`` S a thread write sends ``RD_OWN``,
       and a following ``SNP_INV`` answers ``RSP_I`` and leaves ``DEV`` I and
       ``HOST`` A. The host then writes the line back before its ``GO``
       (host obligation 4), so the ``GO`` E finds ``HOST`` I or S. If the
       snoop's pass comes first, the thread operation acts on the word that
       the snoop left.
   * - Two threads on one line
     - The order of the passes is free. An operation that finds ``BUSY``
       set takes no effect and is presented again later, so the second
       thread waits until the first thread's ``GO`` or time-out clears
       ``BUSY``. Writes increment ``VER`` in pass order, every cache access
       to one set is made in the order of its passes, and a read returns
       the version of the last write whose pass came before it.
   * - A thread miss and other passes on its set
     - A thread pass that misses on a set holding another valid line changes
       no word. It marks the set as waiting for a fill and schedules a victim
       pass, and the operation is presented again later. A miss on a set that
       is pinned by an open ``RD_SHARED`` or ``RD_OWN``, or that already waits
       for another line, only presents the operation again later. Snoops, responses
       and host requests on either line may pass in the gap and see the old
       tag. The victim pass sets the old line's ``DEV`` to I, queues its
       write-back when the set is dirty, queues the fill and switches the
       tag, and only then does the thread operation take effect.
   * - A snoop and an eviction of the same line
     - The snoop usually passes first, because snoops come ahead of victim
       passes at the arbiter. On ``DEV`` M it answers with forwarded data
       and sets data-owed. ``SNP_DATA`` leaves ``DEV`` S with the set dirty,
       and the victim pass then sets ``DEV`` I and writes the line back
       after the owed read. ``SNP_INV`` leaves ``DEV`` I, and the line is no
       longer dirty once its owed data has left, so it is not written back. The fill waits until the owed data
       has left. If the victim pass comes first, it writes the dirty line
       back and sets ``DEV`` I, the snoop answers ``RSP_I``, and the host's
       ``MEM_RD`` returns the written-back version, because every SDRAM
       access to one line keeps the order of its passes.
   * - A host write and a thread read of one line
     - The order of the passes is free. The ``MEM_WR`` pass takes place once
       all six chunks of its line have arrived. In host bias the host holds
       the line in A, so the device has ``DEV`` I and the read sends
       ``RD_SHARED`` in either order. The host grants it only after the
       ``CMP`` (host obligation 4), and ``CMP`` leaves only once the write
       is ordered ahead of every later read, so the read returns the
       version of the ``MEM_WR``. A ``MEM_WR`` of a device-bias line is
       class 3.
   * - A bias flip and a snoop
     - In host bias, the ``FLIP_REQ`` pass sets ``BUSY``, and a snoop before
       the ``GO_FLIP`` is answered as usual, because a snoop never changes
       ``BIAS`` or ``BUSY``. A snoop whose pass follows the ``GO_FLIP`` finds
       device bias, is answered as usual, logs class 3 and leaves the line
       in device bias. In device bias, the flip to host bias and a snoop
       pass in either order. A snoop before the flip logs class 3. The host
       learns host bias only from ``BIAS_HOST``, so clean traffic never
       snoops a line during its flip.
   * - Two banks' results for the composer
     - The order between banks is free for answers, other messages and
       owed lines. The host matches answers by line, because it has one
       transaction open per line. Messages from one bank keep that bank's
       pass order. The six chunks of a line are never interleaved with
       another line's, and a forwarded line's chunks may leave before its
       answer, the host matching them by address.
   * - A reset with traffic in flight
     - A card reset loses everything in flight, and both directions start
       again at sequence number 0 with the initial credits. At the SDRAM
       pins, a card reset after the power-up wait lets the line whose
       activate was granted finish with its second column, masks the rest
       of a write whose data was lost, and keeps refreshing each device
       that holds its mode. A link reset
       drops the flits on the wire, and after ``RESUME`` each side replays
       from the number the other expects, so no message is lost or
       repeated. An engine reset answers every accepted snoop, lets every
       outstanding request complete or time out, and refuses later flits,
       which the bridge replays after the sweep. An SDRAM reset closes the
       engine-side streams, finishes every request already accepted into
       its crossing, write data included, and reopens the streams after
       initialisation and training. A USB reset abandons the register
       access in flight, which has then taken full effect or none. Snoops
       in flight across a replay or a retrain are exempt from the 400 ns
       bound.
   * - A ``GO`` and a same-line snoop in adjacent flits
     - The ``GO`` or ``GO_FLIP`` takes effect first by the ordering rule.
       Within one flit, slot 0 comes before slot 1, and the decoder hands a
       response to its bank no later than a snoop from a later slot or
       flit. When the snoop reaches the head of its queue with the response
       still waiting, both take one pass (arbiter rule 1): the oldest such
       response is applied first, the snoop to its result, and the
       response's log entry precedes the snoop's. For example, ``GO`` S
       then ``SNP_INV`` lets the waiting read proceed and then answers
       ``RSP_I`` with ``HOST`` A. ``GO`` E with a waiting write sets ``DEV``
       M and increments ``VER``, and a following ``SNP_DATA`` answers
       ``RSP_S_FWD_M`` and forwards the new version. A snoop followed by a
       same-line ``GO`` breaks host obligation 1, and the order of those
       passes is free.
   * - A time-out and a response on one tag
     - The flit's arrival decides, not the order of the passes. A response
       whose flit arrived below the deadline (the start, when the request
       took its credit, plus 4,096 in the deadline time base) always passes first and
       completes the request, and the time-out pass that follows finds no
       open request, has no effect and logs nothing. A response that
       arrived at or past the deadline logs class 6 with no change whichever
       passes first, and the time-out logs class 7, clears ``BUSY``,
       abandons the operation and frees the slot. The two entries come in
       the order of their passes. The tracker frees the slot once.
   * - A ``MEM_RD`` and a thread write of one line
     - The order of the passes is free. If the ``MEM_RD`` passes first,
       ``MEM_DATA`` carries the version before the write, because the
       write's data reaches the set after the read. If the write passes
       first, ``MEM_DATA`` carries the new version. ``MEM_RD`` S leaves
       ``HOST`` A unchanged. ``MEM_RD`` S while ``DEV`` is E or M is class
       8, and ``MEM_RD`` S of a device-bias line is class 3. ``MEM_RD`` I is
       allowed in either bias.
   * - A forwarding ``SNP_CUR`` and a thread write of the same line
     - The order of the passes is free. The device keeps ``DEV`` M, so the
       write hits. If the snoop passes first, its owed read precedes the
       write in the bank's cache queue and the chunks carry the version
       before the write. If the write passes first, they carry the new
       version. ``VER`` counts the write either way.
   * - Repeated ``SNP_CUR`` of one modified line
     - Each pass forwards the version that it saw and keeps ``DEV`` M. The
       host sends the next snoop of the line only after the last chunk of
       the last forwarded copy has arrived (host obligation 1), so one line
       never has two owed reads.
   * - ``SNP_CUR`` joined with a response of its line
     - The response is applied first and the snoop answers from its result.
       After ``GO`` E with a waiting write, ``DEV`` is M and the snoop
       forwards the new version. After ``GO`` S, ``DEV`` S gives ``RSP_CUR``.
       After ``GO`` I, ``DEV`` is kept, the current read proceeds and the
       snoop answers from ``DEV``.
   * - ``RD_CUR`` and the host's write-back
     - The host that holds the line in A writes it back and waits for
       ``CMP`` before ``GO`` I (host obligation 4). The ``MEM_WR`` goes into
       the cache when the set holds the line and into the SDRAM otherwise,
       and the ``GO`` I pass reads from the same place, so the current read
       returns the version of the ``MEM_WR``. ``GO`` I while ``HOST`` is A
       is class 8 and the read still proceeds.
   * - A current read of a line that another pass has just left
     - The read is decided from the tag that its deciding pass sees. After
       a forwarding ``SNP_INV`` and the host's ``MEM_WR``, the tag still
       holds the line and the cache has the host's version. After a victim
       pass the tag holds another line, the old data has been written back
       in pass order, and the read goes to the SDRAM. A current read never
       fills, evicts or waits for a set.
   * - A change of ``CONTROL`` bit 2 and ``SNP_CUR`` in flight
     - The decoder samples the bit once a flit, and every ``SNP_CUR`` acts
       on the value of its own flit, whichever bank it goes to and whenever
       its pass runs. ``SNOOP_CURRENT_SWITCH`` gives the first flit of the
       new value. A second change is recorded only after the first has taken
       effect, so a tool that follows the changes reads the register until
       it shows the value written.
   * - An owed read and another access to the same set
     - The owed read follows every access to the set whose pass came before
       the snoop and precedes every access whose pass came after it. Owed
       reads go ahead of accesses to other sets.
   * - Two log sources in one cycle
     - The order is free, and each source keeps its own order. Which
       entries a source keeps does not depend on the order. An entry that
       arrives while the log is full is counted in ``LOG_LOST`` and
       discarded, and its class counter still increments.
   * - Both SDRAM controllers on the shared command bus in one cycle
     - The order is free. One activate waits a cycle, and column commands
       never collide because their slots are reserved with the activate.
       The devices hold separate data, so the order changes no result.
   * - A ``REPLAY`` to send and a new flit at one boundary
     - The ``REPLAY`` goes first.
   * - A register access and a reset of its domain
     - The access has no effect and answers status 0x01 after 256
       ``usb_clk`` cycles. An access to an engine register while the banks
       sweep, after a card reset or an engine reset, answers the same way.
       During an engine reset, engine registers answer as usual while the
       engine quiesces (``STATUS`` bit 1 set, bit 2 clear) and answer 0x01
       while ``STATUS`` bit 2 is set.
       ``SEED``, ``MIX`` and ``LINES`` written
       while the threads run take effect when the threads are next started.

.. include:: interface_pins.rst
