#!/usr/bin/env python3
"""Release record from the outputs of make release."""

import argparse
import glob
import os
import re
import subprocess
import sys

FREQUENCY = re.compile(r"Max frequency for clock +'(?:\$glbnet\$)?([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
CARD_CLOCKS = ("eng_clk", "rx_clk", "tx_clk", "sdram_clk", "usb_clk")


class Record:
    def __init__(self, build):
        self.build = build
        self.lines = []
        self.missing = []

    def path(self, relative):
        return os.path.join(self.build, relative)

    def read(self, relative, what):
        name = self.path(relative)
        if not os.path.isfile(name):
            self.missing.append(f"{what}: {relative} not found")
            return None
        with open(name, encoding="utf-8", errors="replace") as handle:
            return handle.read()

    def add(self, text=""):
        self.lines.append(text)


def last_frequencies(text):
    found = {}
    for match in FREQUENCY.finditer(text):
        found[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    return found


# Place and route of every seed
def place_and_route(record, seeds):
    record.add("## Place and route")
    record.add()
    record.add("| Seed | " + " | ".join(CARD_CLOCKS) + " | Hold | Crossings | Bitstream | Seconds |")
    record.add("|---" * (len(CARD_CLOCKS) + 5) + "|")
    for seed in seeds:
        folder = f"flow/seed-{seed}"
        summary = record.read(f"{folder}/summary.md", f"seed {seed}")
        if summary is None:
            continue
        cells = []
        for clock in CARD_CLOCKS:
            match = re.search(rf"^\| {clock} \| ([0-9.]+) \| ([0-9.]*) \| (\w+) \|", summary, re.M)
            if not match or not match.group(2):
                record.missing.append(f"seed {seed}: no Fmax row for {clock}")
                cells.append("missing")
                continue
            cells.append(f"{match.group(2)} {match.group(3)}")
        hold = re.search(r"^Hold: (.*)$", summary, re.M)
        crossing_rows = re.findall(r"^\|[^|\n]*\|[^|\n]*\|[^|\n]*\|[^|\n]*\|[^|\n]*\|[^|\n]*\|[^|\n]*\| (PASS|FAIL|[A-Z ]+) \|$",
                                   summary, re.M)
        failed = sum(1 for result in crossing_rows if result != "PASS")
        crossings = f"{len(crossing_rows) - failed} of {len(crossing_rows)} pass" if crossing_rows else "missing"
        if not crossing_rows:
            record.missing.append(f"seed {seed}: no crossing table")
        if hold is None:
            record.missing.append(f"seed {seed}: no hold line")
        bitstream = "packed" if os.path.isfile(record.path(f"{folder}/mantelet.bit")) else "none"
        timing = (record.read(f"{folder}/time.txt", f"seed {seed} time") or "").strip().splitlines()
        seconds = timing[-1] if timing else "missing"
        record.add(f"| {seed} | " + " | ".join(cells) +
                   f" | {hold.group(1) if hold else 'missing'} | {crossings} | {bitstream} | {seconds} |")
    record.add()


# Out-of-context runs of every unit
OUT_OF_CONTEXT = [
    ("receive link", "link/ooc/receive-pnr.log"),
    ("transmit link", "link/ooc/transmit-pnr.log"),
    ("state bank", "engine/state_bank_pnr.log"),
    ("whole engine", "engine/mantelet_engine_pnr.log"),
    ("SDRAM", "sdram/ooc/pnr.log"),
    ("threads", "threads/thread_array-pnr-1.log"),
    ("cache", "cache/ooc-pnr.log"),
    ("trace", "trace/ooc/pnr.log"),
]


def out_of_context(record):
    record.add("## Out of context")
    record.add()
    record.add("| Unit | Clock | Fmax MHz | Aim MHz | Result |")
    record.add("|---|---|---|---|---|")
    units = list(OUT_OF_CONTEXT)
    for log in sorted(glob.glob(record.path("pattern/synth/*-pnr.log"))):
        units.append((os.path.basename(log)[:-len("-pnr.log")], os.path.relpath(log, record.build)))
    for unit, relative in units:
        text = record.read(relative, unit)
        if text is None:
            continue
        found = last_frequencies(text)
        if not found:
            record.missing.append(f"{unit}: no timing result in {relative}")
            continue
        for clock, (fmax, result, aim) in sorted(found.items()):
            record.add(f"| {unit} | {clock} | {fmax:.2f} | {aim:.2f} | {result} |")
    record.add()


# Testbench suites
def suite(record, name, relative):
    text = record.read(relative, name)
    if text is None:
        return
    rows = []
    for line in text.splitlines():
        fields = [field.strip() for field in line.split("|")]
        if len(fields) >= 5 and re.fullmatch(r"[A-Za-z0-9_]+", fields[1]) and fields[1] != "Test":
            rows.append((fields[1], fields[2], fields[3]))
    if not rows:
        record.missing.append(f"{name}: no test rows in {relative}")
        return
    counts = {}
    for _, result, _ in rows:
        counts[result.strip()] = counts.get(result.strip(), 0) + 1
    record.add(f"{name}: " + ", ".join(f"{count} {result}" for result, count in sorted(counts.items())) +
               f" ({len(rows)} tests, `{relative}`)")
    for test, result, seconds in rows:
        if result.strip() != "pass":
            record.add(f"- {test}: {result.strip()}")
    record.add()


# line_rate_host_reads on every seed of tb-host-reads-seeds
LOWEST_WINDOW = re.compile(r"(?:^|; )lowest 40 us window (-?[0-9.]+) MB/s")
HOST_READ_RATE = re.compile(r"(?:^|; )host reads (-?[0-9.]+) million/s")
HOST_READS_HELD = re.compile(r"(?:^|; )host reads held, device ([01]) (-?[0-9.]+) reads")


def host_read_seeds(record, seeds):
    record.add("Line rate beside host reads (`line_rate_host_reads`, one run a seed):")
    record.add()
    record.add("| Seed | Lowest 40 us window MB/s | Host reads million/s | Most host reads held, device 0 and 1 | Result |")
    record.add("|---|---|---|---|---|")
    for seed in seeds:
        relative = f"tb/tb-host-reads-{seed}.md"
        text = record.read(relative, f"host reads, seed {seed}")
        if text is None:
            continue
        row = None
        for line in text.splitlines():
            fields = [field.strip() for field in line.split("|")]
            if len(fields) >= 6 and fields[1] == "line_rate_host_reads":
                row = fields
        if row is None:
            record.missing.append(f"host reads, seed {seed}: no line_rate_host_reads row in {relative}")
            continue
        result, figures = row[2], row[4]
        window = LOWEST_WINDOW.search(figures)
        rate = HOST_READ_RATE.search(figures)
        held = dict(HOST_READS_HELD.findall(figures))
        if result not in ("pass", "FAIL", "miss (known)"):
            record.missing.append(f"host reads, seed {seed}: result '{result}' in {relative}")
        if window is None or rate is None or sorted(held) != ["0", "1"]:
            record.missing.append(f"host reads, seed {seed}: figures missing from {relative}")
        cells = [window.group(1) if window else "missing", rate.group(1) if rate else "missing",
                 " and ".join(f"{float(held[device]):.0f}" if device in held else "missing" for device in ("0", "1"))]
        record.add(f"| {seed} | " + " | ".join(cells) + f" | {result} |")
    record.add()


def testbench(record, host_seeds):
    record.add("## Testbench")
    record.add()
    suite(record, "Short suite", "tb/tb-short.md")
    suite(record, "Full suite", "tb/tb-full.md")
    suite(record, "Netlist smoke test", "tb/tb-netlist.md")
    host_read_seeds(record, host_seeds)
    merged = record.path("tb/coverage/merged.dat")
    if os.path.isfile(merged):
        result = subprocess.run([sys.executable, "tb/coverage_summary.py", merged, "rtl"], capture_output=True, text=True)
        summary = [line for line in result.stdout.splitlines() if line.startswith("coverage:")]
        if not summary:
            record.missing.append("coverage: no summary line")
        record.add("Line coverage: " + (summary[-1] if summary else "missing"))
    else:
        record.missing.append("coverage: tb/coverage/merged.dat not found")
    for run in ("rtl", "configured"):
        text = record.read(f"tb/xcheck/{run}.log", f"four-state run {run}")
        if text is None:
            continue
        verdict = re.findall(r"^\d+ passed, \d+ failed$", text, re.M)
        samples = re.findall(r"^xcheck: .*$", text, re.M)
        if not verdict:
            record.missing.append(f"four-state run {run}: no verdict")
        record.add(f"Four-state run, {run}: {verdict[-1] if verdict else 'missing'}; {samples[-1] if samples else ''}")
    record.add()


# Model runs
def models(record, log):
    record.add("## Models")
    record.add()
    if log is not None:
        verdict = re.findall(r"^model: .*$", log, re.M)
        record.add("Murphi models: " + (verdict[-1] if verdict else "missing"))
        if not verdict:
            record.missing.append("model: no verdict in the release log")
    for name in sorted(glob.glob(record.path("cmodel/runs/*.log"))):
        with open(name, encoding="utf-8", errors="replace") as handle:
            lines = [line.rstrip() for line in handle if line.strip()]
        record.add(f"- {os.path.basename(name)}: {lines[-1] if lines else 'empty'}")
    if not glob.glob(record.path("cmodel/runs/*.log")):
        record.missing.append("model-runs: no logs in cmodel/runs")
    record.add()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--log", help="the release run's make output")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--seeds", nargs="+", default=["1", "2", "3", "4"])
    parser.add_argument("--host-read-seeds", nargs="+", default=[str(seed) for seed in range(1, 9)])
    arguments = parser.parse_args()

    record = Record(arguments.build)
    log = None
    if arguments.log:
        if os.path.isfile(arguments.log):
            with open(arguments.log, encoding="utf-8", errors="replace") as handle:
                log = handle.read()
        else:
            record.missing.append(f"release log {arguments.log} not found")

    record.add(f"# Release run of {arguments.commit}")
    record.add()
    place_and_route(record, arguments.seeds)
    out_of_context(record)
    testbench(record, arguments.host_read_seeds)
    models(record, log)

    # targets that make reported as failed
    if log is not None:
        failed = sorted(set(re.findall(r"\*\*\* \[[^\]]*: ([^\]]+)\] Error", log)))
        record.add("## Targets that failed")
        record.add()
        record.add(", ".join(f"`{target}`" for target in failed) if failed else "none")
        record.add()
    if record.missing:
        record.add("## Missing results")
        record.add()
        for item in record.missing:
            record.add(f"- {item}")
        record.add()
    print("\n".join(record.lines))
    return 1 if record.missing else 0


if __name__ == "__main__":
    sys.exit(main())
