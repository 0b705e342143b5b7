#!/usr/bin/env python3
"""Feed points of the top's supply bumps, as sign-off's [power] sources.

Each rail has a bump every 50 um in both directions, the VSS array set off
from the VDD array by half a pitch. A bump is a 16 um pad over the M9 mesh
and feeds its rail at points along every M9 strap of that rail under the
pad. Pads stay on the die and clear of the keep-out in the north-east
corner: a bump whose pad would reach into it moves west until it clears.
"""

import argparse
import re
import sys
import tomllib

PITCH = 50.0
PAD = 16.0
STEP = 2.0
CLEARANCE = 1.0
FIRST = {"VDD": (12.5, 14.0), "VSS": (37.5, 39.0)}


def read_straps(path, layer):
    """M9 stripes of VDD and VSS in the DEF, as (x0, y0, x1, y1) in um."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for net in ("VDD", "VSS"):
        match = re.search(rf"\n\s*- {net} ", section)
        if not match:
            sys.exit(f"bumps: no special net {net}")
        body = section[match.start():section.index(";", match.start())]
        found = []
        for width, x0, y0, x1, y1 in re.findall(
                rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            half = float(width) / scale / 2
            x0, y0, x1, y1 = (float(v) / scale for v in (x0, y0, x1, y1))
            if x0 == x1:
                found.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
            else:
                found.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
        if not found:
            sys.exit(f"bumps: {net} has no {layer} stripes")
        straps[net] = found
    return die, straps


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bumps(die, keepout_size):
    x_end, y_end = die[2], die[3]
    keepout = (x_end - keepout_size, y_end - keepout_size, x_end, y_end)
    placed = {}
    for net, (x_first, y_first) in FIRST.items():
        centres = []
        y = y_first
        while y + PAD / 2 <= y_end:
            x = x_first
            while x + PAD / 2 <= x_end:
                pad = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
                if overlaps(pad, keepout):
                    x = keepout[0] - CLEARANCE - PAD / 2
                centres.append((x, y))
                x += PITCH
            y += PITCH
        placed[net] = centres
    return placed, keepout


def feed_points(centre, straps, keepout):
    x, y = centre
    pad = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
    points = []
    for strap in straps:
        middle = (strap[0] + strap[2]) / 2
        if not pad[0] <= middle <= pad[2]:
            continue
        along = pad[1] + STEP / 2
        while along < pad[3]:
            inside = strap[1] <= along <= strap[3]
            if inside and not (keepout[0] <= middle <= keepout[2] and keepout[1] <= along <= keepout[3]):
                points.append((round(middle, 3), round(along, 3)))
            along += STEP
    return points


def check(path, placed, straps, keepout, layer):
    """The configuration's sources must be exactly the points of this layout."""
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    failures = 0
    for net in ("VDD", "VSS"):
        expected = [[layer, x, y] for centre in placed[net] for x, y in feed_points(centre, straps[net], keepout)]
        given = sources.get(net)
        if given is None:
            print(f"FAIL {path} has no sources.{net}")
            failures += 1
            continue
        missing = [point for point in expected if point not in given]
        extra = [point for point in given if point not in expected]
        for point in missing[:5]:
            print(f"FAIL {net} feed point {point} of the layout is not a source")
        for point in extra[:5]:
            print(f"FAIL {net} source {point} is no feed point of the layout")
        if missing or extra:
            failures += 1
        print(f"{net}: {len(expected)} feed points, {len(given)} sources, {len(missing)} missing, {len(extra)} extra")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--keepout", type=float, required=True, help="side of the north-east keep-out, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--check", metavar="TOML",
                        help="compare with the [power] sources of this sign-off configuration instead")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    placed, keepout = bumps(die, args.keepout)
    if args.check:
        sys.exit(check(args.check, placed, straps, keepout, args.layer))
    print("# Feed points of the supply bumps, from flow/qpc_top/bumps.py")
    for net in ("VDD", "VSS"):
        rows = []
        for centre in placed[net]:
            points = feed_points(centre, straps[net], keepout)
            if not points:
                sys.exit(f"bumps: the {net} bump at {centre} lies over no {net} strap")
            rows.append(", ".join(f'["{args.layer}", {x}, {y}]' for x, y in points))
        print(f"# {net}: {len(placed[net])} bumps, {sum(row.count('[') for row in rows)} points")
        print(f"sources.{net} = [")
        for row in rows:
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
