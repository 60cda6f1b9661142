# Mantelet floorplan

# Regions as (name, x0, y0, x1, y1), inclusive, in nextpnr's tile coordinates of the LFE5U-85F.
# Block RAM rows lie at y 22, 46, 70 and 82, and each bank column below holds at least nine
# DP16KD sites in every block RAM row it crosses.
REGIONS = [
    ("receive", 2, 2, 21, 93),
    ("transmit", 106, 2, 124, 93),
    ("receive_ram", 2, 24, 21, 93),
    ("transmit_ram", 106, 24, 124, 93),
    ("top", 22, 2, 105, 23),
    ("top_band", 2, 2, 124, 23),
    ("bank0", 22, 24, 42, 57),
    ("bank1", 43, 24, 63, 57),
    ("bank2", 64, 24, 84, 57),
    ("bank3", 85, 24, 105, 57),
    ("bank4", 22, 58, 42, 93),
    ("bank5", 43, 58, 63, 93),
    ("bank6", 64, 58, 84, 93),
    ("bank7", 85, 58, 105, 93),
]

# Hierarchical name prefixes of each region, the first match winning
PREFIXES = [("engine.core.bank[%d]." % b, "bank%d" % b) for b in range(8)] + [
    ("link.capture.", "receive"),
    ("link.receive.", "receive"),
    ("link.rx_card_reset.", "receive"),
    ("link_clocks.rx_", "receive"),
    ("link.transmit.", "transmit"),
    ("link.serializer.", "transmit"),
    ("link.tx_card_reset.", "transmit"),
    ("link_clocks.tx_", "transmit"),
    ("traces.receive.", "receive"),
    ("traces.rx_", "receive"),
    ("traces.transmit.", "transmit"),
    ("traces.tx_", "transmit"),
    ("cache.", "top_band"),
    ("memory.", "top_band"),
    ("bus.", "top"),
    ("usb.", "top"),
    ("registers.", "top"),
    ("log.", "top"),
    ("monitor.", "top"),
    ("quiesce.", "top"),
    ("status_sync.", "top"),
    ("card_to_", "top"),
    ("link_crossing.", "top"),
    ("engine_crossing.", "top"),
    ("sdram_crossing.", "top"),
]

# Only fabric cells move, because I/O logic, clocks and PLLs have their sites already
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}

# Keep the block RAM of the link sides out of the row at y 22, which the device cache, the log and
# the SDRAM read FIFOs need almost whole
RAM_REGIONS = {"receive": "receive_ram", "transmit": "transmit_ram"}


def region_of(name):
    for prefix, region in PREFIXES:
        if name.startswith(prefix):
            return region
    return None


# Join the cells that must share a slice: carry chains, distributed RAM with its write slice,
# wide-function muxes, and a flip-flop with the LUT on its DI input, which a flip-flop reaches only
# inside its slice. The legaliser cannot split such a group between regions, so each group takes
# the region that most of its named cells ask for.
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


def join(first, second):
    parent[root(first)] = root(second)


for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.cell.type not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        continue
    users = []
    for user in net.users:
        users.append((user.cell.name, user.cell.type, str(user.port)))
    for user, kind, port in users:
        if driver.cell.type == "TRELLIS_RAMW" or port in ("FCI", "FXA", "FXB"):
            join(user, driver.cell.name)
        elif kind == "TRELLIS_FF" and port == "DI":
            join(user, driver.cell.name)

# Place a link flip-flop whose clock belongs to the other side with its clock rather than its
# module, because the crossings of the transmit link keep their receive-side registers in that
# module. Such a flip-flop votes twice for the side of its clock, and so does the logic in front
# of it. A flip-flop whose clock matches its module, such as a synchronizer's first stage, keeps
# the vote of its name. The distributed RAM of a crossing stays with its module, on its read
# side, so that only the write crosses the die and the read address never makes a round trip.
SIDES = {"rx_clk": "receive", "tx_clk": "transmit"}


def side_of(name, cell):
    if cell.type != "TRELLIS_FF" or not name.startswith("link."):
        return None
    for port_name, port in cell.ports:
        if port_name == "CLK" and port.net is not None:
            for clock, side in SIDES.items():
                if port.net.name.endswith(clock) and side != region_of(name):
                    return side
    return None


# Give a link LUT the side of the flip-flops that its logic feeds, walking back a few levels, so
# that the logic in front of a moved register moves with it
sides = {}
for name, cell in ctx.cells:
    side = side_of(name, cell)
    if side:
        sides[name] = side

for level in range(6):
    found = {}
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None or driver.type != "TRELLIS_COMB" or driver.name in sides:
            continue
        if not driver.name.startswith("link."):
            continue
        seen = set()
        for user in net.users:
            if user.cell.name in sides:
                seen.add(sides[user.cell.name])
        if len(seen) == 1:
            found[driver.name] = seen.pop()
    if not found:
        break
    sides.update(found)

# Count the votes of each group
votes = {}
for name, cell in ctx.cells:
    if cell.type in FABRIC:
        side = sides.get(name)
        region = side or region_of(name)
        if region is not None:
            group = votes.setdefault(root(name), {})
            group[region] = group.get(region, 0) + (2 if side else 1)

# Create the regions
for region, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

# Constrain the fabric cells
counts = {region: 0 for region, *_ in REGIONS}
free = 0
for name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    group = votes.get(root(name))
    if not group:
        free += 1
        continue
    region = max(sorted(group), key=group.get)
    if cell.type == "DP16KD":
        region = RAM_REGIONS.get(region, region)
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

# Report the cells of each region
for region, count in counts.items():
    print(f"floorplan: {count} cells in {region}")
print(f"floorplan: {free} fabric cells left free")
