# ============================================================================
# layout_picture.py
# Picture of a DEF or GDS layout for the run records
# ============================================================================

# Usage: klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd output=PNG [-rd lefs="A.lef B.lef"]
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
if "lefs" in globals() and lefs:
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (255/0)"
    config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(layout, options, True)
view.set_config("text-visible", "false")
view.max_hier()

# Cell outlines only for a DEF; every drawn layer for a GDS
if "lefs" in globals() and lefs:
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = node.source_layer == 255
        layer.next()
view.zoom_fit()
view.save_image(output, 900, 900)
