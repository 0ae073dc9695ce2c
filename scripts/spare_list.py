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
SPARE = re.compile(r"^spare_g(\d{2,})_\w+$")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, spares = read_spares(args.def_file)
    with open(args.def_file, "rb") as layout:
        digest = hashlib.sha256(layout.read()).hexdigest()[:12]
    groups = len({spare[0] for spare in spares})

    lines = [f"# Spare cells of {args.def_file}, sha256 {digest}",
             f"# Written by scripts/spare_list.py: {groups} groups, {len(spares)} cells, placement points in um",
             f"# {'instance':<20} {'cell':<22} {'x':>9} {'y':>9}  orient  group"]
    for group, y, x, instance, cell, orientation in spares:
        lines.append(f"{instance:<22} {cell:<22} {x / units:9.3f} {y / units:9.3f}  {orientation:<6}  {group:02d}")

    temporary = args.output + ".new"
    with open(temporary, "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(temporary, args.output)
    print(f"spare_list: {groups} groups, {len(spares)} cells in {args.output}")


if __name__ == "__main__":
    main()
