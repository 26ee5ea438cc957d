import json
import math
import sys

# sign-off's frozen verdict on a layout's pins against release 1.1's, with the largest move of a pin box
name, report_path, start_path, layout_path = sys.argv[1:5]


def boxes(path):
    table = {}
    units = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("#"):
                units = float(line.split(", ")[-1].split(" units")[0])
                continue
            fields = line.replace("{", "").replace("}", "").split()
            if len(fields) != 7:
                sys.exit(f"fail {path}: unparsed line {line.strip()}")
            table.setdefault(fields[0], []).append((fields[1], *map(int, fields[2:6])))
    if units is None or not table:
        sys.exit(f"fail {path}: no units or no pins")
    return table, units


with open(report_path) as report:
    frozen = json.load(report)["checks"].get("frozen")
if frozen is None or frozen["status"] not in ("pass", "fail"):
    sys.exit(f"fail {name}: no frozen verdict in {report_path}")
items = {item["name"]: item for item in frozen["items"]}
counts = []
for key in ("ports", "pins", "pin_order", "outline"):
    if key not in items:
        sys.exit(f"fail {name}: frozen check gives no {key} item")
    counts.append(f"{key} {items[key]['status']} ({items[key]['text'].split(':')[0]})")

start, units = boxes(start_path)
layout, _ = boxes(layout_path)
largest = (0.0, "none")
layers = 0
for pin in sorted(set(start) & set(layout)):
    if start[pin] == layout[pin]:
        continue
    was, now = start[pin][0], layout[pin][0]
    move = math.hypot((now[1] + now[3] - was[1] - was[3]) / 2, (now[2] + now[4] - was[2] - was[4]) / 2) / units
    layers += was[0] != now[0]
    largest = max(largest, (move, pin))
only = len(set(start) ^ set(layout))
print(f"{name}: frozen {frozen['status']}; " + ", ".join(counts)
      + f"; largest move {largest[0]:.3f} um ({largest[1]}), {layers} on another layer, {only} in one layout only")
