#!/usr/bin/env python3
# ============================================================
# check_chains.py    Scan chain checks on a final gate netlist
# ============================================================
import argparse
import re
import sys
from collections import Counter

from netlist import drivers, port_bits, read_models, read_netlist, stubs
from scan_chains import AND_GATE, BUFFER, INVERTER, SCAN_FLOP, source, trace

# Chains per domain in port order: scan_in[12:0] and scan_out[12:0] serve
# clk_core, ports 13 and 14 clk_pix and port 15 clk_cfg.
PLANNED_CHAINS = [("clk_core", 13), ("clk_pix", 2), ("clk_cfg", 1)]
MAX_LENGTH     = 1000
MAX_SPREAD     = 2

CLOCK_GATE   = re.compile(r"^ICG")
FIRST_STAGE  = re.compile(r"(u_sync\w*\W+)stage1\b")
SPARE        = re.compile(r"^spare_")
SHOWN        = 4

failures = 0


def report(passed, item, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {detail}")


def listed(problems):
    text = "; ".join(problems[:SHOWN])
    if len(problems) > SHOWN:
        text += f"; and {len(problems) - SHOWN} more"
    return text


# Synthesis appends the register kind after '$'
def base_name(instance):
    return instance.name.split("$")[0]


class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.driven = drivers(netlist, models)
        self.loads = {}
        for instance in netlist.instances:
            directions = models.get(instance.cell, {})
            for pin, nets in instance.pins.items():
                if directions.get(pin) == "input":
                    for net in nets:
                        self.loads.setdefault(net, []).append((instance, pin))
        self.aliases = {}
        for target, origin in netlist.assigns.items():
            self.aliases.setdefault(origin, []).append(target)
        self.inputs = set(port_bits(netlist, "input"))
        self.outputs = set(port_bits(netlist, "output"))
        self.clocks = {}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.assigns and net not in seen:
            seen.add(net)
            net = self.netlist.assigns[net]
        return net

    # Scan inputs reached from a net through assigns, buffers and
    # inverters, as stitching and hold repair leave them
    def scan_loads(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending.extend(self.aliases.get(net, []))
            for instance, pin in self.loads.get(net, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(instance)
                elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
                    pending.extend(instance.pins.get("Y", []))
        return found

    # Clock port behind a clock net, through buffers, inverters and clock
    # gates, or None with the place where the walk stopped
    def clock_port(self, net):
        walked = []
        port = None
        while True:
            net = self.resolve(net)
            if net in self.clocks:
                port = self.clocks[net]
                break
            walked.append(net)
            if net in self.inputs:
                port = (net, None)
                break
            if net not in self.driven:
                port = (None, f"undriven net {net}" if not net.startswith("'") else f"tied to {net[1:]}")
                break
            instance, pin = self.driven[net]
            if (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "Y":
                net = instance.pins["A"][0]
            elif CLOCK_GATE.match(instance.cell) and pin == "GCLK":
                net = instance.pins["CLK"][0]
            else:
                port = (None, f"{instance.cell} {instance.name}")
                break
            if len(walked) > 10000:
                port = (None, "no clock port within 10000 cells")
                break
        for visited in walked:
            self.clocks[visited] = port
        return port

    def flop_clock(self, flop):
        nets = flop.pins.get("CLK", [])
        if len(nets) != 1:
            return None, "no clock pin connection"
        return self.clock_port(nets[0])


class Chain:
    def __init__(self, index, planned):
        self.index = index
        self.planned = planned
        self.flops = []
        self.fault = None
        self.backward = None
        self.scan_in = False
        self.scan_out = False
        self.driven_out = False
        self.domain = None
        self.units = 0

    @property
    def complete(self):
        return self.scan_in and self.scan_out and self.driven_out


# Flops from scan_in[index] onward, stitch by stitch. A stitch that
# reaches two scan inputs, or a flop already passed, ends the walk.
def follow(design, chain):
    net = f"scan_in[{chain.index}]"
    passed = set()
    while True:
        reached = design.scan_loads(net)
        if not reached:
            return
        if len(reached) > 1:
            names = ", ".join(flop.name for flop in reached[:3])
            chain.fault = f"stitch after {len(chain.flops)} flops reaches {len(reached)} scan inputs ({names})"
            return
        flop = reached[0]
        if flop.name in passed:
            chain.fault = f"loops back to {flop.name}"
            return
        passed.add(flop.name)
        chain.flops.append(flop)
        output = flop.pins.get("QN", [])
        if len(output) != 1:
            return
        net = output[0]


def first_stage_partner(name):
    if FIRST_STAGE.search(name):
        return FIRST_STAGE.sub(r"\1stage2", name, count=1)
    return None


# A synchronizer's two stages in a row count as one unit
def count_units(chain):
    units = len(chain.flops)
    for previous, flop in zip(chain.flops, chain.flops[1:]):
        if first_stage_partner(base_name(previous)) == base_name(flop):
            units -= 1
    return units


# ------------------------------------------------------------
# Items
# ------------------------------------------------------------

def check_chain(chains):
    judged = [chain for chain in chains if chain.complete]
    problems = []
    for chain in chains:
        if chain.complete and chain.backward.fault:
            problems.append(f"scan_out[{chain.index}] {chain.backward.fault}")
        if chain.fault:
            problems.append(f"scan_in[{chain.index}] {chain.fault}")
    report(bool(judged) and not problems, "chain",
           listed(problems) if problems else
           f"{len(judged)} port pairs, each scan_out reached from its own scan_in")


def check_domain(design, chains):
    problems = []
    flops = 0
    for chain in chains:
        if chain.planned is None:
            continue
        for flop in chain.flops:
            flops += 1
            port, stop = design.flop_clock(flop)
            if port != chain.planned:
                problems.append(f"chain {chain.index} ({chain.planned}) {flop.name} clocked from "
                                + (port if port else f"no port, stops at {stop}"))
    plan = ", ".join(f"{domain} {count}" for domain, count in PLANNED_CHAINS)
    report(flops > 0 and not problems, "chain_domain",
           listed(problems) if problems else f"{flops} flops on the clocks planned for their ports ({plan} chains)")


def check_counts(chains):
    counts = Counter(chain.domain for chain in chains if chain.complete and chain.flops)
    problems = []
    for chain in chains:
        if chain.planned is None:
            problems.append(f"port pair {chain.index} is not planned")
        if chain.scan_in and not chain.scan_out:
            problems.append(f"scan_in[{chain.index}] has no scan_out[{chain.index}]")
        elif chain.scan_out and not chain.scan_in:
            problems.append(f"scan_out[{chain.index}] has no scan_in[{chain.index}]")
        elif chain.scan_out and not chain.driven_out:
            problems.append(f"scan_out[{chain.index}] is not driven")
        elif not chain.flops:
            problems.append(f"scan_in[{chain.index}] reaches no scan flop")
    for domain, count in PLANNED_CHAINS:
        if counts.get(domain, 0) != count:
            problems.append(f"{domain} has {counts.get(domain, 0)} of {count} planned chains")
    for domain in counts:
        if domain not in dict(PLANNED_CHAINS):
            problems.append(f"{counts[domain]} chains on {domain}, which has none planned")
    found = ", ".join(f"{domain} {counts.get(domain, 0)}" for domain, _ in PLANNED_CHAINS)
    report(not problems, "chains_per_domain", found + (f"; {listed(problems)}" if problems else " as planned"))


def check_length(chains, limit):
    judged = [chain for chain in chains if chain.flops]
    longest = max(judged, key=lambda chain: len(chain.flops), default=None)
    problems = [f"chain {chain.index} has {len(chain.flops)} flops" for chain in judged if len(chain.flops) > limit]
    detail = listed(problems) if problems else \
        f"longest {len(longest.flops)} flops (chain {longest.index})" if longest else "no chains"
    report(longest is not None and not problems, "chain_length", f"{detail}, limit {limit}")


def check_balance(chains, measure):
    lengths = {}
    for chain in chains:
        if chain.flops:
            size = chain.units if measure == "units" else len(chain.flops)
            lengths.setdefault(chain.domain, []).append(size)
    problems = []
    spans = []
    for domain, sizes in lengths.items():
        spans.append(f"{domain} {min(sizes)} to {max(sizes)}")
        if max(sizes) - min(sizes) > MAX_SPREAD:
            problems.append(f"{domain} spreads {max(sizes) - min(sizes)}")
    detail = ", ".join(spans) + f" {measure}, spread limit {MAX_SPREAD}"
    report(bool(lengths) and not problems, "chain_balance", (listed(problems) + "; " if problems else "") + detail)


def check_sync(chains, flops):
    names = {base_name(flop) for flop in flops}
    problems = []
    first_stages = 0
    for chain in chains:
        for position, flop in enumerate(chain.flops):
            partner = first_stage_partner(base_name(flop))
            if partner is None:
                continue
            first_stages += 1
            if position == len(chain.flops) - 1:
                problems.append(f"chain {chain.index} ends on {flop.name}")
            elif partner in names and base_name(chain.flops[position + 1]) != partner:
                problems.append(f"chain {chain.index} {flop.name} is followed by {chain.flops[position + 1].name}")
    traced = any(chain.flops for chain in chains)
    report(traced and not problems, "chain_sync",
           listed(problems) if problems else f"{first_stages} first stages, each followed by its second stage")


# scan_out[i] through buffers and inverters to an AND gate, one input
# scan_en and the other the QN of chain i's last flop. Repair puts
# inverter pairs on some scan_out nets.
def check_scan_out_gate(design, chains):
    judged = [chain for chain in chains if chain.complete and chain.flops]
    problems = []
    for chain in judged:
        net = design.resolve(f"scan_out[{chain.index}]")
        while net in design.driven and (BUFFER.match(design.driven[net][0].cell)
                                        or INVERTER.match(design.driven[net][0].cell)):
            net = design.resolve(design.driven[net][0].pins["A"][0])
        if net not in design.driven or not AND_GATE.match(design.driven[net][0].cell):
            stop = design.driven[net][0] if net in design.driven else None
            problems.append(f"scan_out[{chain.index}] driven by " + (f"{stop.cell} {stop.name}" if stop else net))
            continue
        gate = design.driven[net][0]
        inputs = [gate.pins.get(pin, [None])[0] for pin in ("A", "B")]
        if None in inputs:
            problems.append(f"{gate.name} has an open input")
            continue
        sources = [source(design.netlist, design.driven, net) for net in inputs]
        enables = [name == "scan_en" and inversions % 2 == 0 for name, inversions in sources]
        if enables.count(True) != 1:
            problems.append(f"{gate.name} is not gated by scan_en alone")
            continue
        data, _ = sources[enables.index(False)]
        driver = design.driven.get(data)
        last = chain.flops[-1]
        if driver is None or driver[0] is not last or driver[1] != "QN":
            found = f"{driver[0].name}/{driver[1]}" if driver else data
            problems.append(f"{gate.name} takes {found}, chain {chain.index} ends on {last.name}")
    report(bool(judged) and not problems, "chain_scan_out_gate",
           listed(problems) if problems else f"{len(judged)} scan_out ports gated by scan_en from their last flops")


def check_spare(chains, flops):
    spares = [flop for flop in flops if SPARE.match(flop.name)]
    problems = [f"{flop.name} on chain {chain.index}" for chain in chains for flop in chain.flops if SPARE.match(flop.name)]
    traced = any(chain.flops for chain in chains)
    report(traced and not problems, "chain_spare", listed(problems) if problems else f"{len(spares)} spare flops, none on a chain")


def check_coverage(chains, flops):
    on_chains = Counter(flop.name for chain in chains for flop in chain.flops)
    judged = [flop for flop in flops if not SPARE.match(flop.name)]
    problems = []
    for flop in judged:
        if on_chains[flop.name] == 0:
            problems.append(f"{flop.name} on no chain")
        elif on_chains[flop.name] > 1:
            problems.append(f"{flop.name} on {on_chains[flop.name]} chains")
    report(bool(judged) and not problems, "chain_coverage",
           f"{len(problems)} of {len(judged)} scan flops not on exactly one chain: {listed(problems)}" if problems
           else f"{len(judged)} scan flops, each on one chain")


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def read(arguments):
    netlist = read_netlist(arguments.netlist, arguments.top, strict=True)
    models = read_models(arguments.models)
    stubs(netlist, models)
    unknown = sorted({f"{instance.cell}/{pin}" for instance in netlist.instances
                      for pin in instance.pins if pin not in models.get(instance.cell, {pin: None})})
    if unknown:
        sys.exit("netlist: pins without a direction in the models: " + ", ".join(unknown[:SHOWN]))
    return netlist, models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--top", default="swiftlet_dpe")
    parser.add_argument("--max-length", type=int, default=MAX_LENGTH)
    parser.add_argument("--balance", choices=("flops", "units"), default="flops")
    parser.add_argument("--describe", help="write the chain description here once every item passes")
    arguments = parser.parse_args()

    try:
        netlist, models = read(arguments)
    except StopIteration:
        report(False, "netlist", f"{arguments.netlist} ends inside a statement")
        return 1
    except SystemExit as error:
        report(False, "netlist", f"{arguments.netlist}: {str(error)[:200]}")
        return 1
    except Exception as error:
        report(False, "netlist", f"{arguments.netlist}: {type(error).__name__} {str(error)[:200]}")
        return 1

    design = Design(netlist, models)
    inputs = {bit for bit in design.inputs if bit.startswith("scan_in[")}
    outputs = {bit for bit in design.outputs if bit.startswith("scan_out[")}
    indices = sorted({int(bit[bit.index("[") + 1:-1]) for bit in inputs | outputs})
    planned = [domain for domain, count in PLANNED_CHAINS for _ in range(count)]

    chains = []
    for index in indices:
        chain = Chain(index, planned[index] if index < len(planned) else None)
        chain.scan_in = f"scan_in[{index}]" in inputs
        chain.scan_out = f"scan_out[{index}]" in outputs
        if chain.scan_out:
            end = design.resolve(f"scan_out[{index}]")
            chain.driven_out = end.startswith("'") or end in design.driven or end in design.inputs
        if chain.scan_in:
            follow(design, chain)
        if chain.complete:
            chain.backward = trace(netlist, design.driven, index)
        domains = Counter(design.flop_clock(flop)[0] for flop in chain.flops)
        chain.domain = domains.most_common(1)[0][0] if domains else None
        chain.units = count_units(chain)
        chains.append(chain)
    flops = [instance for instance in netlist.instances if SCAN_FLOP.match(instance.cell)]

    print(f"{'chain':>5}  {'planned':<8}  {'clock':<8}  {'flops':>5}  {'units':>5}  last flop")
    for chain in chains:
        last = chain.flops[-1].name if chain.flops else "-"
        print(f"{chain.index:>5}  {chain.planned or '-':<8}  {chain.domain or '-':<8}  "
              f"{len(chain.flops):>5}  {chain.units:>5}  {last}")
    print(f"{sum(len(chain.flops) for chain in chains)} flops on {len(chains)} chains, "
          f"{len(flops)} scan flops in {arguments.netlist}")

    check_chain(chains)
    check_domain(design, chains)
    check_counts(chains)
    check_length(chains, arguments.max_length)
    check_balance(chains, arguments.balance)
    check_sync(chains, flops)
    check_scan_out_gate(design, chains)
    check_spare(chains, flops)
    check_coverage(chains, flops)
    if failures:
        return 1
    if arguments.describe:
        describe(arguments.describe, arguments.netlist, chains)
    return 0


# Every chain from scan_in to scan_out, one flop a line. Each flop's SI
# takes the inverted data of the flop before it, since SDFH has QN only.
def describe(path, netlist, chains):
    with open(path, "w") as output:
        output.write(f"# Scan chains of {netlist}, written by scripts/check_chains.py\n")
        output.write("# scan_en = 1 shifts one flop a clk_scan cycle from scan_in[N] to scan_out[N];\n")
        output.write("# the chain inverts at every flop (SI <- QN of the flop before)\n")
        for chain in chains:
            output.write(f"\nchain {chain.index} scan_in[{chain.index}] scan_out[{chain.index}] "
                         f"clock {chain.domain} flops {len(chain.flops)}\n")
            for position, flop in enumerate(chain.flops):
                output.write(f"  {position:4d} {flop.name}\n")


if __name__ == "__main__":
    sys.exit(main())
