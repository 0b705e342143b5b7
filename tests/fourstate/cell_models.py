#!/usr/bin/env python3
"""Cell models of the netlist runs and their four-state check"""

import argparse
import gzip
import re
import sys

X = None


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Liberty
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
FF_KEYS = ("clocked_on", "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2")


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as text:
            for line in text:
                group = GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "order": [], "ff": None, "other": []}
                        cells[name] = cell
                    elif cell is not None and len(stack) == 3:
                        if kind == "pin":
                            cell["pins"][name] = {}
                            cell["order"].append(name)
                            pin = name
                        elif kind == "ff":
                            cell["ff"] = {"vars": [v.strip() for v in name.split(",")]}
                        elif kind in ("latch", "statetable", "bus", "bundle", "ff_bank", "latch_bank"):
                            cell["other"].append(kind)
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell is not None and len(stack) == 3:
                        key, value = attribute.groups()
                        if stack[-1] == "pin" and key in ("direction", "function"):
                            cell["pins"][pin][key] = value.strip()
                        elif stack[-1] == "ff" and key in FF_KEYS:
                            cell["ff"][key] = value.strip()
                for _ in range(line.count("}")):
                    if stack and stack.pop() == "cell":
                        cell = None
    return cells


# Boolean functions: ! and ' for not, * and & for and, + and | for or
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(\S))")


def parse_function(text):
    tokens = [("name", n) if n else ("const", int(c)) if c else ("op", o) for n, c, o in TOKEN.findall(text)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else ("end", None)

    def either():
        terms = [both()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def both():
        factors = [single()]
        while peek() in (("op", "*"), ("op", "&")):
            take()
            factors.append(single())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def single():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            node = ("not", single())
        elif (kind, value) == ("op", "("):
            node = either()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in {text!r}")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise ValueError(f"unexpected {value!r} in {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = either()
    if peek()[0] != "end":
        raise ValueError(f"unexpected {peek()[1]!r} in {text!r}")
    return tree


# Verilog's rules for and, or and not over 0, 1 and x
def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        value = evaluate(tree[1], values)
        return X if value is X else 1 - value
    results = [evaluate(node, values) for node in tree[1]]
    dominant = 0 if kind == "and" else 1
    if dominant in results:
        return dominant
    return X if X in results else 1 - dominant


def names(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "not":
        return names(tree[1])
    if tree[0] in ("and", "or"):
        return set().union(*(names(node) for node in tree[1]))
    return set()


def verilog(tree):
    kind = tree[0]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "var":
        return tree[1]
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = " & " if kind == "and" else " | "
    return "(" + operator.join(verilog(node) for node in tree[1]) + ")"


def merge(a, b):
    return a if a == b else X


def symbol(value):
    return "x" if value is X else str(value)


def trits(count):
    for index in range(3 ** count):
        yield [(0, 1, X)[(index // 3 ** k) % 3] for k in range(count)]


# Cell types of the netlists
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial"}


def netlist_cells(paths):
    found = set()
    for path in paths:
        with open(path) as text:
            found.update(match.group(1) for match in INSTANCE.finditer(text.read()))
    return sorted(found - KEYWORDS)


# A cell as the check and the flop models see it
PRESET_VALUES = {"L": 0, "H": 1, "X": X}


def describe(name, cell):
    if cell["other"]:
        raise ValueError(f"{name}: its {', '.join(sorted(set(cell['other'])))} group is not modelled here")
    inputs = [pin for pin in cell["order"] if cell["pins"][pin].get("direction") == "input"]
    outputs = [pin for pin in cell["order"] if cell["pins"][pin].get("direction") == "output"]
    if not outputs:
        raise ValueError(f"{name}: no output pin")
    functions = {}
    for pin in outputs:
        if "function" not in cell["pins"][pin]:
            raise ValueError(f"{name}: output {pin} has no function")
        functions[pin] = parse_function(cell["pins"][pin]["function"])
    model = {"name": name, "inputs": inputs, "outputs": outputs, "functions": functions, "flop": None}
    flop = cell["ff"]
    if flop is None:
        for pin, tree in functions.items():
            if names(tree) - set(inputs):
                raise ValueError(f"{name}: {pin} reads {', '.join(sorted(names(tree) - set(inputs)))}")
        return model

    state = flop["vars"]
    clock = flop.get("clocked_on", "")
    if len(state) != 2 or clock not in inputs:
        raise ValueError(f"{name}: only a flop on the rising edge of one pin with two state variables is modelled")
    next_state = parse_function(flop["next_state"])
    clear = parse_function(flop.get("clear", "0"))
    preset = parse_function(flop.get("preset", "0"))
    data = sorted(names(next_state))
    controls = sorted(names(clear) | names(preset))
    if set(data) & set(controls) or clock in data + controls or set(data + controls + [clock]) != set(inputs):
        raise ValueError(f"{name}: clock, data and clear or preset pins overlap or leave an input out")
    both = [PRESET_VALUES.get(flop.get(key, "X"), "bad") for key in ("clear_preset_var1", "clear_preset_var2")]
    if "bad" in both:
        raise ValueError(f"{name}: clear_preset_var other than L, H or X")
    for pin, tree in functions.items():
        if names(tree) - set(state):
            raise ValueError(f"{name}: {pin} reads more than its state")
    model["flop"] = {"state": state, "clock": clock, "data": data, "controls": controls, "next": next_state,
                     "clear": clear, "preset": preset, "both": both}
    return model


# Flop models: every state variable starts at x. A rising clock edge takes
# the next state, and an edge to or from x keeps the state only where the
# next state equals it. Under an unknown clear or preset the state is the
# merge of what each of their values would give.
FLOP_FUNCTIONS = """
  function merge;
    input a, b;
    merge = a === b ? a : 1'bx;
  endfunction

  function forced;
    input clear, preset, free, on_clear, on_preset, on_both;
    reg seen;
    begin
      seen = 1'b0;
      forced = 1'bx;
      if (clear !== 1'b1 && preset !== 1'b1) begin forced = free; seen = 1'b1; end
      if (clear !== 1'b1 && preset !== 1'b0) begin forced = seen ? merge(forced, on_preset) : on_preset; seen = 1'b1; end
      if (clear !== 1'b0 && preset !== 1'b1) begin forced = seen ? merge(forced, on_clear) : on_clear; seen = 1'b1; end
      if (clear !== 1'b0 && preset !== 1'b0) forced = seen ? merge(forced, on_both) : on_both;
    end
  endfunction
"""


def flop_module(model):
    flop = model["flop"]
    first, second = flop["state"]
    pins = [flop["clock"]] + flop["data"] + flop["controls"]
    both = [f"1'b{symbol(value)}" for value in flop["both"]]
    lines = [f"module {model['name']}({', '.join(pins + model['outputs'])});"]
    lines += [f"  input {pin};" for pin in pins]
    lines += [f"  output {pin};" for pin in model["outputs"]]
    lines += [f"  reg {first};", f"  reg {second};", "  reg clock_was;", "  reg free;",
              f"  wire next_state = {verilog(flop['next'])};",
              f"  wire clear = {verilog(flop['clear'])};",
              f"  wire preset = {verilog(flop['preset'])};",
              FLOP_FUNCTIONS,
              f"  always @({flop['clock']} or clear or preset) begin",
              f"    case ({{clock_was, {flop['clock']}}})",
              "      2'b01: free = next_state;",
              f"      2'b0x, 2'b0z, 2'bx1, 2'bz1: free = merge({first}, next_state);",
              f"      default: free = {first};",
              "    endcase",
              f"    clock_was = {flop['clock']};",
              f"    {first} <= forced(clear, preset, free, 1'b0, 1'b1, {both[0]});",
              f"    {second} <= forced(clear, preset, ~free, 1'b1, 1'b0, {both[1]});",
              "  end", ""]
    lines += [f"  assign {pin} = {verilog(model['functions'][pin])};" for pin in model["outputs"]]
    lines += ["endmodule", ""]
    return "\n".join(lines)


class FlopReference:
    """The flop model's rules, stepped beside the bench"""

    def __init__(self, model):
        self.flop = model["flop"]
        self.state = [X, X]
        self.clock = X
        self.controls = (X, X)

    def step(self, values):
        flop = self.flop
        clock = values[flop["clock"]]
        controls = (evaluate(flop["clear"], values), evaluate(flop["preset"], values))
        if clock == self.clock and controls == self.controls:
            return self.state
        following = evaluate(flop["next"], values)
        if (self.clock, clock) == (0, 1):
            free = following
        elif (self.clock, clock) in ((0, X), (X, 1)):
            free = merge(self.state[0], following)
        else:
            free = self.state[0]
        self.clock, self.controls = clock, controls
        inverse = X if free is X else 1 - free
        self.state = [self.forced(controls, free, 0, 1, flop["both"][0]),
                      self.forced(controls, inverse, 1, 0, flop["both"][1])]
        return self.state

    @staticmethod
    def forced(controls, free, on_clear, on_preset, on_both):
        clear, preset = controls
        outcomes = []
        for clear_value in (0, 1):
            for preset_value in (0, 1):
                if clear in (clear_value, X) and preset in (preset_value, X):
                    outcomes.append(on_both if clear_value and preset_value else on_clear if clear_value
                                    else on_preset if preset_value else free)
        result = outcomes[0]
        for outcome in outcomes[1:]:
            result = merge(result, outcome)
        return result


# Steps of the check: input values, the outputs wanted after them and a label
LABELS = {"s": "before its first clock edge", "e": "after a clock edge", "h": "while held",
          "x": "after a clock edge to or from x", "a": "under clear or preset", "c": ""}


def comb_steps(model):
    steps = []
    for vector in trits(len(model["inputs"])):
        values = dict(zip(model["inputs"], vector))
        steps.append((values, [evaluate(model["functions"][pin], values) for pin in model["outputs"]], "c"))
    return steps


def flop_steps(model):
    flop = model["flop"]
    reference = FlopReference(model)
    clock, data, controls = flop["clock"], flop["data"], flop["controls"]
    steps = []

    def outputs(state):
        values = dict(zip(flop["state"], state))
        return [evaluate(model["functions"][pin], values) for pin in model["outputs"]]

    def step(values, label):
        steps.append((dict(values), outputs(reference.step(values)), label))

    quiet = None
    for vector in trits(len(controls)):
        values = dict(zip(controls, vector))
        if X not in vector and evaluate(flop["clear"], values) == 0 and evaluate(flop["preset"], values) == 0:
            quiet = values
            break
    if quiet is None:
        raise ValueError(f"{model['name']}: no pin values leave clear and preset inactive")
    known = {}
    for vector in trits(len(data)):
        values = dict(zip(data, vector))
        result = evaluate(flop["next"], values)
        if result is not X:
            known.setdefault(result, values)
    if set(known) != {0, 1}:
        raise ValueError(f"{model['name']}: the next state cannot be set to both 0 and 1")

    values = {clock: 0, **quiet, **known[0]}
    step(values, "s")

    def load(state):
        values.update({clock: 0, **quiet, **known[state]})
        step(values, "h")
        values[clock] = 1
        step(values, "e")
        values[clock] = 0
        step(values, "h")

    for vector in trits(len(data)):
        values.update(dict(zip(data, vector)))
        step(values, "h")
        values[clock] = 1
        step(values, "e")
        values[clock] = 0
        step(values, "h")

    for state in (0, 1):
        for vector in trits(len(data)):
            load(state)
            values.update(dict(zip(data, vector)))
            step(values, "h")
            for level in (X, 1, 0):
                values[clock] = level
                step(values, "h" if level == 0 else "x")

    for state in (0, 1):
        for vector in trits(len(controls)):
            load(state)
            values.update(dict(zip(controls, vector)))
            step(values, "a")
            values.update(quiet)
            step(values, "h")
    return steps


# Bench: each cell in its own instance, all stepping side by side
def write_bench(path, models):
    lines = ["`timescale 1ns/1ps", "module tb_fourstate_cells;", "",
             "  int failures = 0;", "  int vectors = 0;", "",
             "  function automatic logic value(byte code);",
             "    return code == \"0\" ? 1'b0 : code == \"1\" ? 1'b1 : 1'bx;", "  endfunction", "",
             "  function automatic string label(byte code);",
             "    case (code)"]
    lines += [f"      \"{code}\": return \"{' ' + text if text else ''}\";" for code, text in LABELS.items()]
    lines += ["      default: return \"\";", "    endcase", "  endfunction", "",
              "  function automatic void fail(string text);",
              "    failures++;", "    if (failures <= 20)", "      $error(\"CELL MODELS FAIL: %s\", text);",
              "  endfunction", ""]
    longest = 0
    total = 0
    for number, model in enumerate(models):
        steps = flop_steps(model) if model["flop"] else comb_steps(model)
        longest = max(longest, len(steps))
        total += len(steps)
        pins = [model["flop"]["clock"]] + model["flop"]["data"] + model["flop"]["controls"] if model["flop"] \
            else model["inputs"]
        ports = [f".{pin}(in_{number}[{k}])" for k, pin in enumerate(pins)]
        ports += [f".{pin}(out_{number}[{k}])" for k, pin in enumerate(model["outputs"])]
        shown = " with " + " ".join(f"{pin}=%b" for pin in pins) if pins else ""
        arguments = "".join(f", in_{number}[{k}]" for k in range(len(pins)))
        lines += [f"  // {model['name']}",
                  f"  logic [{max(len(pins), 1) - 1}:0] in_{number} = 'x;",
                  f"  wire [{len(model['outputs']) - 1}:0] out_{number};",
                  f"  {model['name']} u_{number} ({', '.join(ports)});", "",
                  "  initial begin"]
        for k, pin in enumerate(pins):
            lines.append(f"    static string drive_{k} = \"{''.join(symbol(s[0][pin]) for s in steps)}\";")
        for k, pin in enumerate(model["outputs"]):
            lines.append(f"    static string want_{k} = \"{''.join(symbol(s[1][k]) for s in steps)}\";")
        lines.append(f"    static string labels = \"{''.join(s[2] for s in steps)}\";")
        lines += ["    #1;", f"    for (int i = 0; i < {len(steps)}; i++) begin"]
        lines += [f"      in_{number}[{k}] = value(drive_{k}[i]);" for k in range(len(pins))]
        lines += ["      #1;", "      vectors++;"]
        for k, pin in enumerate(model["outputs"]):
            lines += [f"      if (out_{number}[{k}] !== value(want_{k}[i]))",
                      f"        fail($sformatf(\"{model['name']} {pin} is %b%s{shown}, want %s\", "
                      f"out_{number}[{k}], label(labels[i]){arguments}, want_{k}.substr(i, i)));"]
        lines += ["    end", "  end", ""]
    lines += ["  initial begin",
              f"    #{longest + 10};",
              f"    if (failures == 0 && vectors == {total})",
              f"      $display(\"CELL MODELS PASS: {len(models)} cells, %0d steps, every output as its Liberty "
              "function with x\", vectors);",
              "    else",
              f"      $display(\"CELL MODELS FAIL: %0d failures in %0d of {total} steps over {len(models)} cells\", "
              "failures, vectors);",
              "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


MODULE = re.compile(r"^module (\w+)\(.*?^endmodule\n", re.M | re.S)


def write(arguments):
    cells = read_liberty(arguments.lib)
    models, elsewhere, problems = [], [], []
    for name in netlist_cells(arguments.netlist):
        if name not in cells:
            elsewhere.append(name)
            continue
        try:
            models.append(describe(name, cells[name]))
        except ValueError as problem:
            problems.append(str(problem))
    if not models:
        problems.append("no cell of the netlists is in the libraries")
    for problem in problems:
        print(f"CELL MODELS FAIL: {problem}")
    if problems:
        return 1

    write_bench(arguments.bench, models)
    flops = {model["name"]: model for model in models if model["flop"]}
    with open(arguments.gates) as text:
        gates = text.read()
    kept = MODULE.sub(lambda match: "" if match.group(1) in flops else match.group(0), gates)
    with open(arguments.models, "w") as out:
        out.write(f"// Gates as read from the Liberty, flops from {sys.argv[0]}\n")
        out.write(kept)
        for model in flops.values():
            out.write(flop_module(model))
    print(f"{len(models)} cell types of the netlists, {len(flops)} of them flops; "
          f"left to the bench's models: {', '.join(elsewhere) or 'none'}")
    return 0


# Self-test damage: a flop that starts at 0 and a gate that turns x into 0
def damage(arguments):
    with open(arguments.models) as text:
        source = text.read()

    def body(name):
        match = re.search(rf"^module {re.escape(name)}\(.*?^endmodule\n", source, re.M | re.S)
        if not match:
            raise SystemExit(f"no module {name} in {arguments.models}")
        return match

    flop = body(arguments.flop)
    registers = re.findall(r"^\s*reg (\w+);", flop.group(0), re.M)[:2]
    if not registers:
        raise SystemExit(f"{arguments.flop} has no register")
    text = flop.group(0).replace("endmodule", "".join(f"  initial {reg} = 1'b0;\n" for reg in registers)
                                 + "endmodule")
    source = source[:flop.start()] + text + source[flop.end():]

    gate = body(arguments.gate)
    text = gate.group(0)
    first = re.search(r"^\s*input (\w+);", text, re.M).group(1)
    output = re.search(r"^\s*output (\w+);", text, re.M).group(1)
    assign = re.search(rf"^(\s*assign {output} = )(.*);$", text, re.M)
    if not assign:
        raise SystemExit(f"{arguments.gate}: no assignment of {output}")
    text = text[:assign.start()] + f"{assign.group(1)}{first} === 1'bx ? 1'b0 : {assign.group(2)};" \
        + text[assign.end():]
    source = source[:gate.start()] + text + source[gate.end():]

    with open(arguments.out, "w") as out:
        out.write(source)
    print(f"{arguments.flop} starts at 0, {arguments.gate} gives 0 for x on {first}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("write", help="models of the netlists' cells and their check bench")
    models.add_argument("--lib", nargs="+", required=True)
    models.add_argument("--netlist", nargs="+", required=True)
    models.add_argument("--gates", required=True, help="gate models that Yosys read from the Liberty")
    models.add_argument("--models", required=True)
    models.add_argument("--bench", required=True)
    models.set_defaults(run=write)
    broken = commands.add_parser("damage", help="a copy of the models that the check must fail")
    broken.add_argument("--models", required=True)
    broken.add_argument("--flop", required=True)
    broken.add_argument("--gate", required=True)
    broken.add_argument("--out", required=True)
    broken.set_defaults(run=damage)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
