#!/usr/bin/env python3
# Reset nets of a synthesized netlist by fan-out

import argparse
import json
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description="reset nets of a synthesized netlist by fan-out")
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("--top", default="mantelet_top")
    parser.add_argument("--match", default="reset", help="text that a net name must contain")
    parser.add_argument("--count", type=int, default=20, help="nets to list")
    parser.add_argument("--minimum", type=int, default=1, help="smallest fan-out to list")
    parser.add_argument("--limit", type=int, help="fail if a reset net has a larger fan-out")
    arguments = parser.parse_args()

    # Load the flat top module
    print(f"reset_fanout: reading {arguments.netlist}", file=sys.stderr)
    try:
        with open(arguments.netlist) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"reset_fanout: cannot read {arguments.netlist}: {error}")
    module = design["modules"].get(arguments.top)
    if module is None:
        sys.exit(f"reset_fanout: no module {arguments.top} in {arguments.netlist}")

    # Count the cell inputs and find the driver of every bit
    sinks = defaultdict(int)
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"reset_fanout: cell {name} has no port directions")
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions[port] == "input":
                    sinks[bit] += 1
                else:
                    drivers[bit] = (cell["type"], name)

    # Name each bit by its reset name nearest the top. Only the last part of a name is matched,
    # so that a clock passing a reset module is left out.
    names = {}
    ranks = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or arguments.match not in name.split(".")[-1]:
            continue
        rank = (name.count("."), len(name))
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            if bit not in names or rank < ranks[bit]:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{position + offset}]"
                ranks[bit] = rank

    # List the largest
    rows = sorted(((sinks[bit], name, bit) for bit, name in names.items() if sinks[bit] >= arguments.minimum),
                  reverse=True)
    print(f"{'fan-out':>8}  {'driver':<12}  net")
    for fanout, name, bit in rows[:arguments.count]:
        driver = drivers.get(bit, ("port", ""))[0]
        print(f"{fanout:>8}  {driver:<12}  {name}")
    print(f"reset_fanout: {len(rows)} reset bits, {sum(r[0] for r in rows)} cell inputs in all", file=sys.stderr)

    # Check the largest against the limit
    if not rows:
        sys.exit(f"reset_fanout: no net matching '{arguments.match}' in {arguments.top}")
    if arguments.limit is not None:
        over = [row for row in rows if row[0] > arguments.limit]
        for fanout, name, _ in over:
            print(f"reset_fanout: {name} drives {fanout} inputs, over the limit of {arguments.limit}", file=sys.stderr)
        if over:
            sys.exit(1)
        print(f"reset_fanout: every reset net within {arguments.limit} inputs", file=sys.stderr)


if __name__ == "__main__":
    main()
