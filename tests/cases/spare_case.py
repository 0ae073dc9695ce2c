#!/usr/bin/env python3
# ============================================================
# spare_case.py    Bad spare-cell layouts from a placed DEF
# ============================================================

import argparse
import math
import re
import sys

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
REGISTER  = re.compile(r"^(SDFH|DFFASRHQN)")


def fail(message):
    sys.exit(f"spare_case: {message}")


class Def:
    def __init__(self, text):
        self.text = text
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    def section(self, name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", self.text, re.M | re.S)
        if not match:
            fail(f"no {name} section")
        return match

    # Statements of a section, each from its '- name' to its ';'
    def statements(self, name):
        body = self.section(name).group(2)
        return re.findall(r"^\s*- .*?;\n", body, re.M | re.S)

    def set_section(self, name, statements):
        match = self.section(name)
        self.text = (self.text[:match.start()] + f"{name} {len(statements)} ;\n" + "".join(statements)
                     + f"END {name}\n" + self.text[match.end():])

    def components(self):
        found = []
        for statement in self.statements("COMPONENTS"):
            name, cell = statement.split()[1:3]
            placement = PLACEMENT.search(statement)
            if placement:
                found.append((name, cell, placement.group(1), int(placement.group(2)), int(placement.group(3))))
        return found

    def spares(self):
        spares = [component for component in self.components() if component[0].startswith("spare_")]
        if not spares:
            fail("the DEF holds no spare cells")
        return spares

    def move(self, instance, x, y):
        pattern = rf"^(\s*- {re.escape(instance)} \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( )-?\d+ -?\d+( \))"
        self.text, count = re.subn(pattern, rf"\g<1>{x} {y}\g<2>", self.text, count=1, flags=re.M)
        if count != 1:
            fail(f"{instance} not found")

    def remove_instances(self, names):
        names = set(names)
        kept = [statement for statement in self.statements("COMPONENTS") if statement.split()[1] not in names]
        if len(self.statements("COMPONENTS")) - len(kept) != len(names):
            fail(f"not all of {sorted(names)} found")
        self.set_section("COMPONENTS", kept)
        nets = []
        for statement in self.statements("NETS"):
            for name in names:
                statement = re.sub(rf" \( {re.escape(name)} \S+ \)", "", statement)
            nets.append(statement)
        self.set_section("NETS", nets)

    def remove_nets(self, names):
        kept = [statement for statement in self.statements("NETS") if statement.split()[1] not in names]
        self.set_section("NETS", kept)

    def connect(self, net, instance, pin):
        pattern = rf"^(\s*- {re.escape(net)})( |\n)"
        self.text, count = re.subn(pattern, rf"\g<1> ( {instance} {pin} )\g<2>", self.text, count=1, flags=re.M)
        if count != 1:
            fail(f"net {net} not found")

    def disconnect(self, net, instance, pin):
        match = re.search(rf"^\s*- {re.escape(net)}[ \n].*?;\n", self.text, re.M | re.S)
        if not match or f"( {instance} {pin} )" not in match.group(0):
            fail(f"{instance} {pin} is not on {net}")
        statement = match.group(0).replace(f" ( {instance} {pin} )", "", 1)
        self.text = self.text[:match.start()] + statement + self.text[match.end():]


def group_of(name):
    return name[:len("spare_gNN")]


# The SRAM pin channel nearest to a spare cell, that cell, and the row grid
def nearest_channel(layout):
    blockages = [tuple(map(int, box)) for box in
                 re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", layout.text)]
    if not blockages:
        fail("no placement blockage")
    best = None
    for name, cell, status, x, y in layout.spares():
        for x0, y0, x1, y1 in blockages:
            distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
            if best is None or distance < best[0]:
                best = (distance, name, (x0, y0, x1, y1))
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;", layout.text, re.M)
    if len(rows) < 2:
        fail("fewer than two rows")
    origin_x, origin_y, site = map(int, rows[0])
    height = min(abs(int(other[1]) - origin_y) for other in rows[1:] if int(other[1]) != origin_y)
    return best[1], best[2], (origin_x, origin_y, site, height)


# That cell into the middle of the channel, clear of both SRAMs' halos
def channel(layout, args):
    name, (x0, y0, x1, y1), (origin_x, origin_y, site, height) = nearest_channel(layout)
    x = origin_x + ((x0 + x1) // 2 - layout.units // 10 - origin_x) // site * site
    y = origin_y + ((y0 + y1) // 2 - origin_y) // height * height
    layout.move(name, x, y)
    return f"{name} moved into the channel at ({x / layout.units:.3f}, {y / layout.units:.3f}) um"


# That cell 1 um off the spine-side edge of the SRAM west of the channel,
# inside its halo and outside the channel
def halo(layout, args):
    name, (x0, y0, x1, y1), (origin_x, origin_y, site, height) = nearest_channel(layout)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", layout.text, re.M)
    middle = (int(die.group(2)) + int(die.group(4))) // 2
    x = origin_x + (x0 - 5 * layout.units - origin_x) // site * site
    y = y1 + layout.units if y1 < middle else y0 - layout.units - height
    layout.move(name, x, y)
    return f"{name} moved into the SRAM halo at ({x / layout.units:.3f}, {y / layout.units:.3f}) um"


# One spare cell onto the nearest logic cell of its own row
def overlap(layout, args):
    spares = {name: (x, y) for name, cell, status, x, y in layout.spares()}
    name = sorted(spares)[len(spares) // 2]
    spare_x, spare_y = spares[name]
    others = [(abs(x - spare_x), other, x) for other, cell, status, x, y in layout.components()
              if y == spare_y and status == "PLACED" and not other.startswith("spare_")]
    if not others:
        fail(f"no logic cell in the row of {name}")
    distance, other, x = min(others)
    layout.move(name, x, spare_y)
    return f"{name} moved onto {other}"


# One gate output onto the first logic net that reaches no clock pin
def output(layout, args):
    name = sorted(name for name, cell, status, x, y in layout.spares() if name.endswith("_inv_0"))[0]
    for statement in layout.statements("NETS"):
        net = statement.split()[1]
        if (net.startswith("spare_") or "PIN" in statement or re.search(r"clk|clock", net, re.I)
                or re.search(r" (CLK|GCLK) \)", statement) or statement.count("(") < 2):
            continue
        layout.connect(net, name, "Y")
        return f"{name} Y connected to {net}"
    fail("no logic net found")


# One NAND2 input moved from its own group's tie-high net to the next group's
def tie(layout, args):
    groups = sorted({group_of(name) for name, cell, status, x, y in layout.spares()})
    if len(groups) < 3:
        fail("fewer than three groups")
    own, other = groups[1], groups[2]
    layout.disconnect(f"{own}_high", f"{own}_nand2_0", "A")
    layout.connect(f"{other}_high", f"{own}_nand2_0", "A")
    return f"{own}_nand2_0 A moved to {other}_high"


# One group without its second NOR2
def missing(layout, args):
    groups = sorted({group_of(name) for name, cell, status, x, y in layout.spares()})
    name = f"{groups[len(groups) // 6]}_nor2_1"
    layout.remove_instances([name])
    return f"{name} removed"


# One spare flop placed instead of fixed
def unfixed(layout, args):
    groups = sorted({group_of(name) for name, cell, status, x, y in layout.spares()})
    name = f"{groups[len(groups) // 3]}_flop"
    layout.text, count = re.subn(rf"^(\s*- {name} \S+ .*?\+ )FIXED", r"\1PLACED", layout.text, count=1, flags=re.M)
    if count != 1:
        fail(f"no fixed {name}")
    return f"{name} placed instead of fixed"


# The group whose loss leaves a register farthest from every other group,
# by lower-left corners, which is close enough to pick one
def far(layout, args):
    spares = layout.spares()
    corners = {}
    for name, cell, status, x, y in spares:
        corners.setdefault(group_of(name), []).append((x, y))
    centres = {group: (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
               for group, points in corners.items()}
    registers = [(x, y) for name, cell, status, x, y in layout.components()
                 if REGISTER.match(cell) and not name.startswith("spare_")]
    nearest = {}
    for x, y in registers:
        ranked = sorted((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items())
        first, second = ranked[0], ranked[1]
        if second[0] > nearest.get(first[1], 0):
            nearest[first[1]] = second[0]
    group, reach = max(nearest.items(), key=lambda item: item[1])
    if reach / layout.units < args.reach + 2.0:
        fail(f"no group's loss puts a register beyond {args.reach + 2.0} um (best {group}, "
             f"{reach / layout.units:.1f} um)")
    layout.remove_instances([name for name, cell, status, x, y in spares if group_of(name) == group])
    layout.remove_nets([f"{group}_low", f"{group}_high"])
    return f"{group} removed, a register about {reach / layout.units:.1f} um from the next group"


CASES = {"channel": channel, "halo": halo, "overlap": overlap, "output": output, "tie": tie, "missing": missing,
         "unfixed": unfixed, "far": far}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--reach", type=float, default=30.0)
    args = parser.parse_args()

    with open(args.source) as source:
        layout = Def(source.read())
    before = layout.text
    change = CASES[args.case](layout, args)
    if layout.text == before:
        fail(f"{args.case} changed nothing")
    with open(args.output, "w") as output:
        output.write(layout.text)
    print(f"{args.case}: {change}")


if __name__ == "__main__":
    main()
