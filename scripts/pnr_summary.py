#!/usr/bin/env python3
# Place-and-route summary

import argparse
import json
import re
import sys
from pathlib import Path

import check_crossings

FREQUENCY = re.compile(r'^FREQUENCY (?:PORT|NET) "([^"]+)" ([0-9.]+) MHZ;$')
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
UTILISATION = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_CLOCK = re.compile(r"Hold/min time violation for clock '([^']+)'")
LEGALISING = re.compile(r"Strict legalising (\d+) cells")
LEGALISED = re.compile(r"HPWL after legalise")
REGIONS = re.compile(r"^floorplan: (\d+) of (\d+) sites asked for, margin (\d+) tiles, (\d+) fabric cells constrained"
                     r"(?:, (\d+) left free)?")


def clock_name(event):
    """Turn a nextpnr clock event into the clock's own name."""
    return check_crossings.clock_name(event)


def read_json(path, failures, what):
    if not path.exists():
        failures.append(f"no {what} ({path.name})")
        return None
    try:
        return json.loads(path.read_text())
    except ValueError as error:
        failures.append(f"{what} unreadable: {error}")
        return None


def hold_rows(report, clocks):
    """Shortest routed path into each clock's registers from the same clock."""
    shortest = {}
    for net in report["detailed_net_timings"]:
        launch = clock_name(net["event"])
        for endpoint in net["endpoints"]:
            if clock_name(endpoint["event"]) == launch:
                shortest[launch] = min(shortest.get(launch, 1e9), min(endpoint["delay"]))
    return {clock: shortest.get(clock) for clock in clocks}


def snoop_path(report, nets, failures):
    """Routed figures of the lanes at both ends of the snoop path."""
    rows = []
    lanes = nets.get("lanes", [])

    # Measure the pad wires of the data lanes
    for direction, prefix, label in (("in", "rx_lane[", "Receive pad to IOLOGIC, 16 lanes"),
                                     ("out", "tx_lane[", "IOLOGIC to transmit pad, 16 lanes")):
        delays = [lane["delay"] for lane in lanes if lane["direction"] == direction and lane["pad"].startswith(prefix)]
        if len(delays) != 16:
            failures.append(f"snoop path: {len(delays)} {direction} lane pads routed, expected 16")
        rows.append((label, max(delays) if delays else None, "routed pad wire"))

    # Measure the input delay and the first and last fabric registers of the lanes
    into_gearing, from_gearing, into_serializer = [], [], []
    for net in report["detailed_net_timings"]:
        driver = net["driver"]
        for endpoint in net["endpoints"]:
            cell, port = endpoint["cell"], endpoint["port"]
            if driver.startswith("rx_lane[") and driver == cell and port == "DI":
                into_gearing.append(max(endpoint["delay"]))
            elif driver.startswith("rx_lane[") and net["port"].startswith("RXDATA"):
                from_gearing.append(max(endpoint["delay"]))
            elif cell.startswith("tx_lane[") and port.startswith("TXDATA"):
                into_serializer.append(max(endpoint["delay"]))
    for label, delays, count in (("Input delay to IDDRX2F, IOLOGIC model", into_gearing, 16),
                                 ("IDDRX2F to the first fabric register", from_gearing, 64),
                                 ("Last fabric register to ODDRX2F", into_serializer, 64)):
        if len(delays) != count:
            failures.append(f"snoop path: {len(delays)} paths for '{label}', expected {count}")
        rows.append((label, max(delays) if delays else None, "routed, arrival after the launching clock edge"))
    return rows


USB_INPUT_PADS = [f"usb_d[{bit}]" for bit in range(8)] + ["usb_rxf_n", "usb_txe_n"]


def usb_input_rows(nets):
    """Check that every USB input pad feeds the input register of its own I/O cell and nothing else."""
    rows, failures = [], []
    sinks = nets.get("usb_inputs")
    if sinks is None:
        return rows, ["the routed nets hold no USB input sinks"]
    for pad in USB_INPUT_PADS:
        found = [sink for sink in sinks if sink["pad"] == pad + "$tr_io"]
        if not found:
            failures.append(f"USB input {pad}: no sink found")
            rows.append(f"| {pad} | none | none | no |")
            continue
        for sink in found:
            inside = sink["type"] in ("SIOLOGIC", "IOLOGIC") and sink["port"] == "PADDI" and sink["register"]
            register = sink["register"] or "none"
            register = register if len(register) <= 40 else register[:37] + "..."
            rows.append(f"| {pad} | {sink['cell']} {sink['port']} | {register} | {'yes' if inside else 'no'} |")
            if not inside:
                failures.append(f"USB input {pad} is registered outside its I/O cell ({sink['cell']} {sink['port']})")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description="Summarize one nextpnr run")
    parser.add_argument("run", help="folder of the run, holding nextpnr.log")
    parser.add_argument("--seed", required=True)
    parser.add_argument("--lpf", default="constraints/mantelet.lpf")
    parser.add_argument("--placed", action="store_true", help="a placement without routing, judged on its estimates")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    failures = []
    unchecked = []
    print(f"pnr_summary: reading {run / 'nextpnr.log'}", file=sys.stderr)

    # Read the targets from the constraint file
    targets = check_crossings.read_periods(arguments.lpf)
    if not targets:
        failures.append(f"no FREQUENCY constraint found in {arguments.lpf}")

    log_path = run / "nextpnr.log"
    if not log_path.exists():
        failures.append("no nextpnr log")
        lines = []
    else:
        lines = log_path.read_text(errors="replace").splitlines()

    # Take the figures after routing, or the placement estimates when routing never finished
    routed_at = max((i for i, line in enumerate(lines) if "Routing complete" in line), default=None)
    if routed_at is None and not arguments.placed:
        failures.append("routing did not complete")
    if routed_at is None:
        placed = [i for i, line in enumerate(lines) if FMAX.search(line)]
        start = placed[0] if placed else len(lines)
    else:
        start = routed_at
    final = lines[start:]

    # Take crashes and the floorplan's report from the console output, which the log never sees
    console = run / "nextpnr.out"
    console_lines = console.read_text(errors="replace").splitlines() if console.exists() else []
    for line in console_lines:
        if line.startswith(("terminate called", "  what():")) or "Assertion failure" in line:
            failures.append(f"nextpnr crashed: {line.strip()}")

    for line in lines:
        if line.startswith("ERROR:"):
            failures.append(line)
        if "ignoring clock constraint" in line or "is unconstrained" in line:
            failures.append(line.replace("Warning: ", ""))

    # Check that the floorplan ran and that the strict legalisation finished
    floorplan = [REGIONS.match(line) for line in console_lines]
    floorplan = [match for match in floorplan if match]
    legalising = [int(m.group(1)) for m in map(LEGALISING.search, lines) if m]
    legalised = any(LEGALISED.search(line) for line in lines)
    if not floorplan:
        failures.append("no floorplan report in the log")
    if not legalising or not legalised:
        failures.append("the strict legalisation did not finish")

    fmax = {}
    for line in final:
        match = FMAX.search(line)
        if match:
            fmax[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)), match.group(3))

    # Hold: the analyser prints a count and the worst paths only when something fails, so an
    # absent count means zero only where the final analysis is seen to have run
    analysed = routed_at is not None and bool(fmax)
    hold_counts = [int(m.group(1)) for m in map(HOLD_COUNT.search, final) if m]
    hold_clocks = sorted({clock_name(m.group(1)) for m in map(HOLD_CLOCK.search, final) if m})
    if not analysed:
        hold = None
        if arguments.placed:
            unchecked.append("hold, because the design is not routed")
        else:
            failures.append("hold not checked: no post-route timing analysis in the log")
    else:
        hold = sum(hold_counts)
        if hold_clocks and not hold:
            failures.append("hold violation lines without their count: " + ", ".join(hold_clocks))
        if hold:
            failures.append(f"{hold} hold violations ({', '.join(hold_clocks) or 'clock not named'})")

    utilisation = []
    for line in lines:
        match = UTILISATION.match(line)
        if match and int(match.group(2)) > 0:
            utilisation.append(match.groups())
    if not utilisation:
        failures.append("no utilisation table in the log")

    report = read_json(run / "report.json", failures, "timing report")

    # Write the summary
    output = [f"# {'Placement' if arguments.placed else 'Place and route'}, seed {arguments.seed}", ""]
    if routed_at is not None:
        output.append("Routed.")
    else:
        output.append("Not routed: figures are placement estimates.")
    if floorplan:
        asked, sites, margin, cells, free = floorplan[-1].groups()
        left = f", {free} left to the placer" if free else ""
        output.append(f"Floorplan: {cells} fabric cells in regions{left}, {asked} of {sites} LUT sites asked for, "
                      f"margin {margin} tiles.")
    if legalising:
        state = "finished" if legalised else "did not finish"
        output.append(f"Strict legalisation of {legalising[-1]} cells {state}.")
    elapsed = run / "time.txt"
    if elapsed.exists() and elapsed.read_text().strip():
        output.append(f"Run time: {elapsed.read_text().strip().splitlines()[-1]}.")
        if "status 124" in elapsed.read_text():
            failures.append("nextpnr was stopped at the time limit")
    output.append("")

    output += ["| Clock | Target MHz | Fmax MHz | Result |", "|---|---|---|---|"]
    for clock, target in targets.items():
        if clock in fmax:
            achieved, constraint, verdict = fmax[clock]
            if verdict != "PASS":
                failures.append(f"{clock} reaches {achieved:.2f} MHz against {target:.2f} MHz")
            output.append(f"| {clock} | {target:.2f} | {achieved:.2f} | {verdict} |")
        else:
            output.append(f"| {clock} | {target:.2f} | | no register-to-register path timed |")
    for clock in sorted(set(fmax) - set(targets)):
        achieved, constraint, verdict = fmax[clock]
        failures.append(f"clock {clock} has no constraint of its own in the LPF")
        output.append(f"| {clock} | {constraint:.2f} (derived) | {achieved:.2f} | {verdict} |")

    # Hold of every clock
    if hold is None:
        output += ["", "Hold: not checked, because the post-route timing analysis is missing.", ""]
    else:
        named = f" on {', '.join(hold_clocks)}" if hold_clocks else ""
        output += ["", f"Hold: {hold} violations after routing{named}.", ""]
        output += ["| Clock | Hold violations | Shortest path ns |", "|---|---|---|"]
        shortest = hold_rows(report, targets) if report else {}
        for clock in targets:
            violations = sum(1 for line in final if f"Hold/min time violation for clock '" in line
                             and clock_name(HOLD_CLOCK.search(line).group(1)) == clock)
            value = shortest.get(clock)
            text = f"{value:.2f}" if value is not None else "no path timed"
            output.append(f"| {clock} | {violations} | {text} |")
        output.append("")

    # Crossings of the clock plan
    nets_path = run / "nets.json"
    nets = None
    if arguments.placed:
        unchecked.append("the PLL lock crossing, because its delay needs routed nets")
    else:
        nets = read_json(nets_path, failures, "routed net delays") or {}
    if report and arguments.placed and not report.get("detailed_net_timings"):
        unchecked.append("the crossings, because nextpnr writes no net timings without routing")
    elif report:
        # Name the clocks behind a register reached from several, which the report leaves out
        netlist_path = run / ("placed.json" if arguments.placed else "routed.json")
        netlist = json.loads(netlist_path.read_text()) if netlist_path.exists() else None
        try:
            table, crossing_failures = check_crossings.check(report, check_crossings.PLAN, targets, nets, netlist)
        except (ValueError, KeyError) as error:
            table, crossing_failures = [], [f"crossings not checked: {error}"]
        kind = "routed" if routed_at is not None else "estimated after placement"
        output += [f"Crossings of the clock and reset plan, delays {kind}:", ""] + table + [""]
        failures += crossing_failures

    # Lanes at both ends of the snoop path
    if arguments.placed:
        unchecked.append("the routed snoop path, because the design is not routed")
    elif report:
        rows = snoop_path(report, nets, failures)
        output += ["Lanes of the snoop path, routed:", "", "| Stage | Worst ns | Basis |", "|---|---|---|"]
        for label, value, basis in rows:
            text = f"{value:.3f}" if value is not None else "not found"
            output.append(f"| {label} | {text} | {basis} |")
        output += ["", "The LVDS buffers and the IDDRX2F and ODDRX2F cells themselves have no delay in "
                   "nextpnr's timing model, so these rows leave them out.", ""]

    # USB inputs, each of which the pin description registers in its I/O cell
    if arguments.placed:
        unchecked.append("the USB input registers, because the design is not routed")
    elif nets is not None:
        rows, usb_failures = usb_input_rows(nets)
        output += ["USB inputs, routed:", "", "| Pad | Sink | Register | In I/O cell |", "|---|---|---|---|"] + rows + [""]
        failures += usb_failures

    output += ["| Resource | Used | Available | Share |", "|---|---|---|---|"]
    for name, used, available, share in utilisation:
        output.append(f"| {name} | {used} | {available} | {share}% |")
    output.append("")

    if unchecked:
        output.append("Not checked: " + "; ".join(unchecked) + ".")
        output.append("")
    if failures:
        output.append("## Failures")
        output.append("")
        output += [f"- {failure}" for failure in dict.fromkeys(failures)]
    else:
        output.append("Every constrained clock and crossing meets its target.")
    print("\n".join(output))
    print(f"pnr_summary: {len(failures)} failures", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
