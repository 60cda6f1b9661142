# Mantelet floorplan

import json
import os

# Units by hierarchical name prefix, the first match winning
PREFIXES = [(f"engine.core.bank[{b}].", f"bank{b}") for b in range(8)] + [
    (f"engine.core.collect[{b}].", f"bank{b}") for b in range(8)] + [
    (f"threads.thread[{t}].", f"thread{t}") for t in range(8)] + [
    ("threads.", "arbiters"),
    ("engine.core.decoder", "decoder"),
    ("engine.core.encoder", "collectors"),
    ("engine.core.answer_", "collectors"),
    ("engine.", "crossbar"),
    ("link.capture.", "receive"),
    ("link.receive.", "receive"),
    ("link.rx_", "receive"),
    ("link.control.", "receive"),
    ("link_clocks.rx_", "receive"),
    ("traces.receive.", "receive"),
    ("traces.rx_", "receive"),
    ("link.transmit.", "transmit"),
    ("link.serializer.", "transmit"),
    ("link.tx_", "transmit"),
    ("link_clocks.tx_", "transmit"),
    ("traces.transmit.", "transmit"),
    ("traces.tx_", "transmit"),
    ("cache.", "cache"),
    ("memory.", "memory"),
    ("link", "control"),
    ("traces.", "control"),
    ("", "control"),
]

# Layout
#
# The receive and transmit links take a strip beside their pins on the left and right edges.
# Between them the bands run from the top, where the SDRAM and USB pins are: the register bus
# and SDRAM controllers, the device cache, the banks with the decoder on the left and the answer
# collectors on the right, and the threads. Each strip, band and region gets a share of the die
# in proportion to the cells of its units, so the layout follows the netlist.
STRIPS = ["receive", None, "transmit"]
BANDS = [
    ["control", "memory"],
    ["cache"],
    ["decoder"] + [f"bank{b}" for b in range(8)] + ["collectors"],
    [f"thread{t}" for t in range(8)],
]

# The crossbar and the thread arbiters join every region of their band, so they may use the
# whole band.
SPANS = {"crossbar": 2, "arbiters": 3}

# Constrain only the two links, which sit at their lane pins. The engine, the threads and the cache
# are left to the placer, because regions for them held each bank and thread in a region 53
# columns wide and cost 3 to 10 MHz on eng_clk against no regions. The SDRAM and USB side meet
# their clocks without regions.
PINNED = set(os.environ.get("FLOORPLAN_UNITS", "receive,transmit").split(","))

# Let each region reach this many tiles beyond its share. With every unit in a region and the
# card at 96% of the LUT sites the strict legaliser finished with 20 tiles, but not within an
# hour with 6 or 10.
MARGIN = int(os.environ.get("FLOORPLAN_MARGIN", "20"))

FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}


def unit_of(name):
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


# Join the cells that must share a slice: carry chains, distributed RAM with its write slice,
# and a flip-flop with the LUT on its DI input, which a flip-flop reaches only inside its slice.
# The legaliser cannot split such a group between regions, so each group takes the region that
# most of its cells ask for.
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


def join(first, second):
    first, second = root(first), root(second)
    if first != second:
        parent[first] = second


for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.cell.type not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        continue
    for user in net.users:
        port = str(user.port)
        if driver.cell.type == "TRELLIS_RAMW" or port in ("FCI", "FXA", "FXB"):
            join(user.cell.name, driver.cell.name)
        elif user.cell.type == "TRELLIS_FF" and port == "DI":
            join(user.cell.name, driver.cell.name)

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
                if port.net.name.endswith(clock) and side != unit_of(name):
                    return side
    return None


sides = {}
for name, cell in ctx.cells:
    side = side_of(name, cell)
    if side:
        sides[name] = side

# Give a link LUT the side of the flip-flops that its logic feeds, walking back a few levels, so
# that the logic in front of a moved register moves with it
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
        unit = side or unit_of(name)
        group = votes.setdefault(root(name), {})
        group[unit] = group.get(unit, 0) + (2 if side else 1)

placement = {}
for name, cell in ctx.cells:
    if cell.type in FABRIC:
        group = votes[root(name)]
        placement[name] = max(sorted(group), key=group.get)

# Block RAM sites
#
# Each block RAM is fixed on a site near the point where its unit's logic sits, so that a unit's
# RAMs lie together and its logic gathers round them. Left to the placer, 192 of the 208 sites
# were filled in an order that put RAMs of one bank up to 70 columns from each other and from
# the bank's pipeline, and eng_clk failed on the route from such a RAM's registered compare.
# The points follow the layout that the placer chooses for the logic itself: the links at their
# pins on the left and right, the cache, SDRAM controllers and register bus along the top, the
# threads below on the left and the banks below on the right, in two tiers of four. The sites
# are shared by an assignment that keeps the sum of squared distances to the points least.
# FLOORPLAN_RAMS=0 leaves the block RAMs to the placer.
BANK_COLUMNS, BANK_ROWS = [54, 74, 94, 114], [64, 88]
THREAD_COLUMNS, THREAD_ROWS = [8, 20, 32, 44], [60, 84]
RAM_POINTS = {"receive": (14, 20), "transmit": (110, 16), "memory": (46, 6), "control": (36, 30),
              "decoder": (43, 27), "cache": (76, 18)}
for index in range(8):
    RAM_POINTS[f"bank{index}"] = (BANK_COLUMNS[index % 4], BANK_ROWS[index // 4])
    RAM_POINTS[f"thread{index}"] = (THREAD_COLUMNS[index % 4], THREAD_ROWS[index // 4])
PIN_RAMS = os.environ.get("FLOORPLAN_RAMS", "1") != "0"


def least_cost_assignment(cost):
    """Give each row its own column so that the summed cost is least (shortest augmenting paths,
    with row and column potentials). Needs no more rows than columns."""
    rows, columns = len(cost), len(cost[0])
    infinity = float("inf")
    row_potential = [0.0] * (rows + 1)
    column_potential = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current_row = owner[column]
            delta = infinity
            next_column = 0
            costs = cost[current_row - 1]
            potential = row_potential[current_row]
            for candidate in range(1, columns + 1):
                if used[candidate]:
                    continue
                reduced = costs[candidate - 1] - potential - column_potential[candidate]
                if reduced < least[candidate]:
                    least[candidate] = reduced
                    way[candidate] = column
                if least[candidate] < delta:
                    delta = least[candidate]
                    next_column = candidate
            for candidate in range(columns + 1):
                if used[candidate]:
                    row_potential[owner[candidate]] += delta
                    column_potential[candidate] -= delta
                else:
                    least[candidate] -= delta
            column = next_column
            if owner[column] == 0:
                break
        while True:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
            if column == 0:
                break
    result = [None] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


pinned_rams = 0
if PIN_RAMS:
    ram_sites = []
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == "DP16KD":
            location = ctx.getBelLocation(bel)
            ram_sites.append((location.x, location.y, str(bel)))
    ram_sites.sort(key=lambda site: (site[1], site[0]))
    ram_cells = []
    for name, cell in ctx.cells:
        if cell.type == "DP16KD":
            ram_cells.append(name)
    ram_cells.sort()
    points = []
    for name in ram_cells:
        unit = unit_of(name)
        if unit not in RAM_POINTS:
            raise SystemExit(f"floorplan: block RAM {name} of unit {unit} has no point")
        points.append(RAM_POINTS[unit])
    cost = [[(x - px) ** 2 + (y - py) ** 2 for x, y, _ in ram_sites] for px, py in points]
    for name, site in zip(ram_cells, least_cost_assignment(cost)):
        x, y, bel_name = ram_sites[site]
        ctx.cells[name].setAttr("BEL", bel_name)
        pinned_rams += 1
    print(f"floorplan: {pinned_rams} block RAMs fixed on {len(ram_sites)} sites")


# Count the demand of each unit in LUT sites. A distributed RAM's write slice blocks the two
# LUTs of its slice, and a slice holds two flip-flops for its two LUTs, so the larger of the
# LUT sites and the flip-flops sets the area.
luts, flipflops, rams = {}, {}, {}
for name, cell in ctx.cells:
    unit = placement.get(name)
    if unit is None:
        continue
    if cell.type == "TRELLIS_COMB":
        luts[unit] = luts.get(unit, 0) + 1
    elif cell.type == "TRELLIS_RAMW":
        luts[unit] = luts.get(unit, 0) + 2
    elif cell.type == "TRELLIS_FF":
        flipflops[unit] = flipflops.get(unit, 0) + 1
    elif cell.type == "DP16KD":
        rams[unit] = rams.get(unit, 0) + 1
units = sorted(set(luts) | set(flipflops) | set(rams))
demand = {unit: max(luts.get(unit, 0), flipflops.get(unit, 0), 1) for unit in units}

# Read the fabric
lut_sites = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    location = ctx.getBelLocation(bel)
    if kind == "TRELLIS_COMB":
        lut_sites[(location.x, location.y)] = lut_sites.get((location.x, location.y), 0) + 1
columns = sorted({x for x, _ in lut_sites})
rows = sorted({y for _, y in lut_sites})
left, right, top, bottom = columns[0], columns[-1], rows[0], rows[-1]


def capacity(x0, y0, x1, y1):
    return sum(count for (x, y), count in lut_sites.items() if x0 <= x <= x1 and y0 <= y <= y1)


def split(first, last, weights, sites):
    """Cut first..last into runs of tiles whose sites follow the weights."""
    total = sum(weights)
    bounds = []
    start = first
    done = 0.0
    for index, weight in enumerate(weights):
        done += weight
        if index == len(weights) - 1:
            end = last
        else:
            target = sites(first, last) * done / total
            end = start
            while end < last and sites(first, end) < target:
                end += 1
            end = max(start, min(end, last - (len(weights) - 1 - index)))
        bounds.append((start, end))
        start = end + 1
    return bounds


# Cut the columns into the link strips and the middle
strip_demand = [demand.get(unit, 0) if unit else 0 for unit in STRIPS]
strip_demand[1] = sum(demand.get(unit, 0) for unit in units if unit not in STRIPS)
strip_bounds = split(left, right, strip_demand, lambda a, b: (b - a + 1) * len(rows))
middle_x0, middle_x1 = strip_bounds[1]

# Give each link a strip the full height of the die. Strips cut to the rows of the lane pads
# brought no gain on rx_clk, and three of four placements with them stalled in the annealer.
rectangles = {}
for unit, (x0, x1) in zip(STRIPS, strip_bounds):
    if unit:
        rectangles[unit] = (x0, top, x1, bottom)

# Share the middle between the bands, each band carrying the units that span it
band_demand = [sum(demand.get(unit, 0) for unit in band) for band in BANDS]
for unit, band in SPANS.items():
    band_demand[band] += demand.get(unit, 0)
band_bounds = split(top, bottom, band_demand, lambda a, b: capacity(middle_x0, a, middle_x1, b))
for band, (y0, y1) in zip(BANDS, band_bounds):
    weights = [demand.get(unit, 0) + 1 for unit in band]
    for unit, (x0, x1) in zip(band, split(middle_x0, middle_x1, weights, lambda a, b: capacity(a, y0, b, y1))):
        rectangles[unit] = (x0, y0, x1, y1)
for unit, band in SPANS.items():
    rectangles[unit] = (middle_x0, band_bounds[band][0], middle_x1, band_bounds[band][1])


def grow(rectangle, steps):
    x0, y0, x1, y1 = rectangle
    return (max(left, x0 - steps), max(top, y0 - steps), min(right, x1 + steps), min(bottom, y1 + steps))


# Widen each pinned region by the margin
regions = {}
for unit in sorted(PINNED & set(units)):
    base = rectangles.get(unit, rectangles["control"])
    regions[unit] = grow(base, MARGIN)

for region, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

# Constrain the logic cells of the pinned units. Their block RAMs are fixed on sites above rather
# than held in a region, because the annealer looped for over half an hour on seed 3 with them in a
# region of their own.
constrained = 0
for name, cell in ctx.cells:
    unit = placement.get(name)
    if unit not in regions or cell.type == "DP16KD":
        continue
    ctx.constrainCellToRegion(name, unit)
    constrained += 1

# Report each region against the cells that it holds
table = []
for unit in sorted(regions):
    x0, y0, x1, y1 = regions[unit]
    sites = capacity(x0, y0, x1, y1)
    fill = demand[unit] / sites
    line = (f"floorplan: {unit:10s} x {x0:3d} to {x1:3d}, y {y0:2d} to {y1:2d}: {luts.get(unit, 0):6d} LUT sites, "
            f"{flipflops.get(unit, 0):6d} flip-flops in {sites:6d} sites ({100 * fill:.0f}%)")
    if rams.get(unit):
        line += f", {rams[unit]} DP16KD on fixed sites" if PIN_RAMS else f", {rams[unit]} DP16KD left free"
    print(line)
    table.append({"unit": unit, "region": regions[unit], "core": rectangles.get(unit, rectangles["control"]),
                  "luts": luts.get(unit, 0),
                  "flipflops": flipflops.get(unit, 0), "rams": rams.get(unit, 0), "sites": sites})
for unit in units:
    if unit not in regions:
        print(f"floorplan: {unit:10s} free: {luts.get(unit, 0):6d} LUT sites, {flipflops.get(unit, 0):6d} flip-flops"
              + (f", {rams[unit]} DP16KD" if rams.get(unit) else ""))
total = sum(demand.values())
print(f"floorplan: {total} of {capacity(left, top, right, bottom)} sites asked for, margin {MARGIN} tiles, "
      f"{constrained} fabric cells constrained, {len(placement) - constrained} left free")

# Write the regions for the placement picture
output = os.environ.get("FLOORPLAN_REGIONS")
if output:
    with open(output, "w") as handle:
        json.dump(table, handle, indent=1)
