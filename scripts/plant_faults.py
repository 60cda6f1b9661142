#!/usr/bin/env python3
# Planted fault draw and run

import argparse
import csv
import json
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIELDS = ["id", "file", "operator", "original", "faulted", "status", "checks", "note"]

# Lines that the checks reach: the units with their own testbenches, the constraints and the flow
SOURCES = {
    "rtl": ["rtl/top/register_bus.sv", "rtl/top/usb_fifo.sv", "rtl/top/violation_log.sv",
            "rtl/top/engine_registers.sv", "rtl/top/engine_quiesce.sv", "rtl/top/reference_monitor.sv"],
    "link": ["rtl/link/link_align.sv", "rtl/link/link_capture.sv", "rtl/link/link_control.sv",
             "rtl/link/link_credit_level.sv", "rtl/link/link_head_queue.sv", "rtl/link/link_receive.sv",
             "rtl/link/link_transmit.sv", "rtl/link/mantelet_link.sv"],
    "engine": ["rtl/engine/engine_core.sv", "rtl/engine/engine_decoder.sv", "rtl/engine/engine_fifo.sv",
               "rtl/engine/request_encoder.sv", "rtl/engine/state_bank.sv", "rtl/engine/stream_merge.sv",
               "rtl/engine/stream_slice.sv"],
    "threads": ["rtl/threads/thread_array.sv", "rtl/threads/thread_tracker.sv"],
    "cache": ["rtl/cache/device_cache.sv", "rtl/cache/cache_bank_queue.sv", "rtl/cache/cache_fifo.sv"],
    "trace": ["rtl/trace/flit_trace.sv", "rtl/trace/trace_direction.sv"],
    "constraints": ["constraints/mantelet.lpf"],
    "flow": ["mk/flow.mk"],
}

# Every check with its command
COMMANDS = {
    "constraint check": ["make", "-s", "check-constraints"],
    "lint": ["make", "-s", "lint"],
    "unit tests": ["make", "-s", "top-test"],
    "link unit tests": ["make", "-s", "link-test"],
    "engine unit tests": ["make", "-s", "engine-lint", "engine-test"],
    "threads unit tests": ["make", "-s", "threads-lint", "threads-test"],
    "cache unit tests": ["make", "-s", "cache-lint", "cache-test"],
    "trace unit tests": ["make", "-s", "trace-lint", "trace-test"],
    "top-level testbench": ["make", "-s", "tb-short"],
    "synthesis and packing": ["make", "-s", "synth", "pack"],
}

# Checks that can reach a line of each kind, in order of cost, the first failure catching the fault
REACH = {
    "rtl": ["lint", "unit tests", "top-level testbench"],
    "link": ["lint", "link unit tests", "top-level testbench"],
    "engine": ["lint", "engine unit tests", "top-level testbench"],
    "threads": ["lint", "threads unit tests"],
    "cache": ["lint", "cache unit tests"],
    "trace": ["lint", "trace unit tests"],
    "constraints": ["constraint check", "synthesis and packing"],
    "flow": ["constraint check", "synthesis and packing"],
}


# Rough seconds of each check in a copy of the tree while the rest of CI runs, from CI's own logs
SECONDS = {
    "constraint check": 1,
    "lint": 10,
    "unit tests": 20,
    "link unit tests": 130,
    "engine unit tests": 250,
    "threads unit tests": 70,
    "cache unit tests": 60,
    "trace unit tests": 30,
    "top-level testbench": 300,
    "synthesis and packing": 480,
}


def kind_of(name):
    for kind, files in SOURCES.items():
        if name in files:
            return kind
    return None


# Fault operators, each returning the faulted line or None where it does not apply
def invert_condition(line):
    match = re.search(r"\bif \((.+)\)", line)
    if not match or "begin" in match.group(1):
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def swap_operands(line):
    match = re.search(r"(\b[\w.\[\]:']+) (-|<|>|<=|>=) ([\w.\[\]:']+\b)", line)
    if not match or match.group(1) == match.group(3) or "<=" in line[:match.start()] and match.group(2) == "<=":
        return None

    # Leave a nonblocking assignment alone, which starts its statement
    before = line[:match.start()].rstrip()
    if match.group(2) == "<=" and (not before or before.endswith((":", "else", ")", "begin"))):
        return None
    if match.group(1).count("[") != match.group(1).count("]") or match.group(3).count("[") != match.group(3).count("]"):
        return None
    return line[:match.start()] + f"{match.group(3)} {match.group(2)} {match.group(1)}" + line[match.end():]


def change_constant(line):
    match = re.search(r"(\d+)'([dh])([0-9A-Fa-f]+)\b", line)
    if not match:
        return None
    width, base, digits = int(match.group(1)), match.group(2), match.group(3)
    value = int(digits, 16 if base == "h" else 10)
    value = value - 1 if value + 1 >= (1 << width) else value + 1
    text = f"{value:X}".rjust(len(digits), "0") if base == "h" else str(value)
    return line[:match.start()] + f"{width}'{base}{text}" + line[match.end():]


def drop_term(line):
    match = re.search(r" (&&|\|\|) (!?[\w.\[\]]+(?: [!=]= [\w.\[\]']+)?)", line)
    if not match:
        return None
    return line[:match.start()] + line[match.end():]


def change_frequency(line):
    match = re.search(r'^(FREQUENCY (?:PORT|NET) "[^"]+" )([0-9.]+)( MHZ;)$', line)
    if not match:
        return None
    value = float(match.group(2))
    return f"{match.group(1)}{value * 2 / 3:g}{match.group(3)}"


def change_io_type(line):
    match = re.search(r"IO_TYPE=(LVDS|LVCMOS33);$", line)
    if not match:
        return None
    return line.replace(f"IO_TYPE={match.group(1)}", "IO_TYPE=LVCMOS25")


def change_flow_option(line):
    for old, new in (("--speed 8", "--speed 6"), ("--package CABGA756", "--package CABGA554"),
                     ("--lpf $(LPF)", "--lpf $(LPF) --lpf-allow-unconstrained"),
                     ("-top mantelet_top", "-top mantelet_link")):
        if old in line:
            return line.replace(old, new, 1)
    return None


OPERATORS = {
    "rtl": [invert_condition, swap_operands, change_constant, drop_term],
    "link": [invert_condition, swap_operands, change_constant, drop_term],
    "engine": [invert_condition, swap_operands, change_constant, drop_term],
    "threads": [invert_condition, swap_operands, change_constant, drop_term],
    "cache": [invert_condition, swap_operands, change_constant, drop_term],
    "trace": [invert_condition, swap_operands, change_constant, drop_term],
    "constraints": [change_frequency, change_io_type],
    "flow": [change_flow_option],
}


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# Draw only from the lines that a change added, to plant faults in new logic
def lines_added(since, name):
    difference = subprocess.run(["git", "diff", "-U0", since, "--", name], cwd=ROOT, capture_output=True,
                                text=True, check=True).stdout
    return {line[1:].strip() for line in difference.splitlines()
            if line.startswith("+") and not line.startswith("+++")}


def draw(arguments):
    """Add rows to the table, never changing the rows already there."""
    table = Path(arguments.table)
    rows = read_table(table) if table.exists() else []
    taken = {(row["file"], row["original"]) for row in rows}
    chooser = random.Random(arguments.seed)
    kinds = [arguments.kind] if arguments.kind else list(SOURCES)
    added_since = {}

    added = 0
    attempts = 0
    while added < arguments.count and attempts < 10000:
        attempts += 1
        kind = chooser.choice(kinds)
        name = chooser.choice(SOURCES[kind])
        lines = [line.strip() for line in (ROOT / name).read_text().splitlines()]
        candidates = [line for line in lines
                      if line and not line.startswith(("//", "#")) and lines.count(line) == 1]
        if arguments.since:
            if name not in added_since:
                added_since[name] = lines_added(arguments.since, name)
            candidates = [line for line in candidates if line in added_since[name]]
            if not candidates:
                continue
        line = chooser.choice(candidates)
        operator = chooser.choice(OPERATORS[kind])
        faulted = operator(line)
        if faulted is None or faulted == line or (name, line) in taken:
            continue
        number = max([int(row["id"]) for row in rows], default=0) + 1
        rows.append({"id": str(number), "file": name, "operator": operator.__name__,
                     "original": line, "faulted": faulted, "status": "active",
                     "checks": ";".join(REACH[kind]), "note": ""})
        taken.add((name, line))
        added += 1
        print(f"plant_faults: drew fault {number}: {operator.__name__} in {name}: {line}")
    write_table(table, rows)
    return 0 if added == arguments.count else 1


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    ignore = shutil.ignore_patterns(".git", "build", "obj_dir", "__pycache__")
    shutil.copytree(ROOT, destination, ignore=ignore, symlinks=True)
    (destination / "build").mkdir()


def apply(row, destination):
    """Plant the fault on the lines that hold the original text, wherever they now are.

    A fault whose line was split keeps its place by naming the following lines too, one per line
    of the original and faulted text."""
    path = destination / row["file"]
    if not path.exists():
        raise RuntimeError(f"{row['file']} does not exist")
    lines = path.read_text().splitlines(keepends=True)
    original = row["original"].split("\n")
    faulted = row["faulted"].split("\n")
    if len(original) != len(faulted):
        raise RuntimeError("original and faulted text differ in their number of lines")
    stripped = [line.strip() for line in lines]
    matches = [i for i in range(len(lines) - len(original) + 1) if stripped[i:i + len(original)] == original]
    if len(matches) != 1:
        raise RuntimeError(f"{len(matches)} places in {row['file']} hold {row['original']!r}")
    for offset, text in enumerate(faulted):
        index = matches[0] + offset
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        ending = "\n" if lines[index].endswith("\n") else ""
        lines[index] = indent + text + ending
    path.write_text("".join(lines))
    return matches[0] + 1


def check_table(rows):
    active = [row for row in rows if row["status"] == "active"]
    kinds = {kind_of(row["file"]) for row in active}
    print(f"plant_faults: {len(active)} active faults of {len(rows)} rows")
    if len(active) < 3 or not kinds & {"constraints", "flow"}:
        print("plant_faults: FAIL the table needs three active faults, one in constraints or flow")
        return None
    for row in active:
        unknown = [name for name in row["checks"].split(";") if name not in COMMANDS]
        if not row["checks"] or unknown:
            print(f"plant_faults: FAIL fault {row['id']} names no check or an unknown one: {row['checks']!r}")
            return None
    return active


def plant_all(active, work, jobs):
    work.mkdir(parents=True, exist_ok=True)

    def plant(row):
        destination = work / f"fault-{row['id']}"
        copy_tree(destination)
        try:
            number = apply(row, destination)
        except RuntimeError as problem:
            print(f"plant_faults: FAIL fault {row['id']} cannot be planted: {problem}", flush=True)
            return None
        print(f"plant_faults: fault {row['id']} planted at {row['file']}:{number}: {row['faulted']}", flush=True)

        for name in row["checks"].split(";"):
            started = time.time()
            result = subprocess.run(COMMANDS[name] + [f"BUILD={destination / 'build'}"], cwd=destination,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            (destination / "build" / f"{name.replace(' ', '_')}.log").write_text(result.stdout)
            seconds = time.time() - started
            if result.returncode != 0:
                print(f"plant_faults: fault {row['id']} fails {name} ({seconds:.0f} s)", flush=True)
                shutil.rmtree(destination)
                return name
            print(f"plant_faults: fault {row['id']} passes {name} ({seconds:.0f} s)", flush=True)
        return None

    # Plant the faults side by side, those whose checks could take longest first, so that the last
    # fault to finish is not one that started late
    order = sorted(active, key=lambda row: -sum(SECONDS.get(name, 0) for name in row["checks"].split(";")))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(zip([row["id"] for row in order], pool.map(plant, order)))


def confirm(active, caught_by, clean_build, jobs):
    # A check counts only where it passes on the clean tree, run here with the build folder of CI.
    # The catching checks run side by side, since each writes to its own part of the build folder.
    def run_clean(name):
        started = time.time()
        result = subprocess.run(COMMANDS[name] + [f"BUILD={clean_build}"], cwd=ROOT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        return result.returncode == 0, time.time() - started

    names = sorted({name for name in caught_by.values() if name in COMMANDS}, key=lambda name: -SECONDS.get(name, 0))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = dict(zip(names, pool.map(run_clean, names)))
    for name, (passed, seconds) in results.items():
        print(f"plant_faults: clean tree {'passes' if passed else 'FAILS'} {name} ({seconds:.0f} s)", flush=True)

    escaped = []
    for row in active:
        if row["id"] not in caught_by:
            print(f"plant_faults: FAIL fault {row['id']} has no planted result")
            escaped.append(row["id"])
            continue
        name = caught_by[row["id"]]
        if name is None:
            print(f"plant_faults: FAIL fault {row['id']} escaped every check that reaches it")
            escaped.append(row["id"])
        elif not results.get(name, (False, 0))[0]:
            print(f"plant_faults: FAIL {name} fails on the clean tree, so it cannot catch fault {row['id']}")
            escaped.append(row["id"])
        else:
            print(f"plant_faults: fault {row['id']} caught by {name}")

    print(f"{len(active) - len(escaped)} passed, {len(escaped)} failed")
    return 1 if escaped else 0


def run(arguments):
    active = check_table(read_table(arguments.table))
    if active is None:
        return 1
    work = Path(arguments.work).resolve()
    if arguments.command in ("run", "plant"):
        caught_by = plant_all(active, work, arguments.jobs)
        if arguments.command == "plant":
            (work / "results.json").write_text(json.dumps(caught_by, indent=1, sort_keys=True) + "\n")
            print(f"plant_faults: wrote {work / 'results.json'}; the catching checks are confirmed by 'confirm'")
            return 0
    else:
        results = work / "results.json"
        if not results.exists():
            print(f"plant_faults: FAIL {results} is missing, so no planted result can be confirmed")
            return 1
        caught_by = json.loads(results.read_text())
    return confirm(active, caught_by, Path(arguments.build).resolve(), arguments.jobs)


def main():
    parser = argparse.ArgumentParser(description="Draw planted faults or run the checks on them")
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--table", required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--seed", type=int, default=1)
    drawing.add_argument("--kind", choices=sorted(SOURCES))
    drawing.add_argument("--since", help="draw only from lines added since this commit")
    for name in ("run", "plant", "confirm"):
        running = commands.add_parser(name)
        running.add_argument("--table", required=True)
        running.add_argument("--work", required=True)
        running.add_argument("--build", required=name != "plant", help="build folder of the clean tree")
        running.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    return draw(arguments) if arguments.command == "draw" else run(arguments)


if __name__ == "__main__":
    sys.exit(main())
