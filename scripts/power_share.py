#!/usr/bin/env python3
"""Power of a level by instance group, from sign-off power reports side by side."""
import argparse
import csv
import re
import sys


def group_of(instance, cell):
    if instance.startswith("spare_"):
        return "spare cells"
    if cell.startswith("fake") or cell == "rce_bank":
        return instance.split(".")[0] if cell == "rce_bank" else "memories"
    if re.match(r"(clkbuf|clkload|clknet)", instance) or cell.startswith("ICG"):
        return "clock tree and gates"
    name = instance.lstrip("\\")
    if "." in name:
        return name.split(".")[0]
    return "other"


def read(path):
    groups = {}
    spare_leakage = 0.0
    total = 0.0
    try:
        stream = open(path, newline="")
    except OSError as error:
        sys.exit(f"fail: {error}")
    with stream:
        rows = csv.DictReader(stream, delimiter="\t")
        missing = {"instance", "cell", "total_w", "leakage_w"} - set(rows.fieldnames or [])
        if missing:
            sys.exit(f"fail: {path} lacks columns {', '.join(sorted(missing))}")
        for row in rows:
            try:
                power = float(row["total_w"])
                leakage = float(row["leakage_w"])
            except ValueError:
                sys.exit(f"fail: {path}: unreadable line for {row['instance']}")
            name = group_of(row["instance"], row["cell"])
            groups[name] = groups.get(name, 0.0) + power
            total += power
            if name == "spare cells":
                spare_leakage += leakage
    if not groups:
        sys.exit(f"fail: {path} holds no instance")
    return groups, total, spare_leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", metavar="NAME=INSTANCES.TSV")
    args = parser.parse_args()
    columns = []
    for entry in args.reports:
        if "=" not in entry:
            sys.exit(f"fail: {entry} is not NAME=PATH")
        name, path = entry.split("=", 1)
        columns.append((name, *read(path)))
    names = sorted({group for column in columns for group in column[1]})
    print("group".ljust(28) + "".join(f"{name:>16}" for name, *_ in columns))
    for group in names:
        values = "".join(f"{column[1].get(group, 0.0) * 1e3:16.3f}" for column in columns)
        print(group.ljust(28) + values)
    print("total (mW)".ljust(28) + "".join(f"{column[2] * 1e3:16.3f}" for column in columns))
    for name, groups, total, leakage in columns:
        spares = groups.get("spare cells", 0.0)
        print(f"figure: {name} spare cells {spares * 1e3:.4f} mW ({100 * spares / total:.3f}% of {total * 1e3:.2f} mW), "
              f"leakage {leakage * 1e3:.4f} mW")


if __name__ == "__main__":
    main()
