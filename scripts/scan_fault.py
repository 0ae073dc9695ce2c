#!/usr/bin/env python3
# ============================================================
# scan_fault.py    Copy of a netlist with a broken scan chain
# ============================================================
import argparse
import re
import sys

from netlist import read_models, read_netlist
from scan_chains import trace_all

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?")


def verilog_name(name):
    return name if PLAIN_NAME.fullmatch(name) else "\\" + name + " "


# SI connection of one instance
def scan_input_span(text, instance):
    header = re.compile(re.escape(instance.cell) + r"\s+" + re.escape(verilog_name(instance.name)) + r"\s*\(")
    match = header.search(text)
    if not match:
        sys.exit(f"scan_fault: instance {instance.name} not found")
    end = text.index(";", match.end())
    pin = re.compile(r"\.SI\s*\(\s*(.*?)\s*\)\s*[,)]", re.S).search(text, match.end(), end)
    if not pin:
        sys.exit(f"scan_fault: {instance.name} has no SI connection")
    return pin.start(1), pin.end(1)


# Changes applied from the end of the text, so that offsets hold
def connect(text, changes):
    spans = [(scan_input_span(text, instance), net) for instance, net in changes]
    for (start, end), net in sorted(spans, reverse=True):
        text = text[:start] + verilog_name(net) + text[end:]
    return text


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--top", default="swiftlet_dpe")
    parser.add_argument("--output", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut", type=int, metavar="CHAIN")
    fault.add_argument("--swap", type=int, nargs=2, metavar="CHAIN")
    arguments = parser.parse_args()

    netlist = read_netlist(arguments.netlist, arguments.top)
    chains = trace_all(netlist, read_models(arguments.models))
    for chain in chains:
        if chain.fault:
            sys.exit(f"scan_fault: chain {chain.index} of the input is already broken: {chain.fault}")

    def middle(index):
        flops = chains[index].flops
        return netlist.by_name[flops[len(flops) // 2]]

    # A cut flop takes its own QN as scan input, as before stitching, and
    # the chain is open from there to scan_in.
    if arguments.cut is not None:
        flop = middle(arguments.cut)
        changes = [(flop, flop.pins["QN"][0])]
        print(f"scan_fault: chain {arguments.cut} cut at {flop.name}")

    # Two flops of different chains trade scan inputs, which joins the
    # head of each chain to the tail of the other.
    else:
        first, second = (middle(index) for index in arguments.swap)
        changes = [(first, second.pins["SI"][0]), (second, first.pins["SI"][0])]
        print(f"scan_fault: scan inputs of {first.name} and {second.name} swapped")

    text = connect(open(arguments.netlist).read(), changes)
    open(arguments.output, "w").write(text)
