#!/usr/bin/env python3
"""Holds both levels' layouts to the targets that sign-off does not measure.

We check the SLVT share of each level, the slice's utilization as routed,
the gaps within the top's slice rows, the keep-out (no cell, pin, wire or
supply strap in it), the edges of every pin, both outlines' aspect ratios,
and each level's cells as placed against the plan. The floorplan check
supplies the readers and the checks that it already makes. Every failure is
printed, and any failure gives exit code 1.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402


def std_cells(design, views):
    """Standard cells of a DEF: no taps, fill, end caps or blocks."""
    cells = {}
    for name, component in design["components"].items():
        view = views.get(component["master"])
        if view is None:
            raise ValueError(f"no LEF view of {component['master']}")
        kind = view["class"]
        if kind.startswith("BLOCK") or kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") \
                or kind.startswith("ENDCAP") or kind.startswith("CORE ENDCAP"):
            continue
        if component["master"].startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        cells[name] = component["master"]
    return cells


def check_slvt(check, level, design, views, limit):
    cells = std_cells(design, views)
    slvt = sum(1 for master in cells.values() if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 0.0
    check.note(f"{level}: SLVT on {slvt} of {len(cells)} cells, {100 * share:.1f}% (at most {100 * limit:.0f}%)")
    if not cells:
        check.fail(f"{level}: no standard cells found")
    elif share > limit:
        check.fail(f"{level}: SLVT on {100 * share:.1f}% of cells, over {100 * limit:.0f}%")


def check_plan(check, level, design, views, plan, tolerance):
    count = len(std_cells(design, views))
    off = count / plan - 1
    check.note(f"{level}: {count} cells as placed, plan {plan} ({100 * off:+.1f}%)")
    if abs(off) > tolerance:
        check.fail(f"{level}: {count} cells as placed, {100 * off:+.1f}% from the plan of {plan}, "
                   f"beyond {100 * tolerance:.0f}%")


def check_gaps(check, top, settings, width, limit):
    """Gaps between neighbouring slices of a row, held to the limit without slack."""
    y1 = top["die"][3]
    rows = {}
    for name in floorplan.tcl_words(settings["north_row"]) + floorplan.tcl_words(settings["south_row"]):
        component = top["components"].get(name)
        if component is None or component["at"] is None:
            check.fail(f"top: {name} is not placed")
            continue
        rows.setdefault(component["at"][1], []).append((component["at"][0], name))
    for row in rows.values():
        row.sort()
        for (left_x, left), (right_x, right) in zip(row, row[1:]):
            gap = right_x - left_x - width
            if gap > limit + 1e-6:
                check.fail(f"top: {gap:.3f} um between {left} and {right}, over the {limit:g} um limit")


def check_aspect(check, level, design, target, reading, tolerance):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    check.note(f"{level}: outline {width:.3f} x {height:.3f} um, width to height {ratio:.3f}, "
               f"plan {target} ({reading})")
    if abs(ratio / target - 1) > tolerance:
        check.fail(f"{level}: width to height {ratio:.3f}, not about {target} ({reading})")


def route_shapes(path):
    """Wire and via shapes of the NETS and SPECIALNETS sections: (net, layer, box) in um."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shapes = []
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        start = text.find(f"\n{section} ")
        if start < 0:
            continue
        body = text[start:text.index(f"\nEND {section}", start)]
        for net in re.finditer(r"\n\s*- (\S+)(.*?);", body, re.S):
            name = net.group(1)
            for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|\bNEW\b", net.group(2))[1:]:
                words = statement.split()
                if not words:
                    continue
                layer = words[0]
                width = float(words[1]) / scale if special and len(words) > 1 and words[1].isdigit() else 0.0
                points = []
                last = None
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                    x = last[0] if match.group(1) == "*" else float(match.group(1)) / scale
                    y = last[1] if match.group(2) == "*" else float(match.group(2)) / scale
                    last = (x, y)
                    points.append(last)
                half = width / 2
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    shapes.append((name, layer, (min(ax, bx) - half, min(ay, by) - half,
                                                 max(ax, bx) + half, max(ay, by) + half)))
                if len(points) == 1:
                    x, y = points[0]
                    shapes.append((name, layer, (x - half, y - half, x + half, y + half)))
    return shapes


def inside(box, area):
    """A box that reaches into an area by more than a hair."""
    return box[0] < area[2] - 1e-3 and area[0] < box[2] - 1e-3 and box[1] < area[3] - 1e-3 and area[1] < box[3] - 1e-3


def check_keepout(check, top, top_def, settings):
    x0, y0, x1, y1 = top["die"]
    size = float(settings["keepout_size"])
    keepout = (x1 - size, y1 - size, x1, y1)
    for name, pin in top["pins"].items():
        for x, y in pin["at"]:
            if inside((x, y, x, y), keepout) or (keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]):
                check.fail(f"top: pin {name} lies in the keep-out")
    found = {}
    for net, layer, box in route_shapes(top_def):
        if inside(box, keepout):
            found.setdefault((net, layer), box)
    for (net, layer), box in sorted(found.items())[:20]:
        check.fail(f"top: net {net} has {layer} in the keep-out at ({box[0]:.3f}, {box[1]:.3f})")
    if len(found) > 20:
        check.fail(f"top: {len(found) - 20} more nets and layers reach into the keep-out")
    check.note(f"top: keep-out {size:g} x {size:g} um at ({keepout[0]:.3f}, {keepout[1]:.3f}), "
               f"{len(found)} wires in it")


def check_top_pins(check, top, settings):
    """Each port group of the top on its edge, within its stretch of that edge."""
    x0, y0, x1, y1 = top["die"]
    width, height = top["views"]["qpc_slice"]["size"]
    spine_bottom, spine_top = y0 + height, y1 - height
    south = sorted((top["components"][name]["at"][0] for name in floorplan.tcl_words(settings["south_row"])
                    if name in top["components"]))
    if len(south) != len(floorplan.tcl_words(settings["south_row"])):
        check.fail("top: the south row of slices was not found, so the south pin stretches are unknown")
        return
    # The south edge is free west of the south row and between its slices
    south_free = [(x0, south[0])] + [(left + width, right) for left, right in zip(south, south[1:])]
    groups = [
        ("strip_west_ports", "left", [(y0, spine_bottom)]),
        ("spine_west_ports", "left", [(spine_bottom, spine_top)]),
        ("east_ports", "right", [(spine_bottom, spine_top)]),
        ("strip_ports", "bottom", south_free),
        ("clock_ports", "bottom", south_free[1:]),
    ]
    edge_test = {"left": lambda x, y: abs(x - x0) < 0.5, "right": lambda x, y: abs(x - x1) < 0.5,
                 "bottom": lambda x, y: abs(y - y0) < 0.5}
    grouped = set()
    for setting, edge, stretches in groups:
        patterns = [re.compile(floorplan_glob(word)) for word in floorplan.tcl_words(settings[setting])]
        names = [name for name, pin in top["pins"].items()
                 if pin["use"] == "SIGNAL" and any(p.fullmatch(name) for p in patterns)]
        if not names:
            check.fail(f"top: no pin matches {setting}")
        for name in names:
            grouped.add(name)
            for x, y in top["pins"][name]["at"]:
                along = y if edge in ("left", "right") else x
                if not edge_test[edge](x, y):
                    check.fail(f"top: pin {name} is not on the {edge} edge")
                elif not any(low - 1e-3 <= along <= high + 1e-3 for low, high in stretches):
                    check.fail(f"top: pin {name} lies at {along:.3f} um on the {edge} edge, off its stretch")
    signal = [name for name, pin in top["pins"].items() if pin["use"] == "SIGNAL"]
    for name in sorted(set(signal) - grouped)[:10]:
        check.fail(f"top: pin {name} belongs to no pin group of the settings")
    check.note(f"top: {len(grouped)} of {len(signal)} signal pins checked against their edges")


def floorplan_glob(pattern):
    return re.escape(pattern).replace(r"\*", ".*")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's views and the slice's")
    parser.add_argument("--slice-def", required=True, help="the routed slice")
    parser.add_argument("--slice-placed", required=True, help="the placed slice")
    parser.add_argument("--slice-settings", required=True)
    parser.add_argument("--top-def", required=True, help="the routed top")
    parser.add_argument("--top-placed", required=True, help="the placed top")
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest share of SLVT cells")
    parser.add_argument("--slice-plan", type=int, required=True, help="planned cells of a slice as placed")
    parser.add_argument("--top-plan", type=int, required=True, help="planned cells of the top as placed")
    parser.add_argument("--plan-tolerance", type=float, default=0.10)
    parser.add_argument("--top-aspect", type=float, required=True, help="planned width to height of the top")
    parser.add_argument("--slice-aspect", type=float, required=True, help="planned height to width of the slice, read as 1:N")
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    parser.add_argument("--gap-limit", type=float, required=True, help="widest gap between slices of a row, um")
    args = parser.parse_args()

    check = floorplan.Checker()
    views, _ = floorplan.read_lefs(args.lef)
    slice_settings = floorplan.read_settings(args.slice_settings)
    top_settings = floorplan.read_settings(args.top_settings)
    for label, path in (("routed slice", args.slice_def), ("placed slice", args.slice_placed),
                        ("routed top", args.top_def), ("placed top", args.top_placed)):
        if not os.path.exists(path):
            check.fail(f"no {label}: {path}")
    if check.failures:
        for failure in check.failures:
            print(f"FAIL {failure}")
        print(f"target check: {len(check.failures)} failures")
        return 1

    routed_slice = floorplan.read_def(args.slice_def)
    routed_top = floorplan.read_def(args.top_def)
    routed_top["views"] = views

    # Vt mix, each level as routed
    check_slvt(check, "slice", routed_slice, views, args.slvt_limit)
    check_slvt(check, "top", routed_top, views, args.slvt_limit)

    # The slice's outline, its use and its pins
    floorplan.check_utilization(check, routed_slice, slice_settings, views)
    floorplan.check_pins(check, routed_slice, slice_settings)
    check_aspect(check, "slice", routed_slice, args.slice_aspect, "height to width read as 1:N", args.aspect_tolerance)

    # The top: slice rows and their gaps, the keep-out, pins and outline
    slice_view = views.get("qpc_slice")
    if slice_view is None:
        check.fail("no LEF view of qpc_slice")
    else:
        floorplan.check_top(check, routed_top, top_settings, slice_view["size"])
        check_gaps(check, routed_top, top_settings, slice_view["size"][0], args.gap_limit)
    check_keepout(check, routed_top, args.top_def, top_settings)
    check_top_pins(check, routed_top, top_settings)
    check_aspect(check, "top", routed_top, args.top_aspect, "width to height", args.aspect_tolerance)

    # Cells as placed against the plan
    check_plan(check, "slice", floorplan.read_def(args.slice_placed), views, args.slice_plan, args.plan_tolerance)
    check_plan(check, "top", floorplan.read_def(args.top_placed), views, args.top_plan, args.plan_tolerance)

    for note in check.notes:
        print(f"note: {note}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"target check: {len(check.failures)} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
