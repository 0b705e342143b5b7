"""Copy of a final netlist for the equivalence check with the RTL, and the
summary of the check's report."""

import argparse
import json
import re
import sys

MODULE = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
STOPS = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|qpc_)")
SWAPS = {"XOR2": "XNOR2", "XNOR2": "XOR2"}


def nets(connection):
    if connection.startswith("{"):
        return [net.strip() for net in connection[1:-1].split(",") if net.strip()]
    return [connection] if connection else []


def remove_ports(text, names):
    """Outputs that the RTL lacks become wires of the netlist."""
    header = MODULE.search(text)
    ports = [port.strip() for port in header.group(2).split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) != len(ports) - len(names):
        sys.exit(f"not every port of {' '.join(names)} is in module {header.group(1)}")
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {name}")
    return text


def damage(text, register):
    """Swap the XOR or XNOR nearest to the D pin of a register for its complement."""
    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin.group(1): nets(pin.group(2)) for pin in PIN.finditer(body)}
        instances[name] = (cell, match.start(1), pins)
        for pin, connected in pins.items():
            if pin in OUTPUT_PINS:
                for net in connected:
                    drivers[net] = name

    flops = [name for name, (cell, _, pins) in instances.items()
             if name.lstrip("\\").startswith(register + "$") and "D" in pins]
    if len(flops) != 1:
        sys.exit(f"{len(flops)} flops named {register} in the netlist")

    seen = set()
    layer = list(instances[flops[0]][2]["D"])
    depth = 0
    while layer:
        depth += 1
        gates = sorted({drivers[net] for net in layer if net in drivers} - seen)
        seen.update(gates)
        for name in gates:
            cell, start, _ = instances[name]
            kind = cell.split("x")[0]
            if kind in SWAPS:
                swapped = SWAPS[kind] + cell[len(kind):]
                print(f"{name}: {cell} swapped for {swapped}, {depth} gates before {flops[0]}")
                return text[:start] + swapped + text[start + len(cell):]
        layer = [net for name in gates if not STOPS.match(instances[name][0])
                 for pin, connected in instances[name][2].items() if pin not in OUTPUT_PINS for net in connected]
    sys.exit(f"no XOR or XNOR in the cone of {flops[0]}")


def copy(args):
    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = remove_ports(text, args.remove_port)
    if args.damage:
        text = damage(text, args.damage)
    for old, new in args.rename:
        text, count = re.subn(r"(^\s*[A-Za-z_]\w*\s+\\)" + re.escape(old), lambda match: match.group(1) + new, text, flags=re.M)
        if count == 0:
            sys.exit(f"no instance name starts with {old}")
    with open(args.out, "w") as target:
        target.write(text)


def summary(args):
    """One line of figures. Fails unless every compare point was proved."""
    try:
        with open(args.report) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit(f"{args.name}: no report of the check ({error})")

    points = report["designs"][0]["compare_points"]
    comparison = report.get("comparison") or {}
    compared = comparison.get("compare_points_compared", 0)
    left = points["collected"] - compared
    for design in report["designs"]:
        design_points = design["compare_points"]
        left += design_points["open"] + design_points["broken"] + design_points["one_sided"]
        left += sum(design_points["skipped"].values())
    proved = compared if report["verdict"] == "EQUIVALENT" and report["exit_code"] == 0 else 0
    print(f"{args.name}: {report['verdict']} (exit {report['exit_code']}), {proved} of {points['collected']} "
          f"compare points proved, {left} open, skipped or one-sided, "
          f"{report['resources']['wall_s']:.1f} s wall, {report['resources']['cpu_s']:.1f} s CPU")
    for difference in comparison.get("differences") or []:
        print(f"  differs: {difference.get('golden')} against {difference.get('candidate')}, "
              f"after {difference.get('frames')} frames")
    for reason in report["reasons"]:
        print(f"  {reason['code']}: {reason['detail']}")
    if not proved or left:
        sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
copy_parser = commands.add_parser("copy")
copy_parser.add_argument("netlist")
copy_parser.add_argument("out")
copy_parser.add_argument("--remove-port", nargs="*", default=[])
copy_parser.add_argument("--damage", metavar="REGISTER")
# A register that the RTL renamed keeps its old instance names in a routed
# database, and the check pairs registers by name
copy_parser.add_argument("--rename", nargs=2, action="append", default=[], metavar=("OLD", "NEW"))
copy_parser.set_defaults(run=copy)
summary_parser = commands.add_parser("summary")
summary_parser.add_argument("report")
summary_parser.add_argument("--name", default="equivalence")
summary_parser.set_defaults(run=summary)
args = parser.parse_args()
args.run(args)
