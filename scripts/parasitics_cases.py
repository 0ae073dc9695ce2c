#!/usr/bin/env python3
# ============================================================
# parasitics_cases.py    One wire in set surroundings, two extractors
# ============================================================

import argparse
import concurrent.futures
import os
import subprocess
import sys

# Kit's routing layers in nm: pitch, width and whether they run upright
LAYERS = {
    "M1": (36, 18, True), "M2": (36, 18, False), "M3": (36, 18, True), "M4": (48, 24, False),
    "M5": (48, 24, True), "M6": (64, 32, False), "M7": (64, 32, True), "M8": (80, 40, False),
}
ORDER = list(LAYERS)

LENGTH = 10000
CENTRE = 20000
CASES = ["alone", "neighbours", "below", "above", "below_above", "neighbours_below_above",
         "below_2", "above_2", "below_3", "above_3"]
STEPS = {"below": -1, "above": 1, "below_2": -2, "above_2": 2, "below_3": -3, "above_3": 3}
PLANES = {"below": ["below"], "above": ["above"], "below_above": ["below", "above"],
          "neighbours_below_above": ["below", "above"], "below_2": ["below_2"], "above_2": ["above_2"],
          "below_3": ["below_3"], "above_3": ["above_3"]}

EXTRACT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "parasitics_extract.tcl")


# ------------------------------------------------------------
# Layouts
# ------------------------------------------------------------

def other_layer(layer, case):
    index = ORDER.index(layer) + STEPS[case]
    return ORDER[index] if 0 <= index < len(ORDER) else None


def layout(layer, case):
    """Wires as (net, layer, x1, y1, x2, y2); the victim is net v."""
    pitch, _, upright = LAYERS[layer]
    track = CENTRE // pitch * pitch
    wires = []

    def wire(net, wire_layer, across, along, length):
        if LAYERS[wire_layer][2]:
            wires.append((net, wire_layer, across, along - length // 2, across, along + length // 2))
        else:
            wires.append((net, wire_layer, along - length // 2, across, along + length // 2, across))

    wire("v", layer, track, CENTRE, LENGTH)
    parts = {"below_above": ["below", "above"], "neighbours_below_above": ["neighbours", "below", "above"]}
    for part in parts.get(case, [case]):
        if part == "neighbours":
            wire("n_low", layer, track - pitch, CENTRE, LENGTH)
            wire("n_high", layer, track + pitch, CENTRE, LENGTH)
        elif part in STEPS:
            plane = other_layer(layer, part)
            plane_pitch, _, plane_upright = LAYERS[plane]
            if plane_upright != upright:
                # crossing wires at the plane layer's pitch, all along the victim
                start = (CENTRE - LENGTH // 2) // plane_pitch * plane_pitch
                for index, position in enumerate(range(start, CENTRE + LENGTH // 2, plane_pitch)):
                    wire(f"g_{part}_{index}", plane, position, track, 4000)
            else:
                # wires that run with the victim, one under it and twenty to each side
                for index in range(-20, 21):
                    wire(f"g_{part}_{index + 20}", plane, track // plane_pitch * plane_pitch + index * plane_pitch,
                         CENTRE, LENGTH)
    return wires


def write_def(wires, path):
    with open(path, "w") as out:
        out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN cases ;\n')
        out.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 40000 40000 ) ;\n")
        out.write(f"PINS {2 * len(wires)} ;\n")
        for net, layer, x1, y1, x2, y2 in wires:
            half = LAYERS[layer][1] // 2
            for end, x, y in (("a", x1, y1), ("b", x2, y2)):
                out.write(f"    - {net}_{end} + NET {net} + DIRECTION INPUT + USE SIGNAL\n"
                          f"      + PORT\n        + LAYER {layer} ( -{half} -{half} ) ( {half} {half} )\n"
                          f"        + PLACED ( {x} {y} ) N ;\n")
        out.write(f"END PINS\nNETS {len(wires)} ;\n")
        for net, layer, x1, y1, x2, y2 in wires:
            out.write(f"    - {net} ( PIN {net}_a ) ( PIN {net}_b ) + USE SIGNAL\n"
                      f"      + ROUTED {layer} ( {x1} {y1} ) ( {x2} {y2} ) ;\n")
        out.write("END NETS\nEND DESIGN\n")


# ------------------------------------------------------------
# Rules file
# ------------------------------------------------------------

def read_rules(path):
    """Tables by title (such as 'Metal 3 OVER 2 UNDER 4'): rows of spacing, coupling, fringe."""
    tables = {}
    title = None
    rows = None
    with open(path) as rules:
        for line in rules:
            words = line.split()
            if words[:1] == ["Metal"] and len(words) >= 4 and words[2] in ("OVER", "UNDER") \
                    and all(word.isdigit() for word in words[3::2]):
                title = " ".join(words)
            elif words[:1] == ["DIST"] and title is not None and title not in tables:
                rows = []
            elif words[:2] == ["END", "DIST"] and rows is not None:
                tables[title] = rows
                rows = None
                title = None
            elif rows is not None and len(words) == 4:
                rows.append(tuple(float(word) for word in words[:3]))
    return tables


def rules_value(tables, layer, case):
    """Capacitance in fF of the victim by the rules, both sides, no ends."""
    number = ORDER.index(layer) + 1
    pitch, width, _ = LAYERS[layer]
    below = other_layer(layer, "below")
    above = other_layer(layer, "above")
    if case == "alone":
        title, spacing = f"Metal {number} OVER 0", None
    elif case == "neighbours":
        title, spacing = f"Metal {number} OVER 0", (pitch - width) / 1000
    elif case.startswith("below") and case in STEPS:
        title, spacing = f"Metal {number} OVER {ORDER.index(other_layer(layer, case)) + 1}", None
    elif case.startswith("above") and case in STEPS:
        title, spacing = f"Metal {number} UNDER {ORDER.index(other_layer(layer, case)) + 1}", None
    else:
        title = f"Metal {number} OVER {ORDER.index(below) + 1} UNDER {ORDER.index(above) + 1}"
        spacing = (pitch - width) / 1000 if case.startswith("neighbours") else None
    if title not in tables:
        return None
    rows = tables[title]
    if spacing is None:
        return 2 * (rows[-1][1] + rows[-1][2]) * LENGTH

    # Linear between the two rows around the spacing
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            coupling = low[1] + share * (high[1] - low[1])
            fringe = low[2] + share * (high[2] - low[2])
            return 2 * (coupling + fringe) * LENGTH
    return None


# ------------------------------------------------------------
# Extraction
# ------------------------------------------------------------

def victim_capacitance(spef_path):
    names = {"v": "v"}
    with open(spef_path) as spef:
        for line in spef:
            words = line.split()
            if len(words) == 2 and words[1] == "v":
                names[words[0]] = "v"
            if words[:1] == ["*D_NET"] and names.get(words[1]) == "v":
                return float(words[2]) * 1e3
    raise RuntimeError(f"{spef_path}: no net v")


def extract(command, def_path, spef_path):
    environment = dict(os.environ, CELL_LEFS="", DEF=def_path, SPEF_OUT=spef_path)
    with open(spef_path + ".log", "w") as log:
        subprocess.run([command, "-no_splash", "-no_init", "-threads", "1", "-exit", EXTRACT_SCRIPT],
                       env=environment, stdout=log, stderr=subprocess.STDOUT, check=True, timeout=300)
    return victim_capacitance(spef_path)


def main():
    parser = argparse.ArgumentParser(description="Extract one wire in set surroundings with several extractors.")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True, help="folder for the layouts and SPEF files")
    parser.add_argument("--tool", action="append", required=True, metavar="LABEL=COMMAND")
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    tools = [entry.split("=", 1) for entry in arguments.tool]
    tables = read_rules(arguments.rules)
    os.makedirs(arguments.out, exist_ok=True)

    runs = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for layer in arguments.layers.split():
            for case in CASES:
                if None in [other_layer(layer, part) for part in PLANES.get(case, [])]:
                    continue
                base = os.path.join(arguments.out, f"{layer}_{case}")
                write_def(layout(layer, case), base + ".def")
                for label, command in tools:
                    runs[(layer, case, label)] = pool.submit(extract, command, base + ".def", f"{base}.{label}.spef")

    labels = [label for label, _ in tools]
    print(f"Victim wire of {LENGTH / 1000:g} um, capacitance in fF; rules is the table's value without wire ends")
    print(f"  {'layer':<6}{'case':<24}{'rules':>8}" + "".join(f"{label:>10}{label + '/rules':>14}" for label in labels))
    failed = 0
    for layer in arguments.layers.split():
        for case in CASES:
            if (layer, case, labels[0]) not in runs:
                continue
            expected = rules_value(tables, layer, case)
            line = f"  {layer:<6}{case:<24}" + (f"{expected:8.3f}" if expected else f"{'-':>8}")
            for label in labels:
                try:
                    value = runs[(layer, case, label)].result()
                except (subprocess.SubprocessError, RuntimeError, OSError) as error:
                    print(f"FAIL  parasitics_cases: {layer} {case} {label}: {error}", file=sys.stderr)
                    failed += 1
                    line += f"{'failed':>10}{'-':>14}"
                    continue
                line += f"{value:10.3f}" + (f"{value / expected:14.3f}" if expected else f"{'-':>14}")
            print(line)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
