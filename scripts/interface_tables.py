"""Tables of the interface document."""

import csv
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PINS_DOCUMENT = ROOT / "doc" / "interface_pins.rst"
INTERFACE_DOCUMENT = ROOT / "doc" / "interface.rst"


class TableError(Exception):
    pass


def csv_table(path, caption):
    """Return the header and rows of the csv-table with this caption."""
    lines = Path(path).read_text().splitlines()
    start = None
    for number, line in enumerate(lines):
        if line.strip() == f".. csv-table:: {caption}":
            start = number
            break
    if start is None:
        raise TableError(f"{path}: no csv-table '{caption}'")

    header = None
    body = []
    number = start + 1
    while number < len(lines) and (lines[number].startswith("   ") or not lines[number].strip()):
        line = lines[number]
        stripped = line.strip()
        if stripped.startswith(":header:"):
            header = next(csv.reader([stripped[len(":header:"):]], skipinitialspace=True))
        elif stripped.startswith(":"):
            pass
        elif stripped:
            body.append((number + 1, stripped))
        elif body:
            break
        number += 1
    if header is None:
        raise TableError(f"{path}: csv-table '{caption}' has no header")

    rows = []
    for line_number, text in body:
        cells = next(csv.reader([text], skipinitialspace=True))
        if len(cells) != len(header):
            raise TableError(f"{path}:{line_number}: {len(cells)} cells, expected {len(header)}")
        rows.append(dict(zip(header, [cell.strip() for cell in cells]), line=line_number))
    if not rows:
        raise TableError(f"{path}: csv-table '{caption}' is empty")
    return rows


def list_table(path, caption):
    """Return the rows of the list-table with this caption, each a dict by the header cells."""
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index(f".. list-table:: {caption}")
    except ValueError:
        raise TableError(f"{path}: no list-table '{caption}'")

    entries = []
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.strip() and not line.startswith("   "):
            break
        row = re.match(r"^   \* - (.*)$", line)
        cell = re.match(r"^     - ?(.*)$", line)
        more = re.match(r"^       (\S.*)$", line)
        if row:
            entries.append(([row.group(1).strip()], number + 1))
        elif cell and entries:
            entries[-1][0].append(cell.group(1).strip())
        elif more and entries:
            entries[-1][0][-1] += " " + more.group(1)
    if len(entries) < 2:
        raise TableError(f"{path}: list-table '{caption}' has no rows")

    header = entries[0][0]
    rows = []
    for cells, line_number in entries[1:]:
        if len(cells) != len(header):
            raise TableError(f"{path}:{line_number}: {len(cells)} cells, expected {len(header)}")
        rows.append(dict(zip(header, cells), line=line_number))
    return rows


def pin_rows(path=PINS_DOCUMENT):
    """Pin table rows, each with its port bit name as the LPF writes it."""
    rows = csv_table(path, "Pins")
    for row in rows:
        row["Name"] = f"{row['Port']}[{row['Bit']}]" if row["Bit"] else row["Port"]
    return rows


def clock_rows(path=PINS_DOCUMENT):
    return csv_table(path, "Clocks")


def bank_rows(path=PINS_DOCUMENT):
    return list_table(path, "Pins used per bank")


def port_widths(path=INTERFACE_DOCUMENT):
    """Port name to (width, I/O standard) from the port table of the interface document."""
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index("Ports")
    except ValueError:
        raise TableError(f"{path}: no Ports section")

    # Gather the list-table entries of the section
    entries = []
    for line in lines[start + 2:]:
        if re.match(r"^\S", line) and not line.startswith(".."):
            break
        match = re.match(r"^   \* - (.*)$", line)
        item = re.match(r"^     - (.*)$", line)
        more = re.match(r"^       (\S.*)$", line)
        if match:
            entries.append([match.group(1)])
        elif item and entries:
            entries[-1].append(item.group(1))
        elif more and entries:
            entries[-1][-1] += " " + more.group(1)

    ports = {}
    for entry in entries[1:]:
        if len(entry) != 5:
            raise TableError(f"{path}: port entry {entry[0]!r} has {len(entry)} cells")
        names = re.findall(r"``([a-z0-9_]+)``", entry[0])
        width = re.match(r"^(\d+)", entry[1])
        if not names or not width:
            raise TableError(f"{path}: cannot read port entry {entry[0]!r}")
        for name in names:
            ports[name] = (int(width.group(1)), entry[3].strip())
    if not ports:
        raise TableError(f"{path}: empty port table")
    return ports


LPF_IO_TYPE = {"LVDS25": "LVDS", "LVCMOS33": "LVCMOS33"}
