#!/usr/bin/env python3
"""Source points of the top's power analysis from a bump grid and the M9 straps of a final DEF."""
import argparse
import re
import sys


def straps(def_path):
    found = {}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            stripe = re.search(r"\bM9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if stripe and net:
                x0, y0, x1, y1 = (int(value) for value in stripe.groups())
                if x0 == x1:
                    found.setdefault(net, set()).add((x0, min(y0, y1), max(y0, y1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--pad", type=float, default=40.0)
    parser.add_argument("--step", type=float, default=20.0)
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    with open(args.def_path) as handle:
        die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", handle.read())
    if not die:
        sys.exit("bump sources: no DIEAREA in " + args.def_path)
    width = (int(die.group(3)) - int(die.group(1))) / args.dbu
    height = (int(die.group(4)) - int(die.group(2))) / args.dbu
    rails = straps(args.def_path)
    for rail in ("VDD", "VSS"):
        if not rails.get(rail):
            sys.exit(f"bump sources: no full-height M9 strap of {rail}")

    # bumps on a checkerboard, VDD first in the south-west corner
    bumps = {"VDD": [], "VSS": []}
    for row in range(args.rows):
        for column in range(args.columns):
            x = width * (2 * column + 1) / (2 * args.columns)
            y = height * (2 * row + 1) / (2 * args.rows)
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps[rail].append((x, y))

    # nine points over each pad, each moved across to the nearest full-height strap of its rail
    offsets = (-args.step, 0.0, args.step)
    print(f"# {args.columns} x {args.rows} bumps on a {width:.3f} x {height:.3f} um die")
    for rail in ("VDD", "VSS"):
        points = []
        full = [x / args.dbu for x, y0, y1 in sorted(rails[rail]) if y0 <= 0 and y1 >= height * args.dbu - 20]
        if not full:
            sys.exit(f"bump sources: no full-height M9 strap of {rail}")
        for x, y in bumps[rail]:
            for dx in offsets:
                strap = min(full, key=lambda position: abs(position - (x + dx)))
                for dy in offsets:
                    points.append(f'["M9", {strap:.3f}, {y + dy:.3f}]')
        print(f"sources.{rail} = [{', '.join(points)}]")
        centres = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in bumps[rail])
        print(f"# {rail} bump centres {centres}")


if __name__ == "__main__":
    main()
