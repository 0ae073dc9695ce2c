# ============================================================
# merge_gds.py    Final DEF and cell layouts into one GDS
# ============================================================

import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE   = 251
BOUNDARY_LAYER = 100
DRAWN_DATATYPE = 0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology of the platform")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ------------------------------------------------------------
# Design from the DEF, with the platform's layer map
# ------------------------------------------------------------

# The technology's LEF paths count from the DEF's folder, so the LEFs are
# named here in full, or the signal vias would be lost.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.produce_regions = False
config.produce_placement_blockages = False

layout = db.Layout()
layout.read(arguments.def_file, options)
tops = [cell for cell in layout.top_cells() if cell.child_cells() > 0]
if len(tops) != 1:
    sys.exit(f"merge_gds: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

# ------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------

libraries = {}
library_layouts = []
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    library_layouts.append(library)
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"merge_gds: {path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
    for cell in library.each_cell():
        libraries.setdefault(cell.name, cell)

# Cells that the design does not place, such as unused LEF macros
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None

# Macro sizes from the LEFs, for the outline of an abstract
sizes = {}
for path in arguments.lef:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

boundary = layout.layer(BOUNDARY_LAYER, DRAWN_DATATYPE)
replaced = 0
outlines = []
missing = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    if cell.name in libraries:
        cell.clear()
        cell.copy_tree(libraries[cell.name])
        replaced += 1
    elif allowed and allowed.match(cell.name) and cell.name in sizes:
        # An abstract without a layout gets its outline alone.
        cell.clear()
        width, height = sizes[cell.name]
        cell.shapes(boundary).insert(db.DBox(0, 0, width, height))
        outlines.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")

# ------------------------------------------------------------
# Port pins on drawn metal
# ------------------------------------------------------------

# The DEF's port pins come in on the pin datatype, which the DRC deck does
# not read. Each is copied onto the drawn layer of its metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    shapes = top.shapes(index)
    for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
        top.shapes(drawn).insert(shape)
        copied += 1

layout.write(arguments.out)
print(f"merge_gds: {replaced} cells from GDS, {len(outlines)} outlines only ({', '.join(outlines)}), "
      f"{copied} port pin shapes copied to datatype {DRAWN_DATATYPE}, written {arguments.out}")
