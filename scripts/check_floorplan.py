#!/usr/bin/env python3
"""Holds a placed slice and the flow settings to the floorplan and scan targets.

We read the placed slice's DEF, the LEF views, the slice's layout settings
and sign-off limits, and check the outline and utilization, the pins, the
memories and how far their pins reach, the scan chains and the routing
layers. Given the top's floorplan and settings, we also check its slice rows,
their gaps and the keep-out. Every failure is printed, and any failure gives
exit code 1.
"""

import argparse
import re
import sys
import tomllib


def tcl_words(text):
    """Splits a Tcl list into its words, keeping braced words whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if depth == 0 and char.isspace():
            if word:
                words.append(word)
                word = ""
        elif char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif not word:
                words.append("")
        else:
            word += char
    if depth:
        raise ValueError("unbalanced braces")
    if word:
        words.append(word)
    return words


def read_settings(path):
    """The plain `set NAME VALUE` lines of a settings file, comments left out."""
    text = "\n".join(line for line in open(path).read().splitlines()
                     if not line.lstrip().startswith("#"))
    settings = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for end, char in enumerate(rest):
                depth += char == "{"
                depth -= char == "}"
                if depth == 0:
                    break
            settings[match.group(1)] = rest[1:end]
        else:
            settings[match.group(1)] = rest.split()[0]
    return settings


def read_lefs(paths):
    """Sizes, classes and pins of the LEF macros, and the site."""
    macros, site = {}, None
    for path in paths:
        text = open(path).read()
        for block in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block.group(2))
            site = (float(size.group(1)), float(size.group(2)))
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = block.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "rect": tuple(float(v) for v in rect.groups()) if rect else None,
                }
            macros[block.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1).strip() if kind else "",
                "pins": pins,
            }
    return macros, site


def read_def(path):
    """Die, components, pins and nets of a DEF, in um."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = lambda name: text[text.index(f"\n{name} "):text.index(f"\nEND {name}")]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "at": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.M | re.S):
        body = match.group(3)
        layers = re.findall(r"\+ LAYER (\S+)", body)
        places = re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body)
        use = re.search(r"\+ USE (\w+)", body)
        pins[match.group(1)] = {
            "net": match.group(2),
            "layers": layers,
            "at": [(float(x) / scale, float(y) / scale) for x, y in places],
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section("NETS"), re.M | re.S):
        conns = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        nets[match.group(1)] = conns
    blockages = []
    if "\nBLOCKAGES " in text:
        for match in re.finditer(r"- (?:LAYER (\S+)|(PLACEMENT))[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section("BLOCKAGES")):
            layer = match.group(1) or match.group(2)
            blockages.append((layer, tuple(float(v) / scale for v in match.groups()[2:])))
    special_layers = set(re.findall(r"(?:NEW|ROUTED|FIXED|SHIELD) (M\d+|V\d+)", section("SPECIALNETS")))
    wire_layers = set(re.findall(r"(?:NEW|ROUTED|FIXED) (M\d+)", section("NETS")))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "blockages": blockages,
            "special_layers": special_layers, "wire_layers": wire_layers}


def layer_level(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    return int(match.group(1)) if match else 0


def pin_point(component, pin_rect, size):
    """Centre of a macro pin in the die, for the orientations in use."""
    (x0, y0), (width, height) = component["at"], size
    px = (pin_rect[0] + pin_rect[2]) / 2
    py = (pin_rect[1] + pin_rect[3]) / 2
    return {
        "N": (x0 + px, y0 + py),
        "S": (x0 + width - px, y0 + height - py),
        "FS": (x0 + px, y0 + height - py),
        "FN": (x0 + width - px, y0 + py),
    }[component["orient"]]


class Checker:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


def check_outline(check, design, settings, site):
    x0, y0, x1, y1 = design["die"]
    width = int(settings["core_sites"]) * site[0]
    height = int(settings["core_rows"]) * site[1]
    if abs((x1 - x0) - width) > 1e-3 or abs((y1 - y0) - height) > 1e-3:
        check.fail(f"outline {x1 - x0:.3f} x {y1 - y0:.3f} um, the settings give {width:.3f} x {height:.3f}")
    check.note(f"outline {x1 - x0:.3f} x {y1 - y0:.3f} um")


def check_utilization(check, design, settings, macros):
    x0, y0, x1, y1 = design["die"]
    area = 0.0
    for component in design["components"].values():
        view = macros.get(component["master"])
        if view is None:
            check.fail(f"no LEF view of {component['master']}")
            continue
        if view["class"].startswith("CORE SPACER"):
            continue
        area += view["size"][0] * view["size"][1]
    utilization = area / ((x1 - x0) * (y1 - y0))
    target = float(settings["utilization_target"])
    check.note(f"utilization {100 * utilization:.1f}% (cells, taps and memories over the core), target {100 * target:.0f}%")
    if utilization > target:
        check.fail(f"utilization {100 * utilization:.1f}% is over the target of {100 * target:.0f}%")
    if utilization < target - 0.15:
        check.fail(f"utilization {100 * utilization:.1f}% is far under the target of {100 * target:.0f}%: the outline is loose")


def check_pins(check, design, settings):
    x0, y0, x1, y1 = design["die"]
    edge = settings["pin_edge"]
    layer = settings["pin_ver_layer"] if edge in ("bottom", "top") else settings["pin_hor_layer"]
    on_edge = {"bottom": lambda x, y: abs(y - y0) < 0.5, "top": lambda x, y: abs(y - y1) < 0.5,
               "left": lambda x, y: abs(x - x0) < 0.5, "right": lambda x, y: abs(x - x1) < 0.5}[edge]
    signal = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {settings["supply_pin_layer"]}:
                check.fail(f"supply pin {name} on {sorted(set(pin['layers']))}, not {settings['supply_pin_layer']}")
            continue
        signal += 1
        if not pin["at"]:
            check.fail(f"pin {name} is not placed")
            continue
        if not all(on_edge(x, y) for x, y in pin["at"]):
            check.fail(f"pin {name} is not on the {edge} edge")
        if set(pin["layers"]) != {layer}:
            check.fail(f"pin {name} on {sorted(set(pin['layers']))}, not {layer}")
    check.note(f"{signal} signal pins on the {edge} edge")


def check_memories(check, design, settings, macros):
    x0, y0, x1, y1 = design["die"]
    halo = float(settings["macro_halo"])
    memories = {name: c for name, c in design["components"].items()
                if macros.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    by_master = {}
    for name in sorted(memories, key=natural_key):
        by_master.setdefault(memories[name]["master"], []).append(name)
    planned = []
    for pair in tcl_words(settings["macro_pairs"]):
        master, first, second = tcl_words(pair)
        for index, orient in ((int(first), "S"), (int(second), "FS")):
            names = by_master.get(master, [])
            if index >= len(names):
                check.fail(f"the settings place {master} {index}, the design has {len(names)} of them")
                continue
            planned.append((names[index], orient))
    if len(planned) != len(memories):
        check.fail(f"the settings place {len(planned)} memories, the design has {len(memories)}")
    west = None
    for position, (name, orient) in enumerate(planned):
        memory = memories[name]
        width, height = macros[memory["master"]]["size"]
        mx, my = memory["at"]
        if memory["status"] not in ("FIXED", "FIRM", "COVER"):
            check.fail(f"memory {name} is not fixed")
        if memory["orient"] != orient:
            check.fail(f"memory {name} is turned {memory['orient']}, the floorplan wants {orient}")
        if mx < x0 - 1e-6 or my < y0 - 1e-6 or mx + width > x1 + 1e-6 or my + height > y1 + 1e-6:
            check.fail(f"memory {name} lies outside the die")
        if y1 - (my + height) > 0.1:
            check.fail(f"memory {name} stops {y1 - (my + height):.3f} um short of the north edge")
        if west is not None and mx < west - 1e-6:
            check.fail(f"memory {name} is not east of the memory before it")
        west = mx + width
        # Pins face their partner across the channel, address and control at the south end
        view = macros[memory["master"]]["pins"]
        address = pin_point(memory, view["addr_in[0]"]["rect"], (width, height))
        data = pin_point(memory, view["rd_out[0]"]["rect"], (width, height))
        pin_x = mx + width if orient == "S" else mx
        if abs(address[0] - pin_x) > 0.05:
            check.fail(f"memory {name} has its pins on the wrong edge")
        if not address[1] < data[1]:
            check.fail(f"memory {name} has its address and control pins at its north end")
        if position % 2 == 1:
            partner = memories[planned[position - 1][0]]
            gap = mx - (partner["at"][0] + macros[partner["master"]]["size"][0])
            if gap < 2 * halo:
                check.fail(f"channel of {gap:.3f} um between {planned[position - 1][0]} and {name}, under twice the halo")
            else:
                check.note(f"channel of {gap:.3f} um between {planned[position - 1][0]} and {name}")
    return memories


def check_reach(check, design, settings, macros, memories):
    """Each memory signal pin has the nearest cell of its net within reach.

    The clock is left out, since the tree that drives it is built later.
    """
    reach = float(settings["macro_pin_reach"])
    components = design["components"]
    worst = (0.0, "")
    for net, conns in design["nets"].items():
        cells = [c for c, _ in conns if c in components and c not in memories]
        for memory_name, pin in conns:
            if memory_name not in memories or pin == "clk":
                continue
            memory = memories[memory_name]
            view = macros[memory["master"]]
            px, py = pin_point(memory, view["pins"][pin]["rect"], view["size"])
            distances = []
            for cell in cells:
                cx, cy = components[cell]["at"]
                size = macros[components[cell]["master"]]["size"]
                distances.append((abs(cx + size[0] / 2 - px) + abs(cy + size[1] / 2 - py), cell))
            if not distances:
                check.fail(f"{memory_name}/{pin} reaches no cell")
                continue
            distance, cell = min(distances)
            if distance > worst[0]:
                worst = (distance, f"{memory_name}/{pin} to {cell}")
            if distance > reach:
                check.fail(f"{memory_name}/{pin} has its nearest cell {cell} {distance:.1f} um away, over {reach:.0f} um")
    check.note(f"farthest nearest cell of a memory pin: {worst[0]:.1f} um ({worst[1]})")


def check_top(check, top, settings, slice_size):
    """The top's floorplan: slice rows around the spine, gaps, keep-out."""
    x0, y0, x1, y1 = top["die"]
    check.note(f"top: die {x1 - x0:.3f} x {y1 - y0:.3f} um")
    for name, target in (("width", x1 - x0), ("height", y1 - y0)):
        planned = float(settings[f"die_target_{name}"])
        if abs(target - planned) > 1.0:
            check.fail(f"top: die {name} {target:.3f} um, the settings plan {planned:.0f}")
    width, height = slice_size
    slices = {name: c for name, c in top["components"].items() if c["master"] == "qpc_slice"}
    if len(slices) != 4:
        check.fail(f"top: {len(slices)} slices placed, not 4")
    boxes = {}
    for name, component in slices.items():
        if component["at"] is None:
            check.fail(f"top: {name} is not placed")
            continue
        sx, sy = component["at"]
        boxes[name] = (sx, sy, sx + width, sy + height)
        box = boxes[name]
        if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
            check.fail(f"top: {name} lies outside the die")
        # Rows are flush with the die's north and south edges, pins facing the spine
        if abs(box[3] - y1) < 1e-3:
            if component["orient"] != "N":
                check.fail(f"top: {name} in the north row is {component['orient']}, so its pins miss the spine")
        elif abs(box[1] - y0) < 1e-3:
            if component["orient"] != "FS":
                check.fail(f"top: {name} in the south row is {component['orient']}, so its pins miss the spine")
        else:
            check.fail(f"top: {name} is flush with neither the north nor the south edge")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlap(boxes[name], boxes[other]):
                check.fail(f"top: {name} and {other} overlap")
    gap_limit = float(settings["slice_gap"])
    if gap_limit > 12.0:
        check.fail(f"top: the settings leave {gap_limit} um between slices, over the planned 12 um")
    for row in ([n for n in names if abs(boxes[n][3] - y1) < 1e-3], [n for n in names if abs(boxes[n][1] - y0) < 1e-3]):
        row.sort(key=lambda n: boxes[n][0])
        for name, other in zip(row, row[1:]):
            gap = boxes[other][0] - boxes[name][2]
            if gap > gap_limit + 0.06:
                check.fail(f"top: {gap:.3f} um between {name} and {other}, over {gap_limit:.0f} um")
            check.note(f"top: {gap:.3f} um between {name} and {other}")
    check.note(f"top: spine {y1 - y0 - 2 * height:.3f} um high")
    # The keep-out in the north-east corner: no cell or block, blocked for placement and every routing layer
    size = float(settings["keepout_size"])
    keepout = (x1 - size, y1 - size, x1, y1)
    for name, component in top["components"].items():
        if component["at"] is None:
            continue
        cx, cy = component["at"]
        view = top["views"].get(component["master"])
        if view is None:
            continue
        w, h = view["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        if overlap((cx, cy, cx + w, cy + h), keepout):
            check.fail(f"top: {name} lies in the keep-out")
    blocked = {layer for layer, box in top["blockages"] if covers(box, keepout)}
    for layer in ["PLACEMENT"] + [f"M{level}" for level in range(1, 10)]:
        if layer not in blocked:
            check.fail(f"top: the keep-out is not blocked on {layer}")


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def check_chains(check, design, settings, macros):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, conns in nets.items():
        for inst, pin in conns:
            net_of[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    direction = lambda inst, pin: macros[components[inst]["master"]]["pins"].get(pin, {}).get("direction")
    driver = {}
    for net, conns in nets.items():
        for inst, pin in conns:
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                driver[net] = (inst, pin)
    ports_on = {}
    for name, net in port_net.items():
        ports_on.setdefault(net, []).append(name)

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for port in ports_on.get(net, []):
                return port
            source = driver.get(net)
            if source is None:
                return None
            cell = components[source[0]]["master"]
            net = net_of.get((source[0], "CLK" if cell.startswith("ICG") else "A"))
        return None

    def loads(net):
        """Scan inputs and ports fed by a net, through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in ports_on.get(current, []):
                if design["pins"][port]["use"] != "POWER" and port.startswith("scan_out"):
                    found.append(("PIN", port))
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    continue
                master = components[inst]["master"]
                if pin == "SI":
                    found.append((inst, pin))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    out = net_of.get((inst, "Y"))
                    if out:
                        queue.append(out)
        return found

    # Test enables: every scan flop and clock gate takes the scan enable port,
    # through buffers and pairs of inverters
    enable_port = settings["scan_enable"]
    enabled, inverted = set(), set()
    queue, seen = [(port_net.get(enable_port), 0)], set()
    while queue:
        current, parity = queue.pop()
        if current is None or (current, parity) in seen:
            continue
        seen.add((current, parity))
        for inst, pin in nets.get(current, []):
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if pin == "SE":
                (inverted if parity else enabled).add(inst)
            elif re.match(r"(BUF|HB|INV)", master) and pin == "A":
                queue.append((net_of.get((inst, "Y")), parity ^ master.startswith("INV")))
    gated = [name for name, c in components.items()
             if re.match(r"(SDFH|ICG)", c["master"]) and name not in enabled]
    if inverted:
        check.fail(f"{len(inverted)} test enables take {enable_port} inverted, such as {sorted(inverted)[0]}")
    if gated:
        check.fail(f"{len(gated)} scan flops or clock gates do not take {enable_port}, such as {gated[0]}")
    check.note(f"{enable_port} reaches {len(enabled)} test enables")

    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    first_stage, second_stage = settings["sync_first_stage"], settings["sync_second_stage"]
    visited = {}
    for entry in tcl_words(settings["scan_chains"]):
        index, clock = tcl_words(entry)
        start = port_net.get(f"scan_in[{index}]")
        if start is None:
            check.fail(f"chain {index}: scan_in[{index}] drives nothing")
            continue
        order, net, end = [], start, None
        while True:
            found = loads(net)
            scan_inputs = [inst for inst, pin in found if inst != "PIN"]
            outputs = [pin for inst, pin in found if inst == "PIN"]
            if len(scan_inputs) + len(outputs) != 1:
                check.fail(f"chain {index}: after {order[-1] if order else 'scan_in'} it feeds "
                           f"{len(scan_inputs)} scan inputs and {len(outputs)} scan outputs")
                break
            if outputs:
                end = outputs[0]
                break
            inst = scan_inputs[0]
            if inst in visited:
                check.fail(f"chain {index}: {inst} is already on chain {visited[inst]}")
                break
            visited[inst] = index
            order.append(inst)
            net = net_of.get((inst, "QN"))
            if net is None:
                check.fail(f"chain {index}: {inst} drives nothing")
                break
        if end is not None and end != f"scan_out[{index}]":
            check.fail(f"chain {index} ends at {end}")
        for inst in order:
            found = clock_of(inst)
            if found != clock:
                check.fail(f"chain {index} on {clock} holds {inst}, clocked by {found}")
                break
        if order and first_stage in order[-1]:
            check.fail(f"chain {index} ends on a synchronizer's first stage, {order[-1]}")
        for position, inst in enumerate(order[:-1]):
            if first_stage in inst and order[position + 1] != inst.replace(first_stage, second_stage):
                check.fail(f"chain {index}: {inst} is followed by {order[position + 1]}, not its second stage")
        check.note(f"chain {index} on {clock}: {len(order)} flops")
    missing = flops - set(visited)
    if missing:
        check.fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    others = [name for name, c in components.items()
              if re.match(r"(DFF|ASYNC|DHL|DLL)", c["master"]) and name not in visited]
    if others:
        check.fail(f"{len(others)} flops without scan, such as {others[0]}")


def check_layers(check, design, settings, limits):
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    if layer_level(settings["top_routing_layer"]) > layer_level(top_layer):
        check.fail(f"the flow routes up to {settings['top_routing_layer']}, the limit is {top_layer}")
    for setting in ("signal_layers", "clock_layers"):
        highest = settings[setting].split("-")[-1]
        if layer_level(highest) > layer_level(settings["top_routing_layer"]):
            check.fail(f"{setting} reach {highest}, over {settings['top_routing_layer']}")
    if settings["supply_pin_layer"] != top_supply:
        check.fail(f"supply pins on {settings['supply_pin_layer']}, the limits want {top_supply}")
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            if pin["use"] == "SIGNAL" and layer_level(layer) > layer_level(top_layer):
                check.fail(f"pin {name} on {layer}, over {top_layer}")
    for layer in design["special_layers"]:
        if layer.startswith("M") and layer_level(layer) > layer_level(top_supply):
            check.fail(f"supply wires on {layer}, over {top_supply}")
    for layer in design["wire_layers"]:
        if layer_level(layer) > layer_level(top_layer):
            check.fail(f"signal wires on {layer}, over {top_layer}")
    check.note(f"routing up to {settings['top_routing_layer']}, supply pins on {settings['supply_pin_layer']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed slice")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the slice's layout settings")
    parser.add_argument("--limits", required=True, help="the slice's sign-off limits")
    parser.add_argument("--top-def", help="the top's floorplan, whose slice rows and keep-out are checked too")
    parser.add_argument("--top-lef", nargs="*", default=[], help="views of the top's blocks, the slice's among them")
    parser.add_argument("--top-settings", help="the top's layout settings")
    args = parser.parse_args()
    if bool(args.top_def) != bool(args.top_settings):
        parser.error("--top-def and --top-settings go together")

    check = Checker()
    macros, site = read_lefs(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)

    check_outline(check, design, settings, site)
    check_utilization(check, design, settings, macros)
    check_pins(check, design, settings)
    memories = check_memories(check, design, settings, macros)
    check_reach(check, design, settings, macros, memories)
    check_chains(check, design, settings, macros)
    check_layers(check, design, settings, limits)
    if args.top_def:
        top = read_def(args.top_def)
        top["views"] = {**macros, **read_lefs(args.top_lef)[0]}
        x0, y0, x1, y1 = design["die"]
        check_top(check, top, read_settings(args.top_settings), (x1 - x0, y1 - y0))
    else:
        check.note("the top's floorplan was not given, so its slice rows and keep-out are not checked")

    for note in check.notes:
        print(f"note: {note}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {len(check.failures)} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
