#!/usr/bin/env python3
# ============================================================
# clock_gate_enables.py    Gated flops as enable flops in Yosys JSON
# ============================================================
import json
import sys

if len(sys.argv) != 5:
    sys.exit("usage: clock_gate_enables.py INPUT.json MODULE NEW_NAME OUTPUT.json")
source, module_name, new_name, output = sys.argv[1:5]
design = json.load(open(source))
module = design["modules"].get(module_name)
if module is None:
    sys.exit(f"clock_gate_enables: no module {module_name} in {source}")
cells = module["cells"]

GATE_TYPE = "ICGx2_ASAP7_75t_L"
ONE = "00000000000000000000000000000001"

# ------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------

# The cell's latch is open while CLK is low, so a flop on GCLK takes D at
# a rising edge exactly when ENA or SE was high before that edge. Only SE
# tied to 0 is taken, which is the functional mode.
gates = {}
for name, cell in cells.items():
    if cell["type"] != GATE_TYPE:
        continue
    pins = cell["connections"]
    if pins["SE"] != ["0"]:
        sys.exit(f"clock_gate_enables: {name} has SE {pins['SE']}, not 0")
    gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["ENA"][0])

# A gate behind another gate would need both enables.
for gate_name, clock, _ in gates.values():
    if clock in gates:
        sys.exit(f"clock_gate_enables: {gate_name} takes a gated clock")

# ------------------------------------------------------------
# Flops on gated clocks
# ------------------------------------------------------------

converted = 0
for name, cell in cells.items():
    if cell["type"] == GATE_TYPE:
        continue
    pins = cell["connections"]
    for pin, bits in list(pins.items()):
        if not any(bit in gates for bit in bits):
            continue
        if cell["type"] != "$dff" or pin != "CLK":
            sys.exit(f"clock_gate_enables: gated clock reaches {cell['type']} {name} pin {pin}")
        if cell["parameters"]["CLK_POLARITY"] != ONE:
            sys.exit(f"clock_gate_enables: {name} takes the falling edge")
        gate_name, clock, enable = gates[bits[0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = ONE
        cell["port_directions"]["EN"] = "input"
        pins["CLK"] = [clock]
        pins["EN"] = [enable]
        converted += 1
        break

for gate_name, _, _ in gates.values():
    del cells[gate_name]

# A gated clock that still drives a port is a net the conversion missed.
for port, info in module["ports"].items():
    if any(bit in gates for bit in info["bits"]):
        sys.exit(f"clock_gate_enables: gated clock drives port {port}")

# Only Yosys's own cells may remain, so the library's boxes are left out.
for name, cell in cells.items():
    if not cell["type"].startswith("$"):
        sys.exit(f"clock_gate_enables: {name} is a {cell['type']}, which has no model here")

design["modules"] = {new_name: module}
json.dump(design, open(output, "w"), indent=1)
print(f"clock_gate_enables: {len(gates)} clock gates, {converted} flops now take an enable")
