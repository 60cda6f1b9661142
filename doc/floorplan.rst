Mantelet floorplan
==================

The floorplan follows the frozen board. Inbound lanes land on the left edge
and outbound lanes leave on the right, so the receive link takes a strip of
columns against the left banks and the transmit link a strip against the
right banks, each the full height of the die. Between the strips the card is
laid out in four bands from the top, where the SDRAM and USB pins are:

#. the register bus, USB interface, reference monitor, violation log and
   reset crossings (``control``) on the left, under the USB pins, and the
   SDRAM controllers (``memory``) to their right, under the SDRAM pins,
#. the device cache with its bank queues, write buffer and checkers,
#. the decoder on the left, the eight state banks and the answer collectors
   and encoder on the right, so that a snoop runs from the receive strip
   through a bank to the transmit strip along one band,
#. the eight threads.

The crossbar, which joins the decoder to every bank, may use the whole bank
band, and the thread arbiters the whole thread band. Every fabric cell of the
card is placed in a region, so no group is left for the placer to fit round
the rest.

The regions are made by ``scripts/floorplan.py``, which nextpnr runs after
packing (``--pre-place``) in ``make pnr-full``, ``make pnr-seeds`` and
``make pnr-place-N``. The script does not hold fixed coordinates. It reads
the packed netlist, counts the cells of each unit, and cuts the die so that
each strip, band and region has a share of the LUT sites in proportion to
its cells. As the units shrink, every region keeps the same share of the
die and gains room.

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
#. the middle into the four bands, each band carrying the units that span
   it,
#. each band into its regions, by the demand of each unit.

Each region is then widened by a margin of 20 tiles on every side, clipped
to the fabric, so that neighbouring regions overlap. The margin is this wide
because the current card asks for 96% of the LUT sites. With margins of 6
and 10 tiles the static placer's strict legalisation did not finish within
an hour, and with 3 tiles its spreading did not settle (see the fourth
full-size run record). At 20 tiles a bank may use about 53 of the 123
columns and most of the height, so the regions keep each unit on its side
of the die and in its band rather than in a column of its own. Once the card
is down to 80% of the LUT sites, try a smaller margin again.

At 71% of the LUT sites (fifth full-size run record) the card places and
routes with the margin of 20 tiles on every seed. With 10 tiles it placed,
but its router still had 227,000 overused wires after 28 minutes. With the
regions the transmit link stays together and meets ``tx_clk`` on three of
four seeds, while ``eng_clk`` comes out 3 to 10 MHz lower than without
regions, because overlapping bank and thread regions 53 columns wide let
each bank and thread spread. Tighter regions for the banks and the threads
are the next step.

A unit with block RAM gets a second region for its ``DP16KD`` cells,
which starts as its logic region and grows by one tile on every side until
it holds 1.1 times the unit's block RAMs.

Set ``FLOORPLAN_MARGIN`` in the environment to try another margin, and
``FLOORPLAN_REGIONS`` to a file name to have the regions written as JSON.
The seed and placement targets write ``regions.json`` beside the log and
outline the regions, without their margins, in ``placement.png``.

Cells and groups
----------------

A cell belongs to the unit of the first name prefix that it matches:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Name prefixes
   * - ``receive``
     - ``link.capture``, ``link.receive``, ``link.rx_``, ``link.control``,
       ``link_clocks.rx_``, ``traces.receive``, ``traces.rx_``
   * - ``transmit``
     - ``link.transmit``, ``link.serializer``, ``link.tx_``,
       ``link_clocks.tx_``, ``traces.transmit``, ``traces.tx_``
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
   * - ``memory``
     - ``memory``
   * - ``control``
     - everything else

Cells that must share a slice form one group, and the group takes the
region that most of its cells ask for. The groups are a carry chain, a
distributed RAM with its write slice, and a flip-flop with the LUT on its
``DI`` input, which a flip-flop reaches only inside its slice. The legaliser
cannot split such a group between regions. For example the first
synchronizer flip-flop of the receiver's trained flag, in the transmit link,
takes its ``DI`` straight from a LUT of the receive link, so it is placed
with that LUT on the left and the crossing runs from there. A tie goes to
the region whose name sorts first.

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

Only fabric cells (LUTs, flip-flops, distributed RAM and block RAM) are
constrained, because the I/O logic, the edge clocks and the PLLs have fixed
sites.

Regions of the current card
---------------------------

The regions below are those of the tree that the fourth full-size run placed,
with the 20-tile margin included. The fill is the unit's demand against the
LUT sites of its own region, so it leaves out what the neighbours that
overlap it take. Together the units ask for 80,536 of the 83,640 LUT sites
(96%).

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
   * - ``arbiters``
     - 2 to 124
     - 48 to 93
     - 1,520
     - 365
     - 4%
     -
   * - ``bank0``
     - 2 to 45
     - 6 to 87
     - 3,978
     - 1,927
     - 15%
     - 9 in 76
   * - ``bank1``
     - 6 to 58
     - 6 to 87
     - 3,927
     - 1,924
     - 12%
     - 9 in 96
   * - ``bank2``
     - 19 to 71
     - 6 to 87
     - 3,878
     - 1,924
     - 12%
     - 9 in 92
   * - ``bank3``
     - 32 to 84
     - 6 to 87
     - 3,869
     - 1,924
     - 12%
     - 9 in 92
   * - ``bank4``
     - 45 to 97
     - 6 to 87
     - 3,875
     - 1,924
     - 12%
     - 9 in 88
   * - ``bank5``
     - 58 to 110
     - 6 to 87
     - 3,809
     - 1,924
     - 12%
     - 9 in 92
   * - ``bank6``
     - 71 to 123
     - 6 to 87
     - 3,812
     - 1,924
     - 12%
     - 9 in 92
   * - ``bank7``
     - 84 to 124
     - 6 to 87
     - 3,874
     - 2,053
     - 16%
     - 9 in 68
   * - ``cache``
     - 2 to 124
     - 2 to 45
     - 11,933
     - 5,245
     - 30%
     - 36 in 52
   * - ``collectors``
     - 97 to 124
     - 6 to 87
     - 479
     - 198
     - 3%
     -
   * - ``control``
     - 2 to 79
     - 2 to 29
     - 2,760
     - 1,627
     - 17%
     - 2 in 33
   * - ``crossbar``
     - 2 to 124
     - 6 to 87
     - 718
     - 374
     - 1%
     -
   * - ``decoder``
     - 2 to 32
     - 6 to 87
     - 929
     - 931
     - 5%
     -
   * - ``memory``
     - 40 to 124
     - 2 to 29
     - 3,246
     - 1,371
     - 18%
     - 8 in 36
   * - ``receive``
     - 2 to 28
     - 2 to 93
     - 4,192
     - 3,742
     - 23%
     - 12 in 48
   * - ``thread0``
     - 2 to 42
     - 48 to 93
     - 2,443
     - 1,154
     - 17%
     - 1 in 36
   * - ``thread1``
     - 3 to 56
     - 48 to 93
     - 2,329
     - 1,154
     - 13%
     - 1 in 48
   * - ``thread2``
     - 17 to 70
     - 48 to 93
     - 2,422
     - 1,154
     - 13%
     - 1 in 46
   * - ``thread3``
     - 31 to 83
     - 48 to 93
     - 2,388
     - 1,154
     - 13%
     - 1 in 46
   * - ``thread4``
     - 44 to 97
     - 48 to 93
     - 2,365
     - 1,154
     - 13%
     - 1 in 46
   * - ``thread5``
     - 58 to 110
     - 48 to 93
     - 2,368
     - 1,154
     - 13%
     - 1 in 46
   * - ``thread6``
     - 71 to 124
     - 48 to 93
     - 2,352
     - 1,154
     - 13%
     - 1 in 46
   * - ``thread7``
     - 85 to 124
     - 48 to 93
     - 2,362
     - 1,154
     - 17%
     - 1 in 32
   * - ``transmit``
     - 98 to 124
     - 2 to 93
     - 4,706
     - 3,043
     - 26%
     - 11 in 44

Placement
---------

You place the card without routing it with ``make pnr-place-N`` (seed N),
which writes its summary, the regions and the picture to
``build/flow/place-N``, and with routing with ``make pnr-full`` and
``make pnr-seeds``. Each keeps ``--placer static``.

The fourth full-size run record gives the placements made with this
floorplan. On the current card, with the margin of 20 tiles, the spreading
settles after about 9 minutes and the strict legalisation of the 79,454
logic cells finishes within 3 minutes after it. The placement of seed 4
took 1,300 s, and the placer estimated 44.15 MHz on ``eng_clk``, 111.02 MHz
on ``rx_clk``, 122.03 MHz on ``tx_clk`` and 135.85 MHz on ``sdram_clk``, so
the links and the SDRAM controllers gain on the placement without regions
and ``eng_clk`` loses 10%. With margins of
6 and 10 tiles the legalisation did not finish within an hour, and with 3
tiles the spreading did not settle. On the smaller card of the second
full-size run (45% of the LUT sites) the floorplan with a 6-tile margin
legalised at once and routed, with ``eng_clk`` at 83.81 MHz against the
90.11 MHz of the fixed regions that it replaces.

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

nextpnr does not time a read of distributed RAM against the clock of its
write, so the data of a crossing FIFO in distributed RAM has no routed
figure. Only its pointers, which decide when the data is read, are checked.
The LVDS buffers and the ``IDDRX2F`` and ``ODDRX2F`` cells have no delay in
nextpnr's timing model either, so the lane figures leave them out.
