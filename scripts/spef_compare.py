#!/usr/bin/env python3
# ============================================================
# spef_compare.py    Capacitance and resistance of two SPEF files
# ============================================================

import argparse
import bisect
import sys

UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

# Clock pins of the kit's flops and clock gates, and of the SRAM macro
CLOCK_PINS = {"CLK", "clk"}

# Cells whose output is a register's, a macro's or a tie's, never a clock
# buffer's, so the clock walk stops there.
STOP_CELLS = ("DFF", "SDF", "ASYNC", "fakeram", "TIEHI", "TIELO")

SIZE_EDGES = [1.0, 3.0, 10.0, 30.0]
PERCENTILES = [1, 10, 25, 50, 75, 90, 99]


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("total", "ground", "coupling", "resistance", "resistors", "pins", "driver")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.resistors = 0
        self.pins = []
        self.driver = None


# ------------------------------------------------------------
# Reading
# ------------------------------------------------------------

def read_spef(path):
    """Nets by name, capacitance in fF and resistance in ohms."""
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    section = "header"
    net = None
    net_name = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            where = f"{path}:{number}"
            keyword = words[0]

            if net is None:
                if keyword == "*C_UNIT":
                    cap_scale = float(words[1]) * UNITS[words[2].upper()]
                elif keyword == "*R_UNIT":
                    res_scale = float(words[1]) * UNITS[words[2].upper()]
                elif keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = keyword
                elif keyword == "*D_NET":
                    if cap_scale is None or res_scale is None:
                        raise SpefError(f"{where}: a net comes before the units")
                    if len(words) != 3:
                        raise SpefError(f"{where}: unreadable net header")
                    net_name = names.get(words[1], words[1])
                    if net_name in nets:
                        raise SpefError(f"{where}: net {net_name} given twice")
                    net = Net(float(words[2]) * cap_scale)
                    section = None
                elif keyword.startswith("*") and keyword[1:].isdigit() and section == "*NAME_MAP":
                    if len(words) != 2:
                        raise SpefError(f"{where}: unreadable name map line")
                    names[keyword] = words[1]
                elif section == "*PORTS" and len(words) >= 2:
                    pass
                elif section == "header" and keyword.startswith("*"):
                    pass
                else:
                    raise SpefError(f"{where}: unexpected line outside a net: {line.strip()}")
                continue

            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                if abs(net.total - net.ground - net.coupling) > 1e-3 + 1e-4 * net.total:
                    raise SpefError(f"{where}: net {net_name} totals {net.total:.5f} fF, "
                                    f"its capacitors {net.ground + net.coupling:.5f} fF")
                nets[net_name] = net
                net = None
                section = "between"
            elif section == "*CONN" and keyword in ("*I", "*P") and len(words) >= 3:
                pin = words[1]
                if keyword == "*I":
                    instance, _, pin_name = pin.rpartition(":")
                    pin = names.get(instance, instance) + ":" + pin_name
                else:
                    pin = names.get(pin, pin)
                cell = words[words.index("*D") + 1] if "*D" in words else None
                net.pins.append((pin, words[2], cell))
                if (keyword == "*I" and words[2] == "O") or (keyword == "*P" and words[2] == "I"):
                    net.driver = (pin, cell)
            elif section == "*CAP" and len(words) == 3:
                net.ground += float(words[2]) * cap_scale
            elif section == "*CAP" and len(words) == 4:
                net.coupling += float(words[3]) * cap_scale
            elif section == "*RES" and len(words) == 4:
                net.resistance += float(words[3]) * res_scale
                net.resistors += 1
            else:
                raise SpefError(f"{where}: unexpected line in net {net_name}: {line.strip()}")

    if net is not None:
        raise SpefError(f"{path}: the file ends inside net {net_name}")
    if not nets:
        raise SpefError(f"{path}: no nets")
    if sum(net.total for net in nets.values()) <= 0:
        raise SpefError(f"{path}: no capacitance in any net")
    return nets


def read_def_lengths(path):
    """Routed length in um by layer of each net of a DEF, names unescaped."""
    lengths = {}
    scale = None
    in_nets = False
    name = None
    words = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.replace("(", " ( ").replace(")", " ) ").split()
                if name is None and text[:1] == ["-"]:
                    name = text[1].replace("\\", "")
                    text = text[2:]
                words.extend(text)
                if words and words[-1] == ";":
                    lengths[name] = route_lengths(words, scale)
                    name = None
                    words = []
    if scale is None or not lengths:
        raise SpefError(f"{path}: no units or no nets")
    return lengths


def route_lengths(words, scale):
    by_layer = {}
    layer = None
    point = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            point = None
            index += 2
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word == "(" and layer is not None:
            end = words.index(")", index)
            x, y = words[index + 1:index + 3]
            x = point[0] if x == "*" else float(x)
            y = point[1] if y == "*" else float(y)
            if point is not None:
                by_layer[layer] = by_layer.get(layer, 0.0) + (abs(x - point[0]) + abs(y - point[1])) / scale
            point = (x, y)
            index = end + 1
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
        index += 1
    return by_layer


# ------------------------------------------------------------
# Net classes
# ------------------------------------------------------------

def clock_nets(nets):
    """Nets that reach a clock pin through buffers, inverters and gates."""
    output_net = {}
    input_nets = {}
    for name, net in nets.items():
        for pin, direction, cell in net.pins:
            instance, _, _ = pin.rpartition(":")
            if not instance:
                continue
            if direction == "O":
                output_net[instance] = name
            else:
                input_nets.setdefault(instance, []).append((name, pin, cell))

    found = set()
    waiting = [name for name, net in nets.items()
               if any(direction == "I" and pin.rpartition(":")[2] in CLOCK_PINS
                      for pin, direction, _ in net.pins if ":" in pin)]
    while waiting:
        name = waiting.pop()
        if name in found:
            continue
        found.add(name)
        driver = nets[name].driver
        if driver is None or ":" not in driver[0]:
            continue
        instance = driver[0].rpartition(":")[0]
        cell = driver[1] or ""
        if cell.startswith(STOP_CELLS):
            continue
        for input_name, _, _ in input_nets.get(instance, []):
            waiting.append(input_name)
    return found


def size_class(capacitance):
    index = bisect.bisect_right(SIZE_EDGES, capacitance)
    low = ([0.0] + SIZE_EDGES)[index]
    if index == len(SIZE_EDGES):
        return index, f"signal, {low:g} fF and over"
    return index, f"signal, {low:g} to {SIZE_EDGES[index]:g} fF"


# ------------------------------------------------------------
# Tables
# ------------------------------------------------------------

def ratio(a, b):
    return f"{a / b:7.4f}" if b else "      -"


def percentile(values, share):
    if not values:
        return float("nan")
    index = min(len(values) - 1, max(0, round(share / 100 * (len(values) - 1))))
    return values[index]


def compare(path_a, path_b, label_a, label_b, net_table, def_path):
    nets_a = read_spef(path_a)
    nets_b = read_spef(path_b)

    # A net with a single connection carries no wire, and an extractor may
    # leave it out. Any other missing net is a fault of one file.
    missing = []
    unloaded = 0
    for first, second, label in ((nets_a, nets_b, label_b), (nets_b, nets_a, label_a)):
        for name in first.keys() - second.keys():
            net = first[name]
            if len(net.pins) <= 1:
                unloaded += 1
            else:
                missing.append(f"{name} (missing in {label})")
    if missing:
        raise SpefError(f"{len(missing)} nets missing: " + ", ".join(sorted(missing)[:10]))

    common = sorted(nets_a.keys() & nets_b.keys())
    clocks = clock_nets(nets_b)

    print(f"A: {path_a} ({label_a})")
    print(f"B: {path_b} ({label_b})")
    print(f"nets compared: {len(common)}, clock nets: {len(clocks)}, "
          f"unloaded nets in one file only: {unloaded}")
    print()

    # Totals
    print("Totals (capacitance in pF, resistance in kohm)")
    print(f"  {'figure':<22}{'A':>12}{'B':>12}{'A/B':>9}")
    for label, field, scale in (("total capacitance", "total", 1e-3),
                                ("ground capacitance", "ground", 1e-3),
                                ("coupling capacitance", "coupling", 1e-3),
                                ("resistance, sum", "resistance", 1e-3),
                                ("resistors", "resistors", 1)):
        sum_a = sum(getattr(nets_a[name], field) for name in common)
        sum_b = sum(getattr(nets_b[name], field) for name in common)
        print(f"  {label:<22}{sum_a * scale:12.3f}{sum_b * scale:12.3f}  {ratio(sum_a, sum_b)}")
    print()

    # Classes
    classes = {}
    for name in common:
        if name in clocks:
            key = (0, "clock")
        else:
            index, label = size_class(nets_b[name].total)
            key = (1 + index, label)
        classes.setdefault(key, []).append(name)

    print("Classes (size by B's total capacitance; capacitance in pF, resistance in kohm)")
    print(f"  {'class':<26}{'nets':>7}{'cap A':>10}{'cap B':>10}{'A/B':>9}"
          f"{'coupl A':>10}{'coupl B':>10}{'res A':>10}{'res B':>10}{'A/B':>9}")
    for key in sorted(classes):
        names = classes[key]
        cap_a = sum(nets_a[n].total for n in names)
        cap_b = sum(nets_b[n].total for n in names)
        coupling_a = sum(nets_a[n].coupling for n in names)
        coupling_b = sum(nets_b[n].coupling for n in names)
        res_a = sum(nets_a[n].resistance for n in names)
        res_b = sum(nets_b[n].resistance for n in names)
        print(f"  {key[1]:<26}{len(names):7d}{cap_a * 1e-3:10.3f}{cap_b * 1e-3:10.3f}  {ratio(cap_a, cap_b)}"
              f"{coupling_a * 1e-3:10.3f}{coupling_b * 1e-3:10.3f}"
              f"{res_a * 1e-3:10.2f}{res_b * 1e-3:10.2f}  {ratio(res_a, res_b)}")
    print()

    if def_path:
        lengths = read_def_lengths(def_path)
        layers = {}
        unrouted = 0
        for name in common:
            by_layer = lengths.get(name.replace("\\", ""))
            if by_layer is None:
                raise SpefError(f"net {name} is not in {def_path}")
            if not by_layer:
                unrouted += 1
                continue
            main = max(by_layer, key=by_layer.get)
            layers.setdefault(main, []).append((name, sum(by_layer.values())))
        print(f"Layers (each net under the layer that holds most of its wire in {def_path}; "
              f"{unrouted} nets without wire left out)")
        print(f"  {'layer':<8}{'nets':>7}{'wire um':>11}{'cap A':>10}{'cap B':>10}{'A/B':>9}"
              f"{'fF/um A':>9}{'fF/um B':>9}")
        for layer in sorted(layers):
            names = [name for name, _ in layers[layer]]
            wire = sum(length for _, length in layers[layer])
            cap_a = sum(nets_a[n].total for n in names)
            cap_b = sum(nets_b[n].total for n in names)
            print(f"  {layer:<8}{len(names):7d}{wire:11.0f}{cap_a * 1e-3:10.3f}{cap_b * 1e-3:10.3f}  {ratio(cap_a, cap_b)}"
                  f"{cap_a / wire:9.4f}{cap_b / wire:9.4f}")
        print()

    # Distribution of the ratio
    ratios = sorted(nets_a[n].total / nets_b[n].total for n in common if nets_b[n].total > 0.1)
    print(f"Ratio A/B of total capacitance, nets over 0.1 fF in B ({len(ratios)} nets)")
    print("  " + "".join(f"{'p' + str(share):>9}" for share in PERCENTILES))
    print("  " + "".join(f"{percentile(ratios, share):9.4f}" for share in PERCENTILES))

    if net_table:
        with open(net_table, "w") as table:
            table.write("net\tclass\tcap_a_ff\tcap_b_ff\tground_a_ff\tground_b_ff"
                        "\tcoupling_a_ff\tcoupling_b_ff\tres_a_ohm\tres_b_ohm\n")
            for name in common:
                a, b = nets_a[name], nets_b[name]
                label = "clock" if name in clocks else "signal"
                table.write(f"{name}\t{label}\t{a.total:.5f}\t{b.total:.5f}\t{a.ground:.5f}\t{b.ground:.5f}"
                            f"\t{a.coupling:.5f}\t{b.coupling:.5f}\t{a.resistance:.3f}\t{b.resistance:.3f}\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the parasitics of two SPEF files of one layout.")
    parser.add_argument("spef_a")
    parser.add_argument("spef_b", help="the reference; its nets set the classes")
    parser.add_argument("--label-a", default="A")
    parser.add_argument("--label-b", default="B")
    parser.add_argument("--nets", help="write a table of every net to this file")
    parser.add_argument("--def", dest="def_path", help="DEF of the layout, for a table by routing layer")
    arguments = parser.parse_args()
    try:
        compare(arguments.spef_a, arguments.spef_b, arguments.label_a, arguments.label_b, arguments.nets,
                arguments.def_path)
    except (SpefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  spef_compare: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
