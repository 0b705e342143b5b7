#!/usr/bin/env python3
"""Copy of a SPEF file that keeps only the named nets, such as the clock tree's."""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nets", help="file with a net name a line")
    parser.add_argument("spef")
    parser.add_argument("out")
    args = parser.parse_args()
    wanted = {plain(line.strip()) for line in open(args.nets) if line.strip()}

    names = {}
    kept = 0
    keep = True
    in_map = False
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = plain(name.strip())
            if line.startswith("*D_NET"):
                net = line.split()[1]
                keep = plain(names.get(net, net)) in wanted
                kept += keep
            if keep:
                target.write(line)
            if line.startswith("*END"):
                keep = True
    if kept != len(wanted):
        sys.exit(f"{args.spef}: {kept} of the {len(wanted)} nets found")
    print(f"{args.out}: {kept} nets")


if __name__ == "__main__":
    main()
