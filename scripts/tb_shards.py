#!/usr/bin/env python3
# Testbench shard merge

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

HEADER = "| Test | Result | Seconds | Figures or reason |\n|---|---|---|---|\n"


def suite_tests(listing, suite):
    tests = []
    for line in listing.read_text().splitlines():
        words = line.split()
        if "needs:" not in words or words.index("needs:") < 2:
            raise ValueError(f"unparsed line in {listing}: {line!r}")
        if suite in words[1:words.index("needs:")]:
            tests.append(words[0])
    return tests


def report_rows(path):
    rows = {}
    for line in path.read_text().splitlines()[2:]:
        fields = [field.strip() for field in line.split("|")]
        if len(fields) < 6 or not re.fullmatch(r"\w+", fields[1]):
            raise ValueError(f"unparsed row in {path}: {line!r}")
        if fields[1] in rows:
            raise ValueError(f"{fields[1]} appears twice in {path}")
        rows[fields[1]] = line
    return rows


def main():
    parser = argparse.ArgumentParser(description="Check that the shards ran exactly one suite and merge their results")
    parser.add_argument("--suite", required=True)
    parser.add_argument("--list", required=True, type=Path, help="output of the testbench's --list")
    parser.add_argument("--prefix", required=True, help="shard N wrote PREFIX-N.tests, .md, .log and .status")
    parser.add_argument("--shards", required=True, type=int)
    arguments = parser.parse_args()
    name = Path(arguments.prefix).name
    problems = []

    # Compare the shards' lists with the suite
    expected = suite_tests(arguments.list, arguments.suite)
    if not expected:
        problems.append(f"the suite {arguments.suite} has no test in {arguments.list}")
    lists = {}
    for shard in range(1, arguments.shards + 1):
        path = Path(f"{arguments.prefix}-{shard}.tests")
        lists[shard] = path.read_text().split() if path.exists() else []
        if not lists[shard]:
            problems.append(f"shard {shard} has no test list ({path})")
    counts = Counter(test for tests in lists.values() for test in tests)
    for test in expected:
        if counts[test] == 0:
            problems.append(f"{test} of the {arguments.suite} suite is in no shard")
    for test, count in sorted(counts.items()):
        if count > 1:
            problems.append(f"{test} is in {count} shards")
        if test not in expected:
            problems.append(f"{test} is in a shard but not in the {arguments.suite} suite")

    # Read each shard's verdict, report and log
    rows, logs, failed_shards = {}, [], []
    for shard, tests in lists.items():
        status = Path(f"{arguments.prefix}-{shard}.status")
        report = Path(f"{arguments.prefix}-{shard}.md")
        log = Path(f"{arguments.prefix}-{shard}.log")
        if not (status.exists() and report.exists() and log.exists()):
            problems.append(f"shard {shard} left no status, report or log")
            continue
        text = status.read_text().strip()
        if not text.isdigit():
            problems.append(f"shard {shard} has an unreadable status {text!r}")
        elif text != "0":
            failed_shards.append(shard)
        try:
            shard_rows = report_rows(report)
        except ValueError as problem:
            problems.append(str(problem))
            continue
        if sorted(shard_rows) != sorted(tests):
            problems.append(f"shard {shard} reports [{' '.join(sorted(shard_rows))}] against its list [{' '.join(sorted(tests))}]")
        rows.update(shard_rows)
        logs.append(f"testbench: shard {shard} of {arguments.shards}\n" + log.read_text())

    # Write the report in the suite's order, and the logs one after another
    Path(f"{arguments.prefix}.md").write_text(HEADER + "".join(rows[test] + "\n" for test in expected if test in rows))
    Path(f"{arguments.prefix}.log").write_text("".join(logs))
    results = Counter(line.split("|")[2].strip() for line in rows.values())
    print(f"{name}: {len(rows)} of {len(expected)} tests reported by {arguments.shards} shards, "
          + ", ".join(f"{count} {result}" for result, count in sorted(results.items())))

    for problem in problems:
        print(f"{name}: FAIL {problem}")
    if failed_shards:
        print(f"{name}: FAIL shards {' '.join(map(str, failed_shards))} ended with a failure or a passing known miss")
    status = 1 if problems or failed_shards else 0
    Path(f"{arguments.prefix}.status").write_text(f"{status}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
