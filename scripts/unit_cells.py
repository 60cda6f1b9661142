#!/usr/bin/env python3
# Cells of each unit from a hierarchical yosys statistics report

import argparse
import re
import sys

# Units as (name, instance path prefixes, plan LUTs, plan block RAMs, instances). The plan's figures
# are those of the requirements table, split evenly where the table gives one line for several
# instances. The first matching prefix wins, so longer prefixes come first.
UNITS = [
    ("Receive link", ["mantelet_top.link.receive", "mantelet_top.link.capture", "mantelet_top.link.rx_",
                      "mantelet_top.link_clocks.rx_"], 3000, 6, 1),
    ("Transmit link", ["mantelet_top.link.transmit", "mantelet_top.link.serializer", "mantelet_top.link.tx_",
                       "mantelet_top.link_clocks.tx_"], 3000, 6, 1),
    ("Link clocking and control", ["mantelet_top.link", "mantelet_top.link_clocks"], 0, 0, 1),
    ("State bank", ["mantelet_top.engine.core.bank["], 1700, 8, 8),
    ("Decoder", ["mantelet_top.engine.core.decoder"], None, None, 1),
    ("Crossbar, collectors, encoder", ["mantelet_top.engine"], None, None, 1),
    ("Thread with tracker", ["mantelet_top.threads.thread["], 2200, 1, 8),
    ("Thread arbiters", ["mantelet_top.threads"], None, None, 1),
    ("Device cache, bank queues", ["mantelet_top.cache.bank["], None, None, 8),
    ("Device cache, line checkers", ["mantelet_top.cache.read_check", "mantelet_top.cache.buffer.pattern_check"],
     None, None, 2),
    ("Device cache, write buffer", ["mantelet_top.cache.buffer"], None, None, 1),
    ("Device cache, chunk sender", ["mantelet_top.cache.sender"], None, None, 1),
    ("Device cache, front end and arrays", ["mantelet_top.cache"], 4000, 34, 1),
    ("SDRAM controllers", ["mantelet_top.memory"], 3200, 8, 1),
    ("Traces", ["mantelet_top.traces"], None, None, 1),
    ("Violation log", ["mantelet_top.log", "mantelet_top.checker_log"], None, None, 1),
    ("Register bus, USB, clocks, resets", ["mantelet_top"], 1600, 2, 1),
]

# Plan figures shared by several rows of the table above
SHARED_PLAN = [
    ("Flit codec and arbiter", ["Decoder", "Crossbar, collectors, encoder"], 3500, 4),
    ("Device cache and pattern checker", [u[0] for u in UNITS if u[0].startswith("Device cache")], 4000, 34),
    ("Violation log and trace", ["Traces", "Violation log"], 2500, 18),
]

TYPES = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21", "TRELLIS_FF", "DP16KD", "PDPW16KD"]


def parse(path):
    modules = {}
    name = None
    in_local = False
    with open(path) as report:
        for line in report:
            heading = re.match(r"^=== (.+) ===$", line)
            if heading:
                name = heading.group(1)
                in_local = name != "design hierarchy"
                if in_local:
                    modules[name] = {}
                continue
            if not in_local:
                continue
            count = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
            if count and count.group(2) in TYPES:
                modules[name][count.group(2)] = int(count.group(1))
    return modules


def instance_path(module):
    return module.split("$", 1)[1] if "$" in module else module


def unit_of(path):
    for unit in UNITS:
        for prefix in unit[1]:
            if path == prefix or path.startswith(prefix + ".") or path.startswith(prefix) and prefix.endswith(("[", "_")):
                return unit[0]
    return None


def sites(counts):
    # One DPR16X4 takes four LUT sites for its data and blocks the two of the write slice
    return counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0) + 6 * counts.get("TRELLIS_DPR16X4", 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    modules = parse(args.report)
    if "mantelet_top" not in modules:
        sys.exit("unit_cells: no mantelet_top section in %s" % args.report)
    totals = {unit[0]: {} for unit in UNITS}
    for module, counts in modules.items():
        unit = unit_of(instance_path(module))
        if unit is None:
            sys.exit("unit_cells: instance %s belongs to no unit" % module)
        for cell, number in counts.items():
            totals[unit][cell] = totals[unit].get(cell, 0) + number

    print("| Unit | Instances | LUT4 | CCU2C | DPR16X4 | PFUMX | L6MUX21 | FF | DP16KD | LUT sites | Plan LUTs | Plan block RAMs |")
    print("|---|---|---|---|---|---|---|---|---|---|---|---|")
    whole = {}
    for name, _, plan_luts, plan_rams, instances in UNITS:
        counts = totals[name]
        for cell, number in counts.items():
            whole[cell] = whole.get(cell, 0) + number
        rams = counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0)
        row = [name, str(instances)] + ["{:,}".format(counts.get(c, 0)) for c in TYPES[:6]]
        row += [str(rams), "{:,}".format(sites(counts))]
        row += ["{:,}".format(plan_luts * instances) if plan_luts is not None else "",
                str(plan_rams * instances) if plan_rams is not None else ""]
        print("| " + " | ".join(row) + " |")
        if instances > 1:
            each = {c: counts.get(c, 0) / instances for c in TYPES}
            row = ["one of them", "1"] + ["{:,.0f}".format(each[c]) for c in TYPES[:6]]
            row += ["{:.0f}".format(each["DP16KD"] + each["PDPW16KD"]), "{:,.0f}".format(sites(each))]
            row += ["{:,}".format(plan_luts) if plan_luts is not None else "", str(plan_rams) if plan_rams is not None else ""]
            print("| " + " | ".join(row) + " |")
    rams = whole.get("DP16KD", 0) + whole.get("PDPW16KD", 0)
    row = ["Whole card", ""] + ["{:,}".format(whole.get(c, 0)) for c in TYPES[:6]]
    row += [str(rams), "{:,}".format(sites(whole)), "52,000", "150"]
    print("| " + " | ".join(row) + " |")

    print()
    print("| Plan line | LUT sites | Plan LUTs | Block RAMs | Plan block RAMs |")
    print("|---|---|---|---|---|")
    for name, members, plan_luts, plan_rams in SHARED_PLAN:
        counts = {}
        for member in members:
            for cell, number in totals[member].items():
                counts[cell] = counts.get(cell, 0) + number
        rams = counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0)
        print("| %s | %s | %s | %d | %d |" % (name, "{:,}".format(sites(counts)), "{:,}".format(plan_luts), rams, plan_rams))


if __name__ == "__main__":
    main()
