#!/usr/bin/env python3
"""Worst setup path at slow and worst hold path at fast in each mode.

    worst_paths.py TIMING_DIR [MODE ...]

TIMING_DIR is the sign-off run's timing folder, with MODE/CORNER/setup.rpt
and hold.rpt (modes func, shift and bist unless given). Each report holds
path reports that begin with "Startpoint:" and end with a slack line. For
each mode the path of least slack in setup.rpt at slow_1p08V_125C and in
hold.rpt at fast_1p32V_m40C is printed as an excerpt for a run record: its
head, its data path from the launching pin on, and its slack lines. Exits 1
if a report is missing or holds no path with a slack.
"""
import os
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(path):
    with open(path) as f:
        text = f.read()
    blocks = ["Startpoint:" + b for b in text.split("Startpoint:")[1:]]
    out = []
    for block in blocks:
        for line in block.splitlines():
            m = SLACK.match(line)
            if m:
                out.append((float(m.group(1)), block))
                break
    return out


def excerpt(block):
    lines = block.rstrip().splitlines()
    head = [l for l in lines[:8] if l.strip() and not l.startswith("Fanout") and not l.startswith("---")]
    body = []
    # The data path: from the first line after the launching clock pin to
    # "data arrival time"
    start = None
    for i, line in enumerate(lines):
        if "data arrival time" in line:
            end = i
            break
        if re.search(r"/(CLK|CLK_N|A_CLK|B_CLK|A_BIST_CLK|B_BIST_CLK) \(", line) and start is None:
            start = i
    else:
        end = len(lines)
    if start is None:
        start = max(0, end - 12)
    body = lines[start:end + 1]
    if len(body) > 24:
        body = body[:10] + ["    ... (%d lines left out)" % (len(body) - 20)] + body[-10:]
    tail = [l for l in lines if re.search(r"clock uncertainty|reconvergence|library (setup|hold|recovery|removal)|"
                                           r"data required time|slack \(", l)]
    return head + [""] + body + [""] + list(dict.fromkeys(tail))


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: worst_paths.py TIMING_DIR [MODE ...]")
    root = sys.argv[1]
    modes = sys.argv[2:] or ["func", "shift", "bist"]
    status = 0
    for mode in modes:
        for kind, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")):
            path = os.path.join(root, mode, corner, f"{kind}.rpt")
            if not os.path.isfile(path):
                print(f"worst_paths.py: {path} is missing", file=sys.stderr)
                status = 1
                continue
            found = paths(path)
            if not found:
                print(f"worst_paths.py: {path} holds no path with a slack", file=sys.stderr)
                status = 1
                continue
            slack, block = min(found, key=lambda x: x[0])
            print(f"{mode}, {kind} at {corner.split('_')[0]}: worst slack {slack:+.4f} ns of {len(found)} paths reported::")
            print()
            for line in excerpt(block):
                print("  " + line.rstrip() if line.strip() else "")
            print()
    sys.exit(status)


if __name__ == "__main__":
    main()
