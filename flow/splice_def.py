#!/usr/bin/env python3
# ============================================================
# splice_def.py    Put routed nets into a patched DEF
# ============================================================

import argparse
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sections(lines, title):
    """Index of the title line and of its END line."""
    start = next((i for i, line in enumerate(lines) if line.startswith(title + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + title)), None)
    if start is None or end is None or end < start:
        sys.exit(f"splice_def: no {title} section")
    return start, end


def net_entries(lines, start, end):
    """Net name to its lines, in the order of the section."""
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        if name is None:
            match = re.match(r"\s+- (\S+)", line)
            if not match:
                sys.exit(f"splice_def: unparsed line in NETS: {line.rstrip()}")
            name = unescape(match.group(1))
            entries[name] = []
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        sys.exit(f"splice_def: net {name} has no end")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).readlines()
    routed = open(args.routed).readlines()
    touched = [name for name in open(args.touched).read().split("\n") if name]

    via_start, via_end = sections(patched, "VIAS")
    routed_via_start, routed_via_end = sections(routed, "VIAS")
    if patched[via_start:via_end] != routed[routed_via_start:routed_via_end]:
        sys.exit("splice_def: the router changed the via definitions")

    start, end = sections(patched, "NETS")
    patched_nets = net_entries(patched, start, end)
    routed_nets = net_entries(routed, *sections(routed, "NETS"))

    # The pins of each touched net must match, so that only wiring moves over.
    spliced = dict(patched_nets)
    for name in touched:
        if name not in patched_nets:
            sys.exit(f"splice_def: touched net {name} is not in the patched DEF")
        if name not in routed_nets:
            sys.exit(f"splice_def: touched net {name} is not in the routed DEF")
        head = lambda entry: [word for word in re.split(r"\+ ROUTED", "".join(entry))[0].split() if word != ";"]
        if head(patched_nets[name]) != head(routed_nets[name]):
            sys.exit(f"splice_def: net {name} has other pins in the routed DEF")
        if any("ROUTED" in line for line in patched_nets[name]):
            sys.exit(f"splice_def: touched net {name} is routed in the patched DEF")
        spliced[name] = routed_nets[name]

    body = [line for entry in spliced.values() for line in entry]
    with open(args.out, "w") as out:
        out.writelines(patched[:start + 1] + body + patched[end:])
    print(f"splice_def: {len(touched)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
