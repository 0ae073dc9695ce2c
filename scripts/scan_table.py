#!/usr/bin/env python3
# ============================================================
# scan_table.py    Scan chains by clock domain, as an RST table
# ============================================================
import argparse
import re
import sys

from netlist import drivers, read_models, read_netlist
from scan_chains import trace_all

CLOCK_PATH = re.compile(r"^(BUF|HB\d|CKBUF|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def fail(message):
    sys.exit(f"scan_table: {message}")


# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
def clock_port(netlist, driven, net, known):
    path = []
    while net not in known:
        path.append(net)
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net.split("[")[0] in netlist.ports:
            known[net] = net
            break
        if net not in driven:
            fail(f"clock net {path[0]} reaches {net}, which has no driver")
        instance, pin = driven[net]
        if CLOCK_PATH.match(instance.cell) and pin == "Y":
            net = instance.pins["A"][0]
        elif CLOCK_GATE.match(instance.cell) and pin == "GCLK":
            net = instance.pins["CLK"][0]
        else:
            fail(f"clock net {path[0]} reaches {instance.cell} {instance.name} pin {pin}")
    for passed in path:
        known[passed] = known[net]
    return known[net]


def bit_range(indices):
    indices = sorted(indices)
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"[{indices[0]}]"
    return "[" + ",".join(str(index) for index in reversed(indices)) + "]"


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--top", default="swiftlet_dpe")
    parser.add_argument("--title", default="Scan chains")
    arguments = parser.parse_args()

    netlist = read_netlist(arguments.netlist, arguments.top)
    models = read_models(arguments.models)
    driven = drivers(netlist, models)
    chains = trace_all(netlist, models)

    # Every flop of a chain must be clocked from the same port.
    domains = {}
    known = {}
    for chain in chains:
        if chain.fault:
            fail(f"chain {chain.index}: {chain.fault}")
        if not chain.flops:
            fail(f"chain {chain.index} holds no flop")
        clocks = set()
        for name in chain.flops:
            instance = netlist.by_name[name]
            clocks.add(clock_port(netlist, driven, instance.pins["CLK"][0], known))
        if len(clocks) != 1:
            fail(f"chain {chain.index} mixes the clocks {', '.join(sorted(clocks))}")
        domains.setdefault(clocks.pop(), []).append(chain)

    lines = []
    for clock, members in sorted(domains.items(), key=lambda item: -len(item[1])):
        lengths = [len(chain.flops) for chain in members]
        bits = bit_range([chain.index for chain in members])
        spread = f"{min(lengths)} to {max(lengths)}" if min(lengths) != max(lengths) else str(lengths[0])
        lines.append((clock, str(len(members)), f"scan_in{bits}", f"scan_out{bits}", spread, f"{sum(lengths):,}"))
    header = ("Domain", "Chains", "Input", "Output", "Flops per chain", "Flops")
    widths = [max(len(text) for text in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    row = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    print(f".. table:: {arguments.title}")
    print()
    for text in (rule, row(header), rule, *[row(line) for line in lines], rule):
        print(f"   {text}")
