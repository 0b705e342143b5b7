#!/usr/bin/env python3
"""Copy of a netlist in which the flop behind one output port takes x as its D"""

import argparse
import re
import sys

PORT = re.compile(r"\b(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as text:
            for name, body in MODULE.findall(text.read()):
                pins = directions.setdefault(name, {"input": [], "output": []})
                for direction, pin in PORT.findall(body):
                    pins[direction].append(pin)
    return directions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--output", required=True, help="output port whose flop loses its reset")
    parser.add_argument("--models", nargs="+", required=True, help="files with the modules of the cells")
    arguments = parser.parse_args()

    directions = read_directions(arguments.models)
    with open(arguments.netlist) as text:
        source = text.read()

    # Driver of every net: an output pin of an instance, or an assignment
    drivers = {}
    instances = {}
    offset = 0
    for statement in source.split(";"):
        start, offset = offset, offset + len(statement) + 1
        instance = INSTANCE.match(statement)
        if instance and instance.group(1) in directions:
            cell, name, body = instance.groups()
            pins = dict(PIN.findall(body))
            instances[name] = (cell, pins, start, start + len(statement))
            for pin in directions[cell]["output"]:
                if pin in pins and pins[pin]:
                    drivers[pins[pin]] = ("cell", name)
            continue
        assign = ASSIGN.match(statement)
        if assign:
            drivers[assign.group(1)] = ("assign", assign.group(2))

    # Back from the port through buffers and inverters to a flop
    net = arguments.output
    path = []
    while True:
        if net not in drivers:
            sys.exit(f"net {net} has no driver in {arguments.netlist}")
        kind, name = drivers[net]
        if kind == "assign":
            net = name
            continue
        cell, pins, start, end = instances[name]
        inputs = [pin for pin in directions[cell]["input"] if pin in pins]
        path.append(f"{name.strip()} ({cell})")
        if "CLK" in inputs and "D" in inputs:
            break
        if len(inputs) != 1 or len(directions[cell]["output"]) != 1:
            sys.exit(f"{arguments.output} is driven through {cell} {name.strip()}, which is neither a buffer, "
                     "an inverter nor a flop")
        net = pins[inputs[0]]

    statement = source[start:end]
    cut = re.sub(r"\.D\(\s*[^)]*?\s*\)", ".D(1'bx)", statement, count=1)
    with open(arguments.out, "w") as out:
        out.write(source[:start] + cut + source[end:])
    print(f"{arguments.output}: flop {path[-1]} takes x on D instead of {pins['D']}, "
          f"{len(path) - 1} buffers or inverters to the port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
