#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a gate netlist (.v) or a layout (.def)."""
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M) if section else []


def masters_of_verilog(text):
    text = re.sub(r"//.*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent")
    args = parser.parse_args()

    text = open(args.design).read()
    masters = masters_of_def(text) if args.design.endswith(".def") else masters_of_verilog(text)
    flavours = Counter()
    for master in masters:
        found = CELL.match(master)
        if found and not master.startswith(PHYSICAL):
            flavours[found.group(1)] += 1
    cells = sum(flavours.values())
    if not cells:
        sys.exit(f"slvt share: no standard cells found in {args.design}")

    share = 100.0 * flavours["SL"] / cells
    print(f"slvt_cells {flavours['SL']}")
    print(f"cells {cells}")
    print(f"slvt_share_pct {share:.1f}")
    print("by_flavour " + " ".join(f"{name}={count}" for name, count in sorted(flavours.items())))
    if share > args.limit:
        print(f"slvt share {share:.1f}% is over {args.limit:g}%")
        sys.exit(1)


main()
