import sys

written, committed = sys.argv[1:3]
lines = {}
for path in (written, committed):
    with open(path) as table:
        lines[path] = [line for line in table.read().splitlines() if not line.startswith("#")]
    if not lines[path]:
        sys.exit(f"fail {path}: no pins")
if lines[written] == lines[committed]:
    print(f"pass {committed}: {len(lines[committed])} pin boxes as in the layout")
    sys.exit(0)
extra = sorted(set(lines[committed]) - set(lines[written]))
missing = sorted(set(lines[written]) - set(lines[committed]))
print(f"fail {committed}: {len(extra)} boxes not in the layout, {len(missing)} of the layout missing")
for line in (extra + missing)[:10]:
    print(f"  {line}")
sys.exit(1)
