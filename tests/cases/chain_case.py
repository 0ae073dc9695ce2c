#!/usr/bin/env python3
# ============================================================
# chain_case.py    Bad scan chains from a final netlist
# ============================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from check_chains import MAX_LENGTH, PLANNED_CHAINS, Chain, Design, base_name, count_units, first_stage_partner, follow
from netlist import port_bits, read_models, read_netlist
from scan_chains import INVERTER, BUFFER, source
from scan_fault import verilog_name

STAGE = re.compile(r"u_sync\w*\W+stage[12]\b")


def fail(message):
    sys.exit(f"chain_case: {message}")


class Editor:
    def __init__(self, text):
        self.text = text

    def span(self, instance):
        header = re.compile(re.escape(instance.cell) + r"\s+" + re.escape(verilog_name(instance.name)) + r"\s*\(")
        match = header.search(self.text)
        if not match:
            fail(f"instance {instance.name} not found")
        return match.end(), self.text.index(";", match.end())

    def connect(self, instance, pin, net):
        start, end = self.span(instance)
        found = re.compile(r"\." + pin + r"\s*\(\s*(.*?)\s*\)\s*(?=[,)])", re.S).search(self.text, start, end)
        if found:
            self.text = self.text[:found.start(1)] + verilog_name(net) + self.text[found.end(1):]
        else:
            self.text = self.text[:start] + f".{pin}({verilog_name(net)}),\n    " + self.text[start:]

    def add_wire(self, name):
        position = self.text.index("\n wire ")
        self.text = self.text[:position] + f"\n wire {name};" + self.text[position:]

    # Every use of a port bit moves to a wire of its own, so that the port
    # is left undriven
    def cut_port(self, bit, wire):
        pattern = re.compile(r"(?<![\w\\.$])" + re.escape(bit) + r"(?![\w\[])")
        declaration = re.compile(r"^\s*(input|output|inout)\b.*;$", re.M)
        parts = []
        position = 0
        for match in declaration.finditer(self.text):
            parts.append(pattern.sub(wire, self.text[position:match.start()]))
            parts.append(self.text[match.start():match.end()])
            position = match.end()
        parts.append(pattern.sub(wire, self.text[position:]))
        self.text = "".join(parts)
        self.add_wire(wire)

    def narrow(self, port, high):
        self.text, count = re.subn(rf"(\boutput\s*)\[{high}:0\](\s*{port}\s*;)", rf"\g<1>[{high - 1}:0]\g<2>",
                                   self.text, count=1)
        if count != 1:
            fail(f"no declaration of {port}[{high}:0]")


class Cases:
    def __init__(self, netlist, models, text, measure):
        self.netlist = netlist
        self.text = text
        self.measure = measure
        self.design = Design(netlist, models)
        self.chains = []
        planned = [domain for domain, count in PLANNED_CHAINS for _ in range(count)]
        for index in range(len(planned)):
            chain = Chain(index, planned[index])
            follow(self.design, chain)
            if chain.fault or not chain.flops:
                fail(f"chain {index} of the input is broken or empty")
            chain.units = count_units(chain)
            self.chains.append(chain)

    def size(self, chain):
        return chain.units if self.measure == "units" else len(chain.flops)

    def domain(self, name):
        return [chain for chain in self.chains if chain.planned == name]

    # An interior flop that is no synchronizer stage and follows no first stage
    def movable(self, chain, position):
        flops = chain.flops
        if position < 1 or position >= len(flops) - 1:
            return False
        if STAGE.search(base_name(flops[position])):
            return False
        return first_stage_partner(base_name(flops[position - 1])) is None

    def pick(self, chain, start=1):
        for position in range(max(start, 1), len(chain.flops) - 1):
            if self.movable(chain, position):
                return position
        fail(f"chain {chain.index} has no flop to move")

    def middle(self, chain):
        return self.pick(chain, len(chain.flops) // 2)

    def scan_input(self, flop):
        return flop.pins["SI"][0]

    def gate(self, chain):
        design = self.design
        net = design.resolve(f"scan_out[{chain.index}]")
        while net in design.driven and (BUFFER.match(design.driven[net][0].cell)
                                        or INVERTER.match(design.driven[net][0].cell)):
            net = design.resolve(design.driven[net][0].pins["A"][0])
        gate = design.driven[net][0]
        for pin in ("A", "B"):
            if source(self.netlist, design.driven, gate.pins[pin][0])[0] != "scan_en":
                return gate, pin
        fail(f"no data input on {gate.name}")

    def edit(self, changes):
        editor = Editor(self.text)
        for instance, pin, net in changes:
            editor.connect(instance, pin, net)
        return editor

    # Two flops trade places, each taking the other's predecessor and
    # successor
    def swap(self, first_chain, first, second_chain, second):
        a, b = first_chain.flops, second_chain.flops
        return [(a[first], "SI", self.scan_input(b[second])), (b[second], "SI", self.scan_input(a[first])),
                (a[first + 1], "SI", self.scan_input(b[second + 1])),
                (b[second + 1], "SI", self.scan_input(a[first + 1]))]

    # ------------------------------------------------------------
    # One function per case
    # ------------------------------------------------------------

    def cut(self):
        chain = max(self.domain("clk_core"), key=self.size)
        last = chain.flops[-1]
        if STAGE.search(base_name(last)):
            fail(f"chain {chain.index} ends on a synchronizer stage")
        print(f"chain_case: cut: {last.name}, the last flop of chain {chain.index}, takes its own QN")
        return self.edit([(last, "SI", last.pins["QN"][0])]).text

    def crossed(self):
        first, second = self.domain("clk_core")[:2]
        print(f"chain_case: crossed: scan_in[{first.index}] and scan_in[{second.index}] trade first flops")
        return self.edit([(first.flops[0], "SI", self.scan_input(second.flops[0])),
                          (second.flops[0], "SI", self.scan_input(first.flops[0]))]).text

    def domain_swap(self):
        core = self.domain("clk_core")[0]
        pixel = self.domain("clk_pix")[0]
        first, second = self.middle(core), self.middle(pixel)
        print(f"chain_case: domain: {core.flops[first].name} (chain {core.index}) and "
              f"{pixel.flops[second].name} (chain {pixel.index}) trade places")
        return self.edit(self.swap(core, first, pixel, second)).text

    def port(self):
        high = max(int(bit[9:-1]) for bit in port_bits(self.netlist, "output") if bit.startswith("scan_out["))
        editor = Editor(self.text)
        editor.narrow("scan_out", high)
        editor.cut_port(f"scan_out[{high}]", f"chain_case_scan_out_{high}")
        print(f"chain_case: port: scan_out[{high}] dropped from the ports")
        return editor.text

    def joined(self):
        pairs = [name for name, count in PLANNED_CHAINS if count == 2]
        if not pairs:
            fail("no domain has two chains")
        first, second = self.domain(pairs[0])
        if len(first.flops) + len(second.flops) <= MAX_LENGTH:
            fail(f"chains {first.index} and {second.index} hold {len(first.flops) + len(second.flops)} flops together")
        first_gate, first_pin = self.gate(first)
        second_gate, second_pin = self.gate(second)
        editor = self.edit([(second.flops[0], "SI", first.flops[-1].pins["QN"][0]),
                            (first_gate, first_pin, second_gate.pins[second_pin][0])])
        editor.cut_port(f"scan_out[{second.index}]", f"chain_case_scan_out_{second.index}")
        print(f"chain_case: joined: chain {second.index} follows chain {first.index}, "
              f"{len(first.flops) + len(second.flops)} flops to scan_out[{first.index}]")
        return editor.text

    def balance(self):
        chains = self.domain("clk_core")
        longest = max(chains, key=self.size)
        shortest = min(chains, key=self.size)
        start = self.middle(longest)
        while not all(self.movable(longest, position) for position in range(start, start + 4)):
            start = self.pick(longest, start + 1)
        run = longest.flops[start:start + 3]
        after = longest.flops[start + 3]
        target = shortest.flops[self.middle(shortest)]
        print(f"chain_case: balance: three flops from {run[0].name} move from chain {longest.index} "
              f"to chain {shortest.index}")
        return self.edit([(after, "SI", self.scan_input(run[0])), (run[0], "SI", self.scan_input(target)),
                          (target, "SI", self.scan_input(after))]).text

    def sync(self):
        found = []
        for chain in self.chains:
            for position, flop in enumerate(chain.flops[:-1]):
                if first_stage_partner(base_name(flop)) == base_name(chain.flops[position + 1]):
                    lowest = min(self.size(other) for other in self.domain(chain.planned))
                    found.append((self.size(chain) > lowest, chain, position + 1))
        if not found:
            fail("no synchronizer pair on a chain")
        _, chain, second = min(found, key=lambda entry: (entry[0], entry[1].index))
        other = self.pick(chain, second + 3)
        print(f"chain_case: sync: {chain.flops[second].name} trades places with {chain.flops[other].name} "
              f"on chain {chain.index}")
        return self.edit(self.swap(chain, second, chain, other)).text

    def gate_case(self):
        chain = self.domain("clk_core")[1]
        gate, pin = self.gate(chain)
        previous = chain.flops[-2]
        print(f"chain_case: gate: {gate.name}/{pin} takes {previous.name}, the second-to-last flop of "
              f"chain {chain.index}")
        return self.edit([(gate, pin, previous.pins["QN"][0])]).text

    def spare(self):
        spares = [instance for instance in self.netlist.instances
                  if instance.name.startswith("spare_") and instance.cell.startswith("SDFH")]
        if not spares:
            fail("the netlist holds no spare flop")
        spare = spares[0]
        chain = min(self.domain("clk_core"), key=self.size)
        target = chain.flops[self.middle(chain)]
        output = "chain_case_spare_qn"
        print(f"chain_case: spare: {spare.name} goes ahead of {target.name} on chain {chain.index}")
        editor = self.edit([(spare, "SI", self.scan_input(target)), (spare, "CLK", target.pins["CLK"][0]),
                            (spare, "QN", output), (target, "SI", output)])
        editor.add_wire(output)
        return editor.text

    def off(self):
        chain = max(self.domain("clk_core"), key=self.size)
        position = self.middle(chain)
        flop = chain.flops[position]
        print(f"chain_case: off: {flop.name} leaves chain {chain.index} and takes its own QN")
        return self.edit([(chain.flops[position + 1], "SI", self.scan_input(flop)),
                          (flop, "SI", flop.pins["QN"][0])]).text


CASES = {"cut": Cases.cut, "crossed": Cases.crossed, "domain": Cases.domain_swap, "port": Cases.port,
         "joined": Cases.joined, "balance": Cases.balance, "sync": Cases.sync, "gate": Cases.gate_case,
         "spare": Cases.spare, "off": Cases.off}


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--top", default="swiftlet_dpe")
    parser.add_argument("--balance", choices=("flops", "units"), default="flops")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--case", action="append", choices=sorted(CASES), required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    netlist = read_netlist(arguments.netlist, arguments.top, strict=True)
    cases = Cases(netlist, read_models(arguments.models), text, arguments.balance)
    os.makedirs(arguments.output_dir, exist_ok=True)
    for name in arguments.case:
        with open(os.path.join(arguments.output_dir, f"{name}.v"), "w") as output:
            output.write(CASES[name](cases))
