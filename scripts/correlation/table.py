#!/usr/bin/env python3
"""Setup slack of the grade's slice from global route to sign-off, and the steps between."""
import argparse
import csv
import sys
from pathlib import Path

# Each step swaps one thing on the way from the flow's estimate to sign-off's
# timer. The first two run in the route stage's own session, the rest on the
# final database.
STEPS = [
    ("clock tree, estimate to flow extraction", "route/global_route", "route/global_route_flow_clock"),
    ("other nets, estimate to flow extraction", "route/global_route_flow_clock", "route/global_route_flow"),
    ("route session to final database", "route/global_route_flow", "after_route"),
    ("clock tree, flow to sign-off extraction", "after_route", "signoff_clock"),
    ("other nets, flow to sign-off extraction", "signoff_clock", "signoff_spef"),
    ("sign-off's Liberty files", "signoff_spef", "signoff_libs"),
    ("sign-off's settings and reading order", "signoff_libs", "signoff_settings"),
    ("joint-input model off", "signoff_settings", "joint_inputs_off"),
    ("rest, between the two timers", "joint_inputs_off", "signoff"),
]
CHAIN = [STEPS[0][1]] + [step[2] for step in STEPS]
STATES = ["route/global_route", "after_route", "signoff"]
HEADS = ["global route", "after route", "sign-off"]


def pick(tsv, count):
    slacks = []
    with open(tsv) as facts:
        for row in csv.reader(facts, delimiter="\t"):
            if row[:2] == ["slack", "max"] and row[2].endswith("setup"):
                slacks.append((float(row[4]), row[5]))
    for _, name in sorted(slacks)[:count]:
        print(name)


def read_state(path):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["endpoint"] == "worst":
                continue
            rows[row["endpoint"]] = {key: float(row[key]) for key in
                                     ("slack", "arrival", "launch", "capture", "crpr", "setup")}
    return rows


def read_signoff(path):
    rows = {}
    with open(path) as facts:
        for row in csv.reader(facts, delimiter="\t"):
            if row[:2] == ["slack", "max"]:
                rows[row[5]] = {"slack": float(row[4]) * 1000}
    return rows


def mean(values):
    return sum(values) / len(values)


def row(cells):
    return "| " + " | ".join(cells) + " |"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pick", metavar="TSV", help="print the worst setup endpoints of a sign-off facts file")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--build", default="build/correlation", help="folder of the sessions' tables")
    parser.add_argument("--signoff", help="sign-off's facts file (sta.tsv) of func mode at SS")
    args = parser.parse_args()
    if args.pick:
        pick(args.pick, args.count)
        return 0
    if not args.signoff:
        parser.error("--signoff is needed for the table")

    build = Path(args.build)
    endpoints = [line.strip() for line in open(build / "endpoints.txt") if line.strip()]
    states = {name: read_state(build / f"{name}.tsv") for name in CHAIN if name != "signoff"}
    states["signoff"] = read_signoff(args.signoff)
    for name, rows in states.items():
        missing = [end for end in endpoints if end not in rows]
        if missing:
            sys.exit(f"{name}: no slack for {', '.join(missing)}")

    def delta(before, after, end):
        return states[after][end]["slack"] - states[before][end]["slack"]

    # The part of a step that comes through the clock: capture arrival and
    # pessimism removal less launch arrival, on each state's own worst path
    def via_clock(before, after, end):
        one, two = states[before][end], states[after][end]
        return (two["capture"] - one["capture"]) + (two["crpr"] - one["crpr"]) - (two["launch"] - one["launch"])

    # Slack in each state and each step, in ps
    print(row(["Endpoint"] + HEADS + [f"Step {index}" for index in range(1, len(STEPS) + 1)]))
    print(row(["---"] + ["---:"] * (len(HEADS) + len(STEPS))))
    for end in endpoints:
        print(row([f"`{end}`"] + [f"{states[name][end]['slack']:.2f}" for name in STATES]
                  + [f"{delta(before, after, end):+.2f}" for _, before, after in STEPS]))
    print(row(["Mean"] + [f"{mean([states[name][end]['slack'] for end in endpoints]):.2f}" for name in STATES]
              + [f"{mean([delta(before, after, end) for end in endpoints]):+.2f}" for _, before, after in STEPS]))
    print()
    print(row(["Step", "Swap", "Worst", "via clock", "via data", "Mean of 20", "via clock", "via data"]))
    print(row(["---", "---"] + ["---:"] * 6))
    worst = endpoints[0]
    timed = [name for name in CHAIN if name != "signoff"]
    for index, (label, before, after) in enumerate(STEPS, 1):
        cells = []
        for ends in ([worst], endpoints):
            cells.append(f"{mean([delta(before, after, end) for end in ends]):+.2f}")
            if after in timed:
                clock = mean([via_clock(before, after, end) for end in ends])
                cells += [f"{clock:+.2f}", f"{mean([delta(before, after, end) for end in ends]) - clock:+.2f}"]
            else:
                cells += ["", ""]
        print(row([str(index), label] + cells))
    total = [delta(STATES[0], STATES[-1], end) for end in endpoints]
    print(row(["", "global route to sign-off", f"{total[0]:+.2f}", "", "", f"{mean(total):+.2f}", "", ""]))
    print()
    print(row(["State", "Launch (ps)", "Capture (ps)", "CRPR (ps)", "Data path (ps)", "Setup (ps)"]))
    print(row(["---", "---:", "---:", "---:", "---:", "---:"]))
    for name in timed:
        rows = [states[name][end] for end in endpoints]
        print(row([name, f"{mean([r['launch'] for r in rows]):.2f}", f"{mean([r['capture'] for r in rows]):.2f}",
                   f"{mean([r['crpr'] for r in rows]):.2f}", f"{mean([r['arrival'] - r['launch'] for r in rows]):.2f}",
                   f"{mean([r['setup'] for r in rows]):.2f}"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
