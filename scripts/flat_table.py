#!/usr/bin/env python3
"""Worst flat slack by bank port group and instance, against the group's budget, from the flat timing runs."""
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True, help="placed or final")
parser.add_argument("--nearest", nargs=2, metavar=("PORT", "BANK"), required=True,
                    help="a port of the group and the bank nearest its top register, for the hold margin there")
parser.add_argument("groups")
parser.add_argument("results", nargs="+")
args = parser.parse_args()

groups = []
for line in open(args.groups):
    kind, high, low, *ports = line.split()
    groups.append((ports[0], kind, high, low, ports))

failures = 0
for result in args.results:
    if not Path(result).is_file():
        sys.exit(f"flat table: {result} is missing")
    lines = [line.split() for line in open(result)]
    header = dict(zip(lines[0][::2], lines[0][1::2]))
    design = float(lines[1][2])
    slacks = {}
    for words in lines[2:]:
        slacks.setdefault(words[1], {})[words[2]] = (None if words[3] == "none" else float(words[3]), words[4:])
    banks = sorted({bank for entry in slacks.values() for bank in entry})
    print(f"{header['mode']} mode, {header['check']} at {header['corner']}, clocks {header['clocks']}, "
          f"{'estimated' if args.stage == 'placed' else 'extracted'} parasitics: worst of the design {design:.1f} ps")
    print(f"  {'port group':<46} {'budget':>7}  " + " ".join(f"{bank:>8}" for bank in banks))
    for first, kind, high, low, ports in groups:
        names = ", ".join(port.replace("[*]", "") for port in ports)
        row = []
        for bank in banks:
            slack = slacks.get(first, {}).get(bank, (None, []))[0]
            row.append(f"{'none':>8}" if slack is None else f"{slack:8.1f}")
            failures += slack is not None and slack < 0
        budget = high if header["check"] == "setup" else low
        print(f"  {names:<46} {budget:>7}  " + " ".join(row))
    failures += design < 0
    if header["check"] == "hold":
        entries = [(slack, bank, first) for first, *rest in groups for bank, (slack, path) in slacks.get(first, {}).items()
                   if slack is not None]
        slack, bank, first = min(entries)
        print(f"  least hold margin at a bank port: {slack:.1f} ps, group of {first.replace('[*]', '')} at {bank}")
        nearest = slacks.get(args.nearest[0], {}).get(args.nearest[1], (None, []))[0]
        print(f"  hold margin of {args.nearest[0]} at the nearest bank, {args.nearest[1]}: "
              f"{'none' if nearest is None else f'{nearest:.1f} ps'}")
    print()

print(f"flat timing: {failures} negative slacks")
sys.exit(1 if failures else 0)
