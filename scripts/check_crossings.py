#!/usr/bin/env python3
# Routed clock crossings against the clock and reset plan

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLAN = ROOT / "doc" / "clock_reset_plan.rst"
FREQUENCY = re.compile(r'^FREQUENCY (?:PORT|NET) "([^"]+)" ([0-9.]+) MHZ;$')

# Clock names of the plan
CLOCKS = {"rx": "rx_clk", "tx": "tx_clk", "eng": "eng_clk", "usb": "usb_clk", "sdram": "sdram_clk",
          "osc": "osc_clk", "CLKOUT": "usb_clkout", "PLL lock": "lock"}

# Capturing cells of each crossing of the plan, keyed by its From, To and the start of what it
# carries. Each path is (launch clock, capture clock, pattern of the first capturing cell), and a
# fourth element names the capturing port where only that port belongs to the crossing. The
# pointers and acknowledges that run back against a crossing's direction belong to it, and so do
# the clock-divider reset and the edge-clock stop of the gearing start, which nextpnr times as
# paths into no clock. A reset that sets its synchronizer at once reaches the set input (LSR),
# which nextpnr times against the capturing clock like a data input.
DEVICE = r"memory\.core\.device\[\d\]\.port\."
RX_RESETS = r"(link\.rx_card_reset|link_clocks\.rx_reset_crossing|traces\.rx_reset_crossing)"
TX_RESETS = r"(link\.tx_card_reset|link_clocks\.tx_reset_crossing|traces\.tx_reset_crossing)"
BACK = r"(read_to_write|acknowledge_to_write|wants_to_write)\."
FORWARD = r"(write_to_read|request_to_read)\."
CROSSINGS = [
    ("rx", "eng", "accepted flits", [
        ("rx", "eng", r"link\.receive\.flit_fifo\." + FORWARD),
        ("eng", "rx", r"link\.receive\.flit_fifo\." + BACK)]),
    ("rx", "eng", "inbound time base", [("rx", "eng", r"link\.receive\.time_crossing\.sync\.")]),
    ("rx", "eng", "device-request credits", [("rx", "eng", r"link\.receive\.credit_crossing\.sync\.")]),
    ("rx", "eng", "error rate exceeded", [
        ("rx", "eng", r"link\.receive\.(error|training)_crossing\.sync\.")]),
    ("rx", "eng", "``rx_clk`` alive", [("rx", "eng", r"link\.receive\.tick_sync\.")]),
    ("rx", "eng", "receive status", [
        ("rx", "eng", r"link\.(receive\.status_crossing\.(to_destination\.|destination_value)|(trained|up|refusing|skew_refused|lane_skew)_eng)"),
        ("eng", "rx", r"link\.receive\.status_crossing\.to_source\.")]),
    ("eng", "rx", "``hold_off``", [("eng", "rx", r"link\.receive\.hold_sync\.")]),
    ("eng", "rx, tx", "card reset and gearing reset, asserted", [
        ("eng", "rx", RX_RESETS + r"\.(pending_metastable|pending_seen|destination_reset)", "LSR"),
        ("eng", "tx", TX_RESETS + r"\.(pending_metastable|pending_seen|destination_reset)", "LSR")]),
    ("eng", "rx, tx", "card reset and gearing reset, released", [
        ("rx", "eng", RX_RESETS + r"\.to_source\."),
        ("tx", "eng", TX_RESETS + r"\.to_source\."),
        ("eng", "<async>", r"link_clocks\.(rx|tx)_(divider|sync)")]),
    ("rx", "tx", "link events", [
        ("rx", "tx", r"link\.transmit\.event_fifo\." + FORWARD),
        ("tx", "rx", r"link\.transmit\.event_fifo\." + BACK)]),
    ("rx", "tx", "receiver trained", [("rx", "tx", r"link\.transmit\.receive_state_sync\.")]),
    ("tx", "rx", "answers sent", [("tx", "rx", r"link\.transmit\.answers_crossing\.sync\.")]),
    ("tx", "rx", "transmit time base", [("tx", "rx", r"link\.transmit\.time_base_crossing\.sync\.")]),
    ("eng", "tx", "answers (64)", [
        ("eng", "tx", r"link\.transmit\.(answer|completion|request|chunk)_fifo\." + FORWARD),
        ("tx", "eng", r"link\.transmit\.(answer|completion|request|chunk)_fifo\." + BACK)]),
    ("eng", "tx", "response and host-request credits", [
        ("eng", "tx", r"link\.transmit\.(response|request)_credit_crossing\.sync\.")]),
    ("tx", "eng", "``TX_REPLAYS``", [
        ("tx", "eng", r"link\.transmit\.(status_crossing\.(to_destination\.|destination_value)|up_eng)"),
        ("eng", "tx", r"link\.transmit\.status_crossing\.to_source\.")]),
    ("usb", "eng", "link reset and engine reset", [("usb", "eng", r"(link|engine)_crossing\.sync\.")]),
    ("eng", "sdram", "line requests", [
        ("eng", "sdram", DEVICE + r"(commands|beats)\." + FORWARD),
        ("sdram", "eng", DEVICE + r"(commands|beats)\." + BACK)]),
    ("sdram", "eng", "read beats", [
        ("sdram", "eng", DEVICE + r"returns\." + FORWARD),
        ("eng", "sdram", DEVICE + r"returns\." + BACK)]),
    ("sdram", "eng", "close request", [
        ("sdram", "eng", DEVICE + r"close_to_engine\."),
        ("eng", "sdram", DEVICE + r"acknowledge_to_sdram\.")]),
    ("usb", "sdram", "SDRAM reset request", [("usb", "sdram", r"sdram_crossing\.sync\.")]),
    ("sdram", "usb", "SDRAM training result", [
        ("sdram", "usb", r"training_sync\."), ("usb", "sdram", r"training_sync\.")]),
    ("eng, sdram, osc", "usb", "``STATUS`` bits", [
        ("eng", "usb", r"status_sync\."), ("sdram", "usb", r"status_sync\."), ("osc", "usb", r"status_sync\.")]),
    ("usb", "osc", "card reset request", [("usb", "osc", r"monitor\.((request|clear)_sync\.|(lock|reference)_sticky)")]),
    ("osc", "usb", "clear acknowledge", [("osc", "usb", r"bus\.clear_sync\.")]),
    ("CLKOUT", "osc", "reference present", [("CLKOUT", "osc", r"monitor\.reference_sync\.")]),
    ("PLL lock", "osc", "lock of PLL A", [("PLL lock", "osc", r"monitor\.")]),
    ("osc", "usb, eng, sdram", "card reset", [
        ("osc", "usb", r"card_to_usb\.", "LSR"), ("osc", "eng", r"card_to_eng\.", "LSR"),
        ("osc", "sdram", r"card_to_sdram\.", "LSR")]),
    ("eng", "rx, tx", "trace freeze level", [
        ("eng", "rx", r"traces\.receive\.freeze_sync\."), ("eng", "tx", r"traces\.transmit\.freeze_sync\."),
        ("rx", "eng", r"traces\.stopped_sync\."), ("tx", "eng", r"traces\.stopped_sync\.")]),
    ("eng", "usb", "trace frozen flag", [("eng", "usb", r"traces\.frozen_sync\.")]),
    ("rx, tx", "usb", "trace write positions", [
        ("rx", "usb", r"traces\.receive\.(position_crossing\.sync|filled_sync)\."),
        ("tx", "usb", r"traces\.transmit\.(position_crossing\.sync|filled_sync)\.")]),
    ("rx, tx", "usb", "trace entries", []),
    # The register access comes last, because it takes every other register that the usb_clk
    # side writes through the handshake.
    ("usb", "eng", "register access", [("usb", "eng", r""), ("eng", "usb", r"bus\.(read_sample|acknowledge_sync)")]),
]


def clock_name(event):
    name = event.replace("posedge ", "").replace("negedge ", "").strip()
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def plan_rows(path):
    """Rows of the crossing table, each a list of cell texts."""
    text = Path(path).read_text()
    start = text.index("\nCrossings\n")
    end = text.index("\nResets\n", start)
    rows = []
    for line in text[start:end].splitlines():
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows and line.strip():
            rows[-1][-1] += " " + line.strip()
    header, body = rows[0], rows[1:]
    if header[:5] != ["From", "To", "Carries", "Method", "Bound (ns)"]:
        raise ValueError(f"unexpected crossing table header {header}")
    return body


def clocks_of(text):
    clocks = []
    for part in text.split(","):
        part = part.strip()
        if part not in CLOCKS:
            raise ValueError(f"unknown clock {part!r} in the plan")
        clocks.append(part)
    return clocks


def bounds_of(row, periods):
    """Bound of each launch and capture pair of one plan row, or None for an untimed row."""
    sources, sinks, text = clocks_of(row[0]), clocks_of(row[1]), row[4]
    pairs = [(source, sink) for source in sources for sink in sinks]
    if text.lower().startswith("none"):
        return None
    if text.startswith("period of the domain"):
        return {(source, sink): 1000.0 / periods[CLOCKS[sink]] for source, sink in pairs}
    numbers = [float(value) for value in re.findall(r"^[0-9.]+|(?<=, )[0-9.]+", text)]
    if len(numbers) == 1:
        return {pair: numbers[0] for pair in pairs}
    sides = sources if len(sources) == len(numbers) else sinks
    if len(sides) != len(numbers):
        raise ValueError(f"bounds {text!r} do not match the clocks of row {row[:3]}")
    bound = dict(zip(sides, numbers))
    return {(source, sink): bound[source if sides is sources else sink] for source, sink in pairs}


def entries_by_input(report):
    """The report's delays into each register input, by capture clock, with the net's launch clock."""
    groups = {}
    for net in report["detailed_net_timings"]:
        launch = clock_name(net["event"])
        for endpoint in net["endpoints"]:
            capture = clock_name(endpoint["event"])
            # A path into an output pad is an I/O path, not a crossing
            if capture == "<async>" and endpoint["cell"].endswith("$tr_io"):
                continue
            group = groups.setdefault((capture, endpoint["cell"], endpoint["port"]), {"launch": launch, "delays": []})
            group["delays"].append(max(endpoint["delay"]))
    return groups


# Inputs of a LUT cell that carry data, without the write side of a distributed RAM
COMB_INPUTS = {"A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "DI0", "DI1", "F1"}


class LaunchClocks:
    """Clocks of the registers behind a register input, from the routed netlist."""

    def __init__(self, netlist):
        module = netlist["modules"]["top"]
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        self.driver[bit] = (name, port)
        self.net_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_name.setdefault(bit, name)

    def clock_of(self, cell, port):
        """Launch domain of a sequential output, as nextpnr names it, and its kind."""
        kind = cell["type"]
        if kind == "TRELLIS_IO":
            return "<async>", "pad"
        if kind == "EHXPLLL":
            return "<async>", "lock"
        if kind == "DP16KD":
            clock_port = "CLKA" if port.startswith("DOA") else "CLKB"
        elif kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
            clock_port = "CLK"
        else:
            return "<async>", kind
        bits = cell["connections"].get(clock_port, [])
        if not bits or bits[0] not in self.net_name:
            return "<async>", "unclocked"
        return clock_name(self.net_name[bits[0]]), "register"

    def __call__(self, cell_name, port):
        """Every launch domain that reaches one register input, each with the kinds of its sources."""
        found = {}
        seen = set()
        pending = [(cell_name, port)]
        while pending:
            name, input_port = pending.pop()
            bits = self.cells[name]["connections"].get(input_port, [])
            for bit in bits:
                if bit not in self.driver:
                    continue
                source, source_port = self.driver[bit]
                if (source, source_port) in seen:
                    continue
                seen.add((source, source_port))
                cell = self.cells[source]
                # Walk back through the LUTs, and through the IOLOGIC bypass to its pad
                if cell["type"] == "TRELLIS_COMB":
                    pending += [(source, p) for p in cell["port_directions"] if p in COMB_INPUTS]
                elif cell["type"] in ("IOLOGIC", "SIOLOGIC") and source_port == "INDD":
                    pending.append((source, "PADDI"))
                else:
                    domain, kind = self.clock_of(cell, source_port)
                    found.setdefault(domain, set()).add(kind)
        return found


def crossing_endpoints(report, netlist=None):
    """Every register input captured in a clock other than one that launched its data.

    nextpnr writes one entry for each launch and capture clock of a register input, but names the
    launch clock once for the whole net, that of its first entry. An input with one entry has the
    net's launch clock. An input reached from several clocks has more entries, and their clocks
    are taken from the registers behind it in the routed netlist. Its delays cannot be told apart,
    so each crossing into it is given the largest, which bounds it from above.

    Returns the crossings, keyed by (launch, capture, cell, port), each as (delay, bound only), and
    the inputs that could not be resolved."""
    endpoints, unresolved = {}, []
    launch_clocks = LaunchClocks(netlist) if netlist else None
    for (capture, cell, port), group in entries_by_input(report).items():
        delays = group["delays"]
        if len(delays) == 1:
            launches = {group["launch"]: (delays[0], False)}
        elif launch_clocks is None:
            unresolved.append(f"{cell}.{port} is reached from {len(delays)} clocks, and no routed netlist names them")
            continue
        else:
            if cell not in launch_clocks.cells:
                unresolved.append(f"{cell}.{port} is not in the routed netlist")
                continue
            domains = launch_clocks(cell, port)
            if len(domains) != len(delays) or group["launch"] not in domains:
                unresolved.append(f"{cell}.{port} has {len(delays)} launch entries, but the netlist finds "
                                  f"{', '.join(sorted(domains)) or 'no register'} behind it")
                continue
            launches = {}
            for domain, kinds in domains.items():
                # A path from a pad is an I/O path, and the PLL lock has a plan row of its own
                if domain == "<async>":
                    if "lock" in kinds:
                        launches["lock"] = (max(delays), True)
                    continue
                launches[domain] = (max(delays), True)
        for launch, figure in launches.items():
            if launch != capture:
                endpoints[(launch, capture, cell, port)] = figure
    return endpoints, unresolved


def check(report, plan, periods, nets, netlist=None):
    """Match the plan's crossings in the report. Returns table lines and failures.

    Without routed nets (None) the PLL lock, which only they time, is left unchecked. Without the
    routed netlist a register input reached from several clocks fails, because the report alone
    does not say which of its delays is the crossing's. The paths of a row whose bound is none are
    listed with their delays and fail only when none is found."""
    failures, lines = [], []
    rows = plan_rows(plan)
    endpoints, unresolved = crossing_endpoints(report, netlist)
    failures += [f"crossing delay not attributed: {text}" for text in unresolved]
    claimed = set()
    results = {}

    # Match the entries in their own order, so that the register access takes what is left
    for source, sink, carries, paths in CROSSINGS:
        index = next((i for i, row in enumerate(rows) if row[0] == source and row[1] == sink
                      and row[2].startswith(carries)), None)
        if index is None:
            failures.append(f"cell map {source} -> {sink} ({carries}) matches no row of the plan")
            continue
        row = rows[index]
        results[index] = []
        bounds = bounds_of(row, periods)
        if bounds is None and not paths:
            results[index].append((None, None, "untimed in the plan"))
            continue
        for launch, capture, pattern, *port in paths:
            bound = None if bounds is None else bounds.get((launch, capture)) or max(bounds.values())
            if launch == "PLL lock" and nets is None:
                results[index].append((f"{launch} -> {capture}", None, "not checked, no routed nets"))
                continue
            matched = [k for k in endpoints if clock_name_of(k[0]) == launch and clock_name_of(k[1]) == capture
                       and k not in claimed and re.match(pattern, k[2]) and (not port or re.fullmatch(port[0], k[3]))]
            claimed.update(matched)
            if launch == "PLL lock":
                delays = [(delay, False) for cell, delay in nets.get("lock", []) if re.match(pattern, cell)]
                delays += [endpoints[k] for k in matched]
            else:
                delays = [endpoints[k] for k in matched]
            pair = f"{launch} -> {capture}"
            if not delays:
                failures.append(f"crossing {pair} ({row[2][:40]}) not found in the routed design")
                results[index].append((pair, None, "not found"))
                continue
            worst, bound_only = max(delays)
            # An untimed path is listed with its delay and never fails
            if bound is None:
                results[index].append((pair, (worst, None, len(delays)), "untimed"))
                continue
            verdict = "PASS" if worst <= bound else "FAIL"
            if verdict == "FAIL":
                shared = ", a delay shared with another clock's paths into the same register" if bound_only else ""
                failures.append(f"crossing {pair} ({row[2][:40]}) takes {worst:.2f} ns against {bound:.2f} ns{shared}")
            results[index].append((pair, (worst, bound, len(delays)), verdict))
    for index, row in enumerate(rows):
        if index not in results:
            failures.append(f"crossing {row[0]} -> {row[1]} ({row[2][:40]}) has no cell map")
            results[index] = [(None, None, "no cell map")]

    # Every crossing in the design must be one of the plan's
    for key in sorted(set(endpoints) - claimed):
        failures.append(f"unlisted crossing {key[0]} -> {key[1]} into {key[2]}.{key[3]} ({endpoints[key][0]:.2f} ns)")

    lines += ["| From | To | Carries | Paths | Endpoints | Routed delay ns | Bound ns | Result |",
              "|---|---|---|---|---|---|---|---|"]
    for index, row in enumerate(rows):
        carries = row[2] if len(row[2]) <= 48 else row[2][:45] + "..."
        for pair, figures, verdict in results[index]:
            if figures:
                worst, bound, count = figures
                bound_text = "none" if bound is None else f"{bound:.2f}"
                lines.append(f"| {row[0]} | {row[1]} | {carries} | {pair} | {count} | {worst:.2f} | {bound_text} | {verdict} |")
            else:
                lines.append(f"| {row[0]} | {row[1]} | {carries} | {pair or ''} | | | | {verdict} |")
    return lines, failures


def clock_name_of(name):
    for plan_name, clock in CLOCKS.items():
        if clock == name:
            return plan_name
    return name


def read_periods(lpf):
    periods = {}
    for line in Path(lpf).read_text().splitlines():
        match = FREQUENCY.match(line.strip())
        if match:
            periods[match.group(1)] = float(match.group(2))
    return periods


def main():
    parser = argparse.ArgumentParser(description="Check the routed crossings against the clock plan")
    parser.add_argument("report", help="nextpnr report.json of a routed run")
    parser.add_argument("--plan", default=str(PLAN))
    parser.add_argument("--lpf", default=str(ROOT / "constraints" / "mantelet.lpf"))
    parser.add_argument("--nets", help="routed net delays written after routing")
    parser.add_argument("--netlist", help="routed netlist, to name the clocks of a register reached from several")
    arguments = parser.parse_args()

    print(f"check_crossings: reading {arguments.report}", file=sys.stderr)
    try:
        report = json.loads(Path(arguments.report).read_text())
        nets = json.loads(Path(arguments.nets).read_text()) if arguments.nets else {}
        netlist = json.loads(Path(arguments.netlist).read_text()) if arguments.netlist else None
        lines, failures = check(report, arguments.plan, read_periods(arguments.lpf), nets, netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_crossings: FAIL cannot check: {error}")
        return 1
    print("\n".join(lines))
    for failure in failures:
        print(f"check_crossings: FAIL {failure}")
    print(f"check_crossings: {len(failures)} failures", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
