#!/usr/bin/env python3
# ============================================================
# scan_chains.py    Trace scan chains through a gate netlist
# ============================================================
import argparse
import re
import sys

from netlist import drivers, port_bits, read_models, read_netlist, stubs

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER    = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER  = re.compile(r"^(INV|CKINV)")
AND_GATE  = re.compile(r"^AND2x")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.fault = None


# Walks back through assigns, buffers and inverters to the net's source,
# with the number of inversions on the way.
def source(netlist, driven, net):
    inversions = 0
    while True:
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in driven or driven[net][1] != "Y":
            return net, inversions
        instance = driven[net][0]
        if BUFFER.match(instance.cell):
            net = instance.pins["A"][0]
        elif INVERTER.match(instance.cell):
            inversions += 1
            net = instance.pins["A"][0]
        else:
            return net, inversions


# Each chain is walked back from its scan_out through buffers, inverters,
# the AND gate that scan_en opens at its end, and the SI pins of scan flops. A walk that ends anywhere but its own
# scan_in is a fault. It keeps the flops it passed, so that the
# simulation still flushes the part of the chain that reaches scan_out.
def trace(netlist, driven, index):
    chain = Chain(index)
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    passed = set()
    while net != start:
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in driven:
            if net.startswith("'"):
                chain.fault = f"tied to {net[1:]}"
            elif net.split("[")[0] in netlist.ports:
                chain.fault = f"reaches {net}"
            else:
                chain.fault = f"net {net} has no driver"
            break
        instance, pin = driven[net]
        if instance.name in passed:
            chain.fault = f"loops at {instance.name}"
            break
        passed.add(instance.name)
        if SCAN_FLOP.match(instance.cell) and pin == "QN":
            chain.flops.append(instance.name)
            chain.inversions += 1
            net = instance.pins["SI"][0]
        elif BUFFER.match(instance.cell) and pin == "Y":
            net = instance.pins["A"][0]
        elif INVERTER.match(instance.cell) and pin == "Y":
            chain.inversions += 1
            net = instance.pins["A"][0]
        elif AND_GATE.match(instance.cell) and pin == "Y":
            inputs = [instance.pins["A"][0], instance.pins["B"][0]]
            sources = [source(netlist, driven, bit) for bit in inputs]
            enables = [name == "scan_en" and inversions % 2 == 0 for name, inversions in sources]
            if enables.count(True) != 1:
                chain.fault = f"{instance.cell} {instance.name} is not gated by scan_en alone"
                break
            net = inputs[enables.index(False)]
        else:
            chain.fault = f"{instance.cell} {instance.name} drives {net}"
            break
    chain.flops.reverse()
    return chain


def trace_all(netlist, models):
    driven = drivers(netlist, models)
    outputs = [bit for bit in port_bits(netlist, "output") if bit.startswith("scan_out[")]
    if not outputs:
        sys.exit("scan_chains: the netlist has no scan_out port")
    return [trace(netlist, driven, index) for index in range(len(outputs))]


def write_package(chains, path):
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverted = "".join("1" if chain.inversions % 2 else "0" for chain in reversed(chains))
    with open(path, "w") as package:
        package.write("package scan_chains_pkg;\n")
        package.write(f"  localparam int CHAINS = {len(chains)};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        package.write(f"  localparam logic [CHAINS-1:0] INVERTED = {len(chains)}'b{inverted};\n")
        package.write("endpackage\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--top", default="swiftlet_dpe")
    parser.add_argument("--package", required=True)
    parser.add_argument("--stubs", required=True)
    arguments = parser.parse_args()

    netlist = read_netlist(arguments.netlist, arguments.top)
    models = read_models(arguments.models)
    open(arguments.stubs, "w").write(stubs(netlist, models))
    chains = trace_all(netlist, models)
    write_package(chains, arguments.package)

    print(f"{'chain':>5}  {'flops':>5}  {'inversions':>10}  result")
    for chain in chains:
        result = f"FAIL {chain.fault}" if chain.fault else "traced"
        print(f"{chain.index:>5}  {len(chain.flops):>5}  {chain.inversions:>10}  {result}")
    print(f"{sum(len(chain.flops) for chain in chains)} scan flops in {len(chains)} chains")
    sys.exit(1 if any(chain.fault for chain in chains) else 0)
