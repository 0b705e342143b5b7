#!/usr/bin/env python3
"""Damaged copies of the placed DEF and the layout settings, for the
self-test of the floorplan check. Each damage is one that the check must
report:
  - the first memory turned R0 in place of R180
  - one signal pin moved onto the north edge
  - one scan flop taken off its chain (its SI left open)
  - one test enable left open
  - the utilization target lowered to 40%
  - the routing layers raised to M7
  - u_slice1 moved 20 um east in the top's floorplan, into the keep-out and
    32 um from u_slice0
  - the top's slice gap raised to 14 um
"""

import re
import sys

def_in, settings_in, top_def_in, top_settings_in, out = sys.argv[1:6]

text = open(def_in).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1))

# First memory upright
text = re.sub(r"(- \S+ fakeram_256x128 \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )S ;", r"\1N ;", text, count=1)

# A pin on the north edge
pins = text.index("\nPINS ")
match = re.compile(r"(- op_valid \+ NET .*?\+ PLACED \( -?\d+ )(-?\d+)( \))", re.S).search(text, pins)
text = text[:match.start(2)] + str(die_top) + text[match.end(2):]

# A scan flop off its chain
nets = text.index("\nNETS ")
match = re.compile(r" \( \S+ SI \)").search(text, nets)
text = text[:match.start()] + text[match.end():]

# A test enable open
match = re.compile(r" \( \S+ SE \)").search(text, nets)
text = text[:match.start()] + text[match.end():]
open(f"{out}/placed.def", "w").write(text)

settings = open(settings_in).read()
settings = re.sub(r"set utilization_target \S+", "set utilization_target 0.40", settings)
settings = re.sub(r"set top_routing_layer \S+", "set top_routing_layer M7", settings)
open(f"{out}/settings.tcl", "w").write(settings)

top = open(top_def_in).read()
top_scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", top).group(1))
top = re.sub(r"(- u_slice1 qpc_slice \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+)",
             lambda m: m.group(1) + str(int(m.group(2)) + 20 * top_scale), top)
open(f"{out}/top.def", "w").write(top)

top_settings = open(top_settings_in).read()
top_settings = re.sub(r"set slice_gap \S+", "set slice_gap 14.0", top_settings)
open(f"{out}/top_settings.tcl", "w").write(top_settings)
