#!/usr/bin/env python3
# ============================================================================
# antenna_markers.py
# Gate antenna markers of the GDS antenna check
# ============================================================================
"""Reads the report of the GDS antenna check and prints one line per result
in the own checks' format. A metal marker (Ant.b) stands while its
cumulative ratio is at most --stand; any other marker is a fault."""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--stand", type=float, default=220.0)
parser.add_argument("--show", type=int, default=10)
args = parser.parse_args()

metal_keys = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def unread(text):
    print(f"antenna_markers.py: unread item in {args.report}: {text}", file=sys.stderr)
    sys.exit(2)


root = ET.parse(args.report).getroot()
cells = {}
for cell in root.iter("cell"):
    name = cell.findtext("name")
    if name is not None:
        cells[cell.get("id", name)] = name

items = root.find("items")
if items is None:
    unread("no items section")

# Worst metal ratio of each gate, and every other marker
gates = {}
others = {}
count = 0
for item in items:
    count += 1
    category = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or ""
    values = [value.text or "" for value in item.iter("value")]
    shape = next((v for v in values if v.startswith("polygon:")), None)
    if not category or shape is None:
        unread(ET.tostring(item, encoding="unicode")[:200])
    match = re.fullmatch(r"Ant\.b_(\w+)", category)
    if not match:
        others.setdefault(category, []).append((cell, shape))
        continue
    layer = match.group(1)
    if layer not in metal_keys:
        unread(category)
    key = f"[#{metal_keys[layer]}] float: "
    ratio = next((float(v[len(key):]) for v in values if v.startswith(key)), None)
    if ratio is None:
        unread(f"{category} without {metal_keys[layer]}")
    corner = re.match(r"polygon: \(([-\d.]+),([-\d.]+)", shape)
    if not corner:
        unread(shape)
    where = (cell, float(corner.group(1)), float(corner.group(2)))
    if where not in gates or ratio > gates[where][0]:
        gates[where] = (ratio, layer)


def place(where):
    cell, x, y = where
    return f"({x:.2f}, {y:.2f}) in {cells.get(cell, cell)}"


over = sorted(((ratio, layer, where) for where, (ratio, layer) in gates.items() if ratio > args.stand), reverse=True)
stand = sorted(((ratio, layer, where) for where, (ratio, layer) in gates.items() if ratio <= args.stand), reverse=True)

# Results
if over:
    ratio, layer, where = over[0]
    print(f"FAIL: metal ratio over {args.stand:g} at {len(over)} gates, worst {ratio:.1f} on {layer} at {place(where)}")
    for ratio, layer, where in over[1:args.show]:
        print(f"  {ratio:.1f} on {layer} at {place(where)}")
else:
    print(f"pass: metal ratio at most {args.stand:g} at every gate")
for ratio, layer, where in stand[:args.show]:
    print(f"  stands: {ratio:.1f} on {layer} at {place(where)}")
for category, markers in sorted(others.items()):
    cell, shape = markers[0]
    print(f"FAIL: rule {category}, {len(markers)} markers, first {shape} in {cells.get(cell, cell)}")
print(f"check_gds: {count} markers read, {len(gates)} gates over the kit's metal ratio, "
      f"{len(over)} over {args.stand:g}, {sum(len(m) for m in others.values())} markers of other rules")
