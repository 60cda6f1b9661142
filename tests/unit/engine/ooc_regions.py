# Engine bank regions out of context

# Bank columns of the floorplan document, as (x0, y0, x1, y1) inclusive in nextpnr's tile
# coordinates of the LFE5U-85F. The banks are named core.bank[b] when the engine is the top.
BANK_REGIONS = [
    (22, 24, 42, 57),
    (43, 24, 63, 57),
    (64, 24, 84, 57),
    (85, 24, 105, 57),
    (22, 58, 42, 93),
    (43, 58, 63, 93),
    (64, 58, 84, 93),
    (85, 58, 105, 93),
]

# Ports that join cells which must share a slice or a chain of slices
CHAIN_PORTS = {"FCI", "FXA", "FXB"}


# The upper banks have one block RAM row (y 46) of nine or ten sites against their ten DP16KD, so
# their block RAMs may also use the row at y 22 just above their column.
RAM_ROW_ABOVE = 22


def region_of(name):
    for bank in range(len(BANK_REGIONS)):
        if name.startswith("core.bank[%d]." % bank):
            upper = BANK_REGIONS[bank][1] == BANK_REGIONS[0][1]
            if upper and ctx.cells[name].type == "DP16KD":
                return "bank%d_ram" % bank
            return "bank%d" % bank
    return None


# Group the cells that the legaliser moves together
group = {}


def root(name):
    while group.get(name, name) != name:
        name = group[name]
    return name


def join(first, second):
    group[root(first)] = root(second)


for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None:
        continue
    for user in net.users:
        if driver.type == "TRELLIS_RAMW" or str(user.port) in CHAIN_PORTS:
            join(user.cell.name, driver.name)

# Find the region of each group, or none when its cells belong to more than one
names = []
for name, cell in ctx.cells:
    names.append(name)
regions = {}
for name in names:
    key = root(name)
    region = region_of(name)
    if key not in regions:
        regions[key] = region
    elif regions[key] != region:
        regions[key] = None

# Make the regions and constrain every group that lies wholly in one bank
for bank, (x0, y0, x1, y1) in enumerate(BANK_REGIONS):
    ctx.createRectangularRegion("bank%d" % bank, x0, y0, x1, y1)
    if y0 == BANK_REGIONS[0][1]:
        ctx.createRectangularRegion("bank%d_ram" % bank, x0, RAM_ROW_ABOVE, x1, y1)

constrained = 0
for name in names:
    region = regions[root(name)]
    if region is not None:
        ctx.constrainCellToRegion(name, region)
        constrained += 1

print("ooc_regions: %d of %d cells constrained to the bank regions" % (constrained, len(names)))
