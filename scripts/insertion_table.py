#!/usr/bin/env python3
# ============================================================
# insertion_table.py    Clock insertion delay by corner, as RST
# ============================================================
import argparse
import re
import sys

CLOCKS  = ("clk_core", "clk_cfg", "clk_pix")
HEADER  = re.compile(r"^Clock trees, (\w+) mode, (\w+) corner, parasitics (.*)$")
COLUMNS = "clock sinks registers srams min_ps mean_ps max_ps skew_ps register_mean".split()
NUMBER  = r"(-?\d+(?:\.\d+)?)"
ROW     = re.compile(r"^(clk_\w+)\s+(\d+)\s+(\d+)\s+(\d+)\s+" + r"\s+".join([NUMBER] * 5) + r"$")


def fail(message):
    sys.exit(f"insertion_table: {message}")


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

# The report holds one block per session. Only the functional table of
# each block is read, and every line of that table must parse.
def read_report(path):
    tables = {}
    corner = None
    inside = False
    for number, raw in enumerate(open(path), 1):
        line = raw.rstrip("\n")
        if match := HEADER.match(line):
            mode, corner, parasitics = match.groups()
            if mode != "func":
                corner = None
                continue
            if not parasitics.startswith("extracted"):
                fail(f"{path}:{number}: the {corner} session did not read extracted parasitics")
            if corner in tables:
                fail(f"{path}:{number}: a second {corner} session")
            tables[corner] = {}
            continue
        if corner is None:
            continue
        if line.split() == COLUMNS:
            inside = True
            continue
        if not inside:
            continue
        if not line.strip():
            inside = False
            corner = None
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line '{line}'")
        clock, sinks, registers, srams, low, mean, high, skew, _ = match.groups()
        tables[corner][clock] = (int(sinks), int(registers), int(srams), float(low), float(mean), float(high))
    return tables


# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

def write_table(tables, corners, title):
    lines = []
    for clock in CLOCKS:
        for corner in corners:
            if corner not in tables:
                fail(f"no {corner} session in the report")
            if clock not in tables[corner]:
                fail(f"no {clock} row for the {corner} corner")
            sinks, registers, srams, low, mean, high = tables[corner][clock]
            lines.append((clock, corner.upper(), f"{registers:,}", str(srams), f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}"))
    header = ("Clock", "Corner", "Registers", "SRAMs", "Minimum (ps)", "Mean (ps)", "Maximum (ps)")
    widths = [max(len(text) for text in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    row = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    print(f".. table:: {title}")
    print()
    for text in (rule, row(header), rule, *[row(line) for line in lines], rule):
        print(f"   {text}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--title", default="Clock insertion delay")
    arguments = parser.parse_args()

    write_table(read_report(arguments.report), arguments.corners.split(","), arguments.title)
