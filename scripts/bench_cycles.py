#!/usr/bin/env python3
"""Cycles that each bench run used against its case's watchdog, as an RST table."""
import argparse
import pathlib
import re
import sys

RUN_LINE = re.compile(r"^run (\S+): \d+ packets, \d+ records checked, (\d+) cycles$", re.M)
RING_NOTE = re.compile(r"^\[cycle (\d+)\] a ring read of the top takes (\d+) clk cycles$", re.M)
WATCHDOG = re.compile(r"^\s*watchdog_cycles = (\d+);", re.M)
NEAR = 0.85


def case_limits(cases):
    limits = {}
    for path in sorted(pathlib.Path(cases).glob("*.svh")):
        found = WATCHDOG.findall(path.read_text())
        if found:
            limits[path.stem] = int(found[-1])
    return limits


def resets_limit(log):
    # The case sets its last watchdog at the sweep's start, from the ring read's length
    note = RING_NOTE.search(log)
    if not note:
        return None
    start, ring_read = int(note.group(1)), int(note.group(2))
    return start + 2 * (ring_read + 3) * (4 * ring_read + 500)


def read_runs(folder):
    runs = {}
    logs = sorted(pathlib.Path(folder).glob("run.test=*.log"))
    if not logs:
        sys.exit(f"no bench run logs in {folder}")
    for path in logs:
        text = path.read_text(errors="replace")
        name = path.name[len("run.test="):-len(".log")]
        match = RUN_LINE.search(text)
        passed = "BENCH PASS" in text
        runs[name] = (int(match.group(2)) if match else None, passed, text)
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="folder of the cases (*.svh)")
    parser.add_argument("--title", help="title of the table")
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off bench group")
    args = parser.parse_args()
    limits = case_limits(args.cases)
    columns = []
    for item in args.runs:
        label, _, folder = item.partition("=")
        columns.append((label, read_runs(folder)))
    names = sorted(set().union(*(runs.keys() for _, runs in columns)))

    near = []
    print(".. list-table::" + (f" {args.title}" if args.title else ""))
    print("   :header-rows: 1\n")
    print("   * - Run")
    for label, _ in columns:
        print(f"     - {label}: cycles of limit")
    for name in names:
        case = name.split(",")[0]
        print(f"   * - ``{name}``")
        for label, runs in columns:
            if name not in runs:
                print("     - not run")
                continue
            used, passed, text = runs[name]
            if case == "resets":
                limit = resets_limit(text)
            else:
                limit = limits.get(case)
            if used is None or limit is None:
                print("     - no cycle count" if used is None else f"     - {used:,} of unknown")
                if used is None:
                    near.append((name, label, "no cycle count"))
                continue
            share = used / limit
            print(f"     - {used:,} of {limit:,} ({100 * share:.1f}%){'' if passed else ', failed'}")
            if share > NEAR:
                near.append((name, label, f"{100 * share:.1f}% of its limit"))
    print()
    for name, label, why in near:
        print(f"near or over its limit: {name} at {label}: {why}")
    return 1 if any(why == "no cycle count" for _, _, why in near) else 0


if __name__ == "__main__":
    sys.exit(main())
