#!/usr/bin/env python3
# ============================================================
# fit_hints.py    Register names of the hints fitted to a netlist
# ============================================================

# The equivalence checker's hints come from a synthesis run, whose ladder
# names each RTL register's flop with the suffix of its inferred type. A
# netlist from another run of the same RTL (a metal change on an older
# layout) can hold the same register with another suffix, and a hint that
# names a missing flop sends the search astray. Hints are never believed,
# so each such name is replaced by the netlist's one flop of the same base
# name, where there is exactly one.

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fit_hints.py LADDER NETLIST")
    ladder_path, netlist_path = sys.argv[1:]

    flops = {}
    for match in re.finditer(r"^\s*\w+\s+\\?(\S+)\s*\(", open(netlist_path).read(), re.M):
        name = match.group(1)
        if "$" in name:
            flops.setdefault(name.split("$", 1)[0], []).append(name)
    present = {name for names in flops.values() for name in names}

    lines = open(ladder_path).read().split("\n")
    fitted = 0
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) < 3 or fields[1] != "kept" or "$" not in fields[2]:
            continue
        flat = fields[2].replace("/", ".")
        if flat in present:
            continue
        matches = flops.get(flat.split("$", 1)[0], [])
        if len(matches) == 1:
            fields[2] = matches[0].replace(".", "/", fields[2].count("/"))
            lines[index] = "\t".join(fields)
            fitted += 1
    open(ladder_path, "w").write("\n".join(lines))
    print(f"fit_hints: {fitted} register names fitted to {netlist_path}")


if __name__ == "__main__":
    main()
