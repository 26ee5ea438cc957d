#!/usr/bin/env python3
"""Power and static IR drop of each level from its sign-off report, and the drops of both levels added per rail."""
import argparse
import json
import re
import sys
from pathlib import Path

POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "macro_power_mw")

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True, help="static drop of both levels together, percent of the supply")
parser.add_argument("reports", nargs="+", metavar="LEVEL=REPORT")
args = parser.parse_args()

for entry in args.reports:
    if not Path(entry.split("=", 1)[1]).is_file():
        sys.exit(f"power record: {entry.split('=', 1)[1]} is missing")

failures = 0
drops = {}
print(f"{'level':<10} " + " ".join(f"{name:>20}" for name in POWER_FIGURES))
for entry in args.reports:
    level, path = entry.split("=", 1)
    report = json.load(open(path))
    figures = report.get("figures", {})
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        if check not in checks:
            print(f"fail: {level} report has no {check} check (verdict {report.get('verdict')})")
            failures += 1
    print(f"{level:<10} " + " ".join(f"{figures[name]:20.3f}" if name in figures else f"{'-':>20}" for name in POWER_FIGURES))
    for item in checks.get("ir", {}).get("items", []):
        found = re.search(r"(-?[\d.]+) ?%", item.get("text", ""))
        print(f"  {level} {item['name']}: {item['status']}, {item.get('text', '')}")
        if not found:
            print(f"fail: {level} {item['name']}: no drop in percent")
            failures += 1
            continue
        rail = item["name"].split("/")[-1]
        drops.setdefault(rail, {})[level] = float(found.group(1))

levels = [entry.split("=", 1)[0] for entry in args.reports]
for rail, by_level in sorted(drops.items()):
    missing = [level for level in levels if level not in by_level]
    total = sum(by_level.values())
    text = " + ".join(f"{by_level[level]:.2f}% {level}" for level in levels if level in by_level)
    ok = not missing and total <= args.limit
    print(f"{'pass' if ok else 'fail'}: {rail} drops {text} = {total:.2f}% (at most {args.limit:g}%)"
          + (f", no figure from {' '.join(missing)}" if missing else ""))
    failures += not ok
if not drops:
    print("fail: no rail with a static drop in any report")
    failures += 1
print(f"power record: {failures} failed")
sys.exit(1 if failures else 0)
