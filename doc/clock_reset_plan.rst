Mantelet clock and reset plan
=============================

The only free-running clock into the FPGA is the USB bridge's 60 MHz
CLKOUT. It enters on pin B3 of the top banks and is the reference of both
PLLs. PLL A, in the upper left corner, makes the USB, engine and SDRAM
clocks. PLL B, in the upper right corner, makes the 300 MHz transmit clock
and nothing else. The receive clocks come from the bridge's forwarded clock
and are unrelated to either PLL, so the two link directions are
plesiochronous. The internal oscillator (``OSCG``) watches the reference and
holds the card reset while any other clock may be missing. Every domain has
its own reset, and every crossing between domains is treated as
asynchronous.

This plan describes the clocks and resets as the RTL builds them. The
threads and the device cache run in ``eng_clk``, and each trace is written
in its link clock and read in ``usb_clk``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 34 38

   * - Clock
     - Frequency
     - Source
     - Drives
   * - ``usb_clk``
     - 60 MHz
     - PLL A ``CLKOP``, which is also the PLL's feedback, so its edge at the
       end of the clock tree follows CLKOUT at the pin
     - USB FIFO interface and register bus
   * - ``eng_clk``
     - 90 MHz
     - PLL A ``CLKOS``
     - decoder, crossbar, banks, answer collector, encoder, threads, device
       cache, log, engine registers, link control and gearing start
   * - ``sdram_clk``
     - 120 MHz
     - PLL A ``CLKOS2``
     - both SDRAM controllers, the command arbiter and the reset sequencer
   * - ``sdram_clk_shift``
     - 120 MHz, 3.472 ns (150°) after ``sdram_clk``
     - PLL A ``CLKOS3``
     - the ``ODDRX1F`` cells of ``sd0_clk`` and ``sd1_clk`` only
   * - ``tx_pll_clk``
     - 300 MHz
     - PLL B ``CLKOP``, also its feedback
     - the transmit ``ECLKBRIDGECS`` only
   * - ``tx_eclk``
     - 300 MHz
     - ``tx_pll_clk`` through one ``ECLKBRIDGECS`` and one ``ECLKSYNCB``,
       on ECLK0 of banks 2 and 3
     - ``ODDRX2F`` of the 16 transmit lanes and of ``tx_fclk``
   * - ``tx_clk``
     - 150 MHz
     - ``CLKDIVF`` of ``tx_eclk``, divide by 2
     - transmit link and composer
   * - ``rx_eclk``
     - 300 MHz
     - ``rx_fclk`` (pin N6) through one ``ECLKBRIDGECS`` and one
       ``ECLKSYNCB``, on ECLK1 of banks 7 and 6
     - ``IDDRX2F`` of the 16 receive lanes
   * - ``rx_clk``
     - 150 MHz
     - ``CLKDIVF`` of ``rx_eclk``, divide by 2
     - receive link
   * - ``osc_clk``
     - about 38.8 MHz
     - ``OSCG``, divider 8 (constrained at 50 MHz)
     - reference monitor and card reset

The forwarded transmit clock needs no clock of its own. It is an
``ODDRX2F`` lane that sends 1010 on ``tx_eclk``, followed by a ``DELAYG`` of
33 steps (825 ps at the nominal 25 ps step, against a quarter period of
833 ps). Every data lane passes a ``DELAYG`` of zero steps, so data and clock
see the same cells. The first full-size packing showed why the shifted edge
clock of the plan could not stay: a second ``ECLKSYNCB`` on the right side
and a third ``ECLKBRIDGECS`` crashed nextpnr, and the device has one bridge
per side.

.. list-table:: PLL settings
   :header-rows: 1

   * - Setting
     - PLL A
     - PLL B
   * - Site
     - ``EHXPLL_UL``
     - ``EHXPLL_UR``
   * - Reference
     - 60 MHz CLKOUT
     - 60 MHz CLKOUT
   * - ``CLKI_DIV``, ``CLKFB_DIV``
     - 1, 1 (60 MHz at the phase detector)
     - 1, 5 (60 MHz at the phase detector)
   * - Feedback
     - ``CLKOP`` (``usb_clk``)
     - ``CLKOP`` (``tx_pll_clk``)
   * - VCO
     - 720 MHz
     - 600 MHz
   * - ``CLKOP``
     - divide 12, 60 MHz, ``CPHASE`` 11
     - divide 2, 300 MHz, ``CPHASE`` 1
   * - ``CLKOS``
     - divide 8, 90 MHz, ``CPHASE`` 7
     - disabled
   * - ``CLKOS2``
     - divide 6, 120 MHz, ``CPHASE`` 5
     - disabled
   * - ``CLKOS3``
     - divide 6, 120 MHz, ``CPHASE`` 7 and ``FPHASE`` 4, two and a half VCO
       periods (3.472 ns) after ``CLKOS2``
     - disabled

A coarse phase step is one VCO period (1.389 ns in PLL A) and a fine step an
eighth of it (174 ps). The SDRAM pin clock sits four fine steps earlier
than half a period, because the read window at the slow corner must lie
late enough for the input delay to reach its centre (budgets document,
section SDRAM).

The reference monitor divides CLKOUT by 16 and samples bit 3 of the divider
(a 3.75 MHz square wave) through two flip-flops of ``osc_clk``. The
oscillator must run faster than twice that toggle rate, which divider 8
gives with a wide margin.

Edge clocks and gearing
~~~~~~~~~~~~~~~~~~~~~~~

Each lane is geared 4:1. The ``IDDRX2F`` and ``ODDRX2F`` take the 300 MHz edge
clock and the 150 MHz ``CLKDIVF`` output and move 4 bits per lane per
150 MHz cycle, so a flit takes two cycles. Each direction spans the two
banks of its side through its one ``ECLKBRIDGECS``, whose ``CLK1`` carries
the same clock as ``CLK0``, because a bridge input tied to a constant cannot
be routed on the dedicated edge-clock wires. All 16 lanes of a direction
therefore share one divided clock phase.

The start-up sequence runs in ``eng_clk``, eight cycles a step: hold the
gearing in reset, stop the edge clock through ``ECLKSYNCB``, reset the
``CLKDIVF`` while the clock is stopped, start the clock again, and release
the gearing through a reset crossing into the link clock. The divider and
the gearing word counters then start on the same edge. A link reset runs the
same sequence for both directions. A card reset puts the sequence in its
first step at once, while ``eng_clk`` may still be stopped. The gearing
reset is then asserted and ``STOP`` is low, so the edge clock runs from its
first edge with every ``IDDRX2F`` and ``ODDRX2F`` held in reset, and the
transmit lanes and ``tx_fclk`` stay low until the sequence runs after the
release.

``rx_clk``, ``tx_clk`` and both edge clocks reach the link modules as ports
from the top level, and no module derives a clock inside.

Crossings
---------

Multi-bit values cross in a FIFO with Gray-coded pointers, in a Gray-coded
counter, in a snapshot that is held stable while a request and its
acknowledge cross, or in a four-phase handshake. Single levels cross through
two flip-flops, and pulses as a toggle through two flip-flops. The bound is
the largest routed delay allowed from the launching register to the first
capturing register, the period of the faster clock. nextpnr does not honour
false paths, so these paths appear in its report as ordinary paths and each
bound is checked against the routed delays.

The card reset and the gearing reset set the flip-flops that bring them
into a domain asynchronously and are released through them (Resets).
nextpnr times a set
input (``LSR``) against the capturing clock like a data input, so the
assertion appears in the report as a path from the launching clock into the
``LSR`` of those flip-flops. Its bound is none, because the capturing clock
may be stopped, and the summary lists each such path with its delay and
fails only when one is missing. The release needs no bound of its own,
because the first flip-flop alone can go metastable and the second samples
it a cycle later.

The routed delays are the smallest and largest worst path of each direction
of a row over the four seeds of the fifteenth full-size run (release 2.1,
committed seed 3), from their summaries. ``make pnr-seed-N`` writes the
same table for its own run in ``summary.md``, one line for each direction of
a row, and fails on a crossing over its bound or one that the plan does not
list. Where paths of two clocks reach one register input, each is given the
larger delay. The usb to eng figure of the register access is that of
``usb_clk`` paths themselves: from the register bus's held address through
the register read multiplexer into the engine's read data register, 9.69
and 10.64 ns on seeds 2 and 3, and 11.87 and 12.64 ns on seeds 1 and 4,
which go over the bound (README, Known issues).

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 26 8 20

   * - From
     - To
     - Carries
     - Method
     - Bound (ns)
     - Routed delay
   * - rx
     - eng
     - accepted flits, 130 bits, written through a registered port and
       published a cycle after the take
     - Gray-pointer FIFO in block RAM, 32 entries
     - 6.67
     - rx to eng 1.12 to 1.36 ns, eng to rx 1.14 to 1.38 ns
   * - rx
     - eng
     - inbound time base ``TIME``, 32 bits
     - Gray-coded counter
     - 6.67
     - rx to eng 1.16 to 1.41 ns
   * - rx
     - eng
     - device-request credits received, 16 bits
     - Gray-coded counter
     - 6.67
     - rx to eng 1.16 to 1.58 ns
   * - rx
     - eng
     - error rate exceeded, training seen from the bridge
     - pulse synchronizers
     - 6.67
     - rx to eng 1.11 to 1.20 ns
   * - rx
     - eng
     - ``rx_clk`` alive, a toggle every four ``rx_clk`` cycles
     - two flip-flops
     - 6.67
     - rx to eng 0.77 to 0.97 ns
   * - rx
     - eng
     - receive status and counters, 110 bits
     - snapshot
     - 6.67
     - rx to eng 1.41 to 1.83 ns, eng to rx 0.92 to 1.14 ns
   * - eng
     - rx
     - ``hold_off`` (refusal during an engine reset)
     - two flip-flops
     - 6.67
     - eng to rx 0.92 to 1.18 ns
   * - eng
     - rx, tx
     - card reset and gearing reset, asserted
     - asynchronous set of the handshake's two flip-flops and output register
       in the link clock
     - none
     - not timed; routed eng to rx 0.88 to 1.12 ns, eng to tx 0.90 to
       1.11 ns
   * - eng
     - rx, tx
     - card reset and gearing reset, released
     - reset handshake that holds the request until the link clock answers,
       released through the two flip-flops
     - 6.67
     - rx to eng 1.13 to 1.34 ns, tx to eng 1.12 to 1.25 ns, eng to
       <async> 1.65 to 2.13 ns
   * - rx
     - tx
     - link events: ``ACK``, ``REPLAY`` and ``RESUME`` received, credits
       received, a ``REPLAY`` to send, the expected number
     - Gray-pointer FIFO, 16 entries
     - 6.67
     - rx to tx 3.52 to 3.93 ns, tx to rx 3.63 to 4.11 ns
   * - rx
     - tx
     - receiver trained, peer trained
     - two flip-flops
     - 6.67
     - rx to tx 3.81 to 4.32 ns
   * - tx
     - rx
     - answers sent, for the snoop budget, 16 bits
     - Gray-coded counter
     - 6.67
     - tx to rx 4.00 to 4.34 ns
   * - tx
     - rx
     - transmit time base for the acceptance stamp, 16 bits
     - Gray-coded counter
     - 6.67
     - tx to rx 3.82 to 3.90 ns
   * - eng
     - tx
     - answers (64), completions (16), device requests (16), data chunks
       (16)
     - four Gray-pointer FIFOs in distributed RAM
     - 6.67
     - eng to tx 1.19 to 1.44 ns, tx to eng 1.66 to 1.91 ns
   * - eng
     - tx
     - response and host-request credits freed, 16 bits each
     - Gray-coded counters
     - 6.67
     - eng to tx 1.32 to 1.40 ns
   * - tx
     - eng
     - ``TX_REPLAYS``, ``SNOOPS``, ``SNOOP_LATENCY_MAX``, 87 bits
     - snapshot
     - 6.67
     - tx to eng 1.55 to 1.68 ns, eng to tx 0.93 to 1.27 ns
   * - usb
     - eng
     - register access (address, write data, read data)
     - four-phase handshake, 256-cycle time-out on the ``usb_clk`` side,
       read data sampled by a ``usb_clk`` register of its own
       (``bus.read_sample``)
     - 11.11
     - usb to eng 9.69 to 12.64 ns, eng to usb 1.60 to 1.69 ns
   * - usb
     - eng
     - link reset and engine reset requests
     - pulse synchronizers
     - 11.11
     - usb to eng 1.12 to 1.92 ns
   * - eng
     - sdram
     - line requests (8 entries) and write beats (16 entries), per device
     - Gray-pointer FIFOs in distributed RAM
     - 8.33
     - eng to sdram 1.15 to 1.22 ns, sdram to eng 1.11 to 1.31 ns
   * - sdram
     - eng
     - read beats with their line, 144 bits, per device
     - Gray-pointer FIFO in block RAM, 16 entries
     - 8.33
     - sdram to eng 1.02 to 1.35 ns, eng to sdram 1.08 to 1.18 ns
   * - sdram
     - eng
     - close request around an SDRAM reset, and its acknowledge back
     - two flip-flops each way, per device
     - 8.33
     - sdram to eng 0.96 to 1.17 ns, eng to sdram 0.92 to 1.11 ns
   * - usb
     - sdram
     - SDRAM reset request
     - pulse synchronizer
     - 8.33
     - usb to sdram 0.97 to 1.40 ns
   * - sdram
     - usb
     - SDRAM training result for ``SDRAM_TRAINING``: the tap of each device
       and the two failure flags, 16 bits
     - snapshot handshake, so the 16 bits always arrive together, and its
       acknowledge returns to ``sdram_clk`` through two flip-flops
     - 8.33
     - sdram to usb 1.12 to 1.16 ns, usb to sdram 0.92 to 1.12 ns
   * - eng, sdram, osc
     - usb
     - ``STATUS`` bits: link up, quiescing, sweeping, SDRAM initialising,
       reference lost, lock lost
     - two flip-flops each
     - 11.11, 8.33, 16.67
     - eng to usb 1.11 to 1.46 ns, sdram to usb 0.85 to 1.13 ns, osc to
       usb 1.11 to 1.19 ns
   * - usb
     - osc
     - card reset request, cause clear request (mask held stable while it
       is raised)
     - two flip-flops each
     - 16.67
     - usb to osc 2.89 to 3.20 ns
   * - osc
     - usb
     - clear acknowledge
     - two flip-flops
     - 16.67
     - osc to usb 0.94 to 0.97 ns
   * - CLKOUT
     - osc
     - reference present (CLKOUT divided by 16)
     - two flip-flops
     - 16.67
     - CLKOUT to osc 2.63 to 3.12 ns
   * - PLL lock
     - osc
     - lock of PLL A and PLL B
     - two flip-flops
     - 20.0 (the 50 MHz constraint)
     - PLL lock to osc 3.81 to 4.57 ns
   * - osc
     - usb, eng, sdram
     - card reset
     - asynchronous set of two flip-flops of each domain, released through
       them
     - none
     - not timed; routed osc to usb 0.86 to 1.26 ns, osc to eng 0.87 to
       1.12 ns, osc to sdram 0.83 to 1.17 ns

   * - eng
     - rx, tx
     - trace freeze level, and each side's answer that it has stopped
     - two flip-flops each way
     - 6.67
     - eng to rx 1.16 to 1.41 ns, eng to tx 0.97 to 1.13 ns, rx to eng 0.85 to
       1.11 ns, tx to eng 0.78 to 0.92 ns
   * - eng
     - usb
     - trace frozen flag
     - two flip-flops, and four more ``usb_clk`` cycles before ``frozen``
       rises
     - 11.11
     - eng to usb 1.06 to 1.43 ns
   * - rx, tx
     - usb
     - trace write positions, 10 bits each, and the filled flags
     - Gray-coded counters and two flip-flops
     - 16.67
     - rx to usb 1.12 to 1.38 ns, tx to usb 0.99 to 1.17 ns
   * - rx, tx
     - usb
     - trace entries, 144 bits, read through the block RAM's second port
     - the entry is read only while ``frozen`` is set, which rises four
       ``usb_clk`` cycles after both sides have stopped writing
     - none
     - not a timed path while frozen. A read of a live trace can return a
       half-written entry.

The flit FIFO writes its block RAM from registers, so the take that the full
flag decides ends at fabric registers wherever the placer puts the RAM. The
word reaches the RAM a cycle after its take, and the write pointer's Gray
code crosses from a register loaded a cycle after the pointer moved, so the
engine side can never see a pointer before its word is written, whatever
the ratio of the two clocks. The published pointer clears in the same cycle
as the write pointer when the write side is held, so the FIFO is still reset
as a unit. The SDRAM return FIFO and the other crossing FIFOs keep the
direct write port.

Resets
------

Every reset enters its domain through two flip-flops of that domain, which
start asserted at configuration. The card reset sets them asynchronously
and is released through them. Every clock but ``osc_clk`` can be stopped
when the card reset rises (the PLL clocks with a lost reference, ``rx_clk``
with the bridge), and each domain is then in reset before its first edge, so
the logic with a synchronous reset takes the reset on that edge and nothing
of the old state leaves the pins. The link clocks take the card reset and
the gearing reset through a handshake that sets its flip-flops in the link
clock at once and holds the request until the link clock has answered, so
the release comes only after the link clock has run with the reset. An
asynchronous FIFO is reset as a unit by the card reset, and no other reset
empties a FIFO between two domains.

The receive registers that the engine reads while ``rx_clk`` may be stopped
are cleared at once by the card reset and start at zero at configuration.
They are the inbound time and credit counters, the source side of the status
snapshot and the ``rx_clk`` tick. After a card reset taken without the
forwarded clock, the engine therefore reads ``TIME``, ``LINK_STATUS`` and
``LINK_RESETS`` as 0 and counts no device-request credit until the link has
trained. The engine's count of credits taken follows the count that it sees
while it is in reset, and the clock watch's last level follows the tick, so
no step seen before the release is counted after it. The Gray-coded counters
are cleared only by the card reset, which holds every destination until the
cleared count has crossed, so a destination out of reset sees each count
move by one step at a time.

No port accepts a transfer while the logic behind it is in reset. A stream
holds ready low, an SDRAM stream is closed, and a register access to the
engine answers status 0x01 after 256 ``usb_clk`` cycles.

Reset distribution
~~~~~~~~~~~~~~~~~~

The card reset is a level of ``osc_clk``. In ``eng_clk`` it would reach some
eleven thousand cell inputs across the whole die from the one synchronizer
register, and it also enters logic cones (ready and valid terms), so it is
distributed as a tree of registers. Every register of the tree starts
asserted at configuration and is kept apart in synthesis, which would
otherwise merge copies with one input back into one net. Every consumer in
one domain sits the same number of stages after the synchronizer, so the
units of a domain leave reset in the same cycle as each other. The stages
delay only the release. The copies at the top level and in the receive link
are set asynchronously by the stage before them, so the card reset reaches
them at once. The copies inside the engine, the thread array and the
transmit link are loaded on the first edge of their clock, and their logic
takes the reset on the second edge. What that logic does on the first edge
reaches no pin, because the transmit gearing is already held, and every
domain that it feeds is already in reset.

.. list-table:: Reset stages of each domain
   :header-rows: 1
   :widths: 14 20 40 26

   * - Domain
     - Stages from ``card_reset``
     - Registers on the way
     - Copies
   * - ``eng_clk``
     - 4
     - synchronizer (2), one copy per unit at the top level, one copy beside
       the logic
     - see the table below
   * - ``usb_clk``
     - 2
     - synchronizer
     - none. The USB reset adds its 15-cycle hold to the synchronizer output.
   * - ``sdram_clk``
     - 2
     - synchronizer
     - none. The sequencer adds the SDRAM reset phases, and after the
       power-up wait it holds the controllers through a card reset instead
       of resetting them (Card reset).
   * - ``rx_clk``, ``tx_clk``
     - 4 in ``eng_clk``, then the handshake, then 1
     - the link's own ``eng_clk`` copy, the reset handshake into the link
       clock, and one copy beside each group of consumers
     - see the link table below

.. list-table:: Copies of the ``eng_clk`` card reset
   :header-rows: 1
   :widths: 30 30 40

   * - Unit
     - Top-level copy
     - Copy beside the logic
   * - engine
     - one
     - inside the engine: one per bank, one each for the decoder, the
       crossbar and the collectors
   * - thread array
     - one
     - inside the array: one per tracker and one for its arbiters
   * - device cache, link, link clocking, SDRAM ports, traces, log with its
       source merge
     - one each
     - one each, at the top level
   * - engine registers, with the engine reset sequencer and the link and
       engine reset request synchronizers
     - one
     - one, at the top level. Its output is the ``card_reset_eng`` that the
       testbench watches.

A copy must end at registers near its own unit, not in a cone that crosses
the die. The device cache's copy once reached the data array's block RAM
write enables through the chunk sender's advance and the take of stage O
(12.6 ns in all on seed 2 of a full-size run). The array's write port is
now registered and its enable has no reset, because stages B and O are empty
while the cache is in reset and a word written then belongs to no loaded
set.

The handshake of each link clock ends in one register. It drives fewer than
five hundred loads, but they lie along the whole receive or transmit strip and
include ready terms of the crossing FIFOs, so in the fifth full-size run
without regions that register started the worst ``rx_clk`` and ``tx_clk``
paths (3.5 to 6.6 ns of routing). Each link clock therefore has one copy for
each group of consumers, kept apart in synthesis like the ``eng_clk`` copies.
The lane reset, which also takes the gearing reset, is one of them, so every
consumer of a link clock leaves the card reset in the same cycle, one cycle
after the handshake.

.. list-table:: Copies of the card reset in the link clocks
   :header-rows: 1
   :widths: 14 22 46 18

   * - Clock
     - Copy
     - Consumers
     - Loads
   * - ``rx_clk``
     - ``lane_reset``
     - alignment, deskew, decision, error window (with the gearing reset)
     - 306
   * - ``rx_clk``
     - ``counter_reset``
     - expected number, snoops accepted, flit, error and refusal counts
     - 124
   * - ``rx_clk``
     - ``crossing_reset``
     - inbound time and credit counters, status snapshot, clock divider
     - 203
   * - ``rx_clk``
     - ``fifo_reset_write``
     - write side of the flit FIFO
     - 2
   * - ``rx_clk``
     - ``event_write_reset``
     - write side of the link event FIFO, which is part of the transmit
       link and placed in its region
     - 2
   * - ``tx_clk``
     - ``lane_reset``
     - training state and replay pointers (with the gearing reset)
     - 26
   * - ``tx_clk``
     - ``answer_reset``
     - read side of the answer FIFO and its head registers
     - 11
   * - ``tx_clk``
     - ``queue_reset``
     - read sides and heads of the completion, request and chunk queues
     - 24
   * - ``tx_clk``
     - ``event_reset``
     - read side of the link event FIFO, credit counts
     - 79
   * - ``tx_clk``
     - ``composer_reset``
     - flit boundary and choice, ready flags, pops, sequence and acknowledge state
     - 26
   * - ``tx_clk``
     - ``status_reset``
     - time base, answers sent, trace index, latency and status counters
     - 265

The loads are cell inputs in the out-of-context netlists of each direction
(``make link-ooc-seeds``, counted by ``scripts/reset_fanout.py``). In the
whole-card netlist of commit ``b91a42a`` (``make synth``) the receive
``lane_reset`` drives 333 inputs and the transmit ``queue_reset`` 25, and
every other copy the loads above. The
SDRAM and USB domains keep a single synchronizer output, because none of
their reset nets reaches five hundred loads (reset tree run record).

The engine and the thread array therefore enter and leave reset one cycle
after their own reset input, and a unit testbench that drives that input
directly must treat the unit as in reset one cycle later.

The ``eng_clk`` units leave the card reset two cycles (22 ns) later than the
synchronizer output, and so 22 ns later than ``usb_clk`` and ``sdram_clk``.
They enter it with the synchronizer output, or one cycle later for the
logic behind the copies inside the engine and the thread array. The
specification states nothing that this changes. The
release follows the last cause by 2,048 ``osc_clk`` cycles, the bank sweep
that follows takes 8,192 cycles, and the receiver refuses flits until the
sweep ends. The register bus leaves reset with ``usb_clk`` as before. Its
accesses into ``eng_clk`` meet the engine registers, whose responder is held
by the same delayed copy and then by the sweep, so an engine register
access in the first ``usb_clk`` cycle after the release answers 0x01. ``STATUS`` bit 2 comes from
the reset sequencer, which is held by that copy too, so it shows the engine
sweeping from the card reset until the sweep ends. Every crossing into
``eng_clk`` is asynchronous, and each asynchronous FIFO holds both of its
sides until both have seen the reset, so the later release moves no transfer
from one side of a crossing to the other.

Card reset
~~~~~~~~~~

The reference monitor holds the card reset from configuration until 4,096
``osc_clk`` cycles (about 106 µs) after both PLLs have locked. It asserts it
again when the divided CLKOUT shows no edge for 32 cycles (about 0.8 µs),
when either PLL loses lock, or on ``RESET`` bit 0, and releases it 2,048
cycles (about 53 µs) after the last cause has gone. A cause during the
power-up hold pauses its count of 4,096 cycles, and the hold then ends no
sooner than 2,048 cycles after the last cause has gone. A missing reference
also holds both PLLs in reset until 64 cycles after it returns. The reference loss and the lock loss are kept as
sticky bits for ``STATUS``. Tracked state, the log and the traces are lost.

After the release:

#. Each bank writes the reset word (``DEV`` I, ``HOST`` U, host bias, not
   busy, version 0) straight into its state RAM, one line a cycle (8,192
   cycles, 91 µs), and clears its open-request table. This is the only sweep
   of a card reset. The receiver refuses flits and engine register accesses
   answer 0x01 until it ends.
#. After configuration the SDRAM sequencer waits 12,000 cycles (100 µs)
   with the clock enable high.
   After a later card reset it waits instead until both controllers are idle
   (below). Each controller then precharges, refreshes twice, loads its mode
   register (burst of eight, CAS latency 3), trains its data-input taps, and
   the engine-side streams open.
#. The gearing of both directions starts, the link trains, and both
   directions begin at sequence number 0 with the initial credits.
#. The threads stay idle until ``CONTROL`` bit 0 is set.

The short top-level run measured the link and the engine ready 199 to
201 µs after the start of the run, and a USB access taken one cycle after the
release.

The card keeps nothing of the SDRAM contents across a card reset, but the
devices must still see only the command sequences that their data sheet
allows. A card reset that arrives after the power-up wait therefore holds
the controllers and the arbiter instead of resetting them. While it is
asserted, they start no new line and no initialisation step. A line whose
activate was granted finishes with its second column, whose slot the
arbiter reserved with the activate, and the rest of a write whose beats
were lost with the engine-side FIFO is masked. The clock enable stays high,
and each controller refreshes its device every 1,800 cycles once the device
has loaded its mode register. When the reset ends and both controllers are
idle, with no refresh due or running, they are reset for four cycles and
initialise as after an SDRAM reset. The refresh timer and the flag of a
loaded mode register have no reset and start at their configuration values.

.. list-table:: What the SDRAMs see across a card reset
   :header-rows: 1
   :widths: 30 30 40

   * - Device rule (MT48LC4M32B2 data sheet)
     - Limit
     - During a card reset
   * - Refresh
     - 4,096 rows in 64 ms. The device models require a refresh at least
       every 1,875 cycles (15.6 µs).
     - every 1,800 cycles, as in operation
   * - Longest activate to precharge (tRAS)
     - 120 µs, 14,400 cycles
     - the line in flight closes with its auto-precharge column
   * - Write burst cut by a precharge
     - allowed, with the data masked at the precharge
     - never done, because a column pair always completes
   * - Clock enable low inside a burst
     - suspends the burst
     - kept high
   * - Initialisation
     - 100 µs after power-up, then precharge all, two refreshes and the
       mode register. The two refreshes are repeated after the refresh
       period has been exceeded.
     - the full sequence, with the wait only after configuration

A card reset caused by a lost reference or a lost lock stops or disturbs
``sdram_clk``, and nothing holds for the devices while it lasts. They miss
refreshes, and their contents may be lost, which the specification allows.
The two refreshes of the initialisation that follows are the recovery that
the data sheet gives for a refresh period that was exceeded. A card reset
during the power-up wait resets the controllers and starts the wait again.
The clock enable is low while the card reset is held and high, with NOP
commands, through the wait.

Link reset
~~~~~~~~~~

A lost forwarded clock (no change of the ``rx_clk`` toggle in 16 ``eng_clk``
cycles), more than 16 CRC errors in 1,024 flits, training flits on a trained
receiver, or ``RESET`` bit 1 starts a link reset. The link control runs the
gearing start sequence for both directions, and the lane logic of the
receiver (capture, alignment, deskew, the error window) is held in reset
with it. The receiver opens an error episode, so the ``RESUME`` that it sends
after training is its replay request, and the 128-flit timer repeats the
request if the ``RESUME`` is lost. Sequence numbers, the replay buffer,
credits, every FIFO and all tracked state are kept, and the engine keeps
running.

Engine reset
~~~~~~~~~~~~

``RESET`` bit 2 starts the engine reset, which runs in this order:

#. The threads stop issuing, ``CONTROL`` bit 0 clears, and ``STATUS`` bit 1
   is set.
#. The receiver keeps accepting flits until every tracker is empty.
#. The receiver refuses flits, which holds the bridge off through replay.
   The flit, answer, message and log streams must then stay idle for 64
   cycles, so that every accepted flit has been decoded and its answer
   and credits have left the engine.
#. ``STATUS`` bit 2 is set. Each bank waits for its queues to empty and
   then runs one pass per line through its pipeline, which sets ``HOST`` U,
   ``DEV`` I and not busy and keeps bias and version (8,192 cycles). Engine
   register accesses answer 0x01 meanwhile.
#. The receiver accepts flits again, and the threads stay idle until
   ``CONTROL`` bit 0 is set.

One reset runs one sweep. Before it, the cache carries out its queued work
and writes back every dirty set, and a ``MEM_WR`` still waiting for its
chunks stays queued across the sweep. The engine registers, the log and the
counters keep their contents. The short top-level run showed the engine's
flit port ready in the first cycle after the release and the first flit
taken 42 cycles later. It ran without the threads, so step 2 found no
tracker open.

SDRAM reset
~~~~~~~~~~~

``RESET`` bit 3 starts the SDRAM reset of both controllers.

#. ``STATUS`` bit 3 is set, and each engine-side port closes its request and
   write streams and acknowledges the close through two flip-flops.
#. After eight settling cycles the sequencer waits until both controllers
   are idle and both request FIFOs are empty, so every accepted request,
   write data included, has finished.
#. The controllers and the arbiter are held in reset for four cycles. The
   refresh timer is not part of this reset.
#. Each controller precharges, refreshes twice, loads its mode register and
   trains its taps, without the power-up wait. Refresh continues through the
   training.
#. The ports reopen and ``STATUS`` bit 3 clears.

Memory contents are kept. The short top-level run measured the memory ready
69.8 µs after its reset with 12 refreshes during it and no violation from
the device models, and the SDRAM unit test kept the contents across a reset
in mid-traffic at all three board delays.

USB reset
~~~~~~~~~

``RESET`` bit 4 holds the USB FIFO interface and the register bus in reset
for 15 ``usb_clk`` cycles after the answer has left. The byte parser starts
again at a command byte, and ``RD#``, ``WR#`` and ``OE#`` stay high. A register
access in flight is abandoned, and the far side completes an access that it
has already begun and then returns to idle, so no access is repeated. Requests
that you queue behind the ``RESET`` write stay in the bridge and are taken
after the hold.

Reset tests
-----------

Each reset is tested alone, in mid-traffic with every unit running, and with
an access in the first cycle after it ends. The quiet tests run without the
threads. The busy tests run the eight threads, host reads and writes over the
threads' lines, the cache and both SDRAMs beside the snoops, and require
thread operations, victim passes, bursts on both SDRAMs, host traffic and
answered snoops both before and after the reset. Every test below ran in the
short and the full suite on the tree of the fifth full-size run, except the
busy card reset, which ran in the short suite only, on the tree that holds
the SDRAM controllers through a card reset (run record "SDRAM controllers
through a card reset").

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Quiet test
     - Busy test
   * - card
     - ``reset_card``: USB access taken one cycle after the release, one
       sweep
     - ``reset_card_busy``: ``CONTROL`` reads 0, the threads restart, every
       unit carries traffic again. The reset found a column pair open on
       device 1. Each device loaded its mode register once and refreshed 12
       times in the 146 µs up to the end of the initialisation, the longest
       refresh gap was 1,821 cycles, and the device models counted no
       violation
   * - link
     - ``reset_link``: ``LINK_RESETS`` cause 4 after a register request
     - ``reset_link_busy``: ``LINK_RESETS`` rises by one with cause 4, the
       threads keep running. No first-cycle access, because the lanes train
       first
   * - engine
     - ``reset_engine``: flit port ready in the first cycle after the release
     - ``reset_engine_busy``: ``CONTROL`` bit 0 clears, exactly 65,536 sweep
       passes, the seeds kept, no other pass in a bank during its sweep
   * - SDRAM
     - ``reset_sdram``: memory ready 68.0 µs after the reset, refresh kept
     - ``reset_sdram_busy``: one mode-register load and at least two
       refreshes a device, the first activate 7.4 ``sdram_clk`` cycles after
       the ports reopen
   * - USB
     - ``reset_usb``: USB access taken in the first cycle after the release
     - ``reset_usb_busy``: the threads keep running

The unit benches also reset in traffic: the crossing FIFO bench resets each
side in traffic and accesses in the first cycle after, the register bus
bench covers the card, link, engine and USB reset requests and the sweep
after a card reset, the reference monitor bench covers power-on, reference
loss, lock loss and the register request, and the SDRAM unit bench covers
the SDRAM reset in mid-traffic, the contents kept across it, and a card
reset held for 6,400 cycles between the two columns of a write. Of these,
only the SDRAM unit test has a run record (23 of 23 passed at each of three
board delays). The Icarus four-state run after reset (``make tb-xcheck``)
ran clean on the same tree (netlist and four-state record).
