#!/usr/bin/env python3
# ============================================================
# netlist.py    Flat gate netlist reader and cell stubs
# ============================================================
import re
import sys

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\])
  | (?P<number>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[().,;{}#=])
""", re.X)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

DECLARATION = re.compile(r"""
    \b(?P<direction>input|output|inout)\b
    \s*(?:logic|wire|reg)?\s*(?:signed)?\s*(?:\[[^\]]*\])?\s*
    (?P<names>[A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)
""", re.X)


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, ports, instances, assigns):
        self.ports = ports
        self.instances = instances
        self.assigns = assigns
        self.by_name = {instance.name: instance for instance in instances}


# ------------------------------------------------------------
# Cell pin directions from Verilog models
# ------------------------------------------------------------

def read_models(paths):
    models = {}
    for path in paths:
        text = COMMENT.sub("", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in DECLARATION.finditer(match.group(2)):
                for pin in re.split(r"\s*,\s*", declaration.group("names")):
                    pins[pin] = declaration.group("direction")
            models[match.group(1)] = pins
    return models


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

# In strict mode, text that is no token stops the read instead of being
# passed over.
def tokens(text, strict=False):
    text = COMMENT.sub("", text)
    position = 0
    for match in TOKEN.finditer(text):
        if strict and text[position:match.start()].strip():
            line = text.count("\n", 0, match.start()) + 1
            sys.exit(f"netlist: cannot read '{text[position:match.start()].strip()[:40]}' near line {line}")
        position = match.end()
        kind = match.lastgroup
        yield kind, match.group(kind)
    if strict and text[position:].strip():
        sys.exit(f"netlist: cannot read '{text[position:].strip()[:40]}' at the end")


# Nets of one connection, most significant first
def read_expression(stream, kind, value):
    if value == "{":
        nets = []
        kind, value = next(stream)
        while value != "}":
            if value != ",":
                part, (kind, value) = read_expression(stream, kind, value)
                nets.extend(part)
                continue
            kind, value = next(stream)
        return nets, next(stream)
    if kind in ("name", "escaped"):
        net = value
        kind, value = next(stream)
        if kind == "select":
            net += value.replace(" ", "")
            kind, value = next(stream)
        return [net], (kind, value)
    if kind == "number":
        return ["'" + value], next(stream)
    return [], (kind, value)


def read_netlist(path, top, strict=False):
    stream = tokens(open(path).read(), strict)
    ports = {}
    instances = []
    assigns = {}
    inside = False
    ended = False
    for kind, value in stream:
        if not inside:
            if value == "module":
                kind, value = next(stream)
                inside = value == top
                for kind, value in stream:
                    if value == ";":
                        break
            continue
        if value == "endmodule":
            ended = True
            break
        if value in ("input", "output", "inout", "wire"):
            direction = value
            width = None
            for kind, value in stream:
                if value == ";":
                    break
                if kind == "select":
                    width = value
                elif kind in ("name", "escaped") and direction != "wire":
                    ports[value] = (direction, width)
            continue
        if value == "assign":
            target, (kind, value) = read_expression(stream, *next(stream))
            source, (kind, value) = read_expression(stream, *next(stream))
            for left, right in zip(target, source):
                assigns[left] = right
            continue
        cell = value
        kind, value = next(stream)
        if value == "#":
            depth = 0
            for kind, value in stream:
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
            kind, value = next(stream)
        name = value
        next(stream)
        pins = {}
        kind, value = next(stream)
        while value != ")":
            if value == ".":
                kind, pin = next(stream)
                next(stream)
                nets, (kind, value) = read_expression(stream, *next(stream))
                pins[pin] = nets
                kind, value = next(stream)
            else:
                kind, value = next(stream)
        next(stream)
        instances.append(Instance(cell, name, pins))
    if not inside:
        sys.exit(f"netlist: module {top} not found in {path}")
    if strict and not ended:
        sys.exit(f"netlist: module {top} in {path} has no endmodule")
    return Netlist(ports, instances, assigns)


def port_bits(netlist, direction):
    bits = []
    for name, (port_direction, width) in netlist.ports.items():
        if port_direction != direction:
            continue
        if width is None:
            bits.append(name)
            continue
        high, low = (int(bound) for bound in width.strip("[]").split(":"))
        for index in range(min(high, low), max(high, low) + 1):
            bits.append(f"{name}[{index}]")
    return bits


# Driving instance and pin of every net
def drivers(netlist, models):
    driven = {}
    for instance in netlist.instances:
        directions = models.get(instance.cell, {})
        for pin, nets in instance.pins.items():
            if directions.get(pin) != "output":
                continue
            for net in nets:
                driven[net] = (instance, pin)
    return driven


# ------------------------------------------------------------
# Stubs for cells without a model
# ------------------------------------------------------------

# Tap, fill and decap cells have no Liberty function and no pins in the
# netlist. They get empty modules. Any other cell without a model stops
# the run, so that a simulation never loses logic to a black box.
def stubs(netlist, models):
    connected = {}
    for instance in netlist.instances:
        connected[instance.cell] = connected.get(instance.cell, False) or bool(instance.pins)
    missing = sorted(cell for cell in connected if cell not in models)
    unknown = [cell for cell in missing if connected[cell]]
    if unknown:
        sys.exit("netlist: no model for " + ", ".join(unknown))
    return "".join(f"module {cell};\nendmodule\n" for cell in missing)


if __name__ == "__main__":
    if len(sys.argv) < 5 or sys.argv[1] != "stubs":
        sys.exit("usage: netlist.py stubs NETLIST TOP OUTPUT MODEL...")
    netlist_path, top, output = sys.argv[2:5]
    models = read_models(sys.argv[5:])
    text = stubs(read_netlist(netlist_path, top), models)
    open(output, "w").write(text)
