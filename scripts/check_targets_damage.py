#!/usr/bin/env python3
"""Damaged copies of both levels' layouts and settings, for the self-test
of the target check. Each damage is one that the check must report:
  - every LVT cell of the routed top turned SLVT
  - the slice's utilization target lowered to 40%
  - u_slice1 moved 20 um east, into the keep-out and 32 um from u_slice0
  - a wire of the routed top drawn through the keep-out
  - pkt_tvalid moved to the east edge of the top, op_valid to the slice's
    north edge
  - in a second set, the routed top made 100 um wider and the routed slice
    60 um taller, each alone, since a new outline moves the keep-out and
    the slice's utilization too
  - half of the placed slice's cells left out
"""

import re
import sys

slice_def, slice_placed, slice_settings, top_def, top_settings, out = sys.argv[1:7]


def scale_of(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def die_of(text):
    return [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def move_pin(text, name, x=None, y=None):
    start = text.index("\nPINS ")
    match = re.compile(rf"(- {re.escape(name)} \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", re.S).search(text, start)
    new_x = match.group(2) if x is None else str(x)
    new_y = match.group(3) if y is None else str(y)
    return text[:match.start(2)] + f"{new_x} {new_y}" + text[match.end(3):]


# Routed top
top = open(top_def).read()
scale = scale_of(top)
x0, y0, x1, y1 = die_of(top)
components = top.index("\nCOMPONENTS ")
end = top.index("\nEND COMPONENTS")
top = top[:components] + re.sub(r"(- \S+ \S+?)_ASAP7_75t_L ", r"\1_ASAP7_75t_SL ", top[components:end]) + top[end:]
top = re.sub(r"(- u_slice1 qpc_slice \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+)",
             lambda m: m.group(1) + str(int(m.group(2)) + 20 * scale), top)
top = move_pin(top, "pkt_tvalid", x=x1)
nets = top.index("\nNETS ")
first_net = re.compile(r"\n\s*- (\S+) ").search(top, nets + 1)
cut = top.index(";", first_net.end())
keepout_x = x1 - 12 * scale
keepout_y = y1 - 12 * scale
top = top[:cut] + f"\n      + ROUTED M4 ( {keepout_x - 5 * scale} {keepout_y} ) ( {keepout_x + 5 * scale} * )" + top[cut:]
open(f"{out}/top.def", "w").write(top)
wide = open(top_def).read()
wide = wide.replace(f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} )", f"DIEAREA ( {x0} {y0} ) ( {x1 + 100 * scale} {y1} )", 1)
open(f"{out}/top_wide.def", "w").write(wide)
open(f"{out}/top_settings.tcl", "w").write(open(top_settings).read())

# Routed slice
routed = open(slice_def).read()
scale = scale_of(routed)
x0, y0, x1, y1 = die_of(routed)
open(f"{out}/slice.def", "w").write(move_pin(routed, "op_valid", y=y1))
tall = routed.replace(f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} )", f"DIEAREA ( {x0} {y0} ) ( {x1} {y1 + 60 * scale} )", 1)
open(f"{out}/slice_tall.def", "w").write(tall)
settings = open(slice_settings).read()
open(f"{out}/slice_settings.tcl", "w").write(re.sub(r"set utilization_target \S+", "set utilization_target 0.40", settings))

# Placed slice with half of its components
placed = open(slice_placed).read()
start = placed.index("\nCOMPONENTS ")
end = placed.index("\nEND COMPONENTS")
entries = re.findall(r"\n\s*- .*?;", placed[start:end], re.S)
kept = [entry for index, entry in enumerate(entries) if index % 2 == 0 or " fakeram" in entry]
placed = placed[:start] + f"\nCOMPONENTS {len(kept)} ;" + "".join(kept) + placed[end:]
open(f"{out}/slice_placed.def", "w").write(placed)
