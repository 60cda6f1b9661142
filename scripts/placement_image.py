#!/usr/bin/env python3
# Placement picture from a routed netlist

import json
import re
from pathlib import Path
import struct
import sys
import zlib
from collections import Counter, defaultdict

SCALE = 4

# Colour of each unit, by the start of the cell name, the first match winning
COLOURS = [
    ("link.transmit.", (240, 140, 40)),
    ("link.serializer.", (240, 140, 40)),
    ("link_clocks.tx_", (240, 140, 40)),
    ("link", (220, 60, 60)),
] + [(f"engine.core.bank[{b}].", (60, 110, 230) if b % 2 == 0 else (40, 190, 210)) for b in range(8)] + [
    ("engine", (150, 150, 240)),
] + [(f"threads.thread[{t}].", (200, 90, 150) if t % 2 == 0 else (230, 130, 190)) for t in range(8)] + [
    ("threads", (170, 60, 120)),
    ("cache", (110, 200, 110)),
    ("traces", (200, 200, 200)),
    ("memory", (230, 210, 60)),
    ("log", (240, 170, 30)),
    ("registers", (160, 80, 200)),
    ("quiesce", (160, 80, 200)),
    ("bus", (40, 180, 90)),
    ("usb", (40, 180, 90)),
    ("monitor", (120, 120, 120)),
]
OTHER = (90, 90, 90)
BACKGROUND = (16, 16, 24)
OUTLINE = (235, 235, 235)


def unit_of(name):
    for prefix, _ in COLOURS:
        if name.startswith(prefix):
            return prefix
    return "other"


def write_png(path, width, height, pixels):
    """Write 8-bit RGB rows as a PNG file."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: placement_image.py routed.json picture.png [regions.json]", file=sys.stderr)
        return 2
    design = json.load(open(sys.argv[1]))
    module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))

    # Count the placed cells of each unit in every tile
    tiles = defaultdict(Counter)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            unit = unit_of(name)
            tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
    if not tiles:
        print("placement_image: no placed cells", file=sys.stderr)
        return 1

    # Shade each tile by its main unit and how full it is
    width = (max(x for x, _ in tiles) + 1) * SCALE
    height = (max(y for _, y in tiles) + 1) * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), units in tiles.items():
        unit, count = units.most_common(1)[0]
        colour = dict(COLOURS).get(unit, OTHER)
        level = min(1.0, 0.35 + sum(units.values()) / 16)
        shade = tuple(int(value * level) for value in colour)
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            for column in range(x * SCALE, x * SCALE + SCALE - 1):
                pixels[row][column] = shade

    # Outline the floorplan regions, without their margins where the floorplan gave one
    regions = json.load(open(sys.argv[3])) if len(sys.argv) == 4 and Path(sys.argv[3]).exists() else []
    for entry in regions:
        x0, y0, x1, y1 = entry.get("core", entry["region"])
        for column in range(x0 * SCALE, min(width, (x1 + 1) * SCALE)):
            for row in (y0 * SCALE, min(height, (y1 + 1) * SCALE) - 1):
                pixels[row][column] = OUTLINE
        for row in range(y0 * SCALE, min(height, (y1 + 1) * SCALE)):
            for column in (x0 * SCALE, min(width, (x1 + 1) * SCALE) - 1):
                pixels[row][column] = OUTLINE

    write_png(sys.argv[2], width, height, pixels)
    print(f"placement_image: wrote {sys.argv[2]} ({width} x {height}, {len(tiles)} tiles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
