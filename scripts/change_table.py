#!/usr/bin/env python3
# ============================================================
# change_table.py    Changed endpoints timed before and after
# ============================================================

import argparse
import re
import sys


def read_report(path):
    """Group pattern to {max: (slack, start), min: (slack, start)}."""
    groups = {}
    group = None
    start = None
    kind = None
    for line in open(path):
        match = re.match(r"group (\S+): (\d+) endpoints", line)
        if match:
            group = match.group(1)
            groups[group] = {}
            continue
        match = re.match(r"Startpoint: (\S+)", line)
        if match:
            start = match.group(1)
            continue
        match = re.match(r"Path Type: (max|min)", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if group is None or kind is None or start is None:
                sys.exit(f"change_table: slack outside a group in {path}")
            groups[group][kind] = (float(match.group(1)), start)
            kind = None
            start = None
    for name, kinds in groups.items():
        for kind in ("max", "min"):
            if kind not in kinds:
                sys.exit(f"change_table: no {kind} path for {name} in {path}")
    if not groups:
        sys.exit(f"change_table: no endpoint group in {path}")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="change_paths folder of the layout before the change")
    parser.add_argument("--after", required=True, help="change_paths folder of the layout after it")
    args = parser.parse_args()

    print(f"{'mode':5s} {'corner':6s} {'check':5s} {'endpoints':42s} {'before ps':>10s} {'after ps':>10s}"
          f" {'change':>7s}  worst start after")
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            before = read_report(f"{args.before}/{mode}_{corner}.rpt")
            after = read_report(f"{args.after}/{mode}_{corner}.rpt")
            if set(before) != set(after):
                sys.exit(f"change_table: the groups of {mode} {corner} differ")
            for kind, check in (("max", "setup"), ("min", "hold")):
                for group in before:
                    old, _ = before[group][kind]
                    new, start = after[group][kind]
                    print(f"{mode:5s} {corner:6s} {check:5s} {group:42s} {old:10.1f} {new:10.1f}"
                          f" {new - old:+7.1f}  {start}")


if __name__ == "__main__":
    main()
