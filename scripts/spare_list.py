#!/usr/bin/env python3
# ============================================================
# spare_list.py    Spare-cell list of a layout for hand-off
# ============================================================

import argparse
import hashlib
import os
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?"
                       r"(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)| \+ UNPLACED)? ;$")
SPARE = re.compile(r"^spare_g(\d{2,})_(\w+)$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
USED_ENTRY = re.compile(r"^(spare_g(\d{2,})_\w+)\s+(\S+)\s+(\d{2,})\s+(\S.*?)\s*$")

# Output pins of the spare kinds. Every other pin of a spare is an input.
OUTPUT_PINS = {"Y", "QN", "H", "L"}
TIE_KINDS = {"tielo", "tiehi"}


def fail(message):
    print(f"spare_list: {message}", file=sys.stderr)
    sys.exit(1)


def read_spares(path):
    units = None
    spares = []
    problems = []
    in_components = False
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            line = line.rstrip("\n")
            if not in_components:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                elif re.match(r"^COMPONENTS \d+ ;", line):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break

            match = COMPONENT.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed COMPONENTS line: {line.strip()}")
            instance, cell, status, x, y, orientation = match.groups()
            if not instance.startswith("spare_"):
                continue
            group = SPARE.match(instance)
            if not group:
                problems.append(f"{instance} has no group number")
            elif status != "FIXED":
                problems.append(f"{instance} is {status or 'UNPLACED'}, not FIXED")
            else:
                spares.append((int(group.group(1)), int(y), int(x), instance, cell, orientation))
        else:
            fail(f"{path}: no complete COMPONENTS section")
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if problems:
        fail(f"{path}: " + "; ".join(problems))
    if not spares:
        fail(f"{path}: no spare cells")
    return units, sorted(spares)


# Pins of every net that joins a spare pin, from the connections that
# open each NETS statement ahead of its first '+'
def read_spare_nets(path):
    nets = {}
    name = None
    pins = []
    in_header = False
    in_nets = False
    with open(path) as layout:
        for line in layout:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                pins = []
                in_header = True
                text = text[len("- ") + len(name):]
            if in_header:
                plus = re.search(r"(^|\s)\+\s", text)
                pins.extend(CONNECTION.findall(text[:plus.start()] if plus else text))
                in_header = plus is None
            if text.endswith(";"):
                if name is None:
                    fail(f"{path}: unparsed NETS statement ending '{text}'")
                if any(instance.startswith("spare_") for instance, pin in pins):
                    nets[name] = pins
                name = None
        else:
            fail(f"{path}: no complete NETS section")
    return nets


# A gate or flop is in use when an input is off its group's tie nets or
# its output drives a pin, and a tie cell when it drives a pin outside its
# group. An input on no net counts as off its ties.
def spares_in_use(spares, nets):
    connected = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            connected.setdefault(instance, {})[pin] = net
    found = set()
    for group, y, x, instance, cell, orientation in spares:
        suffix = SPARE.match(instance).group(2)
        ties = {f"spare_g{group:02d}_low", f"spare_g{group:02d}_high"}
        pins = connected.get(instance, {})
        for pin, net in pins.items():
            others = [other for other in nets[net] if other != (instance, pin)]
            if suffix in TIE_KINDS:
                outside = [other for other in others if not other[0].startswith(f"spare_g{group:02d}_")]
                if pin in OUTPUT_PINS and outside:
                    found.add(instance)
            elif pin in OUTPUT_PINS:
                if others:
                    found.add(instance)
            elif net not in ties:
                found.add(instance)
        if suffix not in TIE_KINDS and not any(pin not in OUTPUT_PINS for pin in pins):
            found.add(instance)
    return found


def read_used(path):
    used = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the list of used spares: {error}")
    for number, line in enumerate(lines, 1):
        if re.match(r"^\s*(#.*)?$", line):
            continue
        match = USED_ENTRY.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        instance, name_group, cell, group, use = match.groups()
        if instance in used:
            fail(f"{path}:{number}: {instance} listed twice")
        if int(name_group) != int(group):
            fail(f"{path}:{number}: {instance} listed in group {group}")
        used[instance] = (cell, use)
    if not used:
        fail(f"{path} lists no spares")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--used", help="list of the spares that a metal-only change uses")
    args = parser.parse_args()

    units, spares = read_spares(args.def_file)
    in_use = spares_in_use(spares, read_spare_nets(args.def_file))
    used = read_used(args.used) if args.used else {}

    cells = {spare[3]: spare[4] for spare in spares}
    problems = []
    for instance, (cell, use) in sorted(used.items()):
        if instance not in cells:
            problems.append(f"{instance} of {args.used} is not found in the layout")
        elif cells[instance] != cell:
            problems.append(f"{instance} is {cells[instance]}, listed as {cell}")
        elif instance not in in_use:
            problems.append(f"{instance} of {args.used} is not in use")
    for instance in sorted(in_use - set(used)):
        problems.append(f"{instance} is in use but not listed"
                        + (f" in {args.used}" if args.used else ", and no list of used spares was given"))
    if problems:
        fail(f"{args.def_file}: " + "; ".join(problems))

    with open(args.def_file, "rb") as layout:
        digest = hashlib.sha256(layout.read()).hexdigest()[:12]
    groups = len({spare[0] for spare in spares})

    if args.used:
        lines = [f"# Spare cells of {args.def_file}, sha256 {digest}",
                 f"# Written by scripts/spare_list.py: {groups} groups, {len(spares)} cells, "
                 f"{len(used)} in use as {args.used} lists, placement points in um",
                 f"# {'instance':<20} {'cell':<22} {'x':>9} {'y':>9}  orient  group  use"]
    else:
        lines = [f"# Spare cells of {args.def_file}, sha256 {digest}",
                 f"# Written by scripts/spare_list.py: {groups} groups, {len(spares)} cells, placement points in um",
                 f"# {'instance':<20} {'cell':<22} {'x':>9} {'y':>9}  orient  group"]
    for group, y, x, instance, cell, orientation in spares:
        line = f"{instance:<22} {cell:<22} {x / units:9.3f} {y / units:9.3f}  {orientation:<6}  {group:02d}"
        if args.used:
            line += f"     used: {used[instance][1]}" if instance in used else "     -"
        lines.append(line)

    temporary = args.output + ".new"
    with open(temporary, "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(temporary, args.output)
    print(f"spare_list: {groups} groups, {len(spares)} cells" + (f", {len(used)} in use" if args.used else "")
          + f" in {args.output}")


if __name__ == "__main__":
    main()
