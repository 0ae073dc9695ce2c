#!/usr/bin/env python3
# ============================================================
# net_diff.py    Nets and wiring that differ between two DEFs
# ============================================================

import argparse
import re
import sys


def read_def(path):
    """Units, the text of each section that holds cells or supply, and each net's text."""
    units = None
    sections = {}
    nets = {}
    current = None
    name = None
    for line in open(path):
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if current is None:
            match = re.match(r"(COMPONENTS|SPECIALNETS|PINS|NETS|BLOCKAGES|VIAS) \d+ ;", line)
            if match and not line.startswith("END"):
                current = match.group(1)
                sections.setdefault(current, [])
                continue
            if line.startswith(("ROW ", "TRACKS ", "DIEAREA ")):
                sections.setdefault(line.split()[0], []).append(line)
            continue
        if line.startswith("END " + current):
            current = None
            continue
        if current != "NETS":
            sections[current].append(line)
            continue
        if name is None:
            match = re.match(r"\s+- (\S+)", line)
            if not match:
                sys.exit(f"net_diff: unparsed NETS line in {path}: {line.rstrip()}")
            name = match.group(1)
            nets[name] = []
        nets[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if units is None or "NETS" not in sections:
        sys.exit(f"net_diff: {path} has no units or no nets")
    return units, sections, {key: "".join(value) for key, value in nets.items()}


def wiring(text, units):
    """Wire length in um by layer and via count by via name."""
    lengths = {}
    vias = {}
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+)\s+\(\s*(\S+)\s+(\S+)\s*\)"
                             r"(?:\s*\(\s*(\S+)\s+(\S+)\s*\))?(?:\s+RECT\s+\([^)]*\))?(?:\s+(VIA\w+|\w+_\w+))?",
                             text):
        layer, x1, y1, x2, y2, via = match.groups()
        if x2 is not None:
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            lengths[layer] = lengths.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / units
        if via is not None:
            vias[via] = vias.get(via, 0) + 1
    return lengths, vias


def pins(text):
    head = re.split(r"\+ ROUTED", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    units, before_sections, before = read_def(args.before)
    after_units, after_sections, after = read_def(args.after)
    if units != after_units:
        sys.exit("net_diff: the two DEFs have different units")

    status = 0
    for section in sorted(set(before_sections) | set(after_sections)):
        if section == "NETS":
            continue
        same = before_sections.get(section) == after_sections.get(section)
        print(f"{section:12s} {'unchanged' if same else 'CHANGED'}")
        status |= 0 if same else 1

    changed = sorted(name for name in after if before.get(name) != after[name])
    removed = sorted(name for name in before if name not in after)
    print(f"nets         {len(before)} before, {len(after)} after, {len(changed)} changed or new, {len(removed)} removed")
    print()
    print(f"{'net':40s} {'pins':>9s} {'before um':>10s} {'after um':>10s}  layers after")
    totals = {"before": ({}, {}), "after": ({}, {})}
    for name in changed:
        old_lengths, old_vias = wiring(before.get(name, ""), units)
        new_lengths, new_vias = wiring(after[name], units)
        for key, (lengths, vias) in (("before", (old_lengths, old_vias)), ("after", (new_lengths, new_vias))):
            for layer, value in lengths.items():
                totals[key][0][layer] = totals[key][0].get(layer, 0.0) + value
            for via, value in vias.items():
                totals[key][1][via] = totals[key][1].get(via, 0) + value
        pin_change = "new" if name not in before else ("same" if pins(before[name]) == pins(after[name]) else "changed")
        print(f"{name:40s} {pin_change:>9s} {sum(old_lengths.values()):10.2f} {sum(new_lengths.values()):10.2f}"
              f"  {' '.join(sorted(new_lengths))}")
    print()
    for key in ("before", "after"):
        lengths, vias = totals[key]
        layer_text = " ".join(f"{layer} {value:.2f}" for layer, value in sorted(lengths.items()))
        via_text = " ".join(f"{via} {value}" for via, value in sorted(vias.items()))
        print(f"{key:7s} wire um: {layer_text}")
        print(f"{key:7s} vias:    {via_text}")
    for name in removed:
        print(f"removed net {name}")
    sys.exit(status)


if __name__ == "__main__":
    main()
