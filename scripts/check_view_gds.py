# ============================================================
# check_view_gds.py    Top cell and outline of the hand-off GDS
# ============================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="DEF that gives the die area")
parser.add_argument("--top", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  gds {arguments.gds}: {message}")
    sys.exit(1)


# ------------------------------------------------------------
# Die area from the DEF
# ------------------------------------------------------------

units = None
die = None
with open(arguments.def_file) as def_file:
    for line in def_file:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
        if match:
            die = [int(value) for value in match.groups()]
            break
if units is None or die is None:
    fail(f"no units or rectangular DIEAREA in {arguments.def_file}")
die_um = [value / units for value in die]

# ------------------------------------------------------------
# Top cell and its bounding box
# ------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"does not read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    fail(f"top cells {tops}, expected only {arguments.top}")

box = layout.top_cell().dbbox()
found = [box.left, box.bottom, box.right, box.top]
tolerance = layout.dbu
if any(abs(have - want) > tolerance for have, want in zip(found, die_um)):
    fail(f"bounding box {found} um, die {die_um} um")

print(f"PASS  gds {arguments.gds}: top cell {arguments.top}, bounding box {found} um equals the die")
