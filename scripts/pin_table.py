#!/usr/bin/env python3
# ============================================================
# pin_table.py    Signal pins by die edge, as an RST table
# ============================================================
import argparse
import re
import sys

EDGES = ("west", "north", "east", "south")

# Shape corners turned by the pin's orientation
ORIENT = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

UNITS    = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DIE      = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
PIN      = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER    = re.compile(r"^\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)$")
LOCATION = re.compile(r"^\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;?$")
BIT      = re.compile(r"^(.*)\[(\d+)\]$")


class Pin:
    def __init__(self, name, attributes):
        self.name = name
        self.supply = "SPECIAL" in attributes.split() or re.search(r"USE\s+(POWER|GROUND)", attributes)
        self.shapes = []
        self.location = None


def fail(message):
    sys.exit(f"pin_table: {message}")


# ------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------

def read_pins(path):
    units = None
    die = None
    pins = []
    declared = None
    inside = False
    pin = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not inside:
            if match := UNITS.match(line):
                units = int(match.group(1))
            elif match := DIE.match(line):
                die = tuple(int(value) for value in match.groups())
            elif match := re.match(r"^PINS\s+(\d+)\s*;", line):
                declared = int(match.group(1))
                inside = True
            continue
        if line == "END PINS":
            break
        if not line or line == "+ PORT":
            continue
        if match := PIN.match(line):
            pin = Pin(match.group(1), match.group(3))
            pins.append(pin)
            continue
        if pin is None:
            fail(f"{path}:{number}: unparsed line '{line}'")
        if match := LAYER.match(line):
            layer, *corners = match.groups()
            pin.shapes.append((layer, tuple(int(value) for value in corners)))
        elif match := LOCATION.match(line):
            kind, x, y, orient = match.groups()
            if kind == "COVER" and not pin.supply:
                fail(f"{path}:{number}: signal pin {pin.name} is a cover pin")
            pin.location = (int(x), int(y), orient)
        elif re.match(r"^\+\s+(DIRECTION|USE|SPECIAL)\b", line):
            pin.supply = pin.supply or re.search(r"USE\s+(POWER|GROUND)", line)
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    else:
        fail(f"{path}: no complete PINS section")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA before the pins")
    if declared != len(pins):
        fail(f"{path}: PINS declares {declared} pins but holds {len(pins)}")
    return units, die, pins


# ------------------------------------------------------------
# Edges and groups
# ------------------------------------------------------------

def placed_box(pin):
    if pin.location is None:
        fail(f"pin {pin.name} is not placed")
    if not pin.shapes:
        fail(f"pin {pin.name} has no shape")
    x, y, orient = pin.location
    if orient not in ORIENT:
        fail(f"pin {pin.name} has orientation {orient}")
    layers = {layer for layer, _ in pin.shapes}
    points = []
    for _, (x0, y0, x1, y1) in pin.shapes:
        for corner in ((x0, y0), (x1, y1)):
            dx, dy = ORIENT[orient](*corner)
            points.append((x + dx, y + dy))
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return layers, (min(xs), min(ys), max(xs), max(ys))


def edge_of(pin, box, die, units):
    touching = []
    if box[0] <= die[0]:
        touching.append("west")
    if box[2] >= die[2]:
        touching.append("east")
    if box[1] <= die[1]:
        touching.append("south")
    if box[3] >= die[3]:
        touching.append("north")
    if len(touching) != 1:
        corner = ", ".join(f"{value / units:.3f}" for value in box[:2])
        fail(f"pin {pin.name} at ({corner}) um touches {len(touching)} die edges")
    return touching[0]


def group_name(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def collect(units, die, pins):
    groups = {}
    for pin in pins:
        if pin.supply:
            continue
        layers, box = placed_box(pin)
        edge = edge_of(pin, box, die, units)
        base, index = group_name(pin.name)
        # Spans count from the south end of a vertical edge and the west end of a horizontal one.
        if edge in ("west", "east"):
            low, high = box[1] - die[1], box[3] - die[1]
        else:
            low, high = box[0] - die[0], box[2] - die[0]
        entry = groups.setdefault(base, {"edges": set(), "layers": set(), "bits": [], "low": low, "high": high})
        entry["edges"].add(edge)
        entry["layers"] |= layers
        entry["bits"].append(index)
        entry["low"] = min(entry["low"], low)
        entry["high"] = max(entry["high"], high)
    if not groups:
        fail("no signal pin found")
    rows = []
    for base, entry in groups.items():
        if len(entry["edges"]) != 1:
            fail(f"port {base} has pins on the {' and '.join(sorted(entry['edges']))} edges")
        bits = entry["bits"]
        if None in bits:
            label = base
        else:
            label = f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
        rows.append((EDGES.index(next(iter(entry["edges"]))), entry["low"] / units, entry["high"] / units,
                     label, len(bits), ", ".join(sorted(entry["layers"]))))
    return sorted(rows)


# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

def write_table(rows, title):
    header = ("Edge", "Ports", "Pins", "Layer", "From (um)", "To (um)")
    lines = [(EDGES[edge], label, str(count), layer, f"{low:.3f}", f"{high:.3f}")
             for edge, low, high, label, count, layer in rows]
    widths = [max(len(text) for text in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    row = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    print(f".. table:: {title}")
    print()
    for text in (rule, row(header), rule, *[row(line) for line in lines], rule):
        print(f"   {text}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--title", default="Signal pins by edge")
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_file)
    write_table(collect(units, die, pins), arguments.title)
