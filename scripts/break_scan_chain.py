"""Copy of a netlist with scan faults put in, for the self-tests of the scan
shift benches. A cut ties the scan input of one flop low, as an open on the
chain would leave it."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class Netlist:
    def __init__(self, text):
        self.instances = {}
        self.order = []
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin in PIN.finditer(body):
                start = match.start(3) + pin.start(2)
                pins[pin.group(1)] = (pin.group(2), start, start + len(pin.group(2)))
            self.instances[name] = {"cell": cell, "cell_span": match.span(1), "pins": pins}
            self.order.append(name)
            for pin, (net, _, _) in pins.items():
                for bit, single in enumerate(bits(net)):
                    key = pin if not net.startswith("{") else f"{pin}[{bit}]"
                    self.loads.setdefault(single, []).append((name, key))

    def through_buffers(self, net):
        """Instances whose scan input a net reaches through buffers and inverters."""
        reached = []
        for name, pin in self.loads.get(net, []):
            cell = self.instances[name]["cell"]
            if re.match(r"(BUF|HB|INV)", cell) and pin == "A":
                reached += self.through_buffers(self.instances[name]["pins"]["Y"][0])
            elif pin == "SI" or pin.startswith("scan_in["):
                reached.append(name)
        return reached

    def chain(self, index):
        """Scan flops of a chain in shift order, from the port scan_in[index]."""
        flops = []
        net = f"scan_in[{index}]"
        while True:
            reached = list(dict.fromkeys(self.through_buffers(net)))
            if not reached:
                return flops
            if len(reached) != 1:
                sys.exit(f"break_scan_chain: {net} reaches {len(reached)} scan inputs")
            name = reached[0]
            if not self.instances[name]["cell"].startswith("SDFH"):
                sys.exit(f"break_scan_chain: chain {index} leaves the netlist at {name}")
            flops.append(name)
            net = self.instances[name]["pins"]["QN"][0]


def bits(net):
    """Nets of a connection, bit 0 first."""
    if net.startswith("{"):
        return [part.strip() for part in reversed(net[1:-1].split(","))]
    return [net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--chain", type=int,
                        help="cut the flop halfway along the chain from scan_in[CHAIN], in place of the middle flop of the file")
    parser.add_argument("--module", help="new name of the module, so the copy can sit beside the original")
    parser.add_argument("--instance", action="append", default=[], metavar="NAME=MODULE",
                        help="make an instance one of another module")
    parser.add_argument("--swap", action="append", default=[], metavar="FIRST:SECOND:BIT",
                        help="swap bit BIT of scan_in and of scan_out between two instances")
    args = parser.parse_args()

    text = open(args.source).read()
    netlist = Netlist(text)
    edits = []

    # Open chain: one scan input tied low
    flops = [name for name in netlist.order if netlist.instances[name]["cell"].startswith("SDFH")]
    if not flops:
        sys.exit(f"break_scan_chain: no scan flop in {args.source}")
    if args.chain is None:
        flop = flops[len(flops) // 2]
        where = "the middle of the file"
    else:
        chain = netlist.chain(args.chain)
        if not chain:
            sys.exit(f"break_scan_chain: scan_in[{args.chain}] reaches no scan flop")
        flop = chain[len(chain) // 2]
        where = f"flop {len(chain) // 2 + 1} of {len(chain)} on chain {args.chain}"
    pins = netlist.instances[flop]["pins"]
    if "SI" not in pins:
        sys.exit(f"break_scan_chain: {flop} has no SI connection")
    _, start, end = pins["SI"]
    edits.append((start, end, "1'b0"))
    print(f"break_scan_chain: SI of {flop} tied low, {where}")

    if args.module:
        declared = list(re.finditer(r"^module\s+(\w+)", text, re.M))
        if len(declared) != 1:
            sys.exit(f"break_scan_chain: {len(declared)} modules in {args.source}")
        edits.append((*declared[0].span(1), args.module))
        print(f"break_scan_chain: module {declared[0].group(1)} renamed {args.module}")

    for change in args.instance:
        name, module = change.split("=")
        if name not in netlist.instances:
            sys.exit(f"break_scan_chain: no instance {name}")
        edits.append((*netlist.instances[name]["cell_span"], module))
        print(f"break_scan_chain: {name} made a {module}")

    # Crossed wiring: each chain still shifts, but through the other instance
    for swap in args.swap:
        first, second, bit = swap.split(":")
        for port in ("scan_in", "scan_out"):
            connections = []
            for name in (first, second):
                if name not in netlist.instances or port not in netlist.instances[name]["pins"]:
                    sys.exit(f"break_scan_chain: no {port} on {name}")
                connections.append(netlist.instances[name]["pins"][port])
            nets = [bits(net) for net, _, _ in connections]
            nets[0][int(bit)], nets[1][int(bit)] = nets[1][int(bit)], nets[0][int(bit)]
            for (_, start, end), swapped in zip(connections, nets):
                edits.append((start, end, "{" + ", ".join(reversed(swapped)) + "}"))
        print(f"break_scan_chain: bit {bit} of scan_in and scan_out swapped between {first} and {second}")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
