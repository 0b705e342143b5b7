#!/usr/bin/env python3
"""Hold buffers by class of the endpoint that they serve, from the lists of
scripts/hold/hold_classes.tcl (one per repair stage)."""
import argparse
import re
import statistics
import sys

MEMORY_PINS = {"wd_in": "write data", "w_mask_in": "write mask", "addr_in": "address",
               "we_in": "write enable", "ce_in": "chip enable"}
INTERFACES = [
    (r"^op_(data|valid)", "descriptors"), (r"^op_credit", "descriptor credits"),
    (r"^evt_(data|valid)", "events"), (r"^evt_credit", "event credits"),
    (r"^evt_t", "event stream"), (r"^(rst_n|ring_rst_n)$", "resets"),
    (r"^ring_(in|out)_", "register ring"), (r"^pkt_", "packet stream"), (r"^cpl_", "completions"),
    (r"^scan_(in|out)", "scan ports"),
]
CLASSES = ["memory input pins", "input-port registers", "scan shift paths",
           "functional register to register", "output ports", "rest"]


def interface(port):
    for pattern, name in INTERFACES:
        if re.match(pattern, port):
            return name
    raise SystemExit(f"no interface for port {port}")


def classify(endpoint, start):
    """Class and group of one endpoint, from its pin and its path's start."""
    if endpoint == "none":
        return "rest", "no timed path"
    if "/" not in endpoint:
        return "output ports", interface(endpoint)
    pin = re.sub(r"\[.*$", "", endpoint.rsplit("/", 1)[1])
    start_is_port = "/" not in start
    if pin in MEMORY_PINS:
        return "memory input pins", MEMORY_PINS[pin]
    if pin == "SI":
        return "scan shift paths", "from scan_in port" if start_is_port else "flop to flop"
    if start_is_port:
        return "input-port registers", interface(start)
    if pin == "D":
        return "functional register to register", "data"
    return "rest", f"pin {pin}"


def read(path):
    rows = []
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header[:5] != ["buffer", "endpoint", "start", "slack_ff_ps", "slack_ss_ps"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in (6, 7):
                raise SystemExit(f"{path}:{number}: cannot parse {line!r}")
            buffer, endpoint, start, slack_ff = fields[:4]
            slack = None if slack_ff == "NA" else float(slack_ff)
            rows.append((buffer, endpoint, start, slack))
    if not rows:
        raise SystemExit(f"{path}: no buffers")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="STAGE=FILE.tsv, in stage order")
    parser.add_argument("--title", default="Hold buffers")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText list-table")
    parser.add_argument("--margin", type=float, default=10.0, help="the repair's hold margin, ps")
    args = parser.parse_args()

    stages = []
    for item in args.stages:
        name, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"give STAGE=FILE, not {item}")
        stages.append((name, read(path)))

    # Counts by class and group, slack of the endpoints served
    table = {}
    for stage, rows in stages:
        for buffer, endpoint, start, slack in rows:
            key = classify(endpoint, start)
            entry = table.setdefault(key, {"count": {s: 0 for s, _ in stages}, "endpoints": {}, "margin_only": 0})
            entry["count"][stage] += 1
            if slack is not None:
                entry["endpoints"][(stage, endpoint)] = slack
                if slack >= 0:
                    entry["margin_only"] += 1

    order = sorted(table, key=lambda key: (CLASSES.index(key[0]), -sum(table[key]["count"].values())))
    header = ["Class", "Group"] + [f"Buffers, {s}" for s, _ in stages] + \
        ["Endpoints", "Worst slack before (ps)", "Median (ps)", f"Buffers on endpoints within the {args.margin:g} ps margin"]
    lines = []
    totals = {s: 0 for s, _ in stages}
    for key in order:
        entry = table[key]
        slacks = list(entry["endpoints"].values())
        worst = f"{min(slacks):.1f}" if slacks else "n/a"
        median = f"{statistics.median(slacks):.1f}" if slacks else "n/a"
        for s in totals:
            totals[s] += entry["count"][s]
        lines.append([key[0], key[1]] + [str(entry["count"][s]) for s, _ in stages] +
                     [str(len(slacks)), worst, median, str(entry["margin_only"])])
    lines.append(["All", ""] + [str(totals[s]) for s, _ in stages] + ["", "", "", ""])

    if args.rst:
        print(f".. list-table:: {args.title}")
        print("   :header-rows: 1\n")
        for row in [header] + lines:
            print("   * - " + (row[0] or " "))
            for cell in row[1:]:
                print("     - " + (cell or " "))
    else:
        widths = [max(len(row[i]) for row in [header] + lines) for i in range(len(header))]
        print(args.title)
        for row in [header] + lines:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
