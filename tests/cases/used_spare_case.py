#!/usr/bin/env python3
# ============================================================
# used_spare_case.py    Bad lists of the spares in use
# ============================================================

import argparse
import re
import sys

# Kinds and cells of a spare group (specification, Section 15.2)
KINDS = [("inv_0", "INVx1_ASAP7_75t_L"), ("inv_1", "INVx2_ASAP7_75t_L"), ("buf", "BUFx2_ASAP7_75t_L"),
         ("nor2_0", "NOR2x1_ASAP7_75t_L"), ("nor2_1", "NOR2x1_ASAP7_75t_L"), ("aoi21", "AOI21x1_ASAP7_75t_L"),
         ("nand2_0", "NAND2x1_ASAP7_75t_L"), ("nand2_1", "NAND2x1_ASAP7_75t_L"), ("oai21", "OAI21x1_ASAP7_75t_L"),
         ("flop", "SDFHx1_ASAP7_75t_L"), ("tielo", "TIELOx1_ASAP7_75t_L"), ("tiehi", "TIEHIx1_ASAP7_75t_L")]
ENTRY = re.compile(r"^(spare_g(\d{2,})_(\w+))\s+(\S+)\s+(\d{2,})\s+\S")


def fail(message):
    sys.exit(f"used_spare_case: {message}")


def read_list(path):
    lines = open(path).read().splitlines()
    entries = []
    for index, line in enumerate(lines):
        if re.match(r"^\s*(#.*)?$", line):
            continue
        match = ENTRY.match(line)
        if not match:
            fail(f"{path}:{index + 1}: unparsed line: {line.strip()}")
        entries.append((index, match.group(1), match.group(2), match.group(3)))
    if not entries:
        fail(f"{path} lists no spares")
    return lines, entries


# The first gate kind that the first listed group has not used, added
def unused(lines, entries):
    index, name, group, suffix = entries[0]
    listed = {entry[3] for entry in entries if entry[2] == group}
    for kind, cell in KINDS:
        if kind not in listed and kind not in ("flop", "tielo", "tiehi"):
            added = f"spare_g{group}_{kind}"
            lines.append(f"{added:<19} {cell:<20} {group}     left on its ties, listed as a bad input")
            return f"{added} added"
    fail(f"group {group} has no unlisted gate")


# A spare of a group that the layout lacks, added
def absent(lines, entries):
    added = "spare_g99_inv_0"
    lines.append(f"{added:<19} {'INVx1_ASAP7_75t_L':<20} 99     no such group, listed as a bad input")
    return f"{added} added"


# The first listed gate, or the first listed tie cell, left out
def drop(lines, entries, tie):
    for index, name, group, suffix in entries:
        if (suffix in ("tielo", "tiehi")) == tie:
            del lines[index]
            return f"{name} left out"
    fail(f"the list names no {'tie cell' if tie else 'gate'}")


CASES = {"unused": unused,
         "absent": absent,
         "gate": lambda lines, entries: drop(lines, entries, False),
         "tie": lambda lines, entries: drop(lines, entries, True)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    lines, entries = read_list(args.source)
    change = CASES[args.case](lines, entries)
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{args.case}: {change}")


if __name__ == "__main__":
    main()
