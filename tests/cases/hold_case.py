#!/usr/bin/env python3
# ============================================================
# hold_case.py    Final DEF with one hold buffer's output open
# ============================================================
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: hold_case.py DEF OUTPUT")

text = open(sys.argv[1]).read()
nets = re.search(r"^NETS \d+ ;\n", text, re.M)
if not nets:
    sys.exit("hold_case: no NETS section")

# The first hold buffer that drives a net loses that connection, so its
# chain of hold cells ends nowhere.
output = re.compile(r" \( (hold\d+) Y \)")
match = output.search(text, nets.end())
if not match:
    sys.exit("hold_case: no hold buffer drives a net")
print(f"hold_case: output of {match.group(1)} left open")
open(sys.argv[2], "w").write(text[:match.start()] + text[match.end():])
