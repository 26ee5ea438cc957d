#!/usr/bin/env python3
"""Bank port groups from the bank's constraints: ports that share a direction and both budgets form one group."""
import re
import sys

variables = {}
groups = {}
for line in open(sys.argv[1]):
    found = re.match(r"\s*set (\w+) \[get_ports \{(.*)\}\]", line)
    if found:
        variables[found.group(1)] = found.group(2).split()
        continue
    found = re.match(r"\s*set_(input|output)_delay .*-(max|min) (-?[\d.]+) (.*)$", line)
    if not found:
        continue
    kind, side, value, target = found.groups()
    target = target.strip()
    if target.startswith("$"):
        ports = variables[target[1:]]
    else:
        ports = re.match(r"\[get_ports \{?(.*?)\}?\]$", target).group(1).split()
    for port in ports:
        groups.setdefault((kind, port), {})[side] = value

merged = {}
for (kind, port), budget in groups.items():
    merged.setdefault((kind, budget["max"], budget["min"]), []).append(port)
if not merged:
    sys.exit(f"budget groups: no port budget in {sys.argv[1]}")
for (kind, high, low), ports in merged.items():
    print(kind, high, low, " ".join(ports))
