#!/usr/bin/env python3
# ============================================================
# floorplan_case.py    Bad floorplans derived from rotated_sram.def
# ============================================================

import argparse
import re
import sys

CHAIN_LENGTH = 1001
FLOP = "SDFHx1_ASAP7_75t_L"


def planned_sram(text):
    # Turn the SRAM back to its planned orientation
    text, count = re.subn(r"(u_accum_lane1\.u_odd2\.u_macro fakeram_256x64 \+ FIXED \( \d+ \d+ \)) \S+ ;",
                          r"\1 N ;", text)
    if count != 1:
        sys.exit("floorplan_case: the turned SRAM was not found")
    return text


def add_nets(text, nets):
    if "\nNETS " in text:
        sys.exit("floorplan_case: the source already has a NETS section")
    section = f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\n"
    return text.replace("END DESIGN", section + "END DESIGN", 1)


def signal_on_mesh(text):
    # One signal net routed on M8, which only the power grid may use
    text = planned_sram(text)
    return add_nets(text, ["    - scan_in[0] ( PIN scan_in[0] )\n"
                           "      + ROUTED M8 ( 100000 70200 ) ( 120000 * ) ;"])


def long_chain(text):
    text = planned_sram(text)

    # Flops in ten rows across the spine, clear of the SRAM rows
    components = []
    for index in range(CHAIN_LENGTH):
        x = 19980 + (index % 100) * 2592
        y = 70200 + (index // 100) * 540
        components.append(f"    - chain_flop_{index} {FLOP} + PLACED ( {x} {y} ) N ;")

    nets = ["    - clk_core ( PIN clk_core ) "
            + " ".join(f"( chain_flop_{index} CLK )" for index in range(CHAIN_LENGTH)) + " ;",
            "    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SI ) ;"]
    for index in range(CHAIN_LENGTH - 1):
        nets.append(f"    - chain_net_{index} ( chain_flop_{index} QN ) ( chain_flop_{index + 1} SI ) ;")
    nets.append(f"    - scan_out[0] ( PIN scan_out[0] ) ( chain_flop_{CHAIN_LENGTH - 1} QN ) ;")

    match = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if not match:
        sys.exit("floorplan_case: no COMPONENTS section")
    total = int(match.group(1)) + CHAIN_LENGTH
    text = text.replace(match.group(0), f"COMPONENTS {total} ;\n" + "\n".join(components) + "\n", 1)

    return add_nets(text, nets)


def moved_outline(text):
    # A die one row pair larger each way, still 2:1
    text, count = re.subn(r"^DIEAREA \( 0 0 \) \( 308880 154440 \) ;", "DIEAREA ( 0 0 ) ( 309960 154980 ) ;",
                          text, flags=re.M)
    if count != 1:
        sys.exit("floorplan_case: the frozen DIEAREA was not found")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["long_chain", "moved_outline", "signal_on_mesh"])
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()
    cases = {"long_chain": long_chain, "moved_outline": moved_outline, "signal_on_mesh": signal_on_mesh}
    text = cases[args.case](text)
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
