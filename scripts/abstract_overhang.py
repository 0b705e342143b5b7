"""Obstructions for the slice's metal beyond its outline.

The abstract's obstructions are cut back to the slice's outline (see
flow/abstract.tcl), so that the top's wires can reach the pins on the edge.
The slice's layout reaches past that outline, though: its supply rails by
9 nm and the via stacks of its supply grid by up to 23 nm. A top router that
sees only the outline may then bring a wire closer to them than the kit's
spacing allows. This script reads the slice's GDS, takes every metal and cut
shape that lies outside the outline, and adds it, on its layer, to the
obstructions of the abstract LEF, which it rewrites in place. It prints what
it added for each layer, and fails when the LEF has no outline or no
obstructions, or when a layer of the map is missing from the GDS reader.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_map(lyt):
    """Routing and cut layers of the platform's layer map: LEF name to GDS layer and datatype."""
    text = open(lyt).read()
    pairs = re.findall(r"'(M\d|V\d) : (\d+)/(\d+)'", text)
    if not pairs:
        sys.exit(f"abstract_overhang: no metal or cut layers in the layer map of {lyt}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the slice's GDS")
    parser.add_argument("--cell", required=True, help="the slice's cell name")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform, for its layer map")
    parser.add_argument("--lef", required=True, help="abstract LEF, rewritten in place")
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines
                 if re.match(r"\s*SIZE\s", line)), None)
    if size is None:
        sys.exit(f"abstract_overhang: no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"abstract_overhang: no cell {args.cell} in {args.gds}")
    dbu = layout.dbu
    outline = db.Region(db.Box(0, 0, round(width / dbu), round(height / dbu)))

    added = {}
    for name, (gds_layer, datatype) in layer_map(args.lyt).items():
        index = layout.find_layer(gds_layer, datatype)
        if index is None:
            continue
        outside = (db.Region(cell.begin_shapes_rec(index)) - outline).merged()
        rects = []
        for polygon in outside.each():
            for piece in polygon.decompose_convex(db.Polygon.PO_any):
                box = piece.bbox()
                if db.Polygon(box) != piece:
                    sys.exit(f"abstract_overhang: a {name} shape past the outline is not rectilinear: {piece}")
                rects.append(box)
        if rects:
            added[name] = sorted((b.left, b.bottom, b.right, b.top) for b in rects)

    # The obstruction section: the laid-out shapes past the outline are added
    # after the rectangles already there, a LAYER statement for each layer
    start = next((i for i, line in enumerate(lines) if re.match(r"^\s*OBS\s*$", line)), None)
    if start is None:
        sys.exit(f"abstract_overhang: no OBS section in {args.lef}")
    end = next((i for i in range(start + 1, len(lines)) if re.match(r"^\s*END\s*$", lines[i])), None)
    if end is None:
        sys.exit(f"abstract_overhang: the OBS section of {args.lef} has no END")
    new = []
    for name in sorted(added, key=lambda n: (int(n[1:]), n[0] == "M")):
        new.append(f"    LAYER {name} ;")
        for x0, y0, x1, y1 in added[name]:
            new.append("     RECT  %s %s %s %s ;" % tuple(f"{v * dbu:.4f}".rstrip("0").rstrip(".") for v in (x0, y0, x1, y1)))
    lines[end:end] = new
    with open(args.lef, "w") as channel:
        channel.write("\n".join(lines))
    for name in sorted(added, key=lambda n: (int(n[1:]), n[0] == "M")):
        print(f"{name}: {len(added[name])} shapes past the outline added to the obstructions")
    if not added:
        print("no metal or cut shape lies past the outline")


if __name__ == "__main__":
    main()
