#!/usr/bin/env python3
# ============================================================
# remove_port.py    Turn a top port of a netlist into a wire
# ============================================================
import re
import sys

netlist, module, port, output = sys.argv[1:5]
text = open(netlist).read()

# Module header
header = re.compile(r"(module\s+%s\s*\()(.*?)(\)\s*;)" % re.escape(module), re.S)
match = header.search(text)
if not match:
    sys.exit(f"remove_port: module {module} not found in {netlist}")
names = [name.strip() for name in match.group(2).split(",")]
if port not in names:
    sys.exit(f"remove_port: {port} is not a port of {module}")
names.remove(port)
text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]

# Declaration
declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
text, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(3) + port + ";", text, count=1)
if count != 1:
    sys.exit(f"remove_port: no declaration of {port}")

open(output, "w").write(text)
