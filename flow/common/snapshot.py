# ============================================================================
# snapshot.py
# Small placement picture of a level from its DEF
# ============================================================================

import klayout.db as db
import klayout.lay as lay

# def_file, png_file and lef_files are set by klayout's -rd options.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# Cell and macro outlines, and the pins
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    source = node.source
    node.visible = source.startswith("OUTLINE") or ".PIN" in source
    if source.startswith("OUTLINE"):
        node.frame_color = 0x2050a0
        node.dither_pattern = 1
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
outline = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(outline.enlarged(1.0, 1.0))
width = 900
view.save_image(png_file, width, int(width * (outline.height() + 2) / (outline.width() + 2)))
