#!/usr/bin/env python3
"""Utilization over the core, aspect ratio of the core and channels between hardened blocks, from a layout's DEF."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("design", help="layout (.def)")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the size of every master")
parser.add_argument("--aspect", required=True, help="core width to height, as 1:2")
parser.add_argument("--aspect-tolerance", type=float, required=True, help="fraction of the aspect")
parser.add_argument("--utilization", type=float, help="planned share of the core, in percent")
parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="percentage points")
parser.add_argument("--block", help="master of the hardened blocks whose channels are measured")
parser.add_argument("--channel-max", type=float, help="widest channel between blocks, um")
args = parser.parse_args()

failures = 0


def verdict(ok, text):
    global failures
    print(f"{'pass' if ok else 'fail'}: {text}")
    failures += not ok


sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"^(?:MACRO|SITE) (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

try:
    text = open(args.design).read()
except OSError as error:
    sys.exit(f"check outline: {error}")
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)

# core from the rows
low_x = low_y = float("inf")
high_x = high_y = float("-inf")
rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
if not rows:
    sys.exit(f"check outline: {args.design} has no rows")
for site, x, y, count, step in rows:
    if site not in sizes:
        sys.exit(f"check outline: no LEF size for site {site}")
    height = sizes[site][1] * units
    low_x, low_y = min(low_x, int(x)), min(low_y, int(y))
    high_x, high_y = max(high_x, int(x) + int(count) * int(step)), max(high_y, int(y) + height)
core_width, core_height = (high_x - low_x) / units, (high_y - low_y) / units

# cells, taps, macros and blocks, fill left out
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+))?", section, re.M)
missing = sorted({master for name, master, *rest in components if master not in sizes})
if missing:
    sys.exit(f"check outline: no LEF size for {' '.join(missing)}")
area = sum(sizes[master][0] * sizes[master][1] for name, master, *rest in components if not PHYSICAL.match(master))
utilization = 100 * area / (core_width * core_height)
if args.utilization is None:
    print(f"figure: {design} cells and macros fill {utilization:.1f}% of the {core_width:.3f} x {core_height:.3f} um core")
else:
    verdict(abs(utilization - args.utilization) <= args.utilization_tolerance,
            f"{design} cells and macros fill {utilization:.1f}% of the {core_width:.3f} x {core_height:.3f} um core "
            f"({args.utilization:g} +- {args.utilization_tolerance:g})")

width_part, height_part = (float(part) for part in args.aspect.split(":"))
planned = width_part / height_part
aspect = core_width / core_height
verdict(abs(aspect - planned) <= args.aspect_tolerance * planned,
        f"{design} core width to height {aspect:.3f} ({args.aspect} is {planned:.3f}, +- {100 * args.aspect_tolerance:g}%)")

# channels between neighbouring blocks, west to east
if args.block:
    blocks = []
    for name, master, x, y, orient in components:
        if master == args.block:
            if not x:
                verdict(False, f"block {name} is not placed")
                continue
            width = sizes[master][1 if orient in ("E", "W", "FE", "FW") else 0]
            blocks.append((int(x) / units, int(x) / units + width, name))
    blocks.sort()
    verdict(len(blocks) > 1, f"{len(blocks)} placed {args.block} blocks")
    for (west_low, west_high, west), (east_low, east_high, east) in zip(blocks, blocks[1:]):
        gap = east_low - west_high
        verdict(0 <= gap <= args.channel_max, f"channel {west} to {east} {gap:.3f} um (0 to {args.channel_max:g})")

print(f"check outline: {failures} failed")
sys.exit(1 if failures else 0)
