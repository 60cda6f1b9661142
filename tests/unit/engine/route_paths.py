#!/usr/bin/env python3
"""Routed delays between the engine's units, from nextpnr's detailed timing report."""

import argparse
import collections
import json
import re
import sys

# Units by cell name, the first match winning
UNITS = [
    ("bank", re.compile(r"^core\.bank\[\d\]\.bank\.")),
    ("bank input stage", re.compile(r"^core\.bank\[\d\]\.")),
    ("collector slices", re.compile(r"^core\.(collect|answer_slices)\[\d\]\.")),
    ("crossbar stage", re.compile(r"^core\.crossbar")),
    ("decoder", re.compile(r"^core\.decoder\.")),
    ("collectors and encoder", re.compile(r"^core\.(answer_collector|answer_out|log_collector|log_out|encoder|"
                                          r"decoder_log_slice)")),
    ("engine core", re.compile(r"^core\.")),
]


def unit_of(cell):
    for name, pattern in UNITS:
        if pattern.match(cell):
            return name
    return "ports"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="JSON report written with --detailed-timing-report")
    parser.add_argument("--frequency", type=float, default=120.0, help="target in MHz")
    arguments = parser.parse_args()

    # Read the report, refusing one without the detailed section
    try:
        with open(arguments.report) as handle:
            nets = json.load(handle).get("detailed_net_timings")
    except (OSError, ValueError) as error:
        print(f"route_paths: cannot read {arguments.report}: {error}")
        return 1
    if not nets:
        print(f"route_paths: {arguments.report} has no detailed net timings")
        return 1

    # Keep the worst route and the worst arrival of every pair of units that a net joins
    worst = collections.defaultdict(lambda: [0.0, 0.0, ""])
    for net in nets:
        source = unit_of(net["driver"])
        for endpoint in net["endpoints"]:
            sink = unit_of(endpoint["cell"])
            if sink == source:
                continue
            route, arrival = endpoint["delay"]
            entry = worst[(source, sink)]
            if route > entry[0]:
                entry[0] = route
            if arrival > entry[1]:
                entry[1], entry[2] = arrival, endpoint["cell"]

    period = 1000.0 / arguments.frequency
    print(f"route_paths: period {period:.2f} ns")
    print("| From | To | Worst route (ns) | Worst arrival (ns) | Slack (ns) | Endpoint |")
    print("|---|---|---|---|---|---|")
    for (source, sink), (route, arrival, cell) in sorted(worst.items(), key=lambda item: -item[1][1]):
        print(f"| {source} | {sink} | {route:.2f} | {arrival:.2f} | {period - arrival:.2f} | `{cell}` |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
