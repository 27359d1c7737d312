# ============================================================================
# fill_activ.py
# Activ and GatPoly fill for the sealed chip GDS
# ============================================================================

import json
import math
import multiprocessing
import os
import signal
import sys
import time

import klayout.db as db


def fail(message):
    # klayout -zz exits with status 0 on sys.exit, so errors are raised.
    raise RuntimeError(f"fill_activ.py: {message}")


# ---------------------------------------------------------------- arguments
arguments = dict(item.split("=", 1) for item in sys.argv[1:] if "=" in item)
for name in ("input", "output", "tile", "threads"):
    if isinstance(globals().get(name), str):
        arguments[name] = globals()[name]

if "input" not in arguments or "output" not in arguments:
    fail("give input=IN.gds and output=OUT.gds")
if not os.path.isfile(arguments["input"]):
    fail(f"{arguments['input']} is missing")

tile_um = float(arguments.get("tile", 200.0))
threads = int(arguments.get("threads", 2))

# ---------------------------------------------------------------- rule values
rule_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout",
                         "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
with open(rule_file) as handle:
    rules = json.load(handle)["drc_rules"]

# ---------------------------------------------------------------- lattices
# The kit's pattern (sg13g2_filler_ActGatP.lym): Activ squares on a square
# pitch, every column shifted by half a pitch, and a GatPoly bar across the
# middle of each square. The bar spans exactly one pitch, so it overhangs
# the square on both sides and stops where the next column's bars begin.
square     = rules["AFil_size_x"]
pitch      = square + rules["AFil_space"]
stagger    = rules["AFil_offset"]
bar_length = rules["GFil_size_x"]
bar_width  = rules["GFil_size_y"]

if rules["AFil_size_y"] != square or abs(bar_length - pitch) > 1e-6 or stagger * 2 != pitch:
    fail("the rule file's fill sizes do not give the kit's lattice")

# The dense lattice sets the same squares at the minimum Activ fill space.
# Its bars are shorter than the pitch and overhang each square by 0.2 um,
# a little over the 0.18 um end cap of GFil.j, which the rule file does not
# hold. Bars of neighbouring columns are then kept apart by the column shift
# alone, which must leave the GatPoly fill space.
END_CAP = 0.2

dense_pitch = square + rules["AFil_b"]
dense_stagger = dense_pitch / 2
dense_bar_length = square + 2 * END_CAP
bar_gap = dense_stagger - bar_width
if bar_gap < rules["GFil_c"] - 1e-6 or dense_bar_length > dense_pitch:
    fail("the dense lattice breaks the GatPoly fill space")

# The packed lattice beside the black boxes uses squares of the largest Activ
# fill width, with bars built as in the dense one. It sets them 0.42 um apart,
# the Activ fill space that the kit's maximal deck checks (AFil.b), where the
# rule file asks for 1.0 um. The bars of one column then end 0.02 um short of
# the next column's, which stands half a pitch higher.
PACKED_SPACE = 0.42

packed_square = rules["AFil_a"]
packed_pitch = packed_square + PACKED_SPACE
packed_stagger = packed_pitch / 2
packed_bar_length = packed_square + 2 * END_CAP
if packed_stagger - bar_width < rules["GFil_c"] - 1e-6 or packed_bar_length > packed_pitch:
    fail("the packed lattice breaks the GatPoly fill space")

# ---------------------------------------------------------------- layers
ACTIV             = (1, 0)
ACTIV_MASK        = (1, 20)
ACTIV_FILLER      = (1, 22)
ACTIV_NOFILL      = (1, 23)
GATPOLY           = (5, 0)
GATPOLY_FILLER    = (5, 22)
GATPOLY_NOFILL    = (5, 23)
CONT              = (6, 0)
NSD_BLOCK         = (7, 21)
PASSIV            = (9, 0)
PSD               = (14, 0)
TRANS             = (26, 0)
SALBLOCK          = (28, 0)
NWELL             = (31, 0)
NBULAY            = (32, 0)
EDGESEAL          = (39, 0)
EDGESEAL_BOUNDARY = (39, 4)
DFPAD             = (41, 0)
PWELL_BLOCK       = (46, 21)
PRBOUNDARY        = (189, 0)

# ---------------------------------------------------------------- black boxes
# The PHY cells (u_usb_macro, u_sata_phy) are empty in this GDS, and their
# licensed layouts are merged later. Lower-left corner and size in um on the
# die. Nothing is filled in them, so the AFil.g2 and AFil.g3 windows over
# them are judged here on the empty outline and must be judged again on the
# merged layout.
BLACK_BOXES = {
    "usb_phy_ctrl": (2154.72, 1237.14, 1000.0, 480.0),
    "sata_phy":     (1797.60,  366.66,  520.0, 560.0),
}

# ---------------------------------------------------------------- read
start = time.time()
layout = db.Layout()
layout.read(arguments["input"])
dbu = layout.dbu

if len(layout.top_cells()) != 1:
    fail("expected exactly one top cell")
top = layout.top_cell()

for name in ("Act_FILL_CELL", "GatP_FILL_CELL", "Act_FILL_DENSE", "GatP_FILL_DENSE"):
    if layout.has_cell(name):
        fail(f"{name} is already in the layout")


def dbu_of(value):
    return int(round(value / dbu))


def layer_index(spec):
    return layout.find_layer(db.LayerInfo(*spec))


# ---------------------------------------------------------------- seal ring
seal_index = layer_index(EDGESEAL)
if seal_index is None:
    fail("no EdgeSeal in the layout")
inside_seal = db.Region(top.begin_shapes_rec(seal_index)).merged().holes()
if inside_seal.is_empty():
    fail("the EdgeSeal ring has no hole")

# The density windows start at the lower left corner of the chip boundary,
# which the kit's density deck takes from prBoundary, then from
# EdgeSeal:boundary, then from the extent of the layout.
chip = top.bbox()
for spec in (PRBOUNDARY, EDGESEAL_BOUNDARY):
    index = layer_index(spec)
    if index is not None and not top.bbox(index).empty():
        chip = top.bbox(index)
        break

# ---------------------------------------------------------------- blocks
# Every cell placed in the top cell that holds front-end or pad layers
# (standard cells, SRAM, pads) is kept clear as a whole, grown by the widest
# rule distance, and its shapes are not read again. The SRAM bit-cell arrays
# are empty cells in this GDS and would otherwise look free to fill, and the
# same margin keeps the black boxes legal whatever they will hold. The seal
# ring cell spans the die, so its shapes are read one by one instead.
BLOCK_LAYERS = [ACTIV, ACTIV_MASK, ACTIV_NOFILL, GATPOLY, GATPOLY_NOFILL, CONT, NSD_BLOCK,
                PASSIV, PSD, TRANS, SALBLOCK, NWELL, NBULAY, DFPAD, PWELL_BLOCK]
block_indexes = [index for index in map(layer_index, BLOCK_LAYERS) if index is not None]

block_cells = []
for child in top.each_child_cell():
    cell = layout.cell(child)
    if not cell.bbox(seal_index).empty():
        continue
    if any(not cell.bbox(index).empty() for index in block_indexes):
        block_cells.append(child)

margin = dbu_of(max(rules["AFil_c"], rules["AFil_d"], rules["AFil_e"], rules["AFil_i"],
                    rules["GFil_d"], rules["GFil_e"], rules["GFil_f"]))

# A black box placed anywhere but in the table stops the run, because its
# area would be filled.
black_box_cells = {layout.cell(name).cell_index(): name for name in BLACK_BOXES if layout.has_cell(name)}

block_set = set(block_cells)
blocks = db.Region()
for instance in top.each_inst():
    if instance.cell_index in block_set:
        blocks.insert(instance.bbox())
    elif instance.cell_index in black_box_cells:
        name = black_box_cells[instance.cell_index]
        x, y = BLACK_BOXES[name][:2]
        if instance.cplx_trans != db.ICplxTrans(dbu_of(x), dbu_of(y)):
            fail(f"{name} is placed at {instance.dcplx_trans}, not at r0 ({x}, {y})")
for x, y, width, height in BLACK_BOXES.values():
    blocks.insert(db.Box(dbu_of(x), dbu_of(y), dbu_of(x + width), dbu_of(y + height)))
blocks = blocks.merged().sized(margin)

# ---------------------------------------------------------------- keep-outs
def gather(specs, box, skip_blocks=True):
    region = db.Region()
    for spec in specs:
        index = layer_index(spec)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, box)
        if skip_blocks:
            shapes.unselect_cells(block_cells)
        region.insert(shapes)
    return region & db.Region(box)


def grown(region, distance):
    return region.sized(dbu_of(distance))


def edge_band(region, distance):
    return grown(region, distance) - grown(region, -distance)


def keep_outs(box):
    activ = gather([ACTIV, ACTIV_MASK], box)
    poly_contact = gather([GATPOLY, CONT], box)
    nwell = gather([NWELL], box)
    nbulay = gather([NBULAY], box)
    trans = gather([TRANS], box)
    pwell_block = gather([PWELL_BLOCK], box)
    implant_block = gather([NSD_BLOCK, SALBLOCK], box)
    placed_cells = blocks & db.Region(box)

    # PWell:block is kept clear as a whole, so AFil.j never applies.
    activ_keep = (grown(activ, rules["AFil_c1"])
                  + grown(poly_contact, rules["AFil_c"])
                  + edge_band(nwell, rules["AFil_d"])
                  + edge_band(nbulay, rules["AFil_d"])
                  + grown(trans, rules["AFil_e"])
                  + grown(pwell_block, rules["AFil_i"])
                  + grown(implant_block, rules["GFil_d"])
                  + grown(gather([ACTIV_FILLER], box), rules["AFil_b"])
                  + gather([ACTIV_NOFILL], box)
                  + placed_cells)

    poly_keep = (grown(activ + poly_contact + implant_block + gather([PSD], box), rules["GFil_d"])
                 + edge_band(nwell, rules["GFil_e"])
                 + edge_band(nbulay, rules["GFil_e"])
                 + grown(trans, rules["GFil_f"])
                 + grown(pwell_block, rules["AFil_i"])
                 + grown(gather([GATPOLY_FILLER], box), rules["GFil_c"])
                 + gather([GATPOLY_NOFILL], box)
                 + placed_cells)
    return activ_keep, poly_keep


# ---------------------------------------------------------------- fill cells
# Site (i, j) of a lattice sits at (i * pitch, i * stagger + j * pitch) from
# the die origin, so the tiles of one lattice join without seams and every
# site has one tile.
class Lattice:
    pass


def lattice(name, size, lattice_pitch, lattice_stagger, length):
    entry = Lattice()
    entry.pitch = dbu_of(lattice_pitch)
    entry.stagger = dbu_of(lattice_stagger)
    entry.square_area = dbu_of(size) ** 2
    entry.bar_area = length * bar_width
    entry.activ_cell = layout.create_cell(f"Act_FILL_{name}")
    entry.activ_cell.shapes(layout.layer(*ACTIV_FILLER)).insert(
        db.Box(dbu_of((lattice_pitch - size) / 2), 0,
               dbu_of((lattice_pitch + size) / 2), dbu_of(size)))
    entry.poly_cell = layout.create_cell(f"GatP_FILL_{name}")
    bottom = (size - bar_width) / 2
    entry.poly_cell.shapes(layout.layer(*GATPOLY_FILLER)).insert(
        db.Box(dbu_of((lattice_pitch - length) / 2), dbu_of(bottom),
               dbu_of((lattice_pitch + length) / 2), dbu_of(bottom + bar_width)))
    return entry


LATTICES = {
    "standard": lattice("CELL", square, pitch, stagger, bar_length),
    "dense":    lattice("DENSE", square, dense_pitch, dense_stagger, dense_bar_length),
    "packed":   lattice("PACKED", packed_square, packed_pitch, packed_stagger, packed_bar_length),
}


def site(entry, column, row):
    return db.Vector(column * entry.pitch, column * entry.stagger + row * entry.pitch)


def sites(entry, tile):
    for column in range(-(-tile.left // entry.pitch), -(-tile.right // entry.pitch)):
        shift = column * entry.stagger
        for row in range(-(-(tile.bottom - shift) // entry.pitch),
                         -(-(tile.top - shift) // entry.pitch)):
            yield column, row


def legal_sites(entry, tile, footprint, legal):
    candidates = db.Region()
    candidates.merged_semantics = False
    where = {}
    for column, row in sites(entry, tile):
        box = footprint.moved(site(entry, column, row))
        candidates.insert(box)
        where[box.p1] = (column, row)
    return sorted(where[polygon.bbox().p1] for polygon in candidates.inside(legal).each())


# ---------------------------------------------------------------- tiles
# Tiles start at the chip corner, so with 200 um tiles every step of the
# 800 um density windows falls on a tile edge.
tile_dbu = dbu_of(tile_um)
tiles = {}
for tile_row in range(math.ceil(chip.height() / tile_dbu)):
    for tile_column in range(math.ceil(chip.width() / tile_dbu)):
        left = chip.left + tile_column * tile_dbu
        bottom = chip.bottom + tile_row * tile_dbu
        tiles[(tile_column, tile_row)] = db.Box(left, bottom, min(left + tile_dbu, chip.right),
                                                min(bottom + tile_dbu, chip.top))

halo = 2 * dbu_of(max(pitch, packed_pitch)) + margin

# A standard or dense site may reach one pitch beyond the right and top
# edges of its tile. Dense fill keeps the larger fill space from every
# standard tile and from that reach, and packed fill from every other tile.
seam = dbu_of(max(rules["AFil_b"], rules["GFil_c"]))
reach = dbu_of(pitch)


def fill_tile(job):
    pattern, key, other_neighbours = job
    tile = tiles[key]
    entry = LATTICES[pattern]
    counted = 0
    if pattern == "standard":
        counted = gather([ACTIV, ACTIV_MASK], tile, skip_blocks=False).area()

    probe = tile.enlarged(halo, halo)
    free = inside_seal & db.Region(probe)
    if free.is_empty():
        return key, pattern, [], [], counted
    for neighbour in other_neighbours:
        other = tiles[neighbour]
        free -= db.Region(db.Box(other.left - seam, other.bottom - seam,
                                 other.right + reach + seam, other.top + reach + seam))

    activ_keep, poly_keep = keep_outs(probe)
    squares = legal_sites(entry, tile, entry.activ_cell.bbox(), free - activ_keep)
    bars = legal_sites(entry, tile, entry.poly_cell.bbox(), free - poly_keep)
    return key, pattern, squares, bars, counted


def run(jobs):
    # The pool is closed and joined rather than terminated, and its workers
    # take the default SIGTERM action back. klayout catches SIGTERM, so a
    # terminated worker waiting on the task queue lives on and the run hangs.
    if threads > 1:
        context = multiprocessing.get_context("fork")
        with context.Pool(threads, signal.signal, (signal.SIGTERM, signal.SIG_DFL)) as pool:
            outcomes = list(pool.imap_unordered(fill_tile, jobs, chunksize=2))
            pool.close()
            pool.join()
        return outcomes
    return [fill_tile(job) for job in jobs]


fills = {}
drawn_areas = {}
fill_areas = {}


def collect(outcomes):
    for key, pattern, squares, bars, counted in outcomes:
        fills[key] = (pattern, squares, bars)
        fill_areas[key] = len(squares) * LATTICES[pattern].square_area
        if pattern == "standard":
            drawn_areas[key] = counted


collect(run([("standard", key, []) for key in tiles]))

# ---------------------------------------------------------------- density
# Window coverage is estimated from the Activ area of each tile, shared out
# by the part of the tile in the window, as in the metal fill. Tiles of
# windows whose estimate is within the margin of AFil.g2, or every tile when
# the chip is within the margin of AFil.g, are filled again densely.
window = dbu_of(rules["AFil_g_w"])
MARGIN = 0.02


def starts(low, high):
    if high - low <= window:
        return [low]
    values = list(range(low, high - window + 1, window // 2))
    if values[-1] + window < high:
        values.append(high - window)
    return values


windows = [db.Box(x, y, min(x + window, chip.right), min(y + window, chip.top))
           for x in starts(chip.left, chip.right) for y in starts(chip.bottom, chip.top)]


def coverage(frame):
    area = 0.0
    for key, box in tiles.items():
        overlap = box & frame
        if not overlap.empty():
            area += (drawn_areas[key] + fill_areas[key]) * overlap.area() / box.area()
    return area / frame.area()


# The density deck counts an empty black box as window area, so the free
# part of a window over one has to reach AFil.g2 divided by its free share.
# Tiles of such windows under the margin take the packed lattice, and so does
# one ring of tiles around them. The seam that packed fill keeps from other
# tiles then falls outside the window.
black_region = db.Region()
for x, y, width, height in BLACK_BOXES.values():
    black_region.insert(db.Box(dbu_of(x), dbu_of(y), dbu_of(x + width), dbu_of(y + height)))
black_region.merge()


def free_share(frame):
    return 1 - (black_region & db.Region(frame)).area() / frame.area()


thin = [frame for frame in windows if coverage(frame) < rules["AFil_g2"] + MARGIN]
packed_frames = [frame for frame in thin if free_share(frame) < 1]
if coverage(chip) < rules["AFil_g"] + MARGIN:
    thin = [chip]
packed = {key for key, box in tiles.items()
          if any((box & frame.enlarged(tile_dbu, tile_dbu)).area() > 0 for frame in packed_frames)}
dense = {key for key, box in tiles.items()
         if key not in packed and any((box & frame).area() > 0 for frame in thin)}

def refill(dense, packed):
    jobs = []
    for pattern, chosen, kept in (("dense", dense, dense | packed), ("packed", packed, packed)):
        for column, row in sorted(chosen):
            around = [(column + x, row + y) for x in (-1, 0, 1) for y in (-1, 0, 1) if x or y]
            jobs.append((pattern, (column, row),
                         [key for key in around if key in tiles and key not in kept]))
    if jobs:
        collect(run(jobs))


refill(dense, packed)

# Packed fill reaches past the windows that need it, and a window beside a
# black box that takes many packed tiles can pass AFil.g3: on the verdict
# run of 331d2f1 the window from (2400, 400) to (3200, 1200) reached 76.8%.
# Packed tiles in a window estimated within the margin of AFil.g3 take the
# dense pattern instead, and the tiles are filled again, up to three times.
for _ in range(3):
    over = [frame for frame in windows if coverage(frame) > rules["AFil_g3"] - MARGIN]
    demoted = {key for key in packed if any((tiles[key] & frame).area() > 0 for frame in over)}
    if not demoted:
        break
    packed -= demoted
    dense |= demoted
    print(f"fill_activ.py: {len(demoted)} packed tiles in {len(over)} windows near AFil.g3 "
          f"take the dense pattern")
    refill(dense, packed)

# ---------------------------------------------------------------- place
def place(entry, cell, positions):
    # Consecutive sites of one column become one array.
    index = 0
    while index < len(positions):
        column, row = positions[index]
        length = 1
        while index + length < len(positions) and positions[index + length] == (column, row + length):
            length += 1
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(site(entry, column, row)),
                                    db.Vector(0, entry.pitch), db.Vector(), length, 1))
        index += length
    return len(positions)


activ_counts = {pattern: 0 for pattern in LATTICES}
poly_counts = {pattern: 0 for pattern in LATTICES}
for key in sorted(fills):
    pattern, squares, bars = fills[key]
    entry = LATTICES[pattern]
    activ_counts[pattern] += place(entry, entry.activ_cell, squares)
    poly_counts[pattern] += place(entry, entry.poly_cell, bars)

if not sum(activ_counts.values()):
    fail("no Activ fill was placed")

for entry in LATTICES.values():
    for cell in (entry.activ_cell, entry.poly_cell):
        if cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())

# ---------------------------------------------------------------- write
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(arguments["output"], options)

hole_area = inside_seal.area() * dbu * dbu
activ_fill = sum(count * LATTICES[pattern].square_area for pattern, count in activ_counts.items()) * dbu * dbu
poly_fill = sum(count * LATTICES[pattern].bar_area for pattern, count in poly_counts.items())
print(f"fill_activ.py: {sum(activ_counts.values())} Activ squares "
      f"({activ_counts['dense']} dense, {activ_counts['packed']} packed), "
      f"{activ_fill / hole_area:.1%} of the seal ring hole, {len(dense)} dense and "
      f"{len(packed)} packed tiles")
print(f"fill_activ.py: {sum(poly_counts.values())} GatPoly bars "
      f"({poly_counts['dense']} dense, {poly_counts['packed']} packed), "
      f"{poly_fill / hole_area:.1%} of the seal ring hole")

estimates = [coverage(frame) for frame in windows]
print(f"fill_activ.py: Activ estimated {coverage(chip):.1%} on the chip "
      f"({rules['AFil_g']:.0%} to {rules['AFil_g1']:.0%}), {min(estimates):.1%} to "
      f"{max(estimates):.1%} in {len(windows)} windows, "
      f"{sum(value < rules['AFil_g2'] for value in estimates)} under {rules['AFil_g2']:.0%}, "
      f"{sum(value > rules['AFil_g3'] for value in estimates)} over {rules['AFil_g3']:.0%}")
print(f"fill_activ.py: {time.time() - start:.0f} s with {tile_um:g} um tiles "
      f"and {threads} processes")
