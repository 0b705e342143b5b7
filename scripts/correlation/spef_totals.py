#!/usr/bin/env python3
"""Net count, capacitance and resistance of SPEF files, over all nets and over the named ones."""
import argparse
import statistics


def plain(name):
    return name.replace("\\", "")


CAP_UNITS = {"PF": 1000.0, "FF": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1000.0}


# Capacitance in fF and resistance in ohm, by net, and the coupling part of
# the capacitance over all nets
def read(path):
    names, caps, ohms = {}, {}, {}
    coupling = 0.0
    section = net = None
    farads = ohm_scale = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                farads = float(line.split()[1]) * CAP_UNITS[line.split()[2].upper()]
            elif line.startswith("*R_UNIT"):
                ohm_scale = float(line.split()[1]) * RES_UNITS[line.split()[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, index, cap = line.split()[:3]
                net = plain(names.get(index, index))
                caps[net], ohms[net] = float(cap) * farads, 0.0
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
            elif section == "map" and line.startswith("*"):
                section = None
            elif section == "cap" and line[:1].isdigit() and len(line.split()) == 4:
                coupling += float(line.split()[3]) * farads
            elif section == "res" and line[:1].isdigit():
                ohms[net] += float(line.split()[3]) * ohm_scale
    return caps, ohms, coupling


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", help="file with a net name a line, such as the clock nets")
    parser.add_argument("reference", help="SPEF file that the others are compared with")
    parser.add_argument("others", nargs="*")
    args = parser.parse_args()
    subset = {plain(line.strip()) for line in open(args.nets) if line.strip()} if args.nets else set()

    reference_caps = read(args.reference)[0]
    print("| File | Nets | Capacitance (fF) | Coupling (fF) | Resistance (kohm) | Clock nets (fF) | Median net to reference |")
    print("| --- | ---: | ---: | ---: | ---: | ---: | ---: |")
    for path in [args.reference] + args.others:
        caps, ohms, coupling = read(path)
        ratios = [caps[net] / reference_caps[net] for net in caps if reference_caps.get(net, 0) > 1e-4]
        clock = sum(caps[net] for net in caps if net in subset)
        print(f"| {path} | {len(caps)} | {sum(caps.values()):.0f} | {coupling:.0f} | {sum(ohms.values()) / 1000:.0f} "
              f"| {clock:.0f} | {statistics.median(ratios):.3f} |")


if __name__ == "__main__":
    main()
