Mantelet floorplan
==================

The floorplan follows the frozen board. Inbound lanes land on the left edge
and outbound lanes leave on the right, so the receive link sits against the
left banks and the transmit link against the right banks. The eight state
banks fill the middle band between them, each in a region of its own, and the
register bus, the USB interface, the reference monitor, the violation log and
the SDRAM controllers sit under the top banks that hold the USB bridge and
both SDRAMs. The decoder, the crossbar, the answer collector and the encoder
are left free, so the placer puts them on the routes between the links and
the banks.

The regions are written in ``scripts/floorplan.py``, which nextpnr runs after
packing (``--pre-place``) in ``make pnr-regions``. With the whole card the
logic cells are 92% full, and the static placer's strict legalisation did
not finish within 40 minutes with these regions, so ``make pnr-full`` and
``make pnr-seeds`` now place the card without them (see the third full-size
run record). The cache and its helpers have the top band from edge to edge,
the trace RAMs follow their link side, and the block RAM of each link side
keeps out of the row at y 22, which the cache needs almost whole. A cell
is placed in a region when its hierarchical name starts with one of the
region's prefixes. Only fabric cells (LUTs, flip-flops, distributed RAM and
block RAM) are constrained, because the I/O logic, the edge clocks and the
PLLs have fixed sites.

Cells that must share a slice are given one region as a group: a carry
chain, a distributed RAM with its write slice, a wide-function mux, and a
flip-flop with the LUT on its ``DI`` input. The group takes the region that
most of its named cells ask for. Without this the placer cannot legalise the
design, because some groups straddle two units. For example the first
synchronizer flip-flop of the receiver's trained flag, in the transmit link,
takes its ``DI`` straight from a LUT of the receive link, so it is placed
with that LUT on the left and the crossing runs from there.

A flip-flop of the link whose clock belongs to the other side goes with its
clock rather than its module. The transmit link holds the receive-side
registers of three crossings (the link event FIFO's write side and the
Gray-coded counts of answers sent and of the transmit time base), and these
are placed in the receive region together with the logic in front of them,
found by walking back from each register through up to six levels of LUTs.
The distributed RAM of the event FIFO stays on its read side in the transmit
region, so that only the write crosses the die and the read address never
makes a round trip. The clock rule leaves alone a flip-flop whose clock
matches its module, such as a synchronizer's first stage, which then shares
the vote with the LUT on its ``DI`` input. A tie goes to the region whose name
sorts first, which puts the trained-flag synchronizer on the receive side.

Regions
-------

Coordinates are nextpnr's tile columns (x) and rows (y) of the LFE5U-85F.
Fabric spans x 2 to 124 and y 2 to 93, and the block RAM rows lie at y 22,
46, 70 and 82. The receive and transmit pins occupy rows 20 to 71 of the
left and right edges.

.. list-table::
   :header-rows: 1
   :widths: 14 22 28 36

   * - Region
     - x, y
     - Cells (name prefix)
     - Reason
   * - ``receive``
     - 2 to 21, 2 to 93
     - ``link.capture``, ``link.receive``, ``link_clocks.rx_``
     - beside the receive pins and their edge clock, the full height of the
       side, with eight block RAM sites in each row for the flit FIFO
   * - ``transmit``
     - 106 to 124, 2 to 93
     - ``link.transmit``, ``link.serializer``, ``link_clocks.tx_``
     - beside the transmit pins, the full height of the side, with seven
       block RAM sites in each row for the replay buffer
   * - ``receive_ram``, ``transmit_ram``
     - the link columns, 24 to 93
     - the block RAM of the receive and transmit regions, with the traces
       (``traces.receive``, ``traces.transmit``)
     - keeps the flit FIFO, the replay buffer and the trace RAMs out of the
       row at y 22
   * - ``top``
     - 22 to 105, 2 to 23
     - ``bus``, ``usb``, ``registers``, ``log``, ``monitor``, ``quiesce`` and
       the reset and status crossings
     - under the USB pins of bank 1
   * - ``top_band``
     - 2 to 124, 2 to 23
     - ``cache``, ``memory``
     - under the SDRAM pins, with the whole block RAM row at y 22 (52 sites)
       for the 36 DP16KD of the cache, the log and the SDRAM read FIFOs
   * - ``bank0`` to ``bank3``
     - 22 to 42, 43 to 63, 64 to 84 and 85 to 105, 24 to 57
     - ``engine.core.bank[b].bank``
     - one block RAM row (y 46) with nine or ten sites, against the nine
       DP16KD of a bank
   * - ``bank4`` to ``bank7``
     - the same columns, 58 to 93
     - ``engine.core.bank[b].bank``
     - two block RAM rows (y 70 and 82)

Each bank column is 21 tiles wide, about 5,400 LUT sites over its height,
against the 2,758 LUT cells that a bank took when it was placed and routed
alone out of context, so a bank fills about half of its region and the crossbar and the queues around it still find room.
The upper banks are the tightest in block RAM: their nine DP16KD must use
nine of the nine or ten sites of row 46.
