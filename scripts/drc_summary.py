#!/usr/bin/env python3
"""Where a detailed-route DRC report's violations sit, by rule, layer, tile, unit and cell."""
import collections
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: drc_summary.py ROUTE_DRC_REPORT FINISHED_DEF")
report_path, def_path = sys.argv[1:]

# Violations
violations = []
kind = None
pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
with open(report_path) as report:
    for line in report:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif "bbox" in line:
            found = pattern.search(line)
            if not found or kind is None:
                sys.exit(f"drc_summary: unparsed line in {report_path}: {line.strip()}")
            x1, y1, x2, y2 = (float(value) for value in found.groups()[:4])
            violations.append((kind, found.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
            kind = None
if not violations:
    sys.exit(f"drc_summary: no violation read from {report_path}")

# Placed cells, by 2 um bin of their origin
units = 1000
bins = collections.defaultdict(list)
placed = collections.Counter()
with open(def_path) as layout:
    text = layout.read()
found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if found:
    units = int(found.group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not components:
    sys.exit(f"drc_summary: no COMPONENTS section in {def_path}")
cell_pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
for entry in components.group(1).split(";"):
    found = cell_pattern.search(entry)
    if found:
        name, master, x, y = found.groups()
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        x, y = int(x) / units, int(y) / units
        bins[(int(x // 2), int(y // 2))].append((name.replace("\\", ""), master, x, y))
        placed[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1


def nearest_cell(x, y):
    best = None
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for cell in bins.get((int(x // 2) + dx, int(y // 2) + dy), []):
                distance = abs(cell[2] - x) + abs(cell[3] - y)
                if best is None or distance < best[0]:
                    best = (distance, cell)
    return best[1] if best else None


def cell_class(name, master):
    if name.startswith("hold") or "hold" in name.split("/")[-1]:
        return "hold cell"
    if master.startswith("ICG") or name.startswith(("clkbuf", "clkload", "clkpad", "delaybuf", "clktrunk", "leafsplit")):
        return "clock cell"
    if master.startswith("SDF") or master.startswith("DFF"):
        return "flop"
    return "logic"


by_rule = collections.Counter((kind, layer) for kind, layer, x, y in violations)
by_tile = collections.Counter((int(x // 20), int(y // 20)) for kind, layer, x, y in violations)
by_unit = collections.Counter()
by_class = collections.Counter()
by_master = collections.Counter()
for kind, layer, x, y in violations:
    cell = nearest_cell(x, y)
    if cell is None:
        by_unit["(no cell within 2 um)"] += 1
        continue
    name, master = cell[0], cell[1]
    unit = name.split(".")[0].split("/")[0] if name.startswith("u_") else "(unnamed)"
    by_unit[unit] += 1
    by_class[cell_class(name, master)] += 1
    by_master[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1

total = len(violations)
print(f"{total} violations in {report_path}")
print("\nBy rule and layer")
for (kind, layer), count in by_rule.most_common(12):
    print(f"  {kind:16s} {layer:4s} {count:6d} {100.0 * count / total:5.1f}%")
print("\nBy 20 um tile (lower left corner in um), the ten fullest")
for (column, row), count in by_tile.most_common(10):
    print(f"  x {20 * column:4d} y {20 * row:4d} {count:6d} {100.0 * count / total:5.1f}%")
print("\nBy unit of the nearest cell")
for unit, count in by_unit.most_common(12):
    print(f"  {unit:22s} {count:6d} {100.0 * count / total:5.1f}%")
print("\nBy kind of the nearest cell")
for name, count in by_class.most_common():
    print(f"  {name:22s} {count:6d} {100.0 * count / total:5.1f}%")
print("\nBy master of the nearest cell, the ten most common, with violations per 100 placed cells")
for master, count in by_master.most_common(10):
    print(f"  {master:22s} {count:6d} {100.0 * count / total:5.1f}% {100.0 * count / placed[master]:6.1f} of {placed[master]}")
