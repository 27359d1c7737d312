#!/usr/bin/env python3
"""Current of each supply feed point from the sign-off IR run.

    pad_currents.py IR_DIR NET [NET ...]

IR_DIR is the sign-off run's ir folder. For each NET it reads NET.tcl, whose
list ::so::sources gives the feed points the solver used (a layer and a box
in database units of 1 nm), and NET.current.csv, the current of every
resistor of the grid's model (nodes in um, current in A). The current of a
feed point is the sum of the currents of the resistors with exactly one node
inside its box: at a source every such resistor carries current away from
it. The table gives each feed point's current at the workload of the run and
at 1.25 times it (the solution is linear in the load), and each net's sum
against the net's power over its supply voltage from NET.log. Exits 1 on a missing file, a line
that does not parse, or a feed point that no resistor leaves.
"""
import csv
import os
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(msg):
    print(f"pad_currents.py: {msg}", file=sys.stderr)
    sys.exit(1)


def sources(tcl):
    with open(tcl) as f:
        for line in f:
            if line.startswith("set ::so::sources "):
                found = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', line)
                if not found:
                    fail(f"{tcl}: sources do not parse")
                return [(layer, *(int(v) / 1000.0 for v in box)) for layer, *box in found]
    fail(f"{tcl}: no ::so::sources")


def total_power(log):
    with open(log) as f:
        text = f.read()
    p = re.search(r"Total power\s*:\s*([\d.eE+-]+) W", text)
    v = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+) V", text)
    return (float(p.group(1)), float(v.group(1))) if p and v else None


def main():
    if len(sys.argv) < 3:
        fail("usage: pad_currents.py IR_DIR NET [NET ...]")
    ir = sys.argv[1]
    rows = []
    for net in sys.argv[2:]:
        paths = {k: os.path.join(ir, f"{net}.{k}") for k in ("tcl", "current.csv", "log")}
        for p in paths.values():
            if not os.path.isfile(p):
                fail(f"{p} is missing")
        feeds = sources(paths["tcl"])
        current = [0.0] * len(feeds)
        with open(paths["current.csv"]) as f:
            reader = csv.reader(f)
            if next(reader) != HEADER:
                fail(f"{paths['current.csv']}: unexpected header")
            for n, row in enumerate(reader, 2):
                try:
                    l0, x0, y0, l1, x1, y1, amps = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
                except (ValueError, IndexError):
                    fail(f"{paths['current.csv']}:{n}: line does not parse")
                for i, (layer, bx0, by0, bx1, by1) in enumerate(feeds):
                    in0 = l0 == layer and bx0 <= x0 <= bx1 and by0 <= y0 <= by1
                    in1 = l1 == layer and bx0 <= x1 <= bx1 and by0 <= y1 <= by1
                    if in0 != in1:
                        current[i] += abs(amps)
        power = total_power(paths["log"])
        if power is not None and power[1] == 0:
            # A ground net's log gives 0 V; its current is that of the supply
            supply = total_power(os.path.join(ir, "VDD.log")) if os.path.isfile(os.path.join(ir, "VDD.log")) else None
            power = (power[0], supply[1]) if supply and supply[1] > 0 else None
        for i, (layer, bx0, by0, bx1, by1) in enumerate(feeds):
            if current[i] <= 0:
                fail(f"{net}: no resistor leaves the feed point on {layer} at ({bx0}, {by0})")
            rows.append((net, f"{layer} ({(bx0 + bx1) / 2:.1f}, {(by0 + by1) / 2:.1f})",
                         f"{1000 * current[i]:.2f}", f"{1250 * current[i]:.2f}"))
        total = sum(current)
        note = f"{1000 * total:.2f}"
        if power is not None:
            note += f" (log: {power[0]:.3e} W at {power[1]:.2f} V, {1000 * power[0] / power[1]:.2f} mA)"
        rows.append((net, "sum", note, f"{1250 * total:.2f}"))
    head = ("net", "feed point (um)", "current (mA)", "at 1.25 times (mA)")
    widths = [max(len(r[i]) for r in rows + [head]) for i in range(4)]
    line = "  ".join("=" * w for w in widths)
    print(line)
    print("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
    print(line)
    for r in rows:
        print("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    print(line)


if __name__ == "__main__":
    main()
