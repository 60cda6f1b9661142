#!/usr/bin/env python3
# Engine cells by unit

import argparse
import re
import sys

TYPES = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "PDPW16KD"]

# Units by instance path below the engine, the first matching prefix winning
UNITS = [
    ("State bank", "core.bank[", 8),
    ("Decoder", "core.decoder", 1),
    ("Crossbar, collectors, encoder", "", 1),
]


def parse(path):
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            heading = re.match(r"^=== (.+) ===$", line)
            if heading:
                name = heading.group(1) if heading.group(1) != "design hierarchy" else None
                if name:
                    modules[name] = {}
                continue
            count = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
            if name and count and count.group(2) in TYPES:
                modules[name][count.group(2)] = int(count.group(1))
    return modules


def sites(counts):
    return counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0) + 6 * counts.get("TRELLIS_DPR16X4", 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    modules = parse(args.report)
    if "mantelet_engine" not in modules:
        sys.exit("engine_cells: no mantelet_engine section in %s" % args.report)
    totals = {unit[0]: {} for unit in UNITS}
    for module, counts in modules.items():
        path = module.split("$", 1)[1] if "$" in module else module
        path = path[len("mantelet_engine."):] if path.startswith("mantelet_engine.") else ""
        unit = next(u[0] for u in UNITS if path.startswith(u[1]))
        for cell, number in counts.items():
            totals[unit][cell] = totals[unit].get(cell, 0) + number

    print("| Unit | Instances | LUT4 | CCU2C | DPR16X4 | FF | Block RAMs | LUT sites |")
    print("|---|---|---|---|---|---|---|---|")
    whole = {}
    for name, _, instances in UNITS:
        counts = totals[name]
        for cell, number in counts.items():
            whole[cell] = whole.get(cell, 0) + number
        for label, scale in [(name, 1)] + ([("one of them", instances)] if instances > 1 else []):
            row = [label, str(instances if scale == 1 else 1)]
            row += ["{:,.0f}".format(counts.get(c, 0) / scale) for c in TYPES[:4]]
            row += ["{:.0f}".format((counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0)) / scale),
                    "{:,.0f}".format(sites(counts) / scale)]
            print("| " + " | ".join(row) + " |")
    row = ["Whole engine", ""] + ["{:,}".format(whole.get(c, 0)) for c in TYPES[:4]]
    row += [str(whole.get("DP16KD", 0) + whole.get("PDPW16KD", 0)), "{:,}".format(sites(whole))]
    print("| " + " | ".join(row) + " |")


if __name__ == "__main__":
    main()
