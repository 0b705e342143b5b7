#!/usr/bin/env python3
"""Power of a sign-off run by group, and its leakage by threshold voltage."""

import argparse
import collections
import json
import re
import shlex
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001
GROUPS = ["slices", "memories", "clock tree", "registers", "hold buffers",
          "other logic", "fill and tap"]
THRESHOLDS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


class Failure(Exception):
    pass


def threshold(cell):
    for suffix, name in THRESHOLDS.items():
        if cell.endswith(suffix):
            return name
    return None


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError(f"{len(fields)} fields, not {len(header)}")
                instance, cell, *watts = (fields[i] for i in index)
                watts = [float(value) for value in watts]
                if not instance or not cell:
                    raise ValueError("empty name")
                if abs(sum(watts[:3]) - watts[3]) > 1e-6 * abs(watts[3]) + 1e-15:
                    raise ValueError("internal, switching and leakage do not add up to the total")
            except ValueError as error:
                raise Failure(f"{path}:{number}: cannot parse ({error}): {line.rstrip()[:120]}")
            rows.append((instance, cell, *watts))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    cells, pins = {}, {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for chunk in body.split(";"):
        found = statement.match(chunk)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        instance = found.group(2).lstrip("\\")
        cells[instance] = found.group(1)
        pins[instance] = {}
        for pin, net in connection.findall(found.group(3)):
            net = net.strip()
            if net and not net.startswith("{"):
                pins[instance][pin] = net.lstrip("\\")
    return cells, pins


def clock_pins(run):
    found = {}
    for lib in sorted((run / "power").glob("macro*.lib")):
        text = lib.read_text()
        for cell_match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)', text):
            found.setdefault(cell_match.group(1), set())
        # Pin groups are flat in these abstracts, so the nearest cell above a clock pin owns it.
        for pin_match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?clock\s*:\s*true', text):
            owner = re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)', text[:pin_match.start()])[-1]
            found[owner].add(pin_match.group(1))
    return found


def trace_clock_tree(cells, pins, macro_clocks):
    drivers = {}
    for instance, connected in pins.items():
        if threshold(cells[instance]):
            for pin, net in connected.items():
                if pin in OUTPUT_PINS:
                    drivers[net] = instance

    # walk back from every clock pin through buffers, inverters and gates
    tree, stops = set(), {}
    pending = []
    for instance, connected in pins.items():
        clocks = {"CLK"} if threshold(cells[instance]) else macro_clocks.get(cells[instance], set())
        pending += [connected[pin] for pin in clocks if pin in connected]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or driver in tree:
            continue
        cell = cells[driver]
        if cell.startswith(("BUF", "INV", "HB")):
            tree.add(driver)
            pending.append(pins[driver].get("A"))
        elif cell.startswith("ICG"):
            tree.add(driver)
            pending.append(pins[driver].get("CLK"))
        else:
            stops[driver] = cell
    return tree, stops


def config_figures(config, run, blocks):
    macro_mw, block_reports = {}, {}
    if config:
        def load(path):
            data = tomllib.loads(Path(path).read_text())
            for included in data.get("include", []):
                load(included)
            macro_mw.update(data.get("power", {}).get("macro_mw", {}))
            return data
        data = load(config)
        for macro in data.get("macro", []):
            if "report" in macro:
                # A block's report sits in the run folder next to this one, wherever the build was.
                block_reports[macro["name"]] = run.parent / Path(macro["report"]).parent.name / "report.json"
    for entry in blocks:
        name, _, path = entry.partition("=")
        block_reports[name] = Path(path)
    block_mw = {}
    for name, path in block_reports.items():
        if not path.is_file():
            raise Failure(f"no report {path} for {name}")
        block_mw[name] = (json.loads(path.read_text())["figures"], path)
    return macro_mw, block_mw


def classify(rows, cells, pins, tree, macro_mw, block_mw):
    notes = []
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    leakage = {name: 0.0 for name in ["LVT", "RVT", "SLVT", "memories", "slices"]}
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    named_clock = set()
    hold_masters = collections.Counter()
    for instance, cell, internal, switching, leak, total in rows:
        given = 0.0
        vt = threshold(cell)
        if cell in block_mw:
            group = "slices"
            given = block_mw[cell][0]["power_mw"] * 1e-3
            leakage["slices"] += block_mw[cell][0]["leakage_power_mw"] * 1e-3
        elif vt is None:
            group = "memories"
            if cell not in macro_mw:
                notes.append(f"{instance} ({cell}) has no power.macro_mw")
            given = macro_mw.get(cell, 0.0) * 1e-3
            leakage["memories"] += leak
        elif cell.startswith(PHYSICAL):
            group = "fill and tap"
        else:
            if instance.startswith("clkbuf_") or instance.startswith("clkload") or cell.startswith("ICG"):
                named_clock.add(instance)
            if instance in tree:
                group = "clock tree"
            elif "CLK" in pins.get(instance, {}):
                group = "registers"
            elif instance.startswith("hold"):
                group = "hold buffers"
                hold_masters[re.sub(r"_ASAP7_75t_\w+$", "", cell)] += 1
            else:
                group = "other logic"
            counts[vt] += 1
            if instance not in cells:
                raise Failure(f"{instance} is in the power report but not in the netlist")
        if vt:
            leakage[vt] += leak
        row = sums[group]
        row[0] += 1
        for column, value in enumerate((internal, switching, leak, given, total + given), start=1):
            row[column] += value
    if hold_masters:
        notes.append("hold cells: " + ", ".join(f"{count} {name}" for name, count in sorted(hold_masters.items())))
    for instance in sorted(named_clock - tree):
        notes.append(f"{instance} is named as a clock cell but drives no clock pin")
    for instance in sorted(tree - named_clock):
        notes.append(f"{instance} ({cells[instance]}) drives clock pins but is not named as a clock cell")
    return sums, leakage, counts, notes


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), 1e-12)


def mw(value):
    return f"{value * 1e3:.3f}"


def tables(sums, leakage, counts):
    total = sum(row[5] for row in sums.values())
    group_rows = [["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                   "Given (mW)", "Total (mW)", "Share"]]
    for group in GROUPS:
        row = sums[group]
        if row[0]:
            group_rows.append([group, str(row[0]), *map(mw, row[1:6]), f"{100 * row[5] / total:.1f} %"])
    group_rows.append(["sum", str(sum(r[0] for r in sums.values())),
                       *(mw(sum(r[i] for r in sums.values())) for i in range(1, 6)), "100.0 %"])

    cells = sum(counts.values())
    leak_total = sum(value for name, value in leakage.items() if name != "slices")
    leak_rows = [["Leakage", "Cells", "Leakage (mW)", "Share"]]
    for name in ["LVT", "RVT", "SLVT", "memories"]:
        count = str(counts[name]) if name in counts else str(sums[name][0])
        leak_rows.append([name, count, mw(leakage[name]), f"{100 * leakage[name] / leak_total:.1f} %"])
    leak_rows.append(["sum", "", mw(leak_total), "100.0 %"])
    if sums["slices"][0]:
        leak_rows.append(["slices, own runs", str(sums["slices"][0]), mw(leakage["slices"]), "not in sum"])
    slvt = f"{100 * counts['SLVT'] / cells:.1f} % of {cells}" if cells else "no cells"
    return group_rows, leak_rows, slvt, total, leak_total


def plain(rows, sum_row):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    lines = []
    for number, row in enumerate(rows):
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
        if number in (0, sum_row - 1):
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def list_table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {text}" if text else "     -" for text in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder of one level")
    parser.add_argument("--config", help="the level's sign-off TOML, for power.macro_mw and the blocks' runs")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="report.json of a hardened block's own run")
    parser.add_argument("--rst", action="store_true", help="write reStructuredText list-tables")
    args = parser.parse_args()

    try:
        report = json.loads((args.run / "report.json").read_text())["figures"]
        rows = read_instances(args.run / "power" / "instances.tsv")
        cells, pins = read_netlist(args.run / "layout" / "final.v")
        tree, stops = trace_clock_tree(cells, pins, clock_pins(args.run))
        macro_mw, block_mw = config_figures(args.config, args.run, args.block)
        sums, leakage, counts, notes = classify(rows, cells, pins, tree, macro_mw, block_mw)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    group_rows, leak_rows, slvt, total, leak_total = tables(sums, leakage, counts)
    for instance, cell in sorted(stops.items()):
        notes.append(f"the clock trace stops at {instance} ({cell})")
    for cell, (figures, path) in block_mw.items():
        notes.append(f"each {cell} counts with the {figures['power_mw']:.3f} mW of {path}")
    checks = [
        ("total", total * 1e3, report["power_mw"]),
        ("leakage", leak_total * 1e3, report["leakage_power_mw"]),
    ]
    unannotated = args.run / "power" / "unannotated.txt"
    if unannotated.is_file():
        pins_left = sum(1 for line in unannotated.open() if line.strip())
        notes.append(f"{pins_left} pins in power/unannotated.txt")

    title = args.run.resolve().name
    if args.rst:
        command = " ".join(shlex.quote(arg) for arg in ["scripts/power_groups.py", *sys.argv[1:]])
        print(f"Generated by ``{command}``.\n")
        print(list_table(f"Power of {title} by group", group_rows) + "\n")
        print(list_table(f"Leakage of {title} by threshold voltage", leak_rows) + "\n")
        print(f"Given power is power.macro_mw for memories and the block's own run for slices. "
              f"SLVT cells: {slvt} standard cells (fill and tap left out).")
    else:
        print(f"{title}: power by group\n")
        print(plain(group_rows, len(group_rows) - 1) + "\n")
        print(f"{title}: leakage by threshold voltage\n")
        print(plain(leak_rows, [row[0] for row in leak_rows].index("sum")) + "\n")
        print("Given: power.macro_mw for memories, the block's own run for slices")
        print(f"SLVT cells: {slvt} standard cells (fill and tap left out)")
    failed = False
    for label, found, reference in checks:
        good = close(found, reference)
        failed |= not good
        print(f"check {label}: groups {found:.4f} mW, report {reference:.4f} mW, "
              f"{'pass' if good else 'FAIL'}", file=sys.stderr)
    print(f"note: report clock {report['clock_power_mw']:.4f} mW, sequential "
          f"{report['sequential_power_mw']:.4f} mW, combinational {report['combinational_power_mw']:.4f} mW, "
          f"macro {report['macro_power_mw']:.4f} mW", file=sys.stderr)
    for note in notes:
        print(f"note: {note}", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
