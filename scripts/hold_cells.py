#!/usr/bin/env python3
# ============================================================
# hold_cells.py    Delay per area of buffers at one corner
# ============================================================
import argparse
import gzip
import re
import sys


def open_liberty(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


# Bilinear look-up in one NLDM table, index_1 slew and index_2 load
def look_up(table, slew, load):
    slews, loads, values = table
    rows = len(slews)
    columns = len(loads)
    grid = [values[row * columns:(row + 1) * columns] for row in range(rows)]

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    row = bracket(slews, slew)
    column = bracket(loads, load)
    row_share = (slew - slews[row]) / (slews[row + 1] - slews[row])
    column_share = (load - loads[column]) / (loads[column + 1] - loads[column])
    low = grid[row][column] + column_share * (grid[row][column + 1] - grid[row][column])
    high = grid[row + 1][column] + column_share * (grid[row + 1][column + 1] - grid[row + 1][column])
    return low + row_share * (high - low)


def read_cells(path, pattern):
    text = open_liberty(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
        name = match.group(1)
        if not pattern.match(name):
            continue
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        area = float(re.search(r"area : ([0-9.]+)", body).group(1))
        tables = {}
        for kind in ("cell_rise", "cell_fall"):
            found = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                              r"\s*values \(([^;]+)\);", body)
            if not found:
                sys.exit(f"hold_cells: no {kind} table for {name} in {path}")
            tables[kind] = (numbers(found.group(1)), numbers(found.group(2)), numbers(found.group(3)))
        cells[name] = (area, tables)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--cells", default=r"^(BUFx(2|3|4|4f|5|6f)|HB[1-4]xp67)_ASAP7_75t_L$")
    parser.add_argument("--slew", type=float, default=10.0, help="input slew, ps")
    parser.add_argument("--load", type=float, default=1.0, help="load, fF")
    args = parser.parse_args()

    pattern = re.compile(args.cells)
    cells = {}
    for path in args.liberty:
        cells.update(read_cells(path, pattern))
    if not cells:
        sys.exit("hold_cells: no cell matches " + args.cells)

    rows = []
    for name, (area, tables) in cells.items():
        delay = max(look_up(tables[kind], args.slew, args.load) for kind in tables)
        rows.append((delay / area, name, area, delay))
    rows.sort(reverse=True)

    print(f"slew {args.slew:g} ps, load {args.load:g} fF, slower edge")
    print(f"{'cell':24s} {'area_um2':>9s} {'delay_ps':>9s} {'ps_per_um2':>11s}")
    for ratio, name, area, delay in rows:
        print(f"{name:24s} {area:9.5f} {delay:9.2f} {ratio:11.1f}")


if __name__ == "__main__":
    main()
