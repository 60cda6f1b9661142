Mantelet floorplan
==================

The floorplan holds only the two links, which belong at their lane pins. The
receive link takes a strip of columns against the left banks and the
transmit link a strip against the right banks, each the full height of the
die. Everything else has no region: the register bus, USB interface,
reference monitor, violation log and reset crossings, the SDRAM
controllers, the engine (decoder, crossbar, the eight state banks and the
answer collectors), the eight threads with their arbiters and the device
cache. The placer puts them where their own connections pull them, and it
may also use the free sites inside the two strips. Every block RAM is fixed
on a site near a point chosen for its unit (Block RAM sites), so the logic of
each unit gathers round its own RAMs.

The regions are made by ``scripts/floorplan.py``, which nextpnr runs after
packing (``--pre-place``) in ``make pnr-full``, ``make pnr-seeds`` and
``make pnr-place-N``. The script does not hold fixed coordinates. It reads
the packed netlist and the sites of the lane pads, counts the cells of each
unit, and cuts the die so that each strip and band has a share of the LUT
sites in proportion to its cells.

Why the engine is left free
---------------------------

The fifth full-size run record placed the same netlist (59,648
``TRELLIS_COMB``, 71% of the LUT sites) with regions for every unit and with
none. The overlapping bank and thread regions, 53 columns wide, let each bank
and thread spread across half the die, and ``eng_clk`` came out 3 to 10 MHz
lower than without regions. Without regions the transmit link missed
instead, because its reset register was placed at x 25, on the far side of
the die from the logic that it drives at x 113 to 119. The receive link's
reset was placed at x 107 in the same way. With regions the receive link's
window test ran from y 66 to y 13 inside a strip the full height of the die.

The floorplan run record placed that netlist again with regions only for
the links and the two pin sides. The sixth and seventh full-size run records
placed the trees of commit ``26bce74`` and of release 1.0 with the links'
strips alone. The table gives the routed Fmax of each clock in MHz.

.. list-table::
   :header-rows: 1
   :widths: 12 8 18 14 16 16 16

   * - Clock
     - Target
     - Every unit in a region, seeds 1 to 4
     - No regions, seeds 1 and 2
     - Links, SDRAM and USB side, seeds 2 and 3
     - Links only, ``26bce74``, seeds 1 to 4
     - Links only, release 1.0, seeds 1 to 4
   * - ``eng_clk``
     - 90
     - 73.24, 74.97, 77.86, 75.72
     - 81.70, 84.52
     - 78.85, 71.26
     - 83.87, 79.21, 84.76, 83.28
     - 90.29, 96.97, 82.37, 93.79
   * - ``rx_clk``
     - 150
     - 123.89, 125.98, 120.21, 126.37
     - 134.14, 156.57
     - 125.83, 139.55
     - 169.03, 186.88, 139.90, 172.89
     - 189.29, 194.82, 187.69, 181.29
   * - ``tx_clk``
     - 150
     - 144.49, 159.16, 157.46, 163.93
     - 141.64, 138.35
     - 166.83, 159.69
     - 184.37, 177.43, 180.67, 180.73
     - 160.85, 170.79, 164.12, 169.55
   * - ``sdram_clk``
     - 120
     - 144.59 to 146.20
     - 137.99, 138.03
     - 143.78, 132.78
     - 134.34 to 143.16
     - 137.46 to 143.68
   * - ``usb_clk``
     - 60
     - 84.46 to 91.95
     - 89.64, 94.96
     - 92.40, 94.43
     - 83.50 to 92.40
     - 86.72 to 94.99

Seed 3 of the floorplan run used the netlist with the register bus's read
sample, whose mapping differs by 0.3% of the LUTs, and seed 1 stalled in the
router (see Placement). Hold was met on every routed seed.

The link regions are kept because they settle ``tx_clk``. It passes on both
routed seeds, and the placer's estimate for it rose from 117 to 129 MHz with
every unit in a region to 141 to 148 MHz. Bounding the receive strip by the
lane rows did not shorten the receive link's worst path, which runs from the
window test at the bottom of the lanes to ``stopped`` near the top (3.1 to
3.4 ns of route over about 50 rows), so that path needs a change in the
receive link itself. Leaving the engine free did not bring ``eng_clk`` to the
figures without regions. Its worst paths are loops between units (a bank's
log room through its answer and request room into a thread pick, and the
array's ``started`` flag through a tracker into the cache's thread room),
and the placer spreads such a loop over the die with or without regions.
A run of seed 2 with the ``control`` units left free as well placed with an
``eng_clk`` estimate of 63.40 MHz against 58.25 MHz with the ``control``
region and 63.15 MHz without any region, and it was stopped before its route
finished. The ``memory`` and ``control`` regions were then dropped.

With the links' strips alone, the tree of ``26bce74`` missed ``eng_clk`` by
0.7 to 1.5 ns on every seed. Its worst paths were the bank results decoded
across the die into a tracker and an engine reset copy that reached the
cache's data array through logic, paths inside the engine clock that a region
would not shorten. Once both were cut, release 1.0 met every clock on seeds
1, 2 and 4. Its worst ``eng_clk`` paths are now the thread arbiters' grant
and the array's ``started`` flag, and on seed 3 the latter misses by 1.03 ns.

Sizing
------

A unit's demand is the larger of its LUT sites and its flip-flops, because a
slice holds two LUTs and two flip-flops. LUT sites count each
``TRELLIS_COMB`` once and each ``TRELLIS_RAMW`` twice, because a distributed
RAM's write port blocks the two LUTs of its slice. The fabric has 123 columns
(x 2 to 124) and 85 rows of logic tiles (y 2 to 93, without the DSP rows at
y 10, 34 and 58 and the block RAM rows at y 22, 46, 70 and 82), 8 LUT sites a
tile and 83,640 in all.

The cuts are made in this order:

#. the columns into the receive strip, the middle and the transmit strip,
   by the demand of the two links (their traces and clocking included)
   against everything else,
#. the middle into four bands from the top, by the demand of the units of
   each band (the register and SDRAM side, the cache, the banks, the
   threads),
#. each band into its units, by the demand of each.

Only the two strips become regions. Each is widened by a margin of 20
tiles on every side and clipped to the fabric. The margin is the one that the
fifth full-size run placed and routed on every seed. The strips were once
cut to the rows between the first and the last lane pad of their link (y 20
to 71). That gained nothing on ``rx_clk``, whose worst path was then changed
in the receive link itself, and three of the four placements made with the
cut strips and the SDRAM and USB regions stalled in the annealer after its
tenth iteration for over half an hour, so the strips are full height again.

The block RAMs are fixed on sites (Block RAM sites) rather than held in
regions. With a link's RAMs held in a region of their own, grown until it
held 1.1 times the link's ``DP16KD``, the annealer looped after its tenth
iteration for over half an hour on seed 3, and on the same netlist and seed
without that region it refined normally.

Block RAM sites
---------------

The card uses 192 of the 208 ``DP16KD`` sites, which lie in four rows (y 22,
46, 70 and 82) of 52. Left to the placer, the RAMs of one unit ended up far
apart: in the fourteenth full-size run a bank's open-request table sat 70
columns from the rest of its bank, and ``eng_clk`` failed on the route from
it (79.31 MHz on seed 3). The floorplan therefore fixes every block RAM on a
site before placement. Each unit has a point, and the sites are shared by an
assignment that keeps the sum of the squared distances from each RAM to its
unit's point least. The points follow where the placer puts each unit's
logic: the receive link at (14, 20) and the transmit link at (110, 16) by
their pins, the SDRAM controllers at (46, 6), the register bus and violation
log at (36, 30), the decoder at (43, 27) and the cache at (76, 18) along the
top, the threads below on the left in two tiers of four (x 8, 20, 32 and 44;
y 60 and 84) and the banks below on the right in two tiers of four (x 54, 74,
94 and 114; y 64 and 88). The assignment puts the receive link's RAMs at
the left of rows 22 and 46, the transmit link's at the right of row 22, the
cache's across the middle of rows 22 and 46, each bank's 11 RAMs side by
side in row 70 or 82 and the threads' at the left of rows 70 and 82.

With the RAMs fixed, the placer's wire length after its tenth iteration
was 575,314 to 588,995 over four seeds in the fifteenth full-size run,
against 694,636 to 715,249 for the same netlist in the fourteenth. The
router finished every seed of the fifteenth run in under 36 minutes, where
three seeds of the fourteenth were still routing after two hours, and every
clock met its target on all four seeds. Set
``FLOORPLAN_RAMS=0`` to leave the block RAMs to the placer.

Set ``FLOORPLAN_MARGIN`` in the environment to try another margin,
``FLOORPLAN_UNITS`` to the comma-separated units that get regions (by
default ``receive,transmit``, and any unit of the table below may be named), and ``FLOORPLAN_REGIONS`` to a file name to have the regions
written as JSON.
The seed and placement targets write ``regions.json`` beside the log and
outline the regions, without their margins, in ``placement.png``.

Cells and groups
----------------

A cell belongs to the unit of the first name prefix that it matches. By
default only the first two units of the table have regions.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Name prefixes
   * - ``receive``
     - ``link.capture``, ``link.receive``, ``link.rx_``, ``link.control``,
       ``link_clocks.rx_``, ``traces.receive``, ``traces.rx_``
   * - ``transmit``
     - ``link.transmit``, ``link.serializer``, ``link.tx_``,
       ``link_clocks.tx_``, ``traces.transmit``, ``traces.tx_``
   * - ``memory``
     - ``memory``
   * - ``control``
     - everything not named below
   * - ``bank0`` to ``bank7``
     - ``engine.core.bank[b]``, ``engine.core.collect[b]``
   * - ``decoder``
     - ``engine.core.decoder``
   * - ``collectors``
     - ``engine.core.encoder``, ``engine.core.answer_``
   * - ``crossbar``
     - every other ``engine`` cell
   * - ``thread0`` to ``thread7``
     - ``threads.thread[t]``
   * - ``arbiters``
     - every other ``threads`` cell
   * - ``cache``
     - ``cache``

Cells that must share a slice form one group, and the group takes the unit
that most of its cells ask for. The groups are a carry chain, a distributed
RAM with its write slice, and a flip-flop with the LUT on its ``DI`` input,
which a flip-flop reaches only inside its slice. The legaliser cannot split
such a group between regions. For example the first synchronizer flip-flop
of the receiver's trained flag, in the transmit link, takes its ``DI``
straight from a LUT of the receive link, so it is placed with that LUT on
the left and the crossing runs from there. A tie goes to the unit whose name
sorts first. A group that goes to a free unit is left free.

A flip-flop of the link whose clock belongs to the other side goes with its
clock rather than its module. The transmit link holds the receive-side
registers of three crossings (the link event FIFO's write side and the
Gray-coded counts of answers sent and of the transmit time base), and these
are placed in the receive strip together with the logic in front of them,
found by walking back from each register through up to six levels of LUTs.
The distributed RAM of the event FIFO stays on its read side in the transmit
strip, so that only the write crosses the die and the read address never
makes a round trip. The clock rule leaves alone a flip-flop whose clock
matches its module, such as a synchronizer's first stage.

Only logic cells (LUTs, flip-flops and distributed RAM) are constrained to
regions, because the I/O logic, the edge clocks and the PLLs have fixed
sites and the block RAMs are fixed on their own sites.

Regions of the current card
---------------------------

The regions below are those of the tree that the runs of the table above
placed, with the margin included. The fill is the unit's demand against the
LUT sites of its own region. Together the units ask for 61,527 of the 83,640
LUT sites (74%), and 22,644 of the 95,806 fabric cells are in a region.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 14 14 12 18

   * - Region
     - x
     - y
     - LUT sites
     - Flip-flops
     - Fill
     - DP16KD in its block RAM area
   * - ``control``
     - 2 to 89
     - 2 to 31
     - 2,926
     - 1,645
     - 15%
     - 2 in 38
   * - ``memory``
     - 50 to 124
     - 2 to 31
     - 2,418
     - 1,385
     - 14%
     - 8 in 31
   * - ``receive``
     - 2 to 29
     - 20 to 71
     - 3,998
     - 3,742
     - 38%
     - 12 in 36
   * - ``transmit``
     - 98 to 124
     - 20 to 71
     - 3,570
     - 3,099
     - 35%
     - 11 in 33

Placement
---------

You place the card without routing it with ``make pnr-place-N`` (seed N),
which writes its summary, the regions and the picture to
``build/flow/place-N``, and with routing with ``make pnr-full`` and
``make pnr-seeds``. Each keeps ``--placer static`` and every clock
constrained, with no option that allows a failing or unconstrained clock.

With the engine, threads and cache free, the static placer's spreading and
the strict legalisation of the 66,373 logic cells finished on every seed of
the floorplan run record, in about 15 minutes with three runs side by side.
Routing took 22 and 25 minutes on seeds 3 and 2. On seed 1 the router stalled on
single arcs (batches of 1,000 arcs took up to 345 s instead of 1 to 2 s) and
was stopped with 218,799 arcs left, so its cause is not known and the
committed seed has no routed figure with this floorplan yet.

Checks after routing
--------------------

Each seed of ``make pnr-full`` and ``make pnr-seeds`` ends with
``scripts/pnr_summary.py``, which writes ``summary.md`` beside the log even
when timing fails and exits non-zero on any failure. After routing, nextpnr
runs ``scripts/routed_nets.py``, which writes the routed delays of the nets
that the timing report leaves out, because no register launches them: the
lane pads and the PLL lock outputs (``nets.json``). The summary holds:

* the Fmax of every clock of the LPF against its target,
* the hold check of every clock, with nextpnr's count of hold violations and
  the shortest routed path into the clock's registers,
* every crossing of the clock and reset plan, found by its first capturing
  registers in the report of the routed design, with its routed delay
  against the plan's bound, from ``scripts/check_crossings.py``,
* the lanes at both ends of the snoop path: the pad wires, the input delay
  into the ``IDDRX2F``, and the routed paths from the ``IDDRX2F`` to the
  first fabric register and from the last fabric register to the
  ``ODDRX2F``,
* the utilisation, and the floorplan's and the legaliser's state.

A crossing fails when it exceeds its bound, when the cells that the check
expects for it are missing, or when the report holds a path between two
clocks that no row of the plan claims. The cell names that identify each
crossing are kept in ``scripts/check_crossings.py``, next to the plan row
they belong to, so a renamed synchronizer or a new crossing must be entered
there and in the plan. The register access takes every register that the
``usb_clk`` side writes through its handshake, so it is matched last.

A register input that logic of two clocks reaches needs the routed netlist
as well. nextpnr's report gives such an input one delay for each launching
clock but names the launching clock only once for the whole net, that of
its first entry. The check therefore walks back from the input through its
LUTs in ``routed.json`` to the registers behind it, takes their clocks, and
gives each crossing into the input the largest of its delays, which bounds
the crossing from above. The input fails when the netlist is missing or
finds a different number of clocks than the report has entries. Before this
rule, the ``usb_clk`` side's own worst path into the answer register
(``bus.answer_value``, 10.40 to 11.84 ns on the six routed runs of the fifth
full-size run record, and on four of them exactly the period at ``usb_clk``'s
Fmax) was read as the register access from ``eng_clk``. On the 14 answer
bits whose net the report names with ``eng_clk`` first, the read data itself
took 2.20 to 3.73 ns. The read data is now taken into a ``usb_clk`` register
of its own (``bus.read_sample``) with no logic in front of it, so that the
crossing is timed alone. The rule also brought in paths that the report had
hidden behind an own-clock entry, the register address of ``usb_clk`` into
the violation log's read logic and the clear mask into the sticky causes of
the reference monitor.

nextpnr does not time a read of distributed RAM against the clock of its
write, so the data of a crossing FIFO in distributed RAM has no routed
figure. Only its pointers, which decide when the data is read, are checked.
The LVDS buffers and the ``IDDRX2F`` and ``ODDRX2F`` cells have no delay in
nextpnr's timing model either, so the lane figures leave them out.
