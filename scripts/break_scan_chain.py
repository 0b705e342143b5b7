"""Copy of a netlist with one scan chain cut: the scan input of one flop in
the middle of the netlist is tied low, as an open on the chain would leave it."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    flops = [match for match in re.finditer(r"\bSDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S)]
    if not flops:
        sys.exit(f"break_scan_chain: no scan flop in {source}")
    flop = flops[len(flops) // 2]
    body = flop.group(2)
    cut, count = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", ".SI(1'b0)", body)
    if count != 1:
        sys.exit(f"break_scan_chain: {flop.group(1)} has {count} SI connections")
    open(target, "w").write(text[:flop.start(2)] + cut + text[flop.end(2):])
    print(f"break_scan_chain: SI of {flop.group(1)} tied low")


if __name__ == "__main__":
    main()
