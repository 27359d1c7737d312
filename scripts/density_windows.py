#!/usr/bin/env python3
"""Density window markers of a DRC report, with each window's black-box share.

    density_windows.py DENSITY.lyrdb BOXES [DBU_PER_UM]

DENSITY.lyrdb is the density deck's report. BOXES is the output of
scripts/layout_boxes.tcl for the same layout (lines "KIND X0 Y0 X1 Y1" in
database units); the boxes of kind "phy" are the PHY macros, whose cells are
empty in the GDS, so no shape of the database lies over them. For each
window marker the table gives the rule, the window, the layer's coverage of
the window (the deck's figure), the share of the window that the black boxes
cover, the coverage of the window's free part, and the coverage that the free
part needs for the window to reach the deck's minimum (the minimum divided by
the free share). Exits 1 on a marker whose text does not parse, or on a
boxes file without PHY boxes.
"""
import re
import sys
import xml.etree.ElementTree as ET

WINDOW = re.compile(r"window_bbox_um\s*:\s*\(([-\d.]+),([-\d.]+)\)\s*-\s*\(([-\d.]+),([-\d.]+)\)")
RATIO = re.compile(r"ratio_percent\s*:\s*([-\d.]+)")
MINIMUM = re.compile(r"\[%\]\s*:\s*(\d+(?:\.\d+)?)")


def fail(msg):
    print(f"density_windows.py: {msg}", file=sys.stderr)
    sys.exit(1)


def overlap(a, b):
    w = min(a[2], b[2]) - max(a[0], b[0])
    h = min(a[3], b[3]) - max(a[1], b[1])
    return w * h if w > 0 and h > 0 else 0.0


def main():
    if len(sys.argv) < 3:
        fail("usage: density_windows.py DENSITY.lyrdb BOXES [DBU_PER_UM]")
    dbu = float(sys.argv[3]) if len(sys.argv) > 3 else 1000.0
    boxes = []
    with open(sys.argv[2]) as f:
        for line in f:
            kind, *xy = line.split()
            if kind == "phy":
                boxes.append(tuple(float(v) / dbu for v in xy))
    if not boxes:
        fail(f"{sys.argv[2]}: no PHY box")
    root = ET.parse(sys.argv[1]).getroot()
    minimum = {}
    for cat in root.iter("category"):
        name, desc = cat.findtext("name"), cat.findtext("description") or ""
        m = MINIMUM.search(desc)
        if name and m and "coverage" in desc:
            minimum[name] = float(m.group(1))
    rows = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        texts = " ".join(v.text or "" for v in item.iter("value"))
        w, r = WINDOW.search(texts), RATIO.search(texts)
        if rule.startswith("Slt"):
            rows.append((rule, "slit marker", "", "", "", ""))
            continue
        if not w or not r or rule not in minimum:
            fail(f"marker of {rule} does not parse: {texts[:120]}")
        win = tuple(float(v) for v in w.groups())
        area = (win[2] - win[0]) * (win[3] - win[1])
        black = sum(overlap(win, b) for b in boxes) / area
        ratio = float(r.group(1))
        free = 1.0 - black
        free_cov = ratio / free if free > 0 else float("inf")
        need = minimum[rule] / free if free > 0 else float("inf")
        rows.append((rule, f"({win[0]:.0f}, {win[1]:.0f}) to ({win[2]:.0f}, {win[3]:.0f})",
                     f"{ratio:.2f}%", f"{100 * black:.1f}%", f"{free_cov:.2f}%", f"{need:.1f}%"))
    head = ("rule", "window (um)", "coverage", "black-box share", "free part", "free part needs")
    if not rows:
        print("no density window marker")
        return
    widths = [max(len(x[i]) for x in rows + [head]) for i in range(len(head))]
    rule_line = "  ".join("=" * n for n in widths)
    print(rule_line)
    print("  ".join(h.ljust(n) for h, n in zip(head, widths)).rstrip())
    print(rule_line)
    for x in rows:
        print("  ".join(c.ljust(n) for c, n in zip(x, widths)).rstrip())
    print(rule_line)


if __name__ == "__main__":
    main()
