#!/usr/bin/env python3
"""Design description of a speed grade.

Copies a design description and sets the periods of clk_core and clk_cfg
to those of the grade. The clk_core period is read from the grade table of
the functional constraints (the line 'array set dpe_core_periods {...}'),
and clk_cfg is twice it, as the constraints derive it. clk_pix keeps its
period. Any missing clock, table or grade stops the script.
"""
import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"grade_design: {message}")


def core_period_ps(sdc, grade):
    tables = re.findall(r"^array set dpe_core_periods \{([^}]*)\}\s*$", open(sdc).read(), re.M)
    if len(tables) != 1:
        fail(f"{sdc}: {len(tables)} grade tables, not one")
    fields = tables[0].split()
    if len(fields) % 2:
        fail(f"{sdc}: the grade table has an odd number of fields")
    periods = dict(zip(fields[0::2], fields[1::2]))
    if grade not in periods:
        fail(f"{sdc}: no grade {grade} in the table ({', '.join(periods)})")
    try:
        return float(periods[grade])
    except ValueError:
        fail(f"{sdc}: period '{periods[grade]}' of grade {grade} is no number")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    core_ns = round(core_period_ps(args.sdc, args.grade) / 1000.0, 6)
    periods = {"clk_core": core_ns, "clk_cfg": round(2 * core_ns, 6)}

    design = json.load(open(args.source))
    seen = set()
    for clock in design.get("clocks", []):
        if clock.get("port") in periods:
            clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
            seen.add(clock["port"])
    missing = sorted(set(periods) - seen)
    if missing:
        fail(f"{args.source}: no clock {', '.join(missing)}")

    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"grade_design: {args.output}, grade {args.grade}: "
          + ", ".join(f"{port} {period} ns" for port, period in periods.items()))


if __name__ == "__main__":
    main()
