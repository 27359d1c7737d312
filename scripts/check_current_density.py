# ============================================================================
# check_current_density.py
# Supply current density against the LEF DC limits
# ============================================================================

import argparse
import math
import os
import sys
import time

import odb

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")
BUCKET_UM = 4.0


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- LEF limits
def read_limits(path):
    if not os.path.isfile(path):
        raise CheckError(f"technology LEF {path} not found")
    limits = {}
    layer = None
    text = open(path).read()
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and layer is None and len(words) >= 2 and words[-1] != ";":
            layer = words[1]
        elif words[0] == "END" and layer is not None and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "DCCURRENTDENSITY" and layer is not None:
            # Only the single-value form is read. A WIDTH or CUTAREA table would
            # give a limit that depends on the shape, so it is refused.
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise CheckError(f"{path}:{number}: unsupported DCCURRENTDENSITY form: {line}")
            limits[layer] = float(words[2])
    if not limits:
        raise CheckError(f"{path}: no DCCURRENTDENSITY found")
    return limits


# ---------------------------------------------------------------- bucket index
class Buckets:
    def __init__(self, size):
        self.size = size
        self.cells = {}

    def add(self, rect, item):
        for bx in range(rect[0] // self.size, rect[2] // self.size + 1):
            for by in range(rect[1] // self.size, rect[3] // self.size + 1):
                self.cells.setdefault((bx, by), []).append(item)

    def near(self, x, y):
        return self.cells.get((x // self.size, y // self.size), ())


def contains(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


# ---------------------------------------------------------------- supply geometry
class Supply:
    def __init__(self, block, net, bucket, reach):
        self.reach = reach
        self.wires = {}
        self.vias = {}
        self.bucket = bucket
        self.shape_count = 0
        self.pin_count = 0
        self.via_count = 0
        self.merged_count = 0

        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    self.add_via(box)
                elif box.getTechLayer().getRoutingLevel() > 0:
                    self.add_wire(box.getTechLayer().getName(),
                                  (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    self.shape_count += 1

        # PSM solves the pins of every placed instance on the net together with
        # the grid, so their shapes are taken too.
        masters = {}
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.isPlaced():
                continue
            mterm = iterm.getMTerm()
            key = (inst.getMaster().getName(), mterm.getName())
            if key not in masters:
                masters[key] = [
                    (geometry.getTechLayer().getName(),
                     geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
                    for mpin in mterm.getMPins() for geometry in mpin.getGeometry()
                    if not geometry.isVia() and geometry.getTechLayer() is not None
                    and geometry.getTechLayer().getRoutingLevel() > 0]
            transform = inst.getTransform()
            for layer, x0, y0, x1, y1 in masters[key]:
                # the Python binding applies a transform to points only
                low = odb.Point(x0, y0)
                high = odb.Point(x1, y1)
                transform.apply(low)
                transform.apply(high)
                self.add_wire(layer, (min(low.x(), high.x()), min(low.y(), high.y()),
                                      max(low.x(), high.x()), max(low.y(), high.y())))
                self.pin_count += 1
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if box.isVia() or layer is None or layer.getRoutingLevel() == 0:
                        continue
                    self.add_wire(layer.getName(),
                                  (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    self.pin_count += 1

    def add_wire(self, layer, rect):
        self.wires.setdefault(layer, Buckets(self.bucket)).add(rect, rect)

    def add_via(self, box):
        via = box.getTechVia() or box.getBlockVia()
        origin_x, origin_y = box.getViaXY()
        cut_layer = None
        cuts = []
        for shape in via.getBoxes():
            layer = shape.getTechLayer()
            rect = (shape.xMin() + origin_x, shape.yMin() + origin_y,
                    shape.xMax() + origin_x, shape.yMax() + origin_y)
            if layer.getType() == "CUT":
                cut_layer = layer.getName()
                cuts.append(((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2))
            else:
                # enclosures carry current on their metal, like any wire
                self.add_wire(layer.getName(), rect)
        if cut_layer is None:
            raise CheckError(f"via {via.getName()} at {origin_x}, {origin_y} has no cut shape")
        bbox = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        array = {"name": via.getName(), "bbox": bbox, "cuts": cuts, "rows": []}
        reach = (bbox[0] - self.reach, bbox[1] - self.reach, bbox[2] + self.reach, bbox[3] + self.reach)
        self.vias.setdefault(cut_layer, Buckets(self.bucket)).add(reach, array)
        self.via_count += 1

    def wire_width(self, layer, x0, y0, x1, y1):
        if layer not in self.wires:
            return None
        horizontal = abs(x1 - x0) >= abs(y1 - y0)

        def extent(rect):
            along, across = ((rect[2] - rect[0], rect[3] - rect[1]) if horizontal
                             else (rect[3] - rect[1], rect[2] - rect[0]))
            if x0 == x1 and y0 == y1:
                along, across = max(along, across), min(along, across)
            return along, across

        first = [rect for rect in self.wires[layer].near(x0, y0) if contains(rect, x0, y0)]
        both = [extent(rect) for rect in first if contains(rect, x1, y1)]
        if both:
            return max(both, key=lambda item: (item[0], -item[1]))[1]

        # PSM merges the shapes of a layer before it places nodes, so a segment
        # can run through several shapes that touch, such as the pins of
        # abutted pad cells or a rail into a cell pin. The widest shape at each
        # point along it counts and the narrowest point is taken.
        self.merged_count += 1
        chain = self.chain_width(layer, x0, y0, x1, y1)
        if chain is not None:
            return chain
        second = [rect for rect in self.wires[layer].near(x1, y1) if contains(rect, x1, y1)]
        pairs = [min(extent(one)[1], extent(two)[1]) for one in first for two in second
                 if one[0] <= two[2] and two[0] <= one[2] and one[1] <= two[3] and two[1] <= one[3]]
        return max(pairs) if pairs else None

    def chain_width(self, layer, x0, y0, x1, y1):
        horizontal = abs(x1 - x0) >= abs(y1 - y0)
        start, end = sorted((x0, x1) if horizontal else (y0, y1))
        side_low, side_high = sorted((y0, y1) if horizontal else (x0, x1))
        size = self.wires[layer].size
        pieces = {}
        for bx in range(min(x0, x1) // size, max(x0, x1) // size + 1):
            for by in range(min(y0, y1) // size, max(y0, y1) // size + 1):
                for rect in self.wires[layer].cells.get((bx, by), ()):
                    if horizontal and rect[1] <= side_low and side_high <= rect[3]:
                        pieces[rect] = (rect[0], rect[2], rect[3] - rect[1])
                    elif not horizontal and rect[0] <= side_low and side_high <= rect[2]:
                        pieces[rect] = (rect[1], rect[3], rect[2] - rect[0])
        cuts = sorted({start, end} | {edge for low, high, _ in pieces.values()
                                      for edge in (low, high) if start < edge < end})
        narrowest = None
        for low, high in zip(cuts, cuts[1:]):
            widths = [width for first, last, width in pieces.values() if first <= low and high <= last]
            if not widths:
                return None
            narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
        return narrowest

    def via_array(self, cut_layer, x0, y0, x1, y1, radius0, radius1):
        # PSM can move either node of a via row up to half a node pitch away
        # from the cuts when it merges nodes, so the array is looked for that
        # far around each node.
        if cut_layer not in self.vias:
            return None

        def gap(rect, x, y):
            return max(rect[0] - x, x - rect[2], rect[1] - y, y - rect[3], 0)

        best = None
        for array in self.vias[cut_layer].near(x0, y0):
            gap0 = gap(array["bbox"], x0, y0)
            gap1 = gap(array["bbox"], x1, y1)
            if gap0 <= radius0 and gap1 <= radius1:
                score = ((gap0 > 0) + (gap1 > 0), gap0 + gap1)
                if best is None or score < best[0]:
                    best = (score, array)
        return None if best is None else best[1]


# ---------------------------------------------------------------- cut sharing
# PSM gives every cut of an array its own resistor, unless the whole array is
# smaller than the node pitch, and then merges the nodes of a metal that lie
# within half a node pitch (a square window) of a kept node. Resistors between
# the same two merged nodes are folded into one. A via row of the current file
# therefore stands for a group of cuts, neither one cut nor the whole array.
# The group is rebuilt here from the merge windows, and a cut that falls in the
# windows of several rows counts as a share of one cut in each of them.
def node_pitches(tech, dbu):
    # PSM's own rule: ten track pitches, at most 10 um
    return {layer.getName(): min(10 * dbu, 10 * max(1, layer.getPitch()))
            for layer in tech.getLayers() if layer.getRoutingLevel() > 0}


def share_cuts(array, bottom_radius, top_radius):
    rows = array["rows"]
    counts = [0.0] * len(rows)
    for x, y in array["cuts"]:
        distances = [(max(abs(row[0] - x), abs(row[1] - y)), max(abs(row[2] - x), abs(row[3] - y)))
                     for row in rows]
        inside = [number for number, (bottom, top) in enumerate(distances)
                  if bottom <= bottom_radius and top <= top_radius]
        if not inside:
            nearest = min(bottom + top for bottom, top in distances)
            inside = [number for number, (bottom, top) in enumerate(distances)
                      if bottom + top == nearest]
        for number in inside:
            counts[number] += 1.0 / len(inside)
    return counts


# ---------------------------------------------------------------- current file
def read_currents(path, dbu, routing, cut_between):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: file not found")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{path}: file is empty")
    with open(path) as stream:
        header = stream.readline().strip()
        if header != HEADER:
            raise CheckError(f"{path}:1: unexpected header: {header[:80]}")
        rows = 0
        for number, line in enumerate(stream, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError("expected 7 fields")
                layer0, layer1 = fields[0], fields[3]
                if layer0 not in routing or layer1 not in routing:
                    raise ValueError("unknown layer")
                x0, y0, x1, y1 = (round(float(fields[n]) * dbu) for n in (1, 2, 4, 5))
                current = float(fields[6])
                if not math.isfinite(current):
                    raise ValueError("current is not finite")
            except ValueError as error:
                raise CheckError(f"{path}:{number}: unparsed line ({error}): {line.strip()[:100]}")
            rows += 1
            if layer0 == layer1:
                yield ("wire", layer0, x0, y0, x1, y1, abs(current))
            else:
                if routing[layer0] > routing[layer1]:
                    layer0, layer1, x0, y0, x1, y1 = layer1, layer0, x1, y1, x0, y0
                cut = cut_between.get((layer0, layer1))
                if cut is None:
                    raise CheckError(f"{path}:{number}: no single cut layer between "
                                     f"{layer0} and {layer1}")
                yield ("via", cut, x0, y0, x1, y1, abs(current))
        if rows == 0:
            raise CheckError(f"{path}: no current rows after the header")


# ---------------------------------------------------------------- one net
def check_net(block, net_name, path, limits, args, tech):
    dbu = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        raise CheckError(f"{path}: net {net_name} is not in {args.odb}")
    if net.getSigType() not in ("POWER", "GROUND"):
        raise CheckError(f"net {net_name} is not a supply net")

    routing = {}
    cut_between = {}
    cut_metals = {}
    for layer in tech.getLayers():
        if layer.getRoutingLevel() > 0:
            routing[layer.getName()] = layer.getRoutingLevel()
            upper = layer.getUpperLayer()
            if upper is not None and upper.getType() == "CUT" and upper.getUpperLayer() is not None:
                cut_between[(layer.getName(), upper.getUpperLayer().getName())] = upper.getName()
                cut_metals[upper.getName()] = (layer.getName(), upper.getUpperLayer().getName())

    pitches = node_pitches(tech, dbu)
    supply = Supply(block, net, int(BUCKET_UM * dbu), max(pitches.values()) // 2)
    print(f"{net_name}: {supply.shape_count} wires, {supply.pin_count} pin shapes, "
          f"{supply.via_count} via arrays from {args.odb}")

    worst = {}
    unjudged = []
    arrays = {}

    def record(layer, use, x, y):
        entry = worst.setdefault(layer, [0, -1.0, 0, 0])
        entry[0] += 1
        if use > entry[1]:
            entry[1:] = [use, x, y]

    # wires and via rows
    for kind, layer, x0, y0, x1, y1, current in read_currents(path, dbu, routing, cut_between):
        if kind == "wire":
            width = supply.wire_width(layer, x0, y0, x1, y1)
            if width is None or width <= 0:
                unjudged.append(f"{layer} segment ({x0 / dbu:.3f}, {y0 / dbu:.3f}) to "
                                f"({x1 / dbu:.3f}, {y1 / dbu:.3f}) lies in no supply shape")
                continue
            if layer not in limits:
                unjudged.append(f"{layer} carries current but has no limit in the LEF")
                limits[layer] = math.nan
            density = current * 1e3 / (width / dbu)
            record(layer, 100.0 * density / limits[layer], (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu)
        else:
            bottom, top = cut_metals[layer]
            array = supply.via_array(layer, x0, y0, x1, y1, pitches[bottom] // 2, pitches[top] // 2)
            if array is None:
                unjudged.append(f"{layer} via at ({x0 / dbu:.3f}, {y0 / dbu:.3f}) has no via shape")
                continue
            array["rows"].append((x0, y0, x1, y1, current))
            arrays[id(array)] = (layer, array, cut_metals[layer])

    # vias, current per cut
    empty_groups = 0
    for layer, array, (bottom, top) in arrays.values():
        if layer not in limits:
            unjudged.append(f"{layer} carries current but has no limit in the LEF")
            limits[layer] = math.nan
        for row, cuts in zip(array["rows"], share_cuts(array, pitches[bottom] // 2, pitches[top] // 2)):
            if cuts == 0:
                # judged as one cut, the worst case for that row
                empty_groups += 1
                cuts = 1
            per_cut = row[4] * 1e3 / cuts
            record(layer, 100.0 * per_cut / limits[layer], row[0] / dbu, row[1] / dbu)
    print(f"{net_name}: {supply.merged_count} segments judged across touching shapes, "
          f"{empty_groups} via rows with no cut of their own judged as one cut")

    return worst, unjudged


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Supply current density check")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--limit-pct", type=float, default=70.0)
    parser.add_argument("--show", type=int, default=20, help="unjudged rows to list")
    parser.add_argument("csv", nargs="+")
    args = parser.parse_args()
    start = time.time()

    try:
        limits = read_limits(args.lef)
        if not os.path.isfile(args.odb):
            raise CheckError(f"database {args.odb} not found")
        for path in args.csv:
            if not os.path.basename(path).endswith(".current.csv"):
                raise CheckError(f"{path}: name must be <NET>.current.csv")
            if not os.path.isfile(path):
                raise CheckError(f"{path}: file not found")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
        tech = db.getTech()

        results = []
        unjudged = []
        for path in args.csv:
            net_name = os.path.basename(path)[:-len(".current.csv")]
            worst, missed = check_net(block, net_name, path, limits, args, tech)
            results += [(net_name, layer, entry) for layer, entry in worst.items()]
            unjudged += [f"{net_name}: {text}" for text in missed]
    except CheckError as error:
        print(f"check_current: ERROR {error}")
        return 2

    # per-layer summary
    levels = {layer.getName(): number for number, layer in enumerate(tech.getLayers())}
    results.sort(key=lambda item: (item[0], levels.get(item[1], 0)))
    limit_units = {layer.getName(): "mA/cut" if layer.getType() == "CUT" else "mA/um"
                   for layer in tech.getLayers()}
    print(f"{'net':<8} {'layer':<10} {'limit':>14} {'segments':>9} {'worst %':>9}  at (um)")
    for net_name, layer, (count, use, x, y) in results:
        limit = f"{limits[layer]:g} {limit_units.get(layer, '')}"
        print(f"{net_name:<8} {layer:<10} {limit:>14} {count:>9} {use:>9.2f}  ({x:.3f}, {y:.3f})")

    for text in unjudged[:args.show]:
        print(f"unjudged: {text}")
    if len(unjudged) > args.show:
        print(f"unjudged: {len(unjudged) - args.show} more")

    if not results:
        print(f"check_current: FAIL nothing judged, {len(unjudged)} unjudged")
        return 1
    worst_net, worst_layer, (count, use, x, y) = max(
        results, key=lambda item: -1 if math.isnan(item[2][1]) else item[2][1])
    summary = (f"worst {use:.2f} % of the DC limit on {worst_net} {worst_layer} at "
               f"({x:.3f}, {y:.3f}), limit {args.limit_pct:g} %, {len(unjudged)} unjudged, "
               f"{time.time() - start:.0f} s")
    # One line per failing layer, keyed for the pending list
    for net_name, layer, (count, layer_use, x, y) in results:
        if layer_use >= args.limit_pct:
            print(f"FAIL: density over the limit on {net_name} {layer}, {layer_use:.2f} % at ({x:.3f}, {y:.3f})")
    if unjudged:
        print(f"FAIL: unjudged segments, {len(unjudged)} on the supply nets")
    if unjudged or use >= args.limit_pct:
        print(f"check_current: FAIL {summary}")
        return 1
    print(f"check_current: PASS {summary}")
    return 0


sys.exit(main())
