#!/usr/bin/env python3
# ============================================================
# drop_reset.py    Copy of an RTL file with one reset removed
# ============================================================
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_reset.py SOURCE REGISTER OUTPUT")
source, register, output = sys.argv[1:4]
lines = open(source).readlines()

# Only assignments inside a reset branch are removed, so that the
# register keeps its function and loses nothing but its reset value.
assignment = re.compile(r"^\s*%s\s*<=" % re.escape(register))
removed = []
depth = None
for number, line in enumerate(lines):
    if depth is None:
        if re.search(r"\bif\s*\(\s*!\s*srst_n\s*\)\s*begin\b", line):
            depth = 1
        continue
    if assignment.match(line):
        removed.append(number)
    for keyword in re.findall(r"\b(begin|end)\b", line):
        depth += 1 if keyword == "begin" else -1
        if depth == 0:
            depth = None
            break

if len(removed) != 1:
    sys.exit(f"drop_reset: {len(removed)} reset assignments of {register} in {source}, expected 1")
del lines[removed[0]]
open(output, "w").writelines(lines)
print(f"drop_reset: {register} loses its reset at {source}:{removed[0] + 1}")
