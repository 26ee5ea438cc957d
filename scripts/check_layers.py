#!/usr/bin/env python3
"""Routing layers that a layout's signal and supply wires use, from its DEF."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="layout (.def)")
parser.add_argument("--signal-top", required=True, help="highest signal layer, as M6")
parser.add_argument("--supply-top", required=True, help="highest supply layer")
parser.add_argument("--supply-layers", nargs="*", default=[], help="layers that must carry supply wires")
args = parser.parse_args()

try:
    text = open(args.design).read()
except OSError as error:
    sys.exit(f"check layers: {error}")
design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
failures = 0


def verdict(ok, message):
    global failures
    print(f"{'pass' if ok else 'fail'}: {message}")
    failures += not ok


def level(layer):
    return int(layer[1:])


def layers_of(section):
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    return set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (M\d+)", found.group(1))) if found else set()


signal = layers_of("NETS")
supply = layers_of("SPECIALNETS")
pins = set()
supply_pins = set()
for entry in re.split(r"\n\s*- ", re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)):
    layers = set(re.findall(r"\+ LAYER (M\d+)", entry))
    (supply_pins if re.search(r"\+ USE (POWER|GROUND)", entry) else pins).update(layers)

if signal:
    verdict(max(map(level, signal)) <= level(args.signal_top),
            f"{design} signal wires on {' '.join(sorted(signal, key=level))} (M1 to {args.signal_top})")
else:
    verdict(False, f"{design} has no routed signal wires, so the signal layers are not judged")
verdict(bool(pins) and max(map(level, pins)) <= level(args.signal_top),
        f"{design} pins on {' '.join(sorted(pins, key=level))} (M1 to {args.signal_top})")
verdict(bool(supply) and max(map(level, supply)) <= level(args.supply_top),
        f"{design} supply wires on {' '.join(sorted(supply, key=level))} (up to {args.supply_top})")
verdict(bool(supply_pins) and max(map(level, supply_pins)) <= level(args.supply_top),
        f"{design} supply pins on {' '.join(sorted(supply_pins, key=level))} (up to {args.supply_top})")
for layer in args.supply_layers:
    verdict(layer in supply, f"{design} supply wires on {layer}")

print(f"check layers: {failures} failed")
sys.exit(1 if failures else 0)
