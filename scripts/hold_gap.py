#!/usr/bin/env python3
# ============================================================
# hold_gap.py    Per-endpoint hold gap, flow against sign-off
# ============================================================

import argparse
import math
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
FLOW_HEADER = re.compile(r"^# hold endpoints\tmode (\S+)\tcorner (\S+)\twindow_ps (" + NUMBER + r")\t")
FLOW_COLUMNS = "# slack_ps\trole\tendpoint\tstartpoint\tlaunch\tcapture"
FLOW_END = re.compile(r"^# end\t(\d+) endpoints\tworst_ps (" + NUMBER + r")$")
SIGNOFF_KIND = re.compile(r"^[a-z_]+$")
CLASSES = ("scan stitch", "sram", "crossing", "port", "other")


def fail(message):
    print(f"hold_gap: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: not a number: {text!r}")
    if not math.isfinite(value):
        fail(f"{where}: not a finite number: {text!r}")
    return value


def keep_worst(table, endpoint, row):
    if endpoint in table:
        table[endpoint]["repeats"] += 1
        if row["slack"] >= table[endpoint]["slack"]:
            return
        row["repeats"] = table[endpoint]["repeats"]
    table[endpoint] = row


# ------------------------------------------------------------
# Flow's endpoints
# ------------------------------------------------------------

def read_flow(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) < 3:
        fail(f"{path}: {len(lines)} lines, not a file of hold endpoints")

    header = FLOW_HEADER.match(lines[0])
    if not header:
        fail(f"{path}:1: unparsed header: {lines[0]!r}")
    if lines[1] != FLOW_COLUMNS:
        fail(f"{path}:2: unparsed column line: {lines[1]!r}")
    end = FLOW_END.match(lines[-1])
    if not end:
        fail(f"{path}:{len(lines)}: no end line, the file is cut short: {lines[-1]!r}")

    rows = {}
    for line_number, line in enumerate(lines[2:-1], 3):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != 6 or not all(fields[:4]):
            fail(f"{where}: unparsed line: {line!r}")
        slack, role, endpoint, startpoint, launch, capture = fields
        row = {"slack": number(slack, where), "role": role, "startpoint": startpoint,
               "launch": launch, "capture": capture, "repeats": 0}
        keep_worst(rows, endpoint, row)

    count = len(lines) - 3
    if count != int(end.group(1)):
        fail(f"{path}: {count} endpoint lines, the end line counts {end.group(1)}")
    if not rows:
        fail(f"{path}: no endpoint within the window")
    window = number(header.group(3), f"{path}:1")
    over = [endpoint for endpoint, row in rows.items() if row["slack"] > window]
    if over:
        fail(f"{path}: {len(over)} endpoints above the window of {window} ps, first {over[0]}")
    return {"mode": header.group(1), "corner": header.group(2), "window": window,
            "worst": number(end.group(2), f"{path}:{len(lines)}"), "rows": rows, "lines": count}


# ------------------------------------------------------------
# Sign-off's endpoints
# ------------------------------------------------------------

# Only the hold rows and the worst hold slack are read. Every other row
# must still have the form of a row (a kind, then tab-separated fields),
# and the file must end with its end row.
def read_signoff(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        fail(f"{path}: no end row, the file is cut short")

    rows = {}
    worst = None
    for line_number, line in enumerate(lines[:-1], 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if not SIGNOFF_KIND.match(fields[0]):
            fail(f"{where}: unparsed line: {line[:120]!r}")
        if fields[0] == "end":
            fail(f"{where}: end row before the end of the file")
        if fields[:2] == ["slack", "min"]:
            if len(fields) != 7 or fields[3] not in ("0", "1") or not fields[5]:
                fail(f"{where}: unparsed hold row: {line!r}")
            row = {"slack": number(fields[4], where) * 1000.0, "role": fields[2],
                   "port": fields[3] == "1", "startpoint": fields[6], "repeats": 0}
            keep_worst(rows, fields[5], row)
        elif fields[:2] == ["worst", "min"]:
            if len(fields) != 3 or worst is not None:
                fail(f"{where}: unparsed or repeated worst hold row: {line!r}")
            worst = number(fields[2], where) * 1000.0

    if worst is None:
        fail(f"{path}: no worst hold row")
    if not rows:
        fail(f"{path}: no hold rows")
    least = min(row["slack"] for row in rows.values())
    if abs(least - worst) > 0.001:
        fail(f"{path}: the worst hold row reads {worst:.3f} ps, the least hold row {least:.3f} ps")
    return {"worst": worst, "rows": rows}


# ------------------------------------------------------------
# Classes and statistics
# ------------------------------------------------------------

def is_port(name):
    return "/" not in name


def classify(endpoint, flow_row, signoff_row):
    if endpoint.endswith("/SI"):
        return "scan stitch"
    if re.search(r"(^|\.)u_macro/", endpoint):
        return "sram"
    if flow_row["launch"] != flow_row["capture"]:
        return "crossing"
    if signoff_row["port"] or is_port(endpoint) or is_port(signoff_row["startpoint"]):
        return "port"
    return "other"


# Linear interpolation between the closest ranks
def percentile(ordered, fraction):
    position = fraction * (len(ordered) - 1)
    below = math.floor(position)
    above = min(below + 1, len(ordered) - 1)
    return ordered[below] + (ordered[above] - ordered[below]) * (position - below)


def spread(values):
    ordered = sorted(values)
    return (ordered[-1], percentile(ordered, 0.99), percentile(ordered, 0.95),
            percentile(ordered, 0.50), ordered[0])


def worst_of(rows):
    endpoint = min(rows, key=lambda name: (rows[name]["slack"], name))
    return endpoint, rows[endpoint]


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="hold endpoints of the flow's session")
    parser.add_argument("signoff", help="sta.tsv of sign-off's timing, same mode and corner")
    parser.add_argument("--near", type=float, default=20.0, help="sign-off hold slack, ps, of a near endpoint")
    parser.add_argument("--largest", type=int, default=10, help="largest gaps listed")
    parser.add_argument("--over", type=float, default=4.0, help="gap, ps, above which near endpoints are counted")
    parser.add_argument("--target", type=float, help="sign-off hold target, ps, for the margin line")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff)

    # Sign-off's file names its mode and corner only by its folders.
    parts = os.path.normpath(args.signoff).split(os.sep)
    if len(parts) >= 3 and parts[-1] == "sta.tsv" and parts[-3] in ("func", "shift"):
        if (parts[-3], parts[-2]) != (flow["mode"], flow["corner"]):
            fail(f"the flow's file is of {flow['mode']} {flow['corner']}, sign-off's of {parts[-3]} {parts[-2]}")
        basis = "as sign-off's folders name them"
    else:
        basis = "unchecked, sign-off's folders name no mode"
    if args.near > flow["window"]:
        fail(f"near limit {args.near} ps is wider than the flow's window of {flow['window']} ps")

    flow_rows = flow["rows"]
    signoff_rows = signoff["rows"]
    matched = sorted(endpoint for endpoint in flow_rows if endpoint in signoff_rows)
    flow_only = sorted(endpoint for endpoint in flow_rows if endpoint not in signoff_rows)
    missing = sorted(endpoint for endpoint, row in signoff_rows.items()
                     if endpoint not in flow_rows and row["slack"] <= flow["window"])
    if not matched:
        fail("no endpoint of the flow is in sign-off's rows")

    near = [endpoint for endpoint in matched if signoff_rows[endpoint]["slack"] <= args.near]
    flow_near = [endpoint for endpoint in matched if flow_rows[endpoint]["slack"] <= args.near]
    near_missing = [endpoint for endpoint in missing if signoff_rows[endpoint]["slack"] <= args.near]
    gaps = {endpoint: flow_rows[endpoint]["slack"] - signoff_rows[endpoint]["slack"] for endpoint in matched}

    print(f"flow      {args.flow}")
    print(f"sign-off  {args.signoff}")
    print(f"mode {flow['mode']}, corner {flow['corner']} ({basis}), flow window {flow['window']:.1f} ps, "
          f"near endpoints at most {args.near:.1f} ps in sign-off")
    print()
    print(f"{'endpoints':<48} {'count':>7}")
    print(f"{'  flow, within the window':<48} {len(flow_rows):>7}")
    print(f"{'  sign-off, all hold rows':<48} {len(signoff_rows):>7}")
    print(f"{'  matched':<48} {len(matched):>7}")
    print(f"{'  flow only':<48} {len(flow_only):>7}")
    print(f"{'  sign-off only, within the window':<48} {len(missing):>7}")
    print(f"{'  near, matched':<48} {len(near):>7}")
    print(f"{'  near, sign-off only':<48} {len(near_missing):>7}")
    repeats = sum(row["repeats"] for row in flow_rows.values()) + sum(row["repeats"] for row in signoff_rows.values())
    if repeats:
        print(f"{'  rows repeating an endpoint (worst kept)':<48} {repeats:>7}")
    for endpoint in flow_only[:args.largest]:
        print(f"  flow only: {flow_rows[endpoint]['slack']:+8.3f} ps  {flow_rows[endpoint]['role']}  {endpoint}")
    for endpoint in near_missing[:args.largest]:
        row = signoff_rows[endpoint]
        print(f"  near, sign-off only: {row['slack']:+8.3f} ps  {row['role']}  {endpoint}")

    print()
    flow_worst = worst_of(flow_rows)[0]
    signoff_worst, signoff_row = worst_of(signoff_rows)
    print(f"worst flow      {flow['worst']:+8.3f} ps  {flow_worst}")
    print(f"worst sign-off  {signoff['worst']:+8.3f} ps  {signoff_worst}")
    if signoff_worst in flow_rows:
        print(f"  in the flow   {flow_rows[signoff_worst]['slack']:+8.3f} ps  "
              f"gap {gaps[signoff_worst]:+.3f} ps, from {signoff_row['startpoint']}")
    if flow_worst in signoff_rows:
        print(f"  flow's worst in sign-off {signoff_rows[flow_worst]['slack']:+8.3f} ps")
    print(f"difference of the worst slacks {flow['worst'] - signoff['worst']:+.3f} ps")

    print()
    print("gap, flow minus sign-off, ps      count      max      p99      p95   median      min")
    for label, endpoints in (("near endpoints", near), ("near in the flow", flow_near),
                             ("all matched endpoints", matched)):
        if endpoints:
            values = spread([gaps[endpoint] for endpoint in endpoints])
            print(f"{label:<30} {len(endpoints):>8} " + " ".join(f"{value:+8.3f}" for value in values))
        else:
            print(f"{label:<30} {0:>8}   none, sign-off's worst is {signoff['worst']:+.3f} ps")

    classes = {name: [] for name in CLASSES}
    for endpoint in near:
        classes[classify(endpoint, flow_rows[endpoint], signoff_rows[endpoint])].append(endpoint)
    print()
    print(f"near endpoints by class        count  max gap  over {args.over:.1f}  worst sign-off")
    for name in CLASSES + ("all",):
        members = near if name == "all" else classes[name]
        if members:
            largest = max(gaps[endpoint] for endpoint in members)
            over = sum(1 for endpoint in members if gaps[endpoint] > args.over)
            least = min(signoff_rows[endpoint]["slack"] for endpoint in members)
            print(f"{name:<28} {len(members):>7} {largest:+8.3f} {over:>9} {least:+15.3f}")
        else:
            print(f"{name:<28} {0:>7}        - {'-':>9}               -")

    if near_missing:
        fail(f"{len(near_missing)} near endpoints of sign-off have no flow row: widen the flow's window "
             f"or time their checks in the flow, since their gap is unknown")
    if not near:
        return

    print()
    print("largest gaps among near endpoints, ps")
    print("    gap     flow  sign-off  class        endpoint <- startpoint")
    ordered = sorted(near, key=lambda endpoint: (-gaps[endpoint], endpoint))
    for endpoint in ordered[:args.largest]:
        print(f"{gaps[endpoint]:+7.3f} {flow_rows[endpoint]['slack']:+8.3f} "
              f"{signoff_rows[endpoint]['slack']:+9.3f}  "
              f"{classify(endpoint, flow_rows[endpoint], signoff_rows[endpoint]):<12} "
              f"{endpoint} <- {signoff_rows[endpoint]['startpoint']}")

    if args.target is not None:
        print()
        largest = max(gaps[endpoint] for endpoint in near)
        print(f"repair margin for +{args.target:.1f} ps in sign-off: {args.target + largest:.3f} ps "
              f"({args.target:.1f} plus the largest near gap)")


if __name__ == "__main__":
    main()
