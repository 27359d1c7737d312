# ============================================================================
# fill_activ.py
# Activ and GatPoly fill for the sealed chip GDS
# ============================================================================

import json
import math
import os
import sys
import time

import klayout.db as db


def fail(message):
    # klayout -zz exits with status 0 on sys.exit, so errors are raised.
    raise RuntimeError(f"fill_activ.py: {message}")


# ---------------------------------------------------------------- arguments
arguments = dict(item.split("=", 1) for item in sys.argv[1:] if "=" in item)
for name in ("input", "output", "tile"):
    if isinstance(globals().get(name), str):
        arguments[name] = globals()[name]

if "input" not in arguments or "output" not in arguments:
    fail("give input=IN.gds and output=OUT.gds")

tile_um = float(arguments.get("tile", 250.0))

# ---------------------------------------------------------------- rule values
rule_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout",
                         "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
with open(rule_file) as handle:
    rules = json.load(handle)["drc_rules"]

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

# ---------------------------------------------------------------- layers
ACTIV          = (1, 0)
ACTIV_MASK     = (1, 20)
ACTIV_FILLER   = (1, 22)
ACTIV_NOFILL   = (1, 23)
GATPOLY        = (5, 0)
GATPOLY_FILLER = (5, 22)
GATPOLY_NOFILL = (5, 23)
CONT           = (6, 0)
NSD_BLOCK      = (7, 21)
PASSIV         = (9, 0)
PSD            = (14, 0)
TRANS          = (26, 0)
SALBLOCK       = (28, 0)
NWELL          = (31, 0)
NBULAY         = (32, 0)
EDGESEAL       = (39, 0)
DFPAD          = (41, 0)
PWELL_BLOCK    = (46, 21)

# ---------------------------------------------------------------- black boxes
# The PHY cells (u_usb_macro, u_sata_phy) are empty in this GDS, and their
# licensed layouts are merged later. Lower-left corner and size in um on the
# die. Nothing is filled in them, so the AFil.g2 and AFil.g3 windows over
# them are judged here on the empty outline and must be judged again on the
# merged layout.
BLACK_BOXES = {
    "usb_phy_ctrl": (2294.88, 1309.14, 1000.0, 480.0),
    "sata_phy":     (1869.60,  366.66,  520.0, 560.0),
}

# ---------------------------------------------------------------- read
start = time.time()
layout = db.Layout()
layout.read(arguments["input"])
dbu = layout.dbu

if len(layout.top_cells()) != 1:
    fail("expected exactly one top cell")
top = layout.top_cell()

for name in ("Act_FILL_CELL", "GatP_FILL_CELL"):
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
def gather(specs, box):
    region = db.Region()
    for spec in specs:
        index = layer_index(spec)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, box)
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
activ_cell = layout.create_cell("Act_FILL_CELL")
activ_cell.shapes(layout.layer(*ACTIV_FILLER)).insert(
    db.Box(dbu_of((pitch - square) / 2), 0, dbu_of((pitch + square) / 2), dbu_of(square)))

poly_cell = layout.create_cell("GatP_FILL_CELL")
bar_bottom = (square - bar_width) / 2
poly_cell.shapes(layout.layer(*GATPOLY_FILLER)).insert(
    db.Box(0, dbu_of(bar_bottom), dbu_of(bar_length), dbu_of(bar_bottom + bar_width)))

# ---------------------------------------------------------------- lattice
# Site (i, j) sits at (i * pitch, i * stagger + j * pitch) from the die
# origin, so the tiles join without seams and every site has one tile.
pitch_dbu = dbu_of(pitch)
stagger_dbu = dbu_of(stagger)


def site(column, row):
    return db.Vector(column * pitch_dbu, column * stagger_dbu + row * pitch_dbu)


def sites(tile):
    for column in range(-(-tile.left // pitch_dbu), -(-tile.right // pitch_dbu)):
        shift = column * stagger_dbu
        for row in range(-(-(tile.bottom - shift) // pitch_dbu), -(-(tile.top - shift) // pitch_dbu)):
            yield column, row


def legal_sites(tile, footprint, legal):
    candidates = db.Region()
    candidates.merged_semantics = False
    where = {}
    for column, row in sites(tile):
        box = footprint.moved(site(column, row))
        candidates.insert(box)
        where[box.p1] = (column, row)
    return sorted(where[polygon.bbox().p1] for polygon in candidates.inside(legal).each())


def place(cell, positions):
    # Consecutive sites of one column become one array.
    index = 0
    while index < len(positions):
        column, row = positions[index]
        length = 1
        while index + length < len(positions) and positions[index + length] == (column, row + length):
            length += 1
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(site(column, row)),
                                    db.Vector(0, pitch_dbu), db.Vector(), length, 1))
        index += length
    return len(positions)


# ---------------------------------------------------------------- fill
area = inside_seal.bbox()
tile_dbu = dbu_of(tile_um)
halo = 2 * pitch_dbu + margin
activ_count = 0
poly_count = 0

for tile_row in range(math.ceil(area.height() / tile_dbu)):
    for tile_column in range(math.ceil(area.width() / tile_dbu)):
        left = area.left + tile_column * tile_dbu
        bottom = area.bottom + tile_row * tile_dbu
        tile = db.Box(left, bottom, min(left + tile_dbu, area.right), min(bottom + tile_dbu, area.top))
        probe = tile.enlarged(halo, halo)
        free = inside_seal & db.Region(probe)
        if free.is_empty():
            continue
        activ_keep, poly_keep = keep_outs(probe)
        activ_count += place(activ_cell, legal_sites(tile, activ_cell.bbox(), free - activ_keep))
        poly_count += place(poly_cell, legal_sites(tile, poly_cell.bbox(), free - poly_keep))

# ---------------------------------------------------------------- write
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(arguments["output"], options)

hole_area = inside_seal.area() * dbu * dbu
print(f"fill_activ.py: {activ_count} Activ squares, "
      f"{activ_count * square * square / hole_area:.1%} of the seal ring hole")
print(f"fill_activ.py: {poly_count} GatPoly bars, "
      f"{poly_count * bar_length * bar_width / hole_area:.1%} of the seal ring hole")
print(f"fill_activ.py: {time.time() - start:.0f} s with {tile_um:g} um tiles")
