# ============================================================================
# layout_picture.py
# Picture of a placed or routed chip from its instance boxes
# ============================================================================

# Usage: klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES.txt -rd output=PNG
# The boxes come from scripts/layout_boxes.tcl.
import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("chip")
kinds = {"die": 1, "core": 2, "cell": 3, "sram": 4, "phy": 5, "pad": 6}
layers = {kind: layout.layer(number, 0) for kind, number in kinds.items()}

with open(boxes) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "chip"

colours = {"die": 0x404040, "core": 0x808080, "cell": 0x3a7bd5, "sram": 0xe0902a, "phy": 0x2aa04a, "pad": 0x9050c0}
for kind, number in kinds.items():
    node = lay.LayerProperties()
    node.source = f"{number}/0@1"
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 1 if kind in ("die", "core") else 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(output, 800, 800)
